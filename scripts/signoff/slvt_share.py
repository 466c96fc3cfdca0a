#!/usr/bin/env python3
import argparse

from layout_files import KIT_LEFS, CannotRun, Report, read_def, read_lefs

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
parser.add_argument("--lef", nargs="*", default=[], help="the bank's abstract, for the top")
arguments = parser.parse_args()


# Taps, fill, decap and macros are left out of the count.
def check_level(report, level, path):
    masters = read_lefs(KIT_LEFS + (arguments.lef if level == "llc_top" else []))
    design = read_def(path, routed_nets=set())
    cells = [master for master, place in design.components.values()
             if not master.startswith(PHYSICAL) and not masters.get(master, {}).get("class", "").startswith("BLOCK")]
    if not cells:
        raise CannotRun(f"no standard cells in {path}")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    report.at_most(level, 100.0 * slvt / len(cells), LIMIT_PCT, "%", f", {slvt} SLVT of {len(cells)} cells")


def check(report):
    for level, path in arguments.level:
        report.part(f"{level}/run", check_level, level, path)


Report("slvt_share").run(check)
