# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times, 19 SRAM macros each) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![The top after routing, eight banks about the spine](doc/images/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The RTL was frozen at commit `7795a71`; three
changes since, each with its report in the commit, put copies of the core reset beside the banks and the AXI4 slices
(commits `965bd8e`, `2eacd5a`, `a597d09`). The figures below come from the whole sign-off runs of 25 December on
bank run 25 (run 22's routed database with SLVT on its critical internal paths and views from the current
constraints) and top run TP4 (on bank run 25's views), at commit `076dadf` with the databases moved into `build/`,
unless a row names another run. The bank's run is OPEN: 25 checks pass, setup (-22.4 ps) and slew (37 pins) are
open. The top's run is OPEN: 26 checks pass, DRC, LVS, IR, routing, clocks and setup and hold with the banks' minimum period among them, and slew (3 pins at 90.0 to 91.4 ps), levels (the bank is OPEN) and the beat-rate goal are open. Top run TP6, TP4 through the new post-route ECO stage, passes slew and slack in a partial run. Excerpts are in `runs/` (`runs/signoff_top.rst`, `runs/signoff_bank.rst`,
`runs/own_checks.rst`). The picture shows run TP4.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated, 35 ps uncertainty | 1,176 ps | bank: setup -22.4 ps (503 endpoints, `axi_rdata` to the fill lanes, `axi_wready` to the W registers); top: setup met in both modes at SS, TT and FF, and the banks' minimum period (1,161.99 ps in run 25's view) | whole runs on bank run 25 and top run TP4 |
| hold at SS, TT and FF, 8 ps uncertainty | no violation | bank: passes in both modes (+9.7 ps); top: passes | whole runs on bank run 25 and top run TP4 |
| flat timing, aging derate on every path | no violation | setup -55.5 ps at SS, hold -50.3 ps at SS and -50.2 ps at FF (at FF the clk output ports `axi*_wdata`, whose budget, read flat, counts from a bank register clocked about 130 ps after the top's) | own check on runs 25 and TP4 |
| insertion delay, clk pin to any flop or SRAM | at most 590 ps | 818 ps flat at SS, 578 ps at FF; bank 357 ps inside at SS; top 480 ps to the bank pins at SS | own check on runs 25 and TP4 |
| skew | within 100 ps | 144.5 ps flat at SS; top bank pins 7.6 ps; top registers to the banks' mean 86 ps; top port registers 27.8 ps at SS against 58.8 | own check; top whole run on TP4 (clocks) |
| clock slew | 60 ps | bank 136 ps at the root trunk leg (25 pins over at SS); top 83.1 ps (34 pins over at SS, 6 at FF) | own check on runs 25 and TP4 |
| data transition | 90 ps | bank 37 pins over at SS; top 3 pins over at SS (90.0 to 91.4 ps), none at TT and FF; top run TP6 (post-route ECO): none | whole runs on bank run 25 and top run TP4; TP6 `--only slack,electrical` |
| SLVT share | at most 35% | bank 19.5%, top 31.7% | own check on runs 25 and TP4 |
| static IR drop | 2% per rail, bank 0.7%, top 1.3% | bank 0.636% VDD, 0.652% VSS; top 0.97% VDD, 0.95% VSS (with the banks at run 25's 31.2 mW) | whole runs on bank run 25 and top run TP4 |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 94.8% (lowest port, Verilator) | bench workload run |
| mutants caught | 26 of 30, control 14 of 20 | bank 27 and 19, top 28 and 20 | `runs/mutants.rst` |
| cells, synthesized | bank 26,000, top 17,000 | bank 28,634, top 36,970 | synthesis |
| SRAM macros placed | 152 | 152 (8 x 19) | own check |

## What is closed and what is open

Closed at the bank by its whole run on run 25: lock, design, bench, coverage, mutants, gate simulation, size,
equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, macros, grid, routing,
power (31.2 mW), IR drop, DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions; hold now passes
in both modes. At the top, by its whole run on TP4: lock, size, design, structure, bench, coverage, crossings, equivalence, placement, rtl, gate simulation, mutants, power, parasitics, slack (setup, hold and the banks' minimum period in both modes at SS, TT and FF), grid, corners, macros, IR drop, exceptions, clocks (port skew 27.8 ps against 58.8), constraints, SDC, LVS, routing and DRC. The project's floorplan and IR split check passes (VDD 0.636% in the bank plus 0.970% at the top, VSS 0.652% plus 0.947%, against 2%). The project's scan shift (all 28 chains) and
four-state checks pass on runs 25 and TP4.

Open, each listed in `signoff/pending` with its figure:

- Bank setup (-22.4 ps). The capturing registers of `axi_rdata` and `axi_wready` are clocked about 75 ps before
  the register that the port budget counts from (their gates hang one trunk level nearer the root, for hold), and
  the clock derates take about 50 ps from each side of the window. An RTL pin register on `axi_wready`, or
  ungated registers balanced with the gated ones, would free it.
- Bank database: run 25 comes from run 17's routed database through older ECO and finish stages, and the
  committed flow does not rebuild it. The committed flow rebuilt from a clean checkout (bank runs 26 and 27, 25
  December) reaches -22.3 and -22.8 ps at sign-off, but its ECO stage now keeps a repair round only where the
  round improves timing, and it dropped the one repair round, which leaves 600 to 701 slew pins and ports without
  buffers (`port_buffers`). With small buffers kept out of the ECO's slew and setup repairs (commit `6168e54`)
  the repair round is kept at -21.6 ps in the flow (bank run 28), but its route left a short on M6, which stopped
  the views; commit `28e63f1` routes such nets again and never keeps a round that leaves any. Run 28 rebuilt with
  it (the committed flow from run 26's placement) reads at sign-off `--only slack,electrical`: setup -21.2 ps
  (147 endpoints), hold met, 53 slew pins at SS, and `port_buffers` still fails (209 ports); no whole run.
- Slew at both levels (bank 37 pins; top 3 pins at 90.0 to 91.4 ps, spine repeater inputs behind 88 to 92 um
  hops). Top run TP6 puts a repeater in each of the four top hops over 88 ps on sign-off's own extraction by a
  post-route ECO stage; `--only slack,electrical` on TP6 passes slew at every corner in both modes, with setup +9.2 ps and hold +8.2 ps. No whole run has been made on TP6, and the stage needs sign-off's extraction of the routed top (`TOP_ECO_SPEF`), which `make` does not yet provide, so in a plain `make` the stage changes nothing.
- Clock slew (bank root trunk leg 136 ps, top west local tree 83.1 ps). Repeaters on the bank's root legs (run 27)
  take every bank clock buffer input under 90 ps in sign-off's slew report; the own check was not run on run 27.
- Insertion delay: 818 ps flat against 590 ps. The clock enters at the west edge and must cross 1,000 um, and the
  top's registers sit about 130 ps ahead of the banks' (flat skew 144.5 ps), which is also what the flat hold
  misses at the AXI4 outputs measure.
- Flat timing with the full aging derate (setup -55.5 ps, hold -50.3 ps), and 1,155 um of top clock wire off
  M6-M7 on 66 nets (clock gate outputs, short nets routed beside their pins).
- `levels` at the top stays open while the bank's run is not PASS.
- The beat-rate goal (94.8% against 100%), limited by the bank's two line slots.
- The mutants check simulates the request queue as written, with no mutant inside, because Verilator 5.046
  miscomputes Yosys's rewrite of its lane write. Survivors remain with reasons in `runs/mutants.rst`.

`make signoff` from a clean checkout has still not run to the end. Its bank part at commit `884186d` (24
December) gave -71.4 ps after the old ECO stage, and the top's floorplan was killed out of memory; on 25
December the bank part was run again with the new ECO stage (run 26, above) and the bank's root legs (run 27),
but not the top part or the sign-off runs, since the top's whole run held the machine's memory.

## Building and testing

The test command, run by `.ci/run`, is `make ci` on 8 threads (668 s on a fresh clone of commit `9403940` with an empty HOME, exit 0): the sign-off command's lock, design, bench,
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
