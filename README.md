# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The RTL was frozen at commit `7795a71`; four changes
since, each with its report in the commit, put copies of the core reset beside the banks and the AXI4 slices
(commits `965bd8e`, `2eacd5a`, `a597d09`) and took the scan-mode bypass off the east AXI4 gates' reset stage
(`8b38e51`, review finding LR-7). The bank is bank run 31, what the committed bank flow makes; its whole run of
25 December (commit `3979115`) is OPEN: 25 checks pass, setup (-21.1 ps) and slew (53 pins at SS) are open.
This session the top was rebuilt by `make` on run 31's views. Top run TP9 (the flow at commit `8b38e51`) had
its whole run on 25 December from 14:27 (started at commit `83566ff`): FAIL, 23 checks pass, DRC, LVS, routing and IR (VDD 1.030%, VSS 0.949%) among them; failed were slack (output setup -19.4 ps at `scan_out[7]` from the far bank, setup -1.1 ps at a requester input), electrical (4 pins up to 94.1 ps), clocks (3 register clock pins up to 72.3 ps at TT against 60) and exceptions (a bound that matched no path once `8b38e51` had removed its paths); open are levels and the beat-rate goal. The flow then took three fixes
from that run, and what it makes now is top run TP15 (commit `6f97bfe`): the banks' scan outputs get repeater
chains, the SDC loses a bound that matched no path, and the post-route ECO also mends a clock leaf's far load.
TP15 was checked by the sign-off command's slack, electrical, clocks, exceptions, constrained and SDC checks
alone: slack passes in both modes at every corner (setup +1.5 ps, hold +2.3 ps), and electrical, exceptions, constrained and SDC pass; clocks fails on the same three register clock pins (71.8 ps at TT). Its whole run (DRC, LVS, IR, routing and the rest) has not been made; TP9's passed those.
Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`, `runs/own_checks.rst`). The pictures
show bank run 31 and top run TP15.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -21.1 ps (147 endpoints, all W registers from `axi_wready`); top: met in both modes at SS, TT and FF in TP15 (+1.5 ps at SS), and the banks' minimum period; TP9 missed by 19.4 ps (`scan_out[7]`) and 1.1 ps | whole run on bank run 31; partial run on top run TP15, whole run on TP9 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+10.0 ps); top: passes (+2.3 ps) | whole run on bank run 31; partial run on top run TP15 |
| flat timing, aging derate on every path | no violation | setup -78.7 ps at SS, hold -65.5 ps at SS and -60.1 ps at FF (the clk output ports `axi*_wdata`, whose budget, read flat, counts from the banks' registers, clocked 85 to 92 ps after the top's) | own check on runs 31 and TP15 |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 815.3 ps flat at SS, 566.1 ps at FF; bank 354.2 ps inside at SS; top 479.3 ps to the bank pins at SS | own check on runs 31 and TP15 |
| skew | within 100 ps | 143.4 ps flat at SS; top bank pins 9.5 ps; top registers to the banks' mean 91.7 ps | own check on runs 31 and TP15 |
| clock slew | 60 ps | bank 114.6 ps at a trunk buffer (22 pins over at SS); top 84.4 ps at `u_port3.last` (42 pins over at SS); sign-off clocks on TP15: 3 register clock pins over 60 ps at TT (71.8 ps) | own check on runs 31 and TP15; partial run on TP15 |
| data transition | 90 ps | bank 53 pins over at SS; top: none at any corner in TP15 (TP9: 4 pins, 94.1 ps) | whole run on bank run 31; partial run on TP15, whole run on TP9 |
| SLVT share | at most 35% | bank 18.4%, top 32.2% | own check on runs 31 and TP15 |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top 1.030% VDD, 0.949% VSS (with the banks at run 31's 31.27 mW) | whole runs on bank run 31 and top run TP9 |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,238 | synthesis |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

## What is closed and what is open

Closed at the top by TP9's whole run (TP15 shares its netlist and all but a few hundred cells of its layout,
but these were not run on TP15): lock, size, design, structure, bench, coverage, crossings, equivalence,
placement, rtl, gate simulation, mutants, parasitics, grid, corners, macros, power, IR drop, constrained, SDC,
LVS, routing and DRC. Closed on TP15 by its partial run: slack (setup, hold and the banks' minimum period in
both modes at SS, TT and FF), electrical (slew, capacitance and port buffers), exceptions, constrained and SDC.
Closed at the bank by its whole run on run 31: lock, design, bench, coverage, mutants, gate simulation, size,
equivalence, structure, crossings, placement, macros, grid, routing, power (31.27 mW), IR drop, DRC, LVS,
corners, parasitics, clocks, SDC, constraints, exceptions, port buffers and hold. The project's SLVT share,
cell kinds, scan shift (all 28 chains) and four-state checks pass (runs 31 and TP15; four-state on TP9).

Open, each listed in `signoff/pending` with its figure:

- Top clocks: three register clock pins of the requester ports' logic over 60 ps at TT (71.8 ps at `u_port3.last` in TP15, 72.3 ps in TP9). Cutting the clock gates' leaves by span (top run TP12) moved the worst pin elsewhere and the placement with it, and was not adopted.
- Bank setup (-21.1 ps on 147 W channel registers of the AXI4 master, from `axi_wready`). Their budget loses
  55 ps to the clock: the budget's reference register launches at 298.6 ps late while they capture at 243.3 ps
  early, the derates on about 270 ps of insertion with no reconvergence credit between the two paths, and
  WREADY's select fans out to 292 multiplexer inputs in 141 ps of logic. Three layouts were tried without gain:
  WREADY selecting the hold multiplexer directly (run 30), and the registers behind clock gates (runs 32 and 33,
  whose enable setup of 41.6 to 71 ps and earlier clock cost what the shorter path gained). A later clock on them
  is bounded by the port skew limit to about 13 ps.
- Bank slew (53 pins at SS): buffers of the ECO's slew repair whose routes detour up to 180 um around the
  corner of the SRAM column at (249, 31) um, the most crowded part of the bank.
- Clock slew in the project's check at every tree pin (bank 114.6 ps, top 84.4 ps), insertion delay (815.3 ps
  flat against 590), flat skew (143.4 ps against 100) and flat timing (setup -78.7 ps, hold -65.5 ps): the clock
  enters at the west edge and crosses 1,000 um, and the top's registers sit 85 to 92 ps ahead of the banks'.
  Padding them toward the banks (top run TP10) was not adopted. 457.8 um of top clock wire run off M6-M7.
- `levels` at the top stays open while the bank's run is not PASS.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

`make signoff` from a clean checkout has still not run to the end. Its parts have this session: the top flow
from synthesis on the committed bank's views (TP9, TP14, each about 40 minutes) and the top's post-route ECO on
its routing (TP15); and before, the bank flow from a clean checkout (runs 26 to 28) and its ECO and finish
(run 31). End to end it needs about nine hours on this machine (bank flow with two ECO rounds two to three
hours, top flow under one, the bank's whole run 50 minutes and the top's 4 hours), more than a session.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (688 s on a fresh clone of commit `73c8e6b` with an empty HOME, exit 0, on 25 December; later commits change records and this README alone): the sign-off command's lock, design, bench,
coverage and mutants checks at the top, beside the bank's flow through placement with the
floorplan and scan check, equivalence of the placed bank with its RTL, and the early sign-off of both levels.
`make signoff` rebuilds both levels to GDS and runs the sign-off command and the project's own checks.
`make model` runs the protocol models (outside CI, needs the Debian package `rumur`).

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
