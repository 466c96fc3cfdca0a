#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex

from layout_files import CannotRun, Report, need, simulate, write_cell_models

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the top's design description")
parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
parser.add_argument("--bench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command line that takes the file list next")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def check(report):
    design = json.load(open(need(arguments.design)))
    sources = [need(path) for path in design["files"]]
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.v")
    write_cell_models(cells)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        for path in [cells] + [need(model) for model in arguments.models] + sources + [need(arguments.bench)]:
            stream.write(os.path.abspath(path) + "\n")

    log = os.path.join(arguments.work, "simulation.log")
    code, text = simulate(shlex.split(arguments.simulate) + [file_list], log, arguments.timeout)
    if code != 0 or "XCHECK DONE" not in text:
        raise CannotRun(f"the simulation ended with {code} and no closing line; see {log}")

    # The run must have carried traffic: a read and a write answered on every port.
    for port, count in re.findall(r"^RESPONSES (\S+) (\d+)", text, re.M):
        report.item(int(count) == 2, f"{port}/responses", f"{count} responses to a read and a write (exactly 2)")
    controls = re.findall(r"^CONTROL (\S+) UNKNOWN (\d+) CHECKED (\d+) FIRST (-?\d+)", text, re.M)
    if len(controls) != 4 * 5 + 8 * 6 + 2:
        raise CannotRun(f"{len(controls)} control outputs reported; see {log}")
    for name, unknown, checked, first in controls:
        report.item(int(unknown) == 0 and int(checked) > 0, name,
                    f"unknown in {unknown} of {checked} cycles after reset"
                    + (f", first in cycle {first}" if int(first) >= 0 else ""))


Report("xcheck").run(check)
