#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from layout_files import KIT_LEFS, CannotRun, Report, need, read_lefs, simulate, write_cell_models

CHAINS = {"llc_bank": 8, "llc_top": 20}
BANK_CHAINS = 8
BANKS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(CHAINS), required=True)
parser.add_argument("--netlist", required=True, help="the level's final netlist")
parser.add_argument("--bank-netlist", help="the bank's final netlist, for the top")
parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
parser.add_argument("--bench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command line that takes the file list next")
parser.add_argument("--timeout", type=int, default=1500)
arguments = parser.parse_args()


# GATE NETLIST
def net_name(text):
    return text.strip().lstrip("\\").strip()


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                     text, re.M):
            for port in names.split(","):
                port = net_name(port)
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.aliases[net_name(left)] = net_name(right)
        body = re.sub(r"^\s*(input|output|inout|wire|assign)\b[^;]*;", "", text, flags=re.M)
        for master, instance, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\);",
                                                         body, re.M | re.S):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if value:
                    pins[pin] = value
            self.instances[net_name(instance)] = (master, pins)


def read_modules(path):
    text = open(need(path)).read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        modules[name] = Module(name, body)
    if not modules:
        raise CannotRun(f"no module in {path}")
    return modules


# CHAIN TRACE
# A chain runs from scan_in[k] through SI and QN of each scan flop, through buffers and inverters, and at the top
# through a bank's chains, to scan_out[k]. Every step has exactly one way on, or the chain is broken.
class Tracer:
    def __init__(self, module, masters, blocks):
        self.module = module
        self.blocks = blocks
        self.root = {}
        for left in module.aliases:
            self.root[left] = self._resolve(left)
        self.loads = {}
        self.outputs = {}
        for instance, (master, pins) in module.instances.items():
            directions = blocks[master].ports if master in blocks else masters.get(master, {}).get("pins")
            if directions is None:
                raise CannotRun(f"no view of {master} ({instance})")
            for pin, value in pins.items():
                bits = split_bus(value)
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, bit in zip(names, bits):
                    direction = directions.get(name, directions.get(pin))
                    if direction == "INPUT" or direction == "input":
                        self.loads.setdefault(self.net(bit), []).append((instance, name))
                    elif direction in ("OUTPUT", "output"):
                        self.outputs[(instance, name)] = self.net(bit)
        self.port_of = {}
        for port, direction in module.ports.items():
            if direction == "output":
                self.port_of.setdefault(self.net(port), []).append(port)

    def _resolve(self, name):
        seen = set()
        while name in self.module.aliases and name not in seen:
            seen.add(name)
            name = self.module.aliases[name]
        return name

    def net(self, name):
        return self.root.get(name, name)

    def steps(self, net):
        """Scan steps reachable from a net through buffers and inverters: (kind, instance or port, pin, inverted)."""
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inverted = pending.pop()
            for port in self.port_of.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, inverted))
            for instance, pin in self.loads.get(current, []):
                master = self.module.instances[instance][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, pin, inverted))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    out = self.outputs.get((instance, "Y"))
                    if out is not None and out not in seen:
                        seen.add(out)
                        pending.append((out, inverted ^ (0 if master.startswith(("BUF", "HB")) else 1)))
        return found

    def trace(self, chain, block_chains):
        net = self.net(f"scan_in[{chain}]")
        flops, inverted, used = 0, 0, []
        while True:
            found = self.steps(net)
            if len(found) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:3]) or "nothing"
                raise CannotRun(f"chain {chain} after {flops} flops: {len(found)} ways on from {net} ({where})")
            kind, name, pin, step_inverted = found[0]
            inverted ^= step_inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CannotRun(f"chain {chain} ends at {name}")
                return flops, inverted, used
            if kind == "flop":
                flops += 1
                inverted ^= 1
                net = self.outputs.get((name, "QN"))
            else:
                index = int(pin[8:-1])
                length, block_inverted, _ = block_chains[index]
                flops += length
                inverted ^= block_inverted
                used.append((name, index))
                net = self.outputs.get((name, f"scan_out[{index}]"))
            if net is None:
                raise CannotRun(f"chain {chain}: {name} drives nothing on")


def scan_flops(module):
    return sum(1 for master, _ in module.instances.values() if master.startswith("SDF"))


def check(report):
    masters = read_lefs(KIT_LEFS)
    level = arguments.level
    os.makedirs(arguments.work, exist_ok=True)

    # CHAINS FROM THE NETLIST
    blocks = {}
    block_chains = []
    files = [arguments.netlist]
    if level == "llc_top":
        if not arguments.bank_netlist:
            raise CannotRun("the top needs the bank's netlist")
        bank = read_modules(arguments.bank_netlist)["llc_bank"]
        blocks["llc_bank"] = bank
        bank_tracer = Tracer(bank, masters, {})
        block_chains = [bank_tracer.trace(chain, []) for chain in range(BANK_CHAINS)]
        files.insert(0, arguments.bank_netlist)
    module = read_modules(arguments.netlist)[level]
    tracer = Tracer(module, masters, blocks)

    # A broken chain is one failed item, and the others still shift.
    chains = []
    for chain in range(CHAINS[level]):
        try:
            chains.append(tracer.trace(chain, block_chains))
        except CannotRun as error:
            report.item(False, f"{level}/chain{chain}", str(error))
            chains.append(None)
    traced = [entry for entry in chains if entry]
    on_chains = sum(length for length, _, _ in traced) - sum(block_chains[index][0] for _, _, used in traced
                                                              for _, index in used)
    present = scan_flops(module)
    report.item(on_chains == present and present > 0, f"{level}/stitched",
                f"{on_chains} of {present} scan flops of the netlist on its {len(traced)} whole chains")
    if level == "llc_top":
        used = sorted(entry for _, _, entries in traced for entry in entries)
        expected = sorted((f"u_bank{bank}", index) for bank in range(BANKS) for index in range(BANK_CHAINS))
        report.item(used == expected, f"{level}/bank_chains",
                    f"{len(used)} passes through bank chains, each of the {len(expected)} exactly once")

    # SIMULATION
    cells = os.path.join(arguments.work, "cells.v")
    write_cell_models(cells)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        if level == "llc_top":
            stream.write("+define+LLC_TOP\n")
        for path in [cells] + [need(model) for model in arguments.models] + files + [need(arguments.bench)]:
            stream.write(os.path.abspath(path) + "\n")
    plusargs = []
    for index, entry in enumerate(chains):
        length, inverted, _ = entry or (1, 0, [])
        plusargs += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    command = shlex.split(arguments.simulate) + [file_list] + plusargs
    log = os.path.join(arguments.work, "simulation.log")
    code, text = simulate(command, log, arguments.timeout)
    results = {int(found[0]): [int(value) for value in found[1:]] for found in re.findall(
        r"^CHAIN (\d+) LENGTH (\d+) INVERT (\d+) COMPARED (\d+) MISMATCHES (\d+) UNKNOWN (\d+) FIRST (-?\d+)",
        text, re.M)}
    if code != 0 or "SCAN DONE" not in text:
        raise CannotRun(f"the simulation ended with {code} and no closing line; see {log}")
    for index, entry in enumerate(chains):
        if entry is None:
            continue
        length, inverted, _ = entry
        if index not in results:
            report.item(False, f"{level}/chain{index}", "no result from the simulation")
            continue
        _, _, compared, mismatches, unknown, first = results[index]
        report.item(compared > 0 and mismatches == 0, f"{level}/chain{index}",
                    f"{length} flops{', inverting' if inverted else ''}: {compared - mismatches} of {compared} bits "
                    f"arrived after exactly {length} shifts, {unknown} unknown"
                    + (f", first miss after shift {first}" if mismatches else ""))


report = Report("scan_shift")
report.part(f"{arguments.level}/run", check)
report.finish()
