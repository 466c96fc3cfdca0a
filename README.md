# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS, with their hand-off views. A write-back error is
reported from its recorded B, so STATUS shows it at most 4 `apb_clk` periods after the B handshake, and the
table copy and the core's capture load under enables made of registers alone, so that each copy takes the whole
table at one instant whichever reset falls (Kayonza-LLC interface, sections Registers and Configuration as seen
from software; the bench's `wb_error_timing` and `config_copy` tests).

Both levels were laid out again from synthesis on 26 December on this RTL. The bank is bank run 34, what the
committed bank flow makes; its whole run at commit `55ba0cf` is **OPEN**: 25 checks pass, setup (-36.4 ps) and
slew (128 pins at SS) are open. That is worse than bank run 31's layout of the earlier RTL (-21.1 ps, 53 pins):
the layout differs from placement on. The top is top run TP20 on bank run 34's views; its whole run at commit
`7b69667` is **OPEN**: 26 checks pass, slack (+1.55 ps setup at SS, +1.2 ps hold at FF), clocks, electrical,
IR, DRC, LVS and routing among them; open, and listed in `signoff/pending`, are only size (the top's
synthesized netlist), `levels` (the bank is OPEN) and the beat-rate goal.

The figures in this README come from bank run 34 and top run TP20 unless a row names another run, and the
pictures show them. Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`,
`runs/own_checks.rst`, the run table `runs/README.rst`).

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -36.4 ps (147 endpoints, the W channel registers from `axi_wready`); top: met in both modes at SS, TT and FF (+1.55 ps at SS, `port1_req_data[54]` into `u_port1.data[54]`), and the banks' minimum period | whole runs on bank run 34 and top run TP20 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+9.6 ps); top: passes (+1.2 ps at FF, `g_axi[3].u_r.entry0[84]` into `u_bank3/axi_rdata[83]`) | whole runs |
| flat timing, aging derate on every path | no violation | setup -57.3 ps at SS (requester inputs into `u_port1.data`), hold -46.0 ps at SS and -75.1 ps at FF (the clk output ports `axi*_wdata`, whose budget, read flat, counts from the banks' registers, clocked about 90 ps after the top's) | own check |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 799.8 ps flat at SS, 557.2 ps at FF; bank 345.9 ps inside at SS; top 472.3 ps to the bank pins at SS | own check |
| skew | within 100 ps | 133.5 ps flat at SS; top bank pins 8.0 ps; top registers to the banks' mean 91.3 ps | own check |
| clock slew | 60 ps | bank 114 ps at a trunk buffer (11 pins over at SS); top 85.9 ps at a clock gate's input (65 pins over at SS); sign-off's clocks check on TP20: every register clock pin within 60 ps at TT (50.5 ps at worst) | own check; whole run |
| data transition | 90 ps | bank 128 pins over at SS; top: none at any corner (worst 84.9 ps at SS) | whole runs |
| SLVT share | at most 35% | bank 18.7%, top 31.3% | own check |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.640% VDD, 0.657% VSS; top 0.836% VDD, 0.973% VSS (with the banks' power); split 1.476% and 1.630% against 2% | whole runs; own check |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 93.5%, the lowest port, lowest over seeds 1 to 4 (20,000-cycle window) | `make bench` workload runs |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19; top 27 and 20 in its whole run, 28 and 20 after the hazards test was extended (commit `795837d`) | whole runs; sign-off --only mutants at the top; `runs/mutants.rst` |
| cells, synthesized | bank at most 39,000, top at most 25,500 (1.5 times the estimate) | bank 28,622; top 35,423 (34,921 counted, buffers and ties aside): missed | synthesis; sign-off's size check |
| cells as placed, taps, fill and decap aside | bank about 26,000, top about 17,000, design about 225,000 | bank 71,314, top 133,254, design 703,766: missed (table below) | own cell kinds check |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

The cells as placed, by kind (the project's cell kinds check on the final DEFs):

| kind | bank | top | design (8 banks and the top) |
|---|---|---|---|
| synthesized | 28,073 | 34,365 | 258,949 |
| of which scan flops | 10,130 | 12,079 | 93,119 |
| repeaters | 34,241 | 71,488 (36,135 on the spine) | 345,416 |
| clock tree | 877 | 1,556 | 8,572 |
| hold | 8,103 | 24,493 | 89,317 |
| other | 20 | 1,352 | 1,512 |
| total | 71,314 | 133,254 | 703,766 |

The count is three times the requirement's. Six in ten placed cells are repeaters and hold cells added in
layout: the bank's slew and load repair with 35% of the limits in hand and a 60 um wire limit, the spine's
planned repeaters, and hold padding on the requester and AXI4 paths. The synthesized cells alone pass 225,000.

## What is closed and what is open

Closed at the top by TP20's whole run: lock, structure, design, bench, coverage, crossings, equivalence,
placement, rtl, gate simulation, mutants, parasitics, electrical (slew, capacitance, fanout and port buffers),
slack (setup, hold and the banks' minimum period in both modes at SS, TT and FF), corners, grid, power
(296.7 mW), macros, IR drop, exceptions, clocks (the tree, port skew at every corner, clock pin slew at TT),
constrained, SDC, LVS, DRC and routing. Closed at the bank by its whole run on run 34: lock, size, structure,
design, crossings, coverage, bench, equivalence, placement, rtl, grid, LVS, parasitics, corners, macros,
routing, exceptions, constrained, clocks, SDC, gate simulation, power (32.1 mW), IR drop, mutants and DRC. The
project's SLVT share, cell kinds (152 SRAM macros placed), scan shift (all 28 chains), four-state and floorplan
and IR split checks pass on runs 34 and TP20. After the whole runs the hazards test was extended to catch a
surviving mutant of the response crossbar (commit `795837d`); sign-off's mutants check at the top was run again
on it and caught that mutant, and the whole bench list passes in both simulators.

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-36.4 ps on 147 W channel registers of the AXI4 master, from `axi_wready`). Their budget loses
  62 ps to the clock: the budget's reference register launches at 300.1 ps late while they capture at 238.0 ps
  early, the derates on about 270 ps of insertion with no reconvergence credit between the two paths, and
  WREADY's select fans out to 292 multiplexer inputs in 153 ps of logic. Three layouts were tried without gain
  (runs 30, 32 and 33), and a later clock on them is bounded by the port skew limit to about 13 ps.
- Bank slew (128 pins at SS): buffers of the ECO's slew repair whose two-pin nets detour 130 to 200 um in the
  bank's bottom-right corner, where global routing left 70 gcell edges a track over. A lower placement density
  (bank run 35) cut that overflow to 18 edges but cost 16 ps of setup, and the flow refused to route it.
- `levels` at the top stays open while the bank's run is not PASS.
- The top's synthesized size (34,921 cells counted against 25,500) and the cells as placed (703,766 against
  about 225,000).
- Clock slew in the project's check at every tree pin, insertion delay (799.8 ps flat against 590), flat skew
  (133.5 ps against 100) and flat timing (setup -57.3 ps, hold -75.1 ps): the clock enters at the west edge and
  crosses 1,000 um, and the top's registers sit about 90 ps ahead of the banks'. 965.3 um of the top's trunk
  wire and 4.4 um of the bank's run off their trunk layers.
- The beat-rate goal (93.5% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

The last three top paths that sign-off read a picosecond short on TP20 (setup -0.6 and -0.2 ps, hold -1.0 ps)
are mended by three flavour swaps of named cells in the top's post-route ECO (`TOP_ECO_SWAPS` in
`flow/top.mk`, commit `99b2829`), which belong to this layout: the stage stops if the layout holds other cells.
No other ECO or metal-change script for an earlier layout remains in the tree.

`make signoff` from a clean checkout has not run to the end in one go on this machine. Its layout part ran as
`make bank-views` and the top flow in a second checkout sharing the build folder, stage by stage as the flow
was mended; its sign-off part is the two whole runs above.

## Hand-off views

`make bank-views` and `make top-views` (both part of `make signoff`) write each level's views to
`build/<level>/views`: the abstract LEF and the netlist, and for SS, TT and FF a Liberty timing model, the SPEF
and the functional SDC with its boundary delays written as numbers from that corner's layout (`llc_<level>.sdc`
is the SS one), with the grade set-up `grade.tcl` beside it. The GDS is in `build/<level>/final`. A plain
number loses the reconvergence credit between the launching register and the reference register, so the
delivered SDCs read the output checks 5 to 34 ps more pessimistically than the functional constraints (bank,
on a copy of its final layout).

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (592 s on a fresh clone of commit `795837d` with
an empty HOME on 26 December, exit 0; later commits change records and this README alone): the sign-off
command's lock, design, bench, coverage and mutants checks at the top, beside the bank's flow through placement
with the floorplan and scan check, equivalence of the placed bank with its RTL, and the early sign-off of both
levels.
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
