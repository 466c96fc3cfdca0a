import glob
import gzip
import os
import re
import shlex
import subprocess
import sys

KIT = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                     "asap7")
KIT_LEFS = [os.path.join(KIT, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
    "fakeram7_64x28.lef")]
ROW_HEIGHT = 0.27


class CannotRun(Exception):
    pass


class Report:
    """One line per item, and an exit status that fails on any miss or on a check that could not run."""

    def __init__(self, check):
        self.check = check
        self.items = 0
        self.misses = 0

    def item(self, holds, name, text):
        self.items += 1
        if not holds:
            self.misses += 1
        print(f"{'pass' if holds else 'FAIL'} {self.check} {name}: {text}", flush=True)

    def at_most(self, name, value, bar, unit, where=""):
        self.item(value <= bar, name, f"{value:.4g} {unit} (at most {bar:g}){where}")

    def finish(self):
        if not self.items:
            self.item(False, "run", "nothing was checked")
        print(f"{self.check}: {self.items - self.misses} passed, {self.misses} failed", flush=True)
        sys.exit(1 if self.misses else 0)

    def part(self, name, body, *values):
        """Runs one part of a check; a missing input or a crash is one failed item, never a pass, and the other
        parts still run."""
        try:
            body(self, *values)
        except CannotRun as error:
            self.item(False, name, f"cannot run: {error}")
        except Exception as error:
            self.item(False, name, f"cannot run: {type(error).__name__}: {error}")

    def run(self, body):
        self.part("run", body)
        self.finish()


def need(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    """Each macro's size, class and pin directions."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}, "clock_pins": set()}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] == "CLOCK" and pin:
                macro["clock_pins"].add(pin)
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
    if not masters:
        raise CannotRun(f"no macros in {paths}")
    return masters


# NETLIST
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_instances(path):
    names = set()
    for line in open(need(path)):
        found = re.match(r"\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if found and found.group(1) not in KEYWORDS:
            names.add(plain(found.group(2)))
    if not names:
        raise CannotRun(f"no instances in {path}")
    return names


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def _entries(lines, end):
    """Statements of a section, each up to its closing semicolon."""
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, routed_nets=None):
    """Outline, rows, components, the nets of the pins and each net's connections; with routed_nets, the straight
    wire pieces of those nets (None for all)."""
    design = Design()
    design.pieces = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design.die = tuple(value / design.units for value in numbers[:4])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.rows.append((x / design.units, y / design.units, count * step / design.units))
            elif line.startswith("COMPONENTS "):
                for entry in _entries(lines, "END COMPONENTS"):
                    words = entry.split()
                    found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                    place = None
                    if found:
                        place = (found.group(1), float(found.group(2)) / design.units,
                                 float(found.group(3)) / design.units, found.group(4))
                    design.components[plain(words[1])] = (words[2], place)
            elif line.startswith("PINS "):
                for entry in _entries(lines, "END PINS"):
                    net = re.search(r"\+ NET (\S+)", entry)
                    design.pins[plain(entry.split()[1])] = {"net": plain(net.group(1)) if net else None}
            elif line.startswith("NETS "):
                for entry in _entries(lines, "END NETS"):
                    head, _, route = entry.partition("+ ")
                    words = head.split()
                    name = plain(words[1])
                    design.nets[name] = [(plain(inst), pin) for inst, pin in
                                         re.findall(r"\( (\S+) (\S+) \)", head)]
                    if routed_nets is None or name in routed_nets:
                        design.pieces[name] = wire_pieces(route, design.units)
    if design.units is None or design.die is None:
        raise CannotRun(f"{path} has no units or die area")
    return design


def wire_pieces(route, units):
    """Straight pieces (layer, length in microns) of a net's regular wiring, from its ROUTED, FIXED or COVER
    statements; vias and patches have no length."""
    pieces = []
    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 1 if token == "TAPER" else 2
            continue
        if token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                values = tokens[index + 2:close]
                last = (float(values[0]) if values[0] != "*" else last[0],
                        float(values[1]) if values[1] != "*" else last[1])
            index = close + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None and layer is not None:
                pieces.append((layer, (abs(x - last[0]) + abs(y - last[1])) / units))
            last = (x, y)
            index = close + 1
            continue
        if token == "+":
            layer = None
            last = None
        index += 1
    return pieces


def core_box(design):
    if not design.rows:
        raise CannotRun("the DEF has no rows")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows) + ROW_HEIGHT)


def placed_box(design, masters, name):
    master, place = design.components[name]
    if place is None or masters.get(master, {}).get("size") is None:
        return None
    width, height = masters[master]["size"]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[1], place[2], place[1] + width, place[2] + height)


# CLOCK NETWORK
def is_register(master_name, master):
    return master["class"].startswith("BLOCK") or re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master_name) is not None


def clock_network(design, masters, root_ports=("clk", "apb_clk")):
    """Nets of the trees from the clock ports that the level has, the sink pins (register, macro and block clock
    pins) and the cells that the trees pass (buffers, inverters, gates and muxes)."""
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master_name = design.components.get(inst, (None,))[0]
            direction = masters.get(master_name, {}).get("pins", {}).get(pin)
            if direction is None:
                continue
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    outputs = {}
    for (inst, pin), net in drivers.items():
        outputs.setdefault(inst, []).append(net)

    starts = [design.pins[port]["net"] for port in root_ports if design.pins.get(port, {}).get("net")]
    if not starts:
        raise CannotRun(f"no net on the clock ports {', '.join(root_ports)}")
    nets, sinks, cells = [], [], set()
    pending, seen = list(starts), set(starts)
    while pending:
        net = pending.pop()
        nets.append(net)
        for inst, pin in loads.get(net, []):
            master_name = design.components[inst][0]
            master = masters[master_name]
            if is_register(master_name, master):
                if pin in master["clock_pins"] or pin.lower() in ("clk", "clock"):
                    sinks.append((inst, pin, net))
                continue
            cells.add(inst)
            for out in outputs.get(inst, []):
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return nets, sinks, cells


# CELL MODELS
# The kit's models are written for RVT names; the LVT and SLVT cells get copies under their own names.
def write_cell_models(path):
    folder = os.path.join(KIT, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) < 6:
        raise CannotRun(f"the kit's cell models are missing in {folder}")
    text = "\n".join(open(source).read() for source in sources)
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    with open(path, "w") as stream:
        stream.write(text)
        for flavor in ("L", "SL"):
            for module in modules:
                renamed = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", module, flags=re.M)
                stream.write("\n" + renamed + "\n")


# SIMULATION
def simulate(command, log, timeout):
    """Runs the simulator with its output in the log; a time-out cannot pass."""
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran over {timeout} s; see {log}")
        except OSError as error:
            raise CannotRun(f"the simulator did not start: {error}")
    return result.returncode, open(log).read()
