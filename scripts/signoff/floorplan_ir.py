#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re

from layout_files import KIT_LEFS, ROW_HEIGHT, CannotRun, Report, core_box, need, placed_box, read_def, read_lefs

BANK_ASPECT = 1.5
BANK_START_UTILIZATION = 52.0
TOP_DIE = (1260.0, 560.0)
SPINE_HEIGHT = 160.0
CHANNEL_LIMIT = 12.0
IR_LIMIT_PCT = {"llc_bank": 0.7, "llc_top": 1.3}
IR_TOTAL_PCT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--bank", nargs=3, metavar=("DEF", "SYNTH_NETLIST", "REPORT_JSON"), required=True)
parser.add_argument("--top", nargs=2, metavar=("DEF", "REPORT_JSON"), required=True)
parser.add_argument("--lef", nargs="*", default=[], help="the bank's abstract, for the top")
arguments = parser.parse_args()


def within(value, plan, share):
    return abs(value - plan) <= share * plan


def utilization(design, masters, core):
    """Cells, taps and macros, without fill or decap, as a share of the core."""
    used = 0.0
    for name, (master, _) in design.components.items():
        box = placed_box(design, masters, name)
        if box and not master.startswith(("FILLER", "DECAP")):
            used += (box[2] - box[0]) * (box[3] - box[1])
    return 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))


# BANK
def bank_floorplan(report, masters):
    path, netlist, _ = arguments.bank
    design = read_def(path, routed_nets=set())
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    report.item(abs(width / height - BANK_ASPECT) <= 0.1, "llc_bank/outline",
                f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f} (about {BANK_ASPECT}, within 0.1)")

    # Starting utilization is that of the synthesized netlist and the macros over the final core.
    sizes = {}
    for line in open(need(netlist)):
        found = re.match(r"\s+([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\(", line)
        if found and found.group(1) in masters and masters[found.group(1)]["size"]:
            sizes[found.group(2)] = masters[found.group(1)]["size"]
    if not sizes:
        raise CannotRun(f"no cells in {netlist}")
    start = 100.0 * sum(w * h for w, h in sizes.values()) / (width * height)
    report.item(abs(start - BANK_START_UTILIZATION) <= 2.0, "llc_bank/start_utilization",
                f"{start:.1f} % of the core for {len(sizes)} synthesized cells and macros "
                f"(about {BANK_START_UTILIZATION:g}, within 2 points)")
    report.item(True, "llc_bank/final_utilization", f"{utilization(design, masters, core):.1f} % of the core "
                "for cells, taps and macros, no fill or decap (figure)")


# TOP
def top_floorplan(report, masters):
    design = read_def(arguments.top[0], routed_nets=set())
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    report.item(within(die_width, TOP_DIE[0], 0.05) and within(die_height, TOP_DIE[1], 0.05), "llc_top/outline",
                f"die {die_width:.1f} x {die_height:.1f} um (about {TOP_DIE[0]:g} x {TOP_DIE[1]:g}, within 5%)")

    banks = {}
    for index in range(8):
        name = f"u_bank{index}"
        if name not in design.components or design.components[name][1] is None:
            raise CannotRun(f"{name} is not placed in {arguments.top[0]}")
        banks[index] = (design.components[name][1][3], placed_box(design, masters, name))
    upper = [banks[index] for index in range(4)]
    lower = [banks[index] for index in range(4, 8)]
    order = all(row[i][1][0] < row[i + 1][1][0] for row in (upper, lower) for i in range(3))
    facing = all(orient == "N" for orient, _ in upper) and all(orient == "FS" for orient, _ in lower)
    report.item(order and facing and min(box[1] for _, box in upper) > max(box[3] for _, box in lower),
                "llc_top/bank_rows", "u_bank0-3 west to east above the spine (N), u_bank4-7 below it (FS): "
                + ", ".join(f"u_bank{i} {banks[i][0]}" for i in range(8)))

    channels = [row[i + 1][1][0] - row[i][1][2] for row in (upper, lower) for i in range(3)]
    report.at_most("llc_top/channels", max(channels), CHANNEL_LIMIT, "um",
                   f", widest channel between banks; all: {', '.join(f'{gap:.1f}' for gap in channels)}")
    # The top's rows fill only the spine and the channels, so its cells are counted against the rows.
    rows = sum(row[2] for row in design.rows) * ROW_HEIGHT
    cells = 0.0
    for name, (master, _) in design.components.items():
        box = placed_box(design, masters, name)
        if box and master != "llc_bank" and not master.startswith(("FILLER", "DECAP")):
            cells += (box[2] - box[0]) * (box[3] - box[1])
    banks = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in banks.values())
    report.item(True, "llc_top/final_utilization", f"{100.0 * cells / rows:.1f} % of the rows for cells and taps, "
                f"no fill or decap, and banks over {100.0 * banks / (die_width * die_height):.1f} % of the die (figure)")
    spine = min(box[1] for _, box in upper) - max(box[3] for _, box in lower)
    report.item(within(spine, SPINE_HEIGHT, 0.1), "llc_top/spine",
                f"{spine:.1f} um between the bank rows (about {SPINE_HEIGHT:g}, within 10%)")


# IR DROP SPLIT
# The levels' drops add, so each rail's drop in the bank and at the top must stay within 2% together.
def rail_drops(level, path, layout):
    """Each rail's static drop in % from a whole sign-off run of this layout."""
    data = json.load(open(need(path)))
    ir = data.get("checks", {}).get("ir")
    if not ir:
        raise CannotRun(f"{path} has no ir check (verdict {data.get('verdict')})")
    digest = hashlib.sha256(open(need(layout), "rb").read()).hexdigest()
    inputs = {os.path.normpath(name): value for name, value in data.get("inputs", {}).items()}
    if inputs.get(os.path.normpath(layout)) != digest:
        raise CannotRun(f"{path} is not of the current {layout}")
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([0-9.eE+-]+) %", item["text"])
        if not found:
            raise CannotRun(f"{level}: no drop in '{item['name']}: {item['text']}'")
        drops[item["name"][5:]] = float(found.group(1))
    if not drops:
        raise CannotRun(f"{path}: the ir check gives no rail")
    return drops


def ir_split(report):
    bank = rail_drops("llc_bank", arguments.bank[2], arguments.bank[0])
    top = rail_drops("llc_top", arguments.top[1], arguments.top[0])
    for rail in sorted(set(bank) | set(top)):
        if rail not in bank or rail not in top:
            report.item(False, f"ir/{rail}", "the rail is analysed at one level only")
            continue
        report.at_most(f"ir/{rail}/llc_bank", bank[rail], IR_LIMIT_PCT["llc_bank"], "%")
        report.at_most(f"ir/{rail}/llc_top", top[rail], IR_LIMIT_PCT["llc_top"], "%")
        report.at_most(f"ir/{rail}", bank[rail] + top[rail], IR_TOTAL_PCT, "%",
                       f", bank {bank[rail]:.3g} plus top {top[rail]:.3g}")


def check(report):
    report.part("llc_bank/floorplan", bank_floorplan, read_lefs(KIT_LEFS))
    report.part("llc_top/floorplan", lambda report: top_floorplan(report, read_lefs(KIT_LEFS + arguments.lef)))
    report.part("ir", ir_split)


Report("floorplan_ir").run(check)
