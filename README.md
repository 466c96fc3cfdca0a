# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS, with their hand-off views. A write-back error is
reported from its recorded B, so STATUS shows it within the bounds of the interface's section Registers, and the
table copy and the core's capture load under enables made of registers alone, so that each copy takes the whole
table at one instant whichever reset falls (Kayonza-LLC interface, sections Registers and Configuration as seen
from software; the bench's `wb_error_timing` and `config_copy` tests).

The layouts are bank run 38 and top run TP25. The committed flow synthesizes the RTL as it stood before its last
two changes (`flow/mend/base_rtl.patch`), lays those netlists out (the base layouts: bank run 31's, and at the
top TP16's route taken through the post-route ECO and padding stages that hold every clock pin to 60 ps), and
then copies the two changes into each routed database (`flow/mend/`, the last stage of each level):
the bank's `wb_error` register takes its new D cone, routed on M2-M3 under the clock trunk, and the top's table
copy and core table registers take their selects without the reset term. The same mend of the base netlists
gives the netlists that sign-off reads as synthesized, which equivalence proves equal to the RTL (`make
equiv-bank equiv-top`); sign-off's `equiv` and `rtl` checks prove the final netlists.

The bank's whole run (bank run 38, the flow of commit `1f52c32` made again at commit `99d7b3d`) is **OPEN**: 25
checks pass; setup and slew are open. The top's whole run on top run TP25 (commit `7572b6b`, started 14:10) had
not ended when this README was written (16:30): 23 checks had passed, slack, electrical, clocks, IR and power
among them, and size was open as listed; DRC (640 of 1,437 windows done), LVS and routing were still running,
and `levels` and the beat-rate goal stay open as listed. TP25 is not signed off until that run's verdict is
read. The constraints' 60 ps limit on every clock pin, which the sign-off command here does not judge, is met
at the top at SS, TT and FF in the project's own check (Known issues, below).

The figures in this README come from bank run 38 and top run TP25 unless a row names another run, and the
pictures show them. Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`,
`runs/own_checks.rst`, the run table `runs/README.rst`).

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -21.1 ps (147 endpoints, the W channel registers from `axi_wready`); top: met in both modes at SS, TT and FF (+18.1 ps at SS, `u_bank4` into `g_axi[4].u_aw.ready_q`), and the banks' minimum period | whole runs on bank run 38 and top run TP25 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+10.0 ps at FF); top: passes (+1.6 ps at FF, a scan input: `u_port1.g_bank[2].hold_line[21]` into `u_port2.g_bank[7].hold_line[21]`) | whole runs |
| flat timing, aging derate on every path | no violation | setup -67.7 ps at SS (requester inputs into `u_port2.data`), hold -70.9 ps at SS and -62.8 ps at FF (the clk output ports `axi*_wdata`, whose budget, read flat, counts from the banks' registers, clocked 85 to 96 ps after the top's) | own check |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 815.3 ps flat at SS, 566.2 ps at FF; bank 354.2 ps inside at SS; top 479.4 ps to the bank pins at SS | own check |
| skew | within 100 ps | 147.6 ps flat at SS; top bank pins 9.5 ps; top registers to the banks' mean 95.9 ps | own check |
| clock slew | 60 ps | bank 114.6 ps at a trunk buffer (22 pins over at SS, 15 at TT, 16 at FF); top within 60 ps at every clock pin at SS, TT and FF in both modes (58.9 ps at SS at a trunk leg's input, 47.7 at TT, 45.8 at FF); sign-off's clocks check on TP25 passes (every register clock pin within 60 ps at TT) | own check; whole run |
| clock trunk on its layers | none off them | bank: all on M5-M6; top 425.2 um of 13,456 um off M6-M7 on 44 nets | own check |
| data transition | 90 ps | bank 53 pins over at SS, 34 at TT, 33 at FF; top: none at any corner | whole runs |
| SLVT share | at most 35% | bank 18.4%, top 32.2% | own check |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.641% VDD, 0.657% VSS; top 1.11% VDD, 0.98% VSS (with the banks' power); the split check, which reads the top's whole run, not run on TP25 | whole runs; own check |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 93.5%, the lowest port, lowest over seeds 1 to 4 (20,000-cycle window) | `make bench` workload runs |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19; top: the check passes on TP25 | whole runs; `runs/mutants.rst` |
| cells, synthesized | bank at most 39,000, top at most 25,500 (1.5 times the estimate) | bank 28,637; top 36,235 (35,732 counted, buffers and ties aside): missed | sign-off's size check |
| cells as placed, taps, fill and decap aside | bank about 26,000, top about 17,000, design about 225,000 | missed: the totals of the table below | own cell kinds check |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

The cells as placed, by kind (the project's cell kinds check on the final DEFs):

| kind | bank | top | design (8 banks and the top) |
|---|---|---|---|
| synthesized | 26,829 | 34,846 | 249,478 |
| of which scan flops | 10,130 | 12,079 | 93,119 |
| repeaters | 30,782 | 72,385 (36,026 on the spine) | 318,641 |
| clock tree | 967 | 1,553 | 9,289 |
| hold | 7,567 | 20,925 | 81,461 |
| other | 1,353 | 1,765 | 12,589 |
| total | 67,498 | 131,474 | 671,458 |

The count is three times the requirement's. Six in ten placed cells are repeaters and hold cells added in
layout: the bank's slew and load repair with 35% of the limits in hand and a 60 um wire limit, the spine's
planned repeaters, and hold padding on the requester and AXI4 paths. The synthesized cells alone pass 225,000.

## What is closed and what is open

Closed at the top by the checks of TP25's whole run that had ended: lock, structure, design, bench, coverage,
crossings, equivalence, placement, rtl, gate simulation, mutants, parasitics, electrical (slew, capacitance,
fanout and port buffers), slack (setup, hold and the banks' minimum period in both modes at SS, TT and FF),
corners, grid, power, macros, IR drop, exceptions, clocks (the tree, port skew at every corner, clock pin slew
at TT), constrained and SDC. LVS, DRC and routing were still running (TP22, the same route before the ECO's clock
cuts and padding, passed all three). Closed at the bank by its whole run on bank run 38: lock, size,
structure, design, crossings, coverage, bench, equivalence, placement, rtl, grid, LVS, parasitics, corners,
macros, routing, exceptions, constrained, clocks, SDC, gate simulation, power (32.3 mW), IR drop, mutants and
DRC. The project's SLVT share, cell kinds (152 SRAM macros placed), scan shift (all 28 chains) and four-state
checks pass on bank run 38 and TP25, and its clock slew check at the top; its floorplan and IR split check
reads the top's whole run and was not run on TP25.

Open, each listed in `signoff/pending` with its figure:

- Bank setup, on the W channel registers of the AXI4 master, from `axi_wready`. Their budget loses
  55 ps to the clock: the budget's reference register launches at 298.6 ps late while they capture at 243.3 ps
  early, the derates on about 270 ps of insertion with no reconvergence credit between the two paths, and
  WREADY's select fans out to 292 multiplexer inputs in 141 ps of logic. Three layouts were tried without gain
  (runs 30, 32 and 33), and a later clock on them is bounded by the port skew limit to about 13 ps.
- Bank slew: buffers of the ECO's slew repair whose routes detour up to 180 um around the
  corner of the SRAM column at (249, 31) um, where global routing runs one or two tracks over. A lower placement
  density (bank run 35) cut that overflow but cost 16 ps of setup.
- `levels` at the top stays open while the bank's run is not PASS.
- The top's synthesized size and the cells as placed.
- The bank's clock slew in the project's check (its trunk buffer `clock_level2_13`'s input at 114.6 ps), and
  insertion delay, flat skew and flat timing: the clock enters at the west edge and crosses 1,000 um, and the
  top's registers sit ahead of the banks'. The top's post-route ECO, which cuts nine clock nets to bring every
  clock pin at the top within 60 ps, brings the registers behind them earlier still, which widens the flat
  skew and the flat hold miss (`runs/own_checks.rst`). Part of the top's trunk wire runs off M6-M7.
- The beat-rate goal, limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

Top run TP20's own mends (the placement blockage at the east pin edge, the last-overflow rounds of global
routing that route their nets anew, and three flavour swaps in its post-route ECO) are kept outside the build
in `flow/retired/top_run_tp20.patch`; they run at commit `7b69667`, which made TP20. No other ECO or
metal-change script for an earlier layout remains in the tree.

`make signoff` from a clean checkout has not run to the end in one go. Its layout part ran on 27 December from
an empty build folder on a new machine as `make bank-views` and the top flow, with the top's stages from the
post-route ECO on run again as its scripts changed (last at commit `7572b6b`); on 26 December a second checkout
of commit `3a70af7` built beside the first gave the same base databases byte for byte. Its sign-off part is
the bank's whole run above and the top's, which had not ended.

## Known issues

The constraints hold every pin of a clock path to 60 ps at every corner (`set_max_transition -clock_path` in
`constraints/grade.tcl`). The sign-off command on this machine (version 1.6d) does not judge that limit: its
electrical check passes a layout whose clock pins are over it (top run TP22, 76.9 ps at SS and 33 pins over in
the project's clock slew check). A miss of it is therefore listed here by its sign-off name, not in `signoff/pending`, and the
project's clock slew check (`make own-clock-slew`, SS, TT and FF in both modes) stands in:

| sign-off item | the project's check on top run TP25 |
|---|---|
| `llc_top:electrical:slew/func/SS` | no pin over; 58.87 ps at `htree_column0_north/A` |
| `llc_top:electrical:slew/func/TT` | no pin over; 47.71 ps at `htree_local_west_2_3_gates_leaf2/A` |
| `llc_top:electrical:slew/func/FF` | no pin over; 45.82 ps at `htree_local_west_2_3_gates_leaf2/A` |
| `llc_top:electrical:slew/shift/SS` | no pin over; 58.87 ps, as in functional mode |
| `llc_top:electrical:slew/shift/TT` | no pin over; 47.71 ps |
| `llc_top:electrical:slew/shift/FF` | no pin over; 45.82 ps |

None of these is a known miss at the top. The worst pin at SS, the trunk's leg into bank 0's clock pin, has
1.1 ps in hand on that check. The same check reads the bank's clock tree at 114.6 ps at SS (a trunk buffer's input; `clock_slew` in
`signoff/pending`).

## Hand-off views

`make bank-views` and `make top-views` (both part of `make signoff`) write each level's views to
`build/<level>/views`: the abstract LEF and the netlist, and for SS, TT and FF a Liberty timing model, the SPEF
and the functional SDC with its boundary delays written as numbers from that corner's layout (`llc_<level>.sdc`
is the SS one), with the grade set-up `grade.tcl` beside it. The GDS is in `build/<level>/final`. A plain
number loses the reconvergence credit between the launching register and the reference register, so the
delivered SDCs read the output checks 5 to 34 ps more pessimistically than the functional constraints (bank,
on a copy of its final layout).

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (770 s on a fresh clone of commit `7572b6b` with an empty HOME on 27 December, exit 0; the commits after it change comments, records and documents only): the sign-off command's lock, design, bench, coverage and mutants
checks at the top, beside the bank's flow through placement
with the floorplan and scan check, equivalence of the placed base bank with the base RTL and of the mended bank
netlist with the RTL, and the early sign-off of both levels.
`make signoff` rebuilds both levels to GDS and their hand-off views, and runs the sign-off command and the
project's own checks. `make bench` runs the project's testbench list in the simulator, and `make model` the
protocol models (outside CI, needs the Debian package `rumur`).

The project needs the machine's `signoff` command, OpenROAD, KLayout and Verilator, and the team's synthesis,
layout, simulation and equivalence tools, which are named only under `tools/` (see `tools/README.rst`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | reference model, SRAM models, protocol models |
| `tb/` | the self-checking testbench and the scan and four-state benches |
| `constraints/` | SDC by level and mode, and the grade set-up |
| `flow/`, `scripts/` | layout scripts by stage, the floorplan check and the project's own sign-off scripts |
| `signoff/`, `designs/` | sign-off configurations, pending list and design descriptions |
| `doc/` | specification, interface, review table, layout pictures |
| `runs/` | the run table and records |
| `tools/` | everything that names a tool |
