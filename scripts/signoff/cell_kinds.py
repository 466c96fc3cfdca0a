#!/usr/bin/env python3
import argparse
import re

from layout_files import KIT_LEFS, CannotRun, Report, clock_network, netlist_instances, read_def, read_lefs

BANKS = 8
BANK_SRAMS = 19
KINDS = ("synthesized", "scan", "clock", "hold", "repeaters", "other", "taps_fill", "macros")

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "SYNTH_NETLIST"), required=True)
parser.add_argument("--lef", nargs="*", default=[], help="the bank's abstract, for the top")
arguments = parser.parse_args()


def kind_of(name, master_name, master, synthesized, clock_cells):
    if master_name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps_fill"
    if master["class"].startswith("BLOCK"):
        return "macros"
    if master_name.startswith("SDF"):
        return "scan"
    if name in clock_cells and name not in synthesized:
        return "clock"
    if name in synthesized:
        return "synthesized"
    if name.startswith("hold") or master_name.startswith("HB"):
        return "hold"
    if re.match(r"(BUF|INV|CKINV)", master_name):
        return "repeaters"
    return "other"


def check_level(report, level, path, netlist, placed):
    masters = read_lefs(KIT_LEFS + (arguments.lef if level == "llc_top" else []))
    synthesized = netlist_instances(netlist)
    design = read_def(path, routed_nets=set())
    nets, sinks, clock_cells = clock_network(design, masters)
    counts = dict.fromkeys(KINDS, 0)
    examples = {}
    placed[level] = {}
    for name, (master_name, place) in design.components.items():
        if master_name not in masters:
            raise CannotRun(f"no LEF for {master_name}")
        kind = kind_of(name, master_name, masters[master_name], synthesized, clock_cells)
        counts[kind] += 1
        examples.setdefault(kind, re.sub(r"\d+", "N", name))
        if masters[master_name]["class"].startswith("BLOCK") and place:
            placed[level][master_name] = placed[level].get(master_name, 0) + 1
    if not counts["synthesized"]:
        raise CannotRun(f"no cell of {netlist} is in {path}")
    for kind in KINDS:
        spine = ""
        if kind == "repeaters" and level == "llc_top":
            spine = f", {sum(1 for name in design.components if name.startswith('spine_rep_'))} of them on the spine"
        report.item(True, f"{level}/{kind}", f"{counts[kind]} cells (figure)"
                    + (f", such as {examples[kind]}{spine}" if counts[kind] else ""))


# SRAMS OVER THE WHOLE DESIGN
def check_srams(report, placed):
    if set(placed) != {"llc_bank", "llc_top"}:
        raise CannotRun("the count needs both levels")
    bank_srams = sum(count for master, count in placed["llc_bank"].items() if master.startswith("fakeram"))
    top_srams = sum(count for master, count in placed["llc_top"].items() if master.startswith("fakeram"))
    banks = placed["llc_top"].get("llc_bank", 0)
    report.item(bank_srams == BANK_SRAMS, "llc_bank/srams", f"{bank_srams} placed SRAM macros (exactly {BANK_SRAMS})")
    report.item(banks == BANKS, "llc_top/banks", f"{banks} placed banks (exactly {BANKS})")
    total = banks * bank_srams + top_srams
    report.item(total == BANKS * BANK_SRAMS, "design/srams",
                f"{total} placed SRAM macros over the design, {banks} x {bank_srams} + {top_srams} at the top "
                f"(exactly {BANKS * BANK_SRAMS})")


def check(report):
    placed = {}
    for level, path, netlist in arguments.level:
        report.part(f"{level}/run", check_level, level, path, netlist, placed)
    report.part("design/srams", check_srams, placed)


Report("cell_kinds").run(check)
