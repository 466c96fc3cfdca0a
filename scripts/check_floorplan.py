#!/usr/bin/env python3
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.52
TARGET_ASPECT = 1.5
SCAN_CHAINS = 8
TOP_LAYER = "M6"
TAP_DISTANCE = 30.0
EDGE_CLEARANCE = 14.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(BANK_\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"no LEF sizes under {lef_dir}")
    return sizes


def sections(path):
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body[name] = [entry.strip() for entry in found.group(1).split(";")] if found else []
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return units, die, rows, body


def read_components(entries, units, sizes):
    components = {}
    for entry in entries:
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / units, float(y) / units
            components[name] = (master, orient, (x, y, x + width, y + height))
        elif entry.startswith("-"):
            components[entry.split()[1]] = (entry.split()[2], None, None)
    return components


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


if len(sys.argv) != 5:
    raise SystemExit("usage: check_floorplan.py SETTINGS.mk FLOORPLAN.def PLACED.def LEF_DIR")
settings_path, floorplan_path, placed_path, lef_dir = sys.argv[1:5]
settings = read_settings(settings_path)
sizes = read_sizes(lef_dir)

# SETTINGS
utilization = float(settings["BANK_UTILIZATION"])
aspect = float(settings["BANK_ASPECT"])
halo = float(settings["BANK_MACRO_HALO"])
signal_layers = settings["BANK_SIGNAL_LAYERS"].split("-")
check(abs(utilization - TARGET_UTILIZATION) <= 0.02, f"utilization setting {utilization} is about {TARGET_UTILIZATION}")
check(abs(aspect - TARGET_ASPECT) <= 0.1, f"aspect setting {aspect} is about {TARGET_ASPECT}:1")
check(signal_layers[1] == TOP_LAYER, f"routing layers M1-{signal_layers[1]}, signals from {signal_layers[0]}")
check(int(settings["BANK_SCAN_CHAINS"]) == SCAN_CHAINS, f"{settings['BANK_SCAN_CHAINS']} scan chains set")
check(float(settings["BANK_TAP_DISTANCE"]) <= TAP_DISTANCE, f"taps every {settings['BANK_TAP_DISTANCE']} um")
check(halo > 0, f"macro halo {halo} um")

# STARTING UTILIZATION AND OUTLINE
units, die, rows, body = sections(floorplan_path)
components = read_components(body["COMPONENTS"], units, sizes)
core = core_box(rows)
used = sum(sizes[master][0] * sizes[master][1] for master, orient, box in components.values()
           if not master.startswith("TAPCELL"))
start = used / area(core)
width, height = core[2] - core[0], core[3] - core[1]
check(abs(start - TARGET_UTILIZATION) <= 0.02, f"starting utilization {100 * start:.1f}% of the core")
check(abs(width / height - TARGET_ASPECT) <= 0.1, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")

# PLACED DESIGN
units, die, rows, body = sections(placed_path)
components = read_components(body["COMPONENTS"], units, sizes)
core = core_box(rows)
die_width = die[2] - die[0]
unplaced = [name for name, (master, orient, box) in components.items() if box is None]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")
placed_util = sum(area(box) for master, orient, box in components.values() if box) / area(core)
print(f"      placed utilization {100 * placed_util:.1f}%")

# MACROS
macros = {name: (master, orient, box) for name, (master, orient, box) in components.items()
          if master.startswith("fakeram")}
data = {name: value for name, value in macros.items() if value[0] == "fakeram_256x128"}
check(len(macros) == 19 and len(data) == 16, f"{len(macros)} macros, {len(data)} data macros")
for name, (master, orient, box) in macros.items():
    gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
    check(all(gap >= -0.01 and (gap < 0.1 or gap >= EDGE_CLEARANCE) for gap in gaps),
          f"{name} flush with the core edge or {EDGE_CLEARANCE} um from it")
    for other, (_, _, other_box) in macros.items():
        if other < name and overlap(box, other_box):
            check(False, f"{name} overlaps {other}")

# Pins sit on the west edge of R0 and MX (DEF N and FS) and on the east edge when mirrored
# about y (FN and S). Flipped about x (FS and S), the clock pin is at the macro's bottom.
pin_side = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
upper_top = max(box[3] for _, _, box in data.values())
check(abs(upper_top - core[3]) < 0.1, "data macros against the top edge")
row_of = {name: ("upper" if box[1] > (core[1] + core[3]) / 2 - 10 else "lower") for name, (_, _, box) in data.items()}
for row, flips in (("upper", ("FS", "S")), ("lower", ("N", "FN"))):
    members = sorted((box[0], name) for name, (_, _, box) in data.items() if row_of[name] == row)
    check(len(members) == 8, f"{len(members)} data macros in the {row} row")
    check(all(data[name][1] in flips for _, name in members),
          f"{row} row oriented so that its clock pins line the boundary between the rows")
    for (x_left, left), (x_right, right) in zip(members[0::2], members[1::2]):
        channel = data[right][2][0] - data[left][2][2]
        check(pin_side.get(data[left][1]) == "east" and pin_side.get(data[right][1]) == "west" and channel > 2 * halo,
              f"{left} and {right} face a {channel:.1f} um channel")
middle = (core[0] + core[2]) / 2
block = (min(b[0] for _, _, b in data.values()), max(b[2] for _, _, b in data.values()))
check(abs((block[0] + block[1]) / 2 - middle) < 1.0, f"data macros centred ({block[0]:.1f} to {block[1]:.1f} um)")
for name, (master, orient, box) in macros.items():
    if master != "fakeram_256x128":
        check(box[2] < block[0] and pin_side.get(orient) == "east", f"{name} on the west side, pins facing east")

# KEEP-OUTS
cells = [(name, box) for name, (master, orient, box) in components.items()
         if box and not master.startswith("fakeram") and not master.startswith("TAPCELL")]
for name, (master, orient, box) in macros.items():
    keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
    inside = [cell for cell, cell_box in cells if overlap(cell_box, keep_out)]
    check(not inside, f"no cell within the {halo} um halo of {name} ({len(inside)} found)")

# PINS AND LAYERS
pins = {}
for entry in body["PINS"]:
    found = re.match(r"- (\S+) \+ NET \S+.*?\+ USE (\w+)", entry, re.S)
    if not found:
        continue
    layers = set(re.findall(r"\+ LAYER (\S+)", entry))
    place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
    pins[found.group(1)] = (found.group(2), layers, float(place.group(1)) / units, float(place.group(2)) / units)
power = [name for name, (use, layers, x, y) in pins.items() if use in ("POWER", "GROUND")]
check(power and all(pins[name][1] == {"M6"} for name in power), f"supply pins {power} on M6")
signal = {name: value for name, value in pins.items() if value[0] not in ("POWER", "GROUND")}
off_bottom = [name for name, (use, layers, x, y) in signal.items() if y > die[1] + 0.5]
check(not off_bottom, f"{len(signal)} signal pins on the bottom edge ({len(off_bottom)} elsewhere)")
half = die[0] + die_width / 2
check(abs(signal["clk"][2] - half) < 0.02 * die_width, f"clock pin in the middle at {signal['clk'][2]:.1f} um")
west = [n for n, v in signal.items() if re.match(r"(req|rsp)_", n) and v[2] > half]
east = [n for n, v in signal.items() if n.startswith("axi_") and v[2] < half]
check(not west, f"request and response pins on the west half ({len(west)} not)")
check(not east, f"AXI4 pins on the east half ({len(east)} not)")
top = LAYERS.index(TOP_LAYER)
high_pins = [n for n, v in signal.items() if any(LAYERS.index(layer) > top for layer in v[1])]
high_wires = [layer for layer in set(re.findall(r"(?:ROUTED|NEW) (\S+)", "\n".join(body["NETS"] + body["SPECIALNETS"])))
              if layer in LAYERS and LAYERS.index(layer) > top]
check(not high_pins and not high_wires, f"no pin or wire above {TOP_LAYER}")

# SCAN CHAINS
net_of = {}
loads = defaultdict(list)
for entry in body["NETS"]:
    found = re.match(r"- (\S+)", entry)
    if not found:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
        loads[found.group(1)].append((inst, pin))
        net_of[(inst, pin)] = found.group(1)
masters = {name: value[0] for name, value in components.items()}
exclude = settings.get("BANK_SCAN_EXCLUDE", "").split()
scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}


def next_stop(net):
    """The next scan input or scan output behind a net, through repeaters."""
    stops = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        seen.add(current)
        for inst, pin in loads[current]:
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("port", pin))
            elif pin == "SI" and inst in scan_flops:
                stops.append(("flop", inst))
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", masters.get(inst, "")) and (inst, "Y") in net_of:
                if net_of[(inst, "Y")] not in seen:
                    queue.append(net_of[(inst, "Y")])
    return stops


lengths = []
chained = set()
for chain in range(SCAN_CHAINS):
    port = f"scan_in[{chain}]"
    net = net_of.get(("PIN", port))
    length = 0
    end = None
    while net is not None and end is None:
        stops = next_stop(net)
        if len(stops) != 1:
            break
        kind, name = stops[0]
        if kind == "port":
            end = name
        elif name in chained:
            break
        else:
            chained.add(name)
            length += 1
            net = net_of.get((name, "QN"))
    check(end == f"scan_out[{chain}]", f"chain {chain} runs from {port} to scan_out[{chain}] through {length} flops")
    lengths.append(length)
check(max(lengths) - min(lengths) <= 1, f"chains of equal length ({min(lengths)} to {max(lengths)})")
check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
on_chain_excluded = [name for name in chained if any(fnmatch.fnmatch(name, pattern) for pattern in exclude)]
check(not on_chain_excluded, f"no excluded flop ({' '.join(exclude)}) on a chain")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
