# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The RTL was frozen at commit `7795a71`; three
changes since, each with its report in the commit, put copies of the core reset beside the banks and the AXI4 slices
(commits `965bd8e`, `2eacd5a`, `a597d09`). The figures below come from the whole sign-off runs of 25 December on
top run TP6 (top run TP4's routed database through the post-route ECO stage, on bank run 25's views and GDS) and
on bank run 25 (run 22's routed database with SLVT on its critical internal paths and views from the current
constraints), and from bank run 31, unless a row names another run; the runs were made at commits `dec8dcc` (TP6), `076dadf` (run 25) and `3979115` (run 31). The top's run on TP6 is OPEN: 27 checks
pass, slew, DRC, LVS, IR, routing, clocks, and setup and hold with the banks' minimum period among them; open are
only levels (the bank's run is not PASS) and the beat-rate goal. The bank's run 25 is OPEN: 25 checks pass, setup
(-22.4 ps) and slew (37 pins) are open. Bank run 31 is what the committed bank flow makes (run 28's kept ECO
rounds and the new round that buffers bare input ports, through the committed finish and views stages):
its whole run is OPEN as well, with the same 25 checks passing (port buffers now among them), setup -21.1 ps and slew (53 pins at SS) open. Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`, `runs/own_checks.rst`).
The picture shows run TP4; TP6 differs from it by four repeaters.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -22.4 ps in run 25 (503 endpoints), -21.1 ps in run 31 (147 endpoints, all W registers from `axi_wready`); top: met in both modes at SS, TT and FF (+9.2 ps at SS), and the banks' minimum period (1,161.99 ps in run 25's view) | whole runs on bank run 25 and top run TP6; whole run on bank run 31 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+9.7 ps in run 25, +10.0 ps in run 31); top: passes (+8.2 ps) | whole runs on bank run 25 and top run TP6; whole run on bank run 31 |
| flat timing, aging derate on every path | no violation | setup -55.5 ps at SS, hold -50.3 ps at SS and -50.2 ps at FF (at FF the clk output ports `axi*_wdata`, whose budget, read flat, counts from a bank register clocked about 130 ps after the top's) | own check on runs 25 and TP4 |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 818 ps flat at SS, 578 ps at FF; bank 357 ps inside at SS; top 480 ps to the bank pins at SS | own check on runs 25 and TP4 |
| skew | within 100 ps | 144.5 ps flat at SS; top bank pins 7.6 ps; top registers to the banks' mean 86 ps; top port registers 27.8 ps at SS against 58.8 | own check on runs 25 and TP4; top whole run on TP6 (clocks) |
| clock slew | 60 ps | bank 136 ps at the root trunk leg (25 pins over at SS); top 83.1 ps (34 pins over at SS, 6 at FF) | own check on runs 25 and TP4 |
| data transition | 90 ps | bank 37 pins over at SS in run 25, 53 in run 31; top: none at any corner (worst 86.6 ps) | whole runs on bank run 25 and top run TP6; whole run on bank run 31 |
| SLVT share | at most 35% | bank 19.5%, top 31.7% | own check on runs 25 and TP4 |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top 0.970% VDD, 0.947% VSS (with the banks at run 25's 31.2 mW) | whole runs on bank run 25 and top run TP6 |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,970 | synthesis |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

## What is closed and what is open

Closed at the top by its whole run on TP6: lock, size, design, structure, bench, coverage, crossings,
equivalence, placement, rtl, gate simulation, mutants, parasitics, electrical (slew, capacitance and port
buffers at every corner in both modes), slack (setup, hold and the banks' minimum period in both modes at SS, TT
and FF), grid, corners, macros, power, IR drop, exceptions, clocks, constraints, SDC, LVS, routing and DRC.
Closed at the bank by its whole run on run 25: lock, design, bench, coverage, mutants, gate simulation, size,
equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, macros, grid, routing,
power (31.2 mW), IR drop, DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions, and hold in both
modes; bank run 31's whole run passes the same 25 checks (power 31.27 mW, IR 0.636% and 0.652%). The project's floorplan and IR split check passes (VDD 0.636% in the bank plus 0.970% at the top, VSS
0.652% plus 0.947%, against 2%; on runs 25 and TP4). The project's scan shift (all 28 chains) and four-state
checks pass on runs 25 and TP4. The top's post-route ECO now runs from `make` alone: the routed top is extracted
in OpenROAD with the kit's via resistances, and on TP4's routing that gives the same four repairs and a database
byte for byte equal to TP6's (run TP7).

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-22.4 ps in run 25, -21.1 ps in run 31, where all 147 failing endpoints are W channel registers of
  the AXI4 master, from `axi_wready`). Those registers also drive the `axi_wdata` outputs, which pass with
  +37.5 ps at SS (run 28): a clock about 25 ps later on them would share the margin between both sides and stays
  within the port skew bound (they sit 4 to 14 ps after the mean of 258 ps in run 25), but the flow's own timer
  reads those outputs 38.6 ps more pessimistically than sign-off (run 28's `axi_wdata[43]`: -1.1 against +37.5
  ps; its budget counts from a reference register at 234.2 ps plus 26.0 ps of reconvergence credit, sign-off's
  from one at 298.8 ps), so the ECO can't judge that move yet. An RTL change that let `axi_wready` select the W registers'
  hold multiplexer directly (run 30, branch `rtl-wready`, not merged) took the OR gate out of the path, but
  repair built a four-stage buffer tree in its place (141 ps of logic against 142): no gain.
- Bank slew (37 pins in run 25, 53 pins in run 31): buffers of the ECO's slew repair whose routes detour up to
  180 um around the corner of the SRAM column at (249, 31) um, the most crowded part of the bank (14.7% of the
  die over what detailed routing can fill at global routing). More repair rounds did not fit a session: in run
  29 the first repair round alone took 64 minutes and kept router markers.
- Bank database: run 25 comes from run 17's routed database through older ECO and finish stages and is what
  the top's run uses; run 31 is the committed flow's, from run 26's placement, which the committed flow makes
  from the synthesized netlist. The top has not been rebuilt on run 31's views.
- Clock slew (bank root trunk leg 136 ps, top west local tree 83.1 ps, own check on runs 25 and TP4). Repeaters
  on the bank's root legs (runs 27 onwards, so run 31 too) take every bank clock buffer input under 90 ps in
  sign-off's slew report; the own check was not run on those runs.
- Insertion delay: 818 ps flat against 590 ps. The clock enters at the west edge and must cross 1,000 um, and the
  top's registers sit about 130 ps ahead of the banks' (flat skew 144.5 ps), which is also what the flat hold
  misses at the AXI4 outputs measure.
- Flat timing with the full aging derate (setup -55.5 ps, hold -50.3 ps), and 1,155 um of top clock wire off
  M6-M7 on 66 nets (clock gate outputs, short nets routed beside their pins).
- `levels` at the top stays open while the bank's run is not PASS.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

`make signoff` from a clean checkout has still not run to the end. Its parts have: the bank flow from a clean
checkout (runs 26 to 28, 24 and 25 December), the committed ECO and finish on its routing (run 31), and the top's
ECO on make's own extraction (TP7). End to end it needs about nine hours on this machine (bank flow with two ECO
rounds about two to three hours beside other work, top flow about one, the bank's whole run 40 minutes and the
top's 3 hours 45 minutes, 2 hours 40 of them DRC), more than a session.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (972 s on a fresh clone of commit `aac7dfb` with an empty HOME, exit 0, beside the bank's whole sign-off run; 668 s alone at commit `9403940`): the sign-off command's lock, design, bench,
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
