#!/usr/bin/env python3
import argparse

from layout_files import KIT_LEFS, CannotRun, Report, clock_network, read_def, read_lefs

TRUNK_LAYERS = {"llc_bank": ("M5", "M6"), "llc_top": ("M6", "M7")}
PIN_ACCESS_UM = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
parser.add_argument("--lef", nargs="*", default=[], help="the bank's abstract, for the top")
arguments = parser.parse_args()


def check_level(report, level, path):
    masters = read_lefs(KIT_LEFS + (arguments.lef if level == "llc_top" else []))
    allowed = TRUNK_LAYERS[level]
    design = read_def(path, routed_nets=set())
    nets, sinks, cells = clock_network(design, masters)
    if not sinks:
        raise CannotRun("the clock reaches no register or SRAM")

    # Leaf nets drive register or SRAM clock pins, the rest of the tree is trunk. At the top a net that reaches
    # only bank clock pins is trunk. A net with a driver alone has nothing to route.
    leaves = {net for inst, pin, net in sinks if not design.components[inst][0].startswith("llc_bank")}
    trunk = [net for net in nets if net not in leaves and len(design.nets[net]) > 1]
    dangling = [net for net in nets if len(design.nets[net]) < 2]
    design = read_def(path, routed_nets=set(trunk))
    unrouted = [net for net in trunk if not design.pieces.get(net)]
    report.item(bool(trunk) and not unrouted, f"{level}/routed",
                f"{len(trunk) - len(unrouted)} of {len(trunk)} trunk nets routed"
                + (f", first without wires {unrouted[0]}" if unrouted else "")
                + (f"; {len(dangling)} tree nets drive nothing, such as {dangling[0]}" if dangling else ""))

    # Pieces under PIN_ACCESS_UM on other layers reach the cells' pins and are counted apart. Every longer piece
    # must lie on the trunk layers.
    total = {}
    access = 0.0
    off = 0.0
    off_nets = set()
    for net in trunk:
        for layer, length in design.pieces.get(net, []):
            total[layer] = total.get(layer, 0.0) + length
            if layer in allowed:
                continue
            if length < PIN_ACCESS_UM:
                access += length
            else:
                off += length
                off_nets.add(net)
    layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(total.items()))
    report.item(off == 0 and sum(total.values()) > 0, f"{level}/trunk_layers",
                f"{off:.1f} um of {sum(total.values()):.1f} um of trunk wire off {allowed[0]}-{allowed[1]} "
                f"(at most 0) on {len(off_nets)} nets{', such as ' + sorted(off_nets)[0] if off_nets else ''}, "
                f"and {access:.1f} um of pin access under {PIN_ACCESS_UM:g} um; by layer (um): {layers or 'none'}; "
                f"{len(leaves)} leaf nets not judged")


def check(report):
    for level, path in arguments.level:
        report.part(f"{level}/run", check_level, level, path)


Report("clock_layers").run(check)
