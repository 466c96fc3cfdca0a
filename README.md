# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The RTL is frozen as of commit `7795a71`. The bank's
whole sign-off run (bank run 22, at commit `73112dd`) passes 25 checks, DRC, LVS, IR, clocks, mutants and
coverage among them, and leaves setup (-22.4 ps) and slew (37 pins) open. The top's whole sign-off run on top run N
was started at commit `70ab520` and had not finished when this README was written; its partial runs are in
`runs/signoff_top.rst`. Figures below come from those runs, named in each row; excerpts are in `runs/`.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -22.4 ps (503 endpoints, `axi_rdata` to the fill lanes, `axi_wready` to the W registers); top: -61 ps (63 endpoints, synchronized reset to the far banks) | bank whole run 22; top run N, slack only |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in function, -17.7 ps in shift mode (read before its 59 ps input budget); top: passes | bank whole run 22; top run N |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | bank 263 ps mean at SS inside; top tree 515 ps to the bank pins at SS; about 780 ps flat (not measured flat) | bank run 22; top run N |
| skew | within 100 ps | bank port skew 54.5 ps; top registers' west and east means 6 ps apart; flat not measured | bank run 22; top run N |
| clock slew | 60 ps | bank 38 ps at clock pins (TT), passes; top 46.6 ps (TT, run J) with 68 ps at SS at one pin | sign-off clocks |
| data transition | 90 ps | bank 37 pins over at SS; top 29 pins over at SS | bank run 22; top run N |
| SLVT share | at most 35% | bank 20.5%, top 8.2% (runs 17 and H) | own check |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top not yet measured | bank whole run 22 |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator, bench of `c5e91ff`) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,909 | synthesis |

## What is closed and what is open

Closed at the bank by its whole run: lock, design, bench, coverage, mutants, gate simulation, size, equivalence
with the synthesized netlist and with the RTL, structure, crossings, placement, macros, grid, routing, power
(31.2 mW), IR drop, DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions. At the top, checks
that passed in partial or interrupted runs: structure, crossings, equivalence, rtl, placement, coverage, bench,
grid, macros, power, hold, clocks (run J).

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-22.4 ps). The capturing registers of `axi_rdata` and `axi_wready` are clocked about 50 ps before
  the mean arrival that the port budget counts from, and the clock derates take about 50 ps from each side of a
  235 ps window. An RTL pin register on `axi_wready`, or ungated registers balanced with the gated ones, would free
  it. Runs 23 and 24 with the new hold budget reached -24 to -27 ps after routing, and the ECO made them worse.
- Bank database: run 22 was built by the flow before the bank's inputs got their 59 ps hold budget. A rebuild from
  the committed flow gives a different database (run 23), which has not reached sign-off.
- Slew at both levels (37 and 29 pins) and the bank's root trunk leg (`clock_level4_1`, 120 to 133 ps).
- The top: setup -61 ps (synchronized reset to the far banks over about 1,100 um; an east-end copy of the reset
  flop is the fix, an RTL change), `scan_out[15]` in functional mode, the banks' minimum period by 0.6 ps, and its
  whole run, which has not finished. `levels` stays open while the bank's run is not PASS.
- Insertion delay: about 780 ps flat against 590 ps. The clock enters at the west edge and must cross 1,000 um.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- `make own-checks` ran only in part (clock layers fail at the top: 204 um of trunk wire off M6-M7); flat timing,
  insertion, clock slew, scan shift and four-state checks were not run on the final databases.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Five survivors remain with reasons in `runs/mutants.rst`. The
  bank's `rsp_port` output is unused at the top.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (12 minutes on a fresh clone at commit `d70bfb6`): the sign-off command's lock, design, bench,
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
