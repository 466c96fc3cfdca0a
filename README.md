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
open. The top's whole sign-off run on top run O3 (commit `a597d09`, started 15:00) meets setup and hold in both
modes at every corner; its state when this README was written is below and in `runs/signoff_top.rst`. Figures
below name their run; excerpts are in `runs/`.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -22.4 ps (503 endpoints, `axi_rdata` to the fill lanes, `axi_wready` to the W registers); top: setup met in both modes at SS, TT and FF; the banks' Liberty minimum period is 0.6 ps over the period | bank whole run 22; top whole run on O3 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (shift mode +9.7 ps with the 59 ps input budget); top: passes | bank run 22 (`--only slack` of this session); top whole run on O3 |
| flat timing, aging derate on every path | no violation | setup -76.6 ps at SS (rst_n release into the east port-gate flop), hold -51.7 ps at SS (scan input of the APB table copy) | own check, `runs/own_checks.rst` |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 813 ps flat at SS, 576 ps at FF; bank 357 ps inside at SS; top 475 ps to the bank pins at SS | own check on bank run 22 and top run O3 |
| skew | within 100 ps | 148.6 ps flat at SS; top bank pins 9.4 ps; top registers to the banks' mean 91 ps; top port registers 112 ps at SS against 58.8 | own check; top whole run on O3 |
| clock slew | 60 ps | bank 136 ps at the root trunk leg (25 pins over at SS); top 75.6 ps (29 pins over at SS, 2 at FF) | own check |
| data transition | 90 ps | bank 37 pins over at SS; top 12 pins over at SS (worst 256 ps) | bank whole run 22; top whole run on O3 |
| SLVT share | at most 35% | bank 19.5%, top 32.1% | own check |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top 3.05% VDD, 2.03% VSS at the banks' centres, where the analysis draws each bank's current; about 1.0% at the top's cells | bank whole run 22; top whole run on O3 |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,970 | synthesis |

## What is closed and what is open

Closed at the bank by its whole run: lock, design, bench, coverage, mutants, gate simulation, size, equivalence
with the synthesized netlist and with the RTL, structure, crossings, placement, macros, grid, routing, power
(31.2 mW), IR drop, DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions. At the top, by its
whole run on O3 so far: lock, size, structure, design, bench, coverage, crossings, equivalence, placement, rtl,
gate simulation, mutants, corners, grid, macros, power, constraints, SDC, LVS, and setup and hold everywhere;
routing and DRC had not reported when this README was written. The project's scan shift
(all 28 chains) and four-state checks pass.

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-22.4 ps). The capturing registers of `axi_rdata` and `axi_wready` are clocked about 50 ps before
  the mean arrival that the port budget counts from, and the clock derates take about 50 ps from each side of a
  235 ps window. An RTL pin register on `axi_wready`, or ungated registers balanced with the gated ones, would free
  it. Runs 23 and 24 with the new hold budget reached -24 to -27 ps after routing, and the ECO made them worse.
- Bank database: run 22 was built before the bank's inputs got their 59 ps hold budget, and its early stages
  were rebuilt by accident in this session; a rebuild from the committed flow gives a different database (run 23),
  which has not reached sign-off.
- Slew at both levels (bank 37 and top 12 pins) and clock slew (bank root trunk leg 136 ps, top west local tree
  and gate inputs 75.6 ps, the new middle tap 88.5 ps in the flow's report).
- The banks' Liberty minimum period (0.6 ps over), written from the bank's own timing.
- Top IR drop: 3.05% on VDD and 2.03% on VSS against the top's 1.3%, worst at the banks' centres, where the analysis draws each bank's current.
- Top port skew: 112 ps at SS against 58.8 ps on 48 port registers (`u_port3.last` the latest).
- Insertion delay: 813 ps flat against 590 ps. The clock enters at the west edge and must cross 1,000 um.
- Flat timing with the full aging derate (setup -76.6 ps, hold -51.7 ps), and 195 um of top clock wire off
  M6-M7 on 23 nets.
- `levels` at the top stays open while the bank's run is not PASS.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (13 minutes on a fresh clone at commit `ded9c43`, exit 0): the sign-off command's lock, design, bench,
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
