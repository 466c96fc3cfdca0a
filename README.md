# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The bank's whole sign-off run ends in FAIL on three
checks (slack by 36 ps, clock-gate test-enable slew, then-unlisted constant outputs) and the record; the top's whole
sign-off has not been run. RTL freeze has not been declared. The figures below come from commit `56f1579`
(layout) and the sign-off run of the bank on its run-11 database (`build/signoff/llc_bank`, not committed);
excerpts are in `runs/signoff_bank.rst`.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -35.8 ps (267 endpoints, `axi_rdata` to the fill register); top: -428 ps extracted (`rst_n` to the AXI4 valids) | bank sign-off; top run P2 |
| hold at SS and FF, 8 ps uncertainty | no violation | bank: -21.1 ps at FF (input pin registers) | bank sign-off |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | bank alone 316 ps at SS (share 160 ps); top tree to the bank pins 605 ps at SS on global routes (share 420 ps); flat figure not measured | bank run 11; top run 0 |
| skew | within 100 ps | bank 80.6 ps; flat not measured | bank sign-off |
| clock slew | 60 ps | bank 30.3 ps at register clock pins (TT); every tree pin at each corner not measured on the final layout | bank sign-off |
| data transition | 90 ps | bank: 5,207 pins over at SS, all on the scan-enable net to clock-gate copies | bank sign-off |
| SLVT share | at most 35% | bank 18.9% on a scratch route; final not measured | own check |
| static IR drop | 2% per rail, bank 0.7% | bank 0.65% (VSS), 0.64% (VDD); top not run | bank sign-off |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 91.3% (lowest port) | bench workload run |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 40,908 | synthesis |

## What is closed and what is open

Closed at the bank, by its whole sign-off run: lock, design, bench, coverage (100% of lines and branches), gate
simulation, size, equivalence with the synthesized netlist and with the RTL, crossings, placement, macros, grid,
routing (no router violation, no open), power (31.0 mW on the workload), IR drop, DRC, LVS, corners,
parasitics, clocks (port skew and slew), SDC, constraints and exceptions.

Open, each listed in `signoff/pending` or below:

- Bank setup (-35.8 ps) and hold (-21.1 ps), and the test-enable slew at the copies of synthesized clock gates.
- Bank structure: the AXI4 constants and unread response fields are now listed with their reasons, and a run of
  the structure check alone passes; a whole run has not seen it yet.
- Mutants at both levels: the check fails before judging any mutant because of a fault in how it simulates the
  RTL (the row starts with `tool:`); the bench's own table of 14 injected faults, each caught, stands in.
- The port beat rate (91.3% against 100%), limited by the bank's two line slots.
- The top: timing (-428 ps from `rst_n` to the east-edge AXI4 valids), the clock tree's insertion and skew, and
  its whole sign-off. A whole run on database P2 hit its time limit without a verdict; before that it reported
  unlisted constant outputs and crossings, scan inputs that differ from the synthesized netlist, slew misses and
  -409 ps setup, and never reached routing, DRC, LVS, clocks or levels.
- The project's own checks (`make own-checks`) were written and each seen to fail on a bad input, but were not
  run on the final databases.
- The `record` check needs `runs/signoff.csv`, written by a whole run with `--record`.

## Building and testing

The test command, run by `.ci/run`, is `make ci` (about 13 minutes on 8 threads, plus the mutants check): the
sign-off command's lock, design, bench and mutants checks at the top, the bank's flow through placement with the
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
