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

The layouts are bank run 38 and top run TP28. The committed flow synthesizes the RTL as it stood before its last
two changes (`flow/mend/base_rtl.patch`), lays those netlists out (the base layouts: bank run 31's, and at the
top TP16's route taken through the post-route ECO and padding stages that hold every clock pin to 60 ps), and
then copies the two changes into each routed database (`flow/mend/`, the last stage of each level):
the bank's `wb_error` register takes its new D cone, routed on M2-M3 under the clock trunk, and the top's table
copy and core table registers take their selects without the reset term. The same mend of the base netlists
gives the netlists that sign-off reads as synthesized, which equivalence proves equal to the RTL (`make
equiv-bank equiv-top`); sign-off's `equiv` and `rtl` checks prove the final netlists.

The top's post-route ECO mends every clock net below the trunk whose inputs read over 57 ps at SS on an
extraction with the technology LEF's cut resistances, as the project's clock slew check reads them: a driver
takes a bigger twin with no larger input where one serves, else the net is cut among copies of its driver. A
copy's input loads the net above its driver, which is never on a bank's clock path (the alternatives tried are
in `runs/README.rst`). Each mended part's driver then takes a flavour slow enough that no register is
clocked earlier than before the ECO (`flow/top/eco.tcl`).

The bank's whole run (bank run 38, the flow of commit `1f52c32` made again at commit `99d7b3d`) is **OPEN**: 25
checks pass; setup and slew are open. The top's whole run on top run TP28 (commit `3b12928`) is **OPEN**:
26 checks pass; size, `levels` and the beat-rate goal are open, each listed in `signoff/pending`. The
constraints' 60 ps limit on every clock pin, which the sign-off command here does not judge, is met at the top
at SS, TT and FF in the project's own check (Known issues, below).

The figures in this README come from bank run 38 and top run TP28 unless a row names another run, and the
pictures show them. Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`,
`runs/own_checks.rst`, the run table `runs/README.rst`).

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -21.1 ps (147 endpoints, the W channel registers from `axi_wready`); top: met in both modes at SS, TT and FF (+16.1 ps at SS, `port2_req_data[79]` into `u_port2.data[79]`), and the banks' minimum period | whole runs on bank run 38 and top run TP28 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+10.0 ps at FF); top: passes (+1.0 ps at FF, a scan input: `u_port0.g_bank[5].hold_line[22]` into `u_port0.g_bank[1].hold_line[5]`; Known issues) | whole runs |
| flat timing, aging derate on every path | no violation | setup -69.4 ps at SS (requester inputs into `u_port2.data`), hold -65.2 ps at SS and -59.8 ps at FF (the clk output ports `axi6_wstrb` and `axi6_wdata`, whose budget, read flat, counts from the banks' registers, clocked 85 to 92 ps after the top's) | own check |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 815.3 ps flat at SS, 566.1 ps at FF; bank 354.2 ps inside at SS; top 479.3 ps to the bank pins at SS | own check |
| skew | within 100 ps | 143.4 ps flat at SS; top bank pins 9.5 ps; top registers to the banks' mean 91.7 ps | own check |
| clock slew | 60 ps | bank 114.6 ps at a trunk buffer (22 pins over at SS, 15 at TT, 16 at FF); top within 60 ps at every clock pin at SS, TT and FF in both modes (58.9 ps at SS at a trunk leg's input, 51.7 at TT, 50.4 at FF); sign-off's clocks check on TP28 passes (every register clock pin within 60 ps at TT) | own check; whole run |
| clock trunk on its layers | none off them | bank: all on M5-M6; top 430.8 um of 13,397 um off M6-M7 on 43 nets | own check |
| data transition | 90 ps | bank 53 pins over at SS, 34 at TT, 33 at FF; top: none at any corner | whole runs |
| SLVT share | at most 35% | bank 18.4%, top 32.1% | own check |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.641% VDD, 0.657% VSS; top 1.112% VDD, 0.980% VSS (with the banks' power); bank plus top 1.753% VDD, 1.637% VSS against 2% (the split check) | whole runs; own check |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 93.5%, the lowest port, lowest over seeds 1 to 4 (20,000-cycle window) | `make bench` workload runs |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19; top 28 of 30 (one equivalent) and 20 of 20 | whole runs; `runs/mutants.rst` |
| cells, synthesized | bank at most 39,000, top at most 25,500 (1.5 times the estimate) | bank 28,637; top 36,235 (35,732 counted, buffers and ties aside): missed | sign-off's size check |
| cells as placed, taps, fill and decap aside | bank about 26,000, top about 17,000, design about 225,000 | missed: the totals of the table below | own cell kinds check |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

The cells as placed, by kind (the project's cell kinds check on the final DEFs):

| kind | bank | top | design (8 banks and the top) |
|---|---|---|---|
| synthesized | 26,829 | 34,846 | 249,478 |
| of which scan flops | 10,130 | 12,079 | 93,119 |
| repeaters | 30,782 | 72,385 (36,026 on the spine) | 318,641 |
| clock tree | 967 | 1,548 | 9,284 |
| hold | 7,567 | 20,953 | 81,489 |
| other | 1,353 | 1,765 | 12,589 |
| total | 67,498 | 131,497 | 671,481 |

The count is three times the requirement's. Six in ten placed cells are repeaters and hold cells added in
layout: the bank's slew and load repair with 35% of the limits in hand and a 60 um wire limit, the spine's
planned repeaters, and hold padding on the requester and AXI4 paths. The synthesized cells alone pass 225,000.

## What is closed and what is open

Closed at the top by TP28's whole run: lock, structure, design, bench, coverage, crossings, equivalence,
placement, rtl, gate simulation, mutants, parasitics, electrical (slew, capacitance, fanout and port buffers),
slack (setup, hold and the banks' minimum period in both modes at SS, TT and FF), corners, grid, power
(299.2 mW), macros, IR drop, exceptions, clocks (the tree, port skew at every corner, clock pin slew at TT),
constrained, SDC, LVS, DRC and routing. Closed at the bank by its whole run on bank run 38: lock, size,
structure, design, crossings, coverage, bench, equivalence, placement, rtl, grid, LVS, parasitics, corners,
macros, routing, exceptions, constrained, clocks, SDC, gate simulation, power (32.3 mW), IR drop, mutants and
DRC. The project's SLVT share, cell kinds (152 SRAM macros placed), scan shift (all 28 chains) and four-state
checks pass on bank run 38 and TP28, and so does its clock slew check at the top; so does its floorplan and IR split check (all 14 items, on TP28's whole run).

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
  top's registers sit 85 to 92 ps ahead of the banks'. The top's post-route ECO brings no register earlier
  than before it, and moves some up to 45 ps later (`runs/own_checks.rst`). Part of the top's trunk wire runs
  off M6-M7.
- The beat-rate goal, limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

Top run TP20's own mends (the placement blockage at the east pin edge, the last-overflow rounds of global
routing that route their nets anew, and three flavour swaps in its post-route ECO) are kept outside the build
in `flow/retired/top_run_tp20.patch`; they run at commit `7b69667`, which made TP20. Top run TP25's post-route
ECO and padding (its clock nets judged in one round on the kit's via resistances and cut with no register held
to its earlier arrival, and one round of hold buffers) are kept in `flow/retired/top_run_tp25.patch`; they run
at commit `7572b6b`, which made TP25. No other ECO or metal-change script for an earlier layout remains in the
tree.

`make signoff` from a clean checkout has not run to the end in one go. Its layout part ran on 27 December from
an empty build folder on a new machine as `make bank-views` and the top flow, with the top's stages from the
post-route ECO on run again as its scripts changed (last at commit `5ba2be9`); on 26 December a second checkout
of commit `3a70af7` built beside the first gave the same base databases byte for byte. Its sign-off part is
the two whole runs above.

## Known issues

The constraints hold every pin of a clock path to 60 ps at every corner (`set_max_transition -clock_path` in
`constraints/grade.tcl`). The sign-off command on this machine (version 1.6d) does not judge that limit: its
electrical check passes while clock pins are over it. A miss of it is therefore listed here by its sign-off
name, not in `signoff/pending`, and the project's clock slew check (`make own-clock-slew`, SS, TT and FF in
both modes) stands in:

| sign-off item | the project's check on top run TP28 |
|---|---|
| `llc_top:electrical:slew/func/SS` | no pin over; 58.88 ps at `htree_column0_north/A` |
| `llc_top:electrical:slew/func/TT` | no pin over; 51.68 ps at `clockgate$_105/CLK` |
| `llc_top:electrical:slew/func/FF` | no pin over; 50.43 ps at `clockgate$_105/CLK` |
| `llc_top:electrical:slew/shift/SS` | no pin over; 58.88 ps at `htree_column0_north/A` |
| `llc_top:electrical:slew/shift/TT` | no pin over; 51.68 ps at `clockgate$_105/CLK` |
| `llc_top:electrical:slew/shift/FF` | no pin over; 50.43 ps at `clockgate$_105/CLK` |

None of these is a known miss at the top. The worst pin at SS, the trunk's leg into bank 0's clock pin, which
the post-route ECO leaves as it is, has 1.12 ps in hand on that check. The same check reads the bank's clock
tree at 114.6 ps at SS (a trunk buffer's input; `clock_slew` in `signoff/pending`).

Hold at the top passes with 1.0 ps in hand at FF, in both modes. Seven scan inputs of the port hold registers
in the west strip read under 2.3 ps in sign-off (the worst `u_port0.g_bank[1].hold_line[5]`, from
`u_port0.g_bank[5].hold_line[22]`): their launch clock runs through the copy that the post-route ECO makes of
`htree_tap_west_end2` and their capture clock through that driver itself, which the ECO gives its RVT twin so
that no register behind it comes earlier, 104 ps apart at FF. The padding stage judges its hold buffers on an
extraction with the technology LEF's cut resistances, which reads these inputs 2 to 4 ps above sign-off. The
layout before the ECO's clock mends had 2.3 ps in hand at FF (`runs/signoff_top.rst`); padding these seven inputs
on sign-off's own extraction is the next step and was not made.

## Hand-off views

`make bank-views` and `make top-views` (both part of `make signoff`) write each level's views to
`build/<level>/views`: the abstract LEF and the netlist, and for SS, TT and FF a Liberty timing model, the SPEF
and the functional SDC with its boundary delays written as numbers from that corner's layout (`llc_<level>.sdc`
is the SS one), with the grade set-up `grade.tcl` beside it. The GDS is in `build/<level>/final`. A plain
number loses the reconvergence credit between the launching register and the reference register, so the
delivered SDCs read the output checks 5 to 34 ps more pessimistically than the functional constraints (bank,
on a copy of its final layout).

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (895 s on a fresh clone of commit `3b12928` with an empty HOME on 27 December, exit 0; the commits after it change records and documents only): the sign-off command's lock, design, bench, coverage and mutants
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
