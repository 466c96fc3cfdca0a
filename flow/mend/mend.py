#!/usr/bin/env python3
"""Functional mend of a routed database from a newer synthesized netlist.

No tool computes a functional patch, so this one copies a changed function into the database by hand, in two
kinds of target, each named by registers that both netlists hold under the same names:

  cone REGISTER       the register's D input has a new function: the new netlist's gates from the register's D
                      back to registers and ports are copied, and drive what drove D in the database.
  enable PATTERN      the registers that match PATTERN load through multiplexers whose select has lost terms
                      (a reset): the select's root, the one net that every multiplexer's select pins come from
                      through buffers and inverters, gets the new netlist's root function. The multiplexers and
                      their buffer tree stay; the tree's first cells move to a copy of the new root's gates. The
                      old and new roots must be equal, or each the other's inverse, for some fixed value of the
                      terms that only the old one reads, or the mend stops.

Copied gates keep the new netlist's masters. A copied gate's input from a register or port takes the nearest
database net that carries it (the register's output or a buffer or inverter of it, of the needed polarity),
or an inverter of the nearest net of the other polarity. Gates that drove only the moved loads are removed,
and so on back, with their nets. Equivalence of the result with the RTL is a separate check.

Input: the database's dump (flow/mend/dump.tcl), the new netlist, the targets. Output: an edit script for
flow/mend/apply.tcl and a report of what it does.
"""
import argparse
import fnmatch
import itertools
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MEND_TAP = 10  # um: a new load this near a net's driver joins the net itself
ROOT_BUFFER = "BUFx6f_ASAP7_75t_R"  # drives a select tree from an existing gate


def kind_of(master):
    stem = master.split("_ASAP7")[0]
    m = re.match(r"([A-Z]+)(\d*)", stem)
    return m.group(1), m.group(2), stem


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def is_buffer(master):
    k = kind_of(master)[0]
    return k in ("BUF", "HB")


def is_inverter(master):
    return kind_of(master)[0] == "INV"


def cell_function(master, values):
    """The output of a combinational cell for input pin values (dict of pin -> bool)."""
    k, digits, stem = kind_of(master)
    v = values
    if k in ("BUF", "HB"):
        return v["A"]
    if k == "INV":
        return not v["A"]
    if k in ("AND", "OR", "NAND", "NOR"):
        bits = [v[p] for p in sorted(v)]
        r = all(bits) if k in ("AND", "NAND") else any(bits)
        return (not r) if k in ("NAND", "NOR") else r
    if k in ("XOR", "XNOR"):
        r = v["A"] != v["B"]
        return (not r) if k == "XNOR" else r
    if k in ("AO", "OA", "AOI", "OAI"):
        groups = {}
        for pin, value in v.items():
            groups.setdefault(pin[0], []).append(value)
        if k.startswith("AO"):
            r = any(all(g) for g in groups.values())
        else:
            r = all(any(g) for g in groups.values())
        return (not r) if k.endswith("I") else r
    raise SystemExit(f"mend: no function known for {master}")


class Netlist:
    """Cells, pins and nets of one netlist: the database's dump or a synthesized Verilog netlist."""

    def __init__(self):
        self.cells = {}      # name -> [master, x, y, {pin: net}]
        self.driver = {}     # net -> (cell, pin) or ("port", name)
        self.loads = {}      # net -> [(cell, pin)]
        self.ports = {}      # port name -> net

    def add_pin(self, cell, master, pin, net, out, x=0, y=0):
        entry = self.cells.setdefault(cell, [master, x, y, {}])
        entry[3][pin] = net
        if out:
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def inputs(self, cell):
        return {p: n for p, n in self.cells[cell][3].items() if p not in OUTPUT_PINS}

    def output(self, cell):
        outs = [n for p, n in self.cells[cell][3].items() if p in OUTPUT_PINS]
        if len(outs) != 1:
            raise SystemExit(f"mend: {cell} has {len(outs)} outputs")
        return outs[0]


def tcl(*words):
    """A line of the edit script, each word in braces so that names keep their $ and brackets."""
    return " ".join("{" + str(w) + "}" for w in words)


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_dump(path):
    nl = Netlist()
    nl.units = 1000
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "units":
                nl.units = int(fields[1])
            elif fields[0] == "pin":
                _, cell, master, pin, net, direction, x, y = fields
                nl.add_pin(cell, master, pin, net, direction == "out", int(x), int(y))
            elif fields[0] == "port":
                _, name, net, direction = fields
                nl.ports[name] = net
                if direction == "input":
                    nl.driver[net] = ("port", name)
            else:
                raise SystemExit(f"mend: unparsed dump line: {line.strip()}")
    nl.by_plain = {plain(c): c for c in nl.cells}
    return nl


def read_verilog(path):
    text = open(path).read()
    nl = Netlist()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"mend: no module in {path}")
    body = module.group(0)
    for direction, rng, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if rng:
                hi, lo = map(int, rng[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(hi, lo), max(hi, lo) + 1)]
            else:
                bits = [name]
            for bit in bits:
                nl.ports[bit] = bit
                if direction == "input":
                    nl.driver[bit] = ("port", bit)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"mend: {path} has assign statements, which this reader does not follow")
    for cell_type, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        if cell_type in ("module", "input", "output", "wire", "reg"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            net = net.strip()
            if re.match(r"\d+'[bh]", net):
                raise SystemExit(f"mend: constant {net} on {name}/{pin} is not supported")
            nl.add_pin(plain(name), cell_type, pin, plain(net), pin in OUTPUT_PINS)
    nl.by_plain = {c: c for c in nl.cells}
    return nl


def walk_back(nl, net, through_inverters):
    """Follow net back through buffers (and inverters) to the first other driver: (net, parity)."""
    parity = 0
    seen = set()
    while True:
        drv = nl.driver.get(net)
        if drv is None or drv[0] == "port" or net in seen:
            return net, parity
        seen.add(net)
        master = nl.master(drv[0])
        if is_buffer(master) or (through_inverters and is_inverter(master)):
            parity ^= is_inverter(master)
            net = nl.inputs(drv[0])["A"]
        else:
            return net, parity


def mux_of(nl, register):
    """The cell that drives the register's D through buffers, and the net it drives."""
    net, _ = walk_back(nl, nl.cells[register][3]["D"], False)
    drv = nl.driver.get(net)
    if drv is None or drv[0] == "port":
        raise SystemExit(f"mend: {register}/D is driven by no cell")
    return drv[0], net


def select_roots(nl, registers):
    """For each register, the nets that its multiplexer's inputs come from through buffers and inverters,
    other than register outputs and ports: the roots of its select."""
    result = {}
    for register in registers:
        mux, _ = mux_of(nl, register)
        roots = {walk_back(nl, n, True)[0] for n in nl.inputs(mux).values()}
        result[register] = {r for r in roots if leaf_source(nl, r) is None}
    return result


def enable_root(nl, registers):
    """The one net that every multiplexer's select comes from through buffers and inverters."""
    roots = select_roots(nl, registers)
    shared = set.intersection(*roots.values()) if roots else set()
    if len(shared) != 1:
        raise SystemExit(f"mend: the multiplexers of {len(registers)} registers share {len(shared)} roots")
    return shared.pop()


def common_root(nl, registers):
    """The select root that most of the registers' multiplexers use, and the other roots that compute the same
    function or its inverse, where synthesis has built the select more than once, with their parity against
    it. Roots of other functions (a term of the select that a multiplexer combines itself) are left out."""
    roots = select_roots(nl, registers)
    counts = {}
    for register, found in roots.items():
        if not found:
            raise SystemExit(f"mend: the multiplexer of {register} has no select root")
        for r in found:
            counts[r] = counts.get(r, 0) + 1
    root = max(sorted(counts), key=lambda r: counts[r])
    others = {}
    leaves, fn = function_of(nl, root)
    for other in sorted(counts):
        if other == root:
            continue
        other_leaves, other_fn = function_of(nl, other)
        if set(other_leaves) != set(leaves):
            continue
        parities = set()
        for values in itertools.product([False, True], repeat=len(leaves)):
            a = dict(zip(leaves, values))
            parities.add(fn(a) != other_fn(a))
        if len(parities) == 1:
            others[other] = int(parities.pop())
    return root, others


def leaf_source(nl, net):
    """A register output or port that drives net directly, as a name both netlists share, else None."""
    drv = nl.driver.get(net)
    if drv is None:
        raise SystemExit(f"mend: net {net} has no driver")
    if drv[0] == "port":
        return ("port", drv[1])
    if is_register(nl.master(drv[0])):
        return ("pin", plain(drv[0]), drv[1])
    return None


def function_of(nl, net, stop=None):
    """The Boolean function of net over its register and port sources: (leaves, evaluate(assignment))."""
    leaves = []
    memo_cells = {}

    def build(n, depth=0):
        if depth > 40:
            raise SystemExit(f"mend: the cone of {net} is too deep")
        src = leaf_source(nl, n)
        if src is not None:
            if src not in leaves:
                leaves.append(src)
            return lambda a, s=src: a[s]
        cell = nl.driver[n][0]
        if cell in memo_cells:
            return memo_cells[cell]
        master = nl.master(cell)
        ins = {p: build(m, depth + 1) for p, m in nl.inputs(cell).items()}
        fn = lambda a, master=master, ins=ins: cell_function(master, {p: f(a) for p, f in ins.items()})
        memo_cells[cell] = fn
        return fn

    fn = build(net)
    if len(leaves) > 12:
        raise SystemExit(f"mend: the cone of {net} has {len(leaves)} sources, too many to compare")
    return leaves, fn


def compare_roots(db, old_root, new, new_root):
    """Parity of the new root against the old, for some fixed value of the old root's own sources."""
    old_leaves, old_fn = function_of(db, old_root)
    new_leaves, new_fn = function_of(new, new_root)
    extra_new = [l for l in new_leaves if l not in old_leaves]
    if extra_new:
        raise SystemExit(f"mend: the new root reads {extra_new}, which the old one does not")
    only_old = [l for l in old_leaves if l not in new_leaves]
    for fixed in itertools.product([False, True], repeat=len(only_old)):
        for parity in (0, 1):
            ok = True
            for values in itertools.product([False, True], repeat=len(new_leaves)):
                a = dict(zip(new_leaves, values))
                a.update(zip(only_old, fixed))
                if old_fn(a) != (new_fn(a) != bool(parity)):
                    ok = False
                    break
            if ok:
                return parity, dict(zip(only_old, fixed)), new_leaves
    raise SystemExit(f"mend: the new root {new_root} is no restriction of the old root {old_root}")


class Mend:
    def __init__(self, db, new, tag):
        self.db, self.new, self.tag = db, new, tag
        self.edits = []
        self.report = []
        self.count = 0
        self.removed = set()
        self.mapped = {}     # a net of the new netlist -> the database net that now carries it
        self.max_wire = None  # um; new loads further from a net's driver get a buffer beside it
        self.buffer = "BUFx4f_ASAP7_75t_R"
        self.reached = {}

    def fresh(self, what):
        self.count += 1
        return f"mend_{self.tag}_{what}{self.count}"

    # EDITS, KEPT IN THE DATABASE'S MODEL AS THEY ARE WRITTEN
    def add_cell(self, master, inputs, out_pin, x, y, what="cell", names=None):
        """A new cell at (x, y) on the given input nets; returns its name and output net."""
        name, out = names or (self.fresh(what), self.fresh("net"))
        self.edits += [tcl("mend_cell", name, master, x, y), tcl("mend_net", out)]
        for pin, net in sorted(inputs.items()):
            self.edits.append(tcl("mend_connect", name, pin, net))
            self.db.add_pin(name, master, pin, net, False, x, y)
        self.edits.append(tcl("mend_connect", name, out_pin, out))
        self.db.add_pin(name, master, out_pin, out, True, x, y)
        return name, out

    def reach(self, net, x, y):
        """The net, or where its driver lies further than MEND_TAP from (x, y), a buffer of it beside the driver,
        so that the driver's other loads take no slew from the new load, with repeaters on the way every half
        of the longest wire."""
        drv = self.db.driver.get(net)
        if self.max_wire is None or drv is None or drv[0] == "port":
            return net
        _, dx, dy, _ = self.db.cells[drv[0]]
        distance = abs(dx - x) + abs(dy - y)
        if distance <= MEND_TAP * self.db.units:
            return net
        if (net, x, y) in self.reached:
            return self.reached[(net, x, y)]
        start = net
        segments = max(1, math.ceil(distance / (self.max_wire / 2 * self.db.units)))
        names = []
        for k in range(segments):
            bx, by = dx + (x - dx) * k // segments, dy + (y - dy) * k // segments
            name, net = self.add_cell(self.buffer, {"A": net}, "Y", bx, by, "buf")
            names.append(name)
        self.report.append(f"  {', '.join(names)}: {self.buffer} from the driver of {drv[0]}'s net to a new load "
                           f"{distance / self.db.units:.1f} um away")
        self.reached[(start, x, y)] = net
        return net

    def inverter(self, net, x, y, master="INVx1_ASAP7_75t_R"):
        name, out = self.add_cell(master, {"A": net}, "Y", x, y, "inv")
        self.report.append(f"  {name}: {master} of {net}")
        return out

    def move(self, cell, pin, old_net, new_net):
        self.edits += [tcl("mend_disconnect", cell, pin), tcl("mend_connect", cell, pin, new_net)]
        self.db.loads[old_net].remove((cell, pin))
        self.db.loads.setdefault(new_net, []).append((cell, pin))
        self.db.cells[cell][3][pin] = new_net

    def equivalents(self, source):
        """Database nets that carry a source, with parity and driver, through buffers and inverters."""
        db = self.db
        if source[0] == "port":
            start = db.ports.get(source[1])
            origin = None
        elif source[0] == "net":
            start = source[1]
            drv = db.driver.get(start)
            origin = drv[0] if drv and drv[0] != "port" else None
        else:
            cell = db.by_plain.get(source[1])
            if cell is None:
                raise SystemExit(f"mend: register {source[1]} is not in the database")
            start = db.cells[cell][3].get(source[2])
            origin = cell
        if start is None:
            raise SystemExit(f"mend: {source} has no net in the database")
        found = []
        queue = [(start, 0, origin)]
        seen = set()
        while queue:
            net, parity, cell = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append((net, parity, cell))
            for load, pin in db.loads.get(net, []):
                master = db.master(load)
                if pin == "A" and (is_buffer(master) or is_inverter(master)) and load not in self.removed:
                    queue.append((db.output(load), parity ^ is_inverter(master), load))
        return found

    def nearest(self, source, parity, x, y):
        options = self.equivalents(source)

        def cost(option):
            net, p, cell = option
            if cell is None:
                return (1, 0)
            _, cx, cy, _ = self.db.cells[cell]
            held = cell.startswith("hold")
            return (held, abs(cx - x) + abs(cy - y))
        same = [o for o in options if o[1] == parity]
        if same:
            return min(same, key=cost)[0], False
        return min(options, key=cost)[0], True

    def copy_cone(self, new_net, x, y):
        """Copies the new netlist's gates behind new_net; returns the database net that carries it. Nets that an
        earlier target already mended count as sources."""
        new = self.new
        memo = {}

        def resolve(net):
            # ("leaf", source, parity) or ("net", database net)
            if net in self.mapped:
                return ("leaf", ("net", self.mapped[net]), 0)
            src = leaf_source(new, net)
            if src is not None:
                return ("leaf", src, 0)
            cell = new.driver[net][0]
            master = new.master(cell)
            if is_buffer(master) or is_inverter(master):
                inner = resolve(new.inputs(cell)["A"])
                if inner[0] == "leaf":
                    return ("leaf", inner[1], inner[2] ^ is_inverter(master))
            return ("net", copy(cell))

        def to_net(r):
            if r[0] == "net":
                return r[1]
            net, invert = self.nearest(r[1], r[2], x, y)
            net = self.reach(net, x, y)
            return self.inverter(net, x, y) if invert else net

        def copy(cell):
            if cell in memo:
                return memo[cell]
            master = new.master(cell)
            name, out = self.fresh("cell"), self.fresh("net")
            memo[cell] = out
            pins = {p: to_net(resolve(n)) for p, n in new.inputs(cell).items()}
            out_pin = [p for p in new.cells[cell][3] if p in OUTPUT_PINS][0]
            self.add_cell(master, pins, out_pin, x, y, names=(name, out))
            self.report.append(f"  {name}: {master} for {cell} of the new netlist, inputs " +
                               ", ".join(f"{p}={n}" for p, n in sorted(pins.items())))
            return out

        return to_net(resolve(new_net))

    def terminals(self, cell, pin, parity=0):
        """The non-buffer pins that a load reaches through buffers and inverters, with the path's parity."""
        master = self.db.master(cell)
        if pin == "A" and (is_buffer(master) or is_inverter(master)):
            out = self.db.output(cell)
            result = []
            for load in self.db.loads.get(out, []):
                result += self.terminals(*load, parity ^ is_inverter(master))
            return result
        return [(cell, pin, parity)]

    def plan_moves(self, old_net, targets, what):
        """The loads of old_net that reach the targets, the pins that those reach besides, and the rest."""
        moved, kept, others = [], [], []
        for cell, pin in self.db.loads.get(old_net, []):
            ends = self.terminals(cell, pin)
            inside = [e for e in ends if e[:2] in targets]
            if inside:
                moved.append((cell, pin))
                others += [e for e in ends if e[:2] not in targets]
            else:
                kept.append((cell, pin))
        if not moved:
            raise SystemExit(f"mend: no load of {old_net} reaches {what}")
        return moved, kept, others

    def move_loads(self, old_net, plan, new_net):
        """Moves the planned loads of old_net to new_net. A buffer or inverter that reaches other pins as well
        moves too, and those other pins go back to old_net, or to an inverter of it."""
        moved, kept, others = plan
        for cell, pin in moved:
            self.move(cell, pin, old_net, new_net)
        self.report.append(f"  {len(moved)} loads of {old_net} moved to {new_net}: " +
                           ", ".join(f"{c}/{p}" for c, p in moved[:8]) + (" ..." if len(moved) > 8 else ""))
        self.report.append(f"  {len(kept)} loads of {old_net} kept")
        inverted = None
        for cell, pin, parity in others:
            _, px, py, _ = self.db.cells[cell]
            target = self.reach(old_net, px, py)
            if parity:
                if inverted is None:
                    x, y = self.centre([(c, p) for c, p, q in others if q])
                    inverted = self.inverter(self.reach(old_net, x, y), x, y, "INVx2_ASAP7_75t_R")
                target = inverted
            self.move(cell, pin, self.db.cells[cell][3][pin], target)
            self.report.append(f"  {cell}/{pin} ({self.db.master(cell)}) reached through a moved buffer, back on "
                               f"{target}")
        self.sweep(old_net)

    def sweep(self, net):
        """Removes the driver of a net that has no loads left, and so on back."""
        if self.db.loads.get(net):
            return
        drv = self.db.driver.get(net)
        if drv is None or drv[0] == "port" or is_register(self.db.master(drv[0])):
            return
        cell = drv[0]
        if cell in self.removed:
            return
        self.removed.add(cell)
        self.edits.append(tcl("mend_remove", cell))
        self.report.append(f"  removed {cell} ({self.db.master(cell)}), which drove only moved loads")
        del self.db.driver[net]
        for pin, n in self.db.inputs(cell).items():
            self.db.loads[n].remove((cell, pin))
            self.sweep(n)

    def centre(self, pins):
        xs = [self.db.cells[c][1] for c, _ in pins]
        ys = [self.db.cells[c][2] for c, _ in pins]
        return sum(xs) // len(xs), sum(ys) // len(ys)

    # TARGETS
    def cone(self, register):
        db, new = self.db, self.new
        db_reg = db.by_plain.get(register)
        if db_reg is None or register not in new.cells:
            raise SystemExit(f"mend: register {register} is missing from a netlist")
        old_root, _ = walk_back(db, db.cells[db_reg][3]["D"], False)
        new_root, _ = walk_back(new, new.cells[register][3]["D"], False)
        self.report.append(f"cone {register}: database root {old_root}, new root {new_root}")
        plan = self.plan_moves(old_root, {(db_reg, "D")}, f"{register}/D")
        x, y = self.centre(plan[0])
        net = self.copy_cone(new_root, x, y)
        self.move_loads(old_root, plan, net)

    def existing(self, old_root, new, new_root, depth=4):
        """A net in the old root's fan-in, at most depth gates back, that computes the new root or its inverse:
        (net, parity), or None."""
        leaves, fn = function_of(new, new_root)
        frontier = [old_root]
        seen = {old_root}
        for _ in range(depth):
            following = []
            for net in frontier:
                drv = self.db.driver.get(net)
                if drv is None or drv[0] == "port" or is_register(self.db.master(drv[0])):
                    continue
                for n in self.db.inputs(drv[0]).values():
                    if n in seen:
                        continue
                    seen.add(n)
                    following.append(n)
                    if leaf_source(self.db, n) is not None:
                        continue
                    cand_leaves, cand_fn = function_of(self.db, n)
                    if set(cand_leaves) != set(leaves):
                        continue
                    parities = set()
                    for values in itertools.product([False, True], repeat=len(leaves)):
                        a = dict(zip(leaves, values))
                        parities.add(fn(a) != cand_fn(a))
                    if len(parities) == 1:
                        return n, int(parities.pop())
            frontier = following
        return None

    def exclusive_cone(self, registers):
        """The cells in the fan-in of the registers' D pins whose outputs reach those D pins alone."""
        db = self.db
        ends = {(r, "D") for r in registers}
        cone = set()
        stack = [db.cells[r][3]["D"] for r in registers]
        while stack:
            drv = db.driver.get(stack.pop())
            if drv is None or drv[0] == "port" or drv[0] in cone or is_register(db.master(drv[0])):
                continue
            cone.add(drv[0])
            stack += list(db.inputs(drv[0]).values())
        memo = {}

        def exclusive(cell):
            if cell not in memo:
                memo[cell] = False
                loads = db.loads.get(db.output(cell), [])
                memo[cell] = bool(loads) and all(
                    load in ends or (load[0] in cone and exclusive(load[0])) for load in loads)
            return memo[cell]
        return {c for c in cone if exclusive(c)}

    def enable(self, pattern):
        db, new = self.db, self.new
        registers = sorted(c for c in new.cells if fnmatch.fnmatchcase(c, pattern) and is_register(new.master(c)))
        if not registers:
            raise SystemExit(f"mend: no register matches {pattern}")
        db_regs = []
        for r in registers:
            if r not in db.by_plain:
                raise SystemExit(f"mend: register {r} is not in the database")
            db_regs.append(db.by_plain[r])
        old_root = enable_root(db, db_regs)
        new_root, new_others = common_root(new, registers)
        parity, fixed, leaves = compare_roots(db, old_root, new, new_root)
        self.report.append(f"enable {pattern}: {len(registers)} registers, database root {old_root}, new root "
                           f"{new_root}, {'inverse' if parity else 'equal'} with "
                           + (", ".join(f"{'/'.join(k[1:])}={int(v)}" for k, v in fixed.items()) or "no term") + " fixed")
        if new_others:
            self.report.append(f"  the new netlist builds the same select also as " + ", ".join(
                f"{r}{' (inverse)' if p else ''}" for r, p in new_others.items()))
        targets = {(c, p) for c in self.exclusive_cone(db_regs) for p in db.inputs(c)}
        plan = self.plan_moves(old_root, targets, f"the multiplexers of {pattern}")
        x, y = self.centre(plan[0])
        found = self.existing(old_root, new, new_root)
        if found:
            net, found_parity = found
            self.report.append(f"  {net} of the database computes the new root"
                               + (" inverted" if found_parity else "") + ": no copy")
            if found_parity:
                net = self.inverter(net, x, y)
            # The gate that computes it drove one stage of the old root, not its tree: a buffer takes the tree.
            name, net = self.add_cell(ROOT_BUFFER, {"A": net}, "Y", x, y, "buf")
            self.report.append(f"  {name}: {ROOT_BUFFER} of it drives the moved loads")
        else:
            net = self.copy_cone(new_root, x, y)
        self.mapped[new_root] = net
        for other, other_parity in new_others.items():
            if not other_parity:
                self.mapped[other] = net
        if parity:
            net = self.inverter(net, x, y, "INVx2_ASAP7_75t_R")
            self.report[-1] += ", since the new root is the old one's inverse"
        self.move_loads(old_root, plan, net)

        # A multiplexer that also reads a term of the old root besides the root itself still reads the removed
        # term: such a register gets its whole D cone from the new netlist, on the new root.
        for r, db_r in zip(registers, db_regs):
            old_sources, _ = function_of(db, db.cells[db_r][3]["D"])
            new_sources, _ = function_of(new, new.cells[r][3]["D"])
            stale = [s for s in old_sources if s not in new_sources]
            if stale:
                self.report.append(f"  {r} still reads {', '.join('/'.join(s[1:]) for s in stale)}:")
                self.cone(r)

    def check(self, cones, patterns):
        """Each target register's D function now reads the same sources as in the new netlist."""
        registers = list(cones)
        for pattern in patterns:
            registers += [c for c in self.new.cells if fnmatch.fnmatchcase(c, pattern) and is_register(self.new.master(c))]
        for r in registers:
            old_sources, _ = function_of(self.db, self.db.cells[self.db.by_plain[r]][3]["D"])
            new_sources, _ = function_of(self.new, self.new.cells[r][3]["D"])
            if set(old_sources) != set(new_sources):
                raise SystemExit(f"mend: {r} reads {sorted(set(old_sources) ^ set(new_sources))} on one side only")
        self.report.append(f"check: the D functions of {len(registers)} registers read the new netlist's sources")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dump", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--cone", action="append", default=[])
    parser.add_argument("--enable", action="append", default=[])
    parser.add_argument("--max-wire", type=float, help="um; a new load further from its net's driver gets a buffer")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.cone and not args.enable:
        raise SystemExit("mend: no target")
    db = read_dump(args.dump)
    new = read_verilog(args.netlist)
    mend = Mend(db, new, args.tag)
    mend.max_wire = args.max_wire
    for register in args.cone:
        mend.cone(register)
    for pattern in args.enable:
        mend.enable(pattern)
    mend.check(args.cone, args.enable)
    with open(args.edits, "w") as f:
        f.write("# Generated by flow/mend/mend.py from the database and the synthesized netlist\n")
        f.write("\n".join(mend.edits) + "\n")
    with open(args.report, "w") as f:
        f.write("\n".join(mend.report) + "\n")
    print("\n".join(mend.report))


if __name__ == "__main__":
    main()
