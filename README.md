# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The RTL was frozen at commit `7795a71`; three
changes since, each with its report in the commit, put copies of the core reset beside the banks and the AXI4 slices
(commits `965bd8e`, `2eacd5a`, `a597d09`). The bank's whole sign-off run (bank run 22, commit `73112dd`) passes 25
checks, DRC, LVS, IR, clocks, mutants and coverage among them, and leaves setup (-22.4 ps) and slew (37 pins)
open; bank run 25 (run 22 with SLVT on its critical internal paths and views from the current constraints)
gives the same figures. The top's whole run on top run O3 reported every check but DRC, levels, goals, faults
and record, passing routing and LVS; it ended when the disk filled during DRC. The current top, run TP4
(commits `fa00288`, `c5366ca`, on bank run 25), meets setup, hold and the banks' minimum period in both modes at
every corner in partial runs, passes the clocks check (port skew 27.8 ps against 58.8) and reads 0.97% of VDD and 0.95% of VSS in the IR analysis (with the banks at run 22's power). Figures below name
their run; excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`, `runs/own_checks.rst`).
The picture shows run TP4.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -22.4 ps (503 endpoints, `axi_rdata` to the fill lanes, `axi_wready` to the W registers); top: setup met in both modes at SS, TT and FF, and the banks' minimum period (1,161.99 ps in run 25's view) | bank runs 22 and 25; top runs TP3 and TP4 (`--only slack,electrical`) |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+9.7 ps); top: passes | bank run 25; top run TP4 |
| flat timing, aging derate on every path | no violation | setup -55.5 ps at SS (rst_n release into the east port-gate flop), hold -50.3 ps at SS and -50.2 ps at FF (scan inputs in the APB and configuration registers) | own check on runs 25 and TP4 |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 818 ps flat at SS, 578 ps at FF; bank 357 ps inside at SS; top 480 ps to the bank pins at SS | own check on runs 25 and TP4 |
| skew | within 100 ps | 144.5 ps flat at SS; top bank pins 7.6 ps; top registers to the banks' mean 86 ps; top port registers 27.8 ps at SS against 58.8 (112 ps in run O3) | own check; top run TP4 (`--only ir,clocks`) |
| clock slew | 60 ps | bank 136 ps at the root trunk leg (25 pins over at SS); top 83.1 ps (34 pins over at SS, 6 at FF) | own check on runs 25 and TP4 |
| data transition | 90 ps | bank 37 pins over at SS; top 3 pins over at SS (worst 91.4 ps), none at TT and FF | bank run 25; top run TP4 |
| SLVT share | at most 35% | bank 19.5%, top 31.7% | own check on runs 25 and TP4 |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top VDD 0.97% in run TP4 (with the banks at run 22's 31.2 mW), VSS 0.95%; 3.05% and 2.03% in run O3 | bank whole run 22; top run TP4 (`--only ir`) |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,970 | synthesis |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

## What is closed and what is open

Closed at the bank by its whole run: lock, design, bench, coverage, mutants, gate simulation, size, equivalence
with the synthesized netlist and with the RTL, structure, crossings, placement, macros, grid, routing, power
(31.2 mW), IR drop, DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions. At the top, by its
whole run on O3: lock, size, structure, design, bench, coverage, crossings, equivalence, placement, rtl, gate
simulation, mutants, corners, grid, macros, power, constraints, SDC, exceptions, LVS and routing; by the partial
runs on TP3 and TP4, setup and hold everywhere, the banks' minimum period and the clocks check (port skew and
clock-pin slew). The project's scan shift (all 28
chains) and four-state checks pass on runs 25 and TP4.

Not run to the end: the top's DRC, levels, goals, faults and record (the whole run on O3 ended when the disk
filled), and `make signoff` from a clean checkout (below).

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-22.4 ps). The capturing registers of `axi_rdata` and `axi_wready` are clocked about 50 ps before
  the mean arrival that the port budget counts from, and the clock derates take about 50 ps from each side of a
  235 ps window. An RTL pin register on `axi_wready`, or ungated registers balanced with the gated ones, would free
  it.
- Bank database: run 22 is run 17's routed database with an ECO, and the committed flow does not rebuild it.
  Run 25 takes run 22's ECO database through the committed finish and view stages. A rebuild from a clean
  checkout (below) gave -24.3 ps after routing and -71.4 ps after the ECO stage, whose rounds made setup worse.
- Slew at both levels (bank 37 pins, top 3 pins at 90.5 to 91.4 ps) and clock slew (bank root trunk leg 136 ps,
  top west local tree 83.1 ps).
- Top IR drop passes on TP4 (VDD 0.97%, VSS 0.95%), but only with bank run 22's power in place of run 25's,
  which no whole bank run has recorded; with run 25's files the run counts the banks at 0 W.
- Insertion delay: 818 ps flat against 590 ps. The clock enters at the west edge and must cross 1,000 um.
- Flat timing with the full aging derate (setup -55.5 ps, hold -50.3 ps), and 1,155 um of top clock wire off
  M6-M7 on 66 nets (clock gate outputs, short nets routed beside their pins).
- The floorplan and IR split check could not run: the only bank whole-run report is of run 22.
- `levels` at the top stays open while the bank's run is not PASS.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

`make signoff` from a clean checkout of commit `884186d` was started at 18:33 on 24 December with 4 threads. It
rebuilt the bank to its views in about 80 minutes (setup -24.3 ps after routing, -71.4 ps after the ECO stage
at the slow corner in the flow's own timing, hold met) and was then killed by the machine, out of memory, in the
top's floorplan stage, beside the other runs of the session; it was not restarted, so its sign-off part did not
run.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (751 s on a fresh clone of commit `8657f7d` with an empty HOME, exit 0): the sign-off command's lock, design, bench,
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
