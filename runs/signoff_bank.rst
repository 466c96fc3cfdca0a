Bank sign-off
=============

Bank run 38, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 8`` on bank run 38 in ``build/llc_bank``: the committed bank
flow (commit ``99d7b3d``, the flow of bank run 37) made again by ``make bank-views`` from an empty build folder
on 27 December, its whole run from 11:45, 51 minutes, beside the top's flow. Its 16 figures in
``runs/signoff.csv`` are bank run 37's, every one, the wire length among them: setup -21.1 ps on 147 endpoints,
hold +10.0 ps at FF, slew 53, 34 and 33 pins at SS, TT and FF (worst 248 ps at ``load_slew32915/A``), IR drop
0.641% VDD and 0.657% VSS, power 32.28 mW, mutants 27 of 30 and 19 of 20. The verdict lines, cut at 200
characters, the pending reasons and notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  crossings    2 of 2 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  placement    4 of 4 items passed, 576 s
   PASS  rtl          6 of 6 items passed, 588 s
   PASS  grid         7 of 7 items passed, 675 s
   PASS  lvs          7 of 7 items passed, 810 s
   OPEN  electrical   7 of 13 items passed, 1040 s
           fail slew/func/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/func/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/func/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/shift/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
   PASS  parasitics   3 of 3 items passed, 1040 s
   OPEN  slack        35 of 36 items passed, 1043 s
           fail setup/func/SS: -0.02106 ns (at least 0), axi_wready to u_axi_master.axi_wstrb[4]$_DFFE_PP_/D; 147 of 23914 endpoints miss, by 2.456 ns in all [pending]
   PASS  corners      11 of 11 items passed, 1043 s
   PASS  power        3 of 3 items passed, 1748 s
   PASS  exceptions   3 of 3 items passed, 2014 s
   PASS  constrained  19 of 19 items passed, 2015 s
   PASS  clocks       10 of 10 items passed, 2015 s
   PASS  sdc          22 of 22 items passed, 2016 s
   PASS  macros       15 of 15 items passed, 2178 s
   PASS  gatesim      24 of 24 items passed, 2289 s
   PASS  routing      6 of 6 items passed, 2448 s
   PASS  ir           2 of 2 items passed, 2635 s
   PASS  mutants      3 of 3 items passed, 2909 s
   PASS  drc          3 of 3 items passed, 3044 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bank run 37, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 8`` on bank run 37 in ``build/llc_bank``: bank run 36's mend
with its 27 routed nets on M2-M3 and the clock nets held (commit ``1f52c32``), on 26 December from 22:09, 29
minutes, beside the top's mend stage and the project's own checks. Its 16 figures replaced bank run 36's in
``runs/signoff.csv``; all are bank run 36's but the wire length (1.04581e+06 against 1.04577e+06 um): setup
-21.1 ps on 147 endpoints, hold +10.0 ps at FF, slew 53, 34 and 33 pins at SS, TT and FF (worst 248 ps at
``load_slew32915/A``), IR drop 0.641% VDD and 0.657% VSS, power 32.28 mW, mutants 27 of 30 and 19 of 20. The
verdict lines, cut at 200 characters, the pending reasons and notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  crossings    2 of 2 items passed, 132 s
   PASS  bench        15 of 15 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  grid         7 of 7 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 489 s
   OPEN  electrical   7 of 13 items passed, 489 s
           fail slew/func/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/func/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/func/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/shift/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
   OPEN  slack        35 of 36 items passed, 491 s
           fail setup/func/SS: -0.02106 ns (at least 0), axi_wready to u_axi_master.axi_wstrb[4]$_DFFE_PP_/D; 147 of 23914 endpoints miss, by 2.456 ns in all [pending]
   PASS  corners      11 of 11 items passed, 491 s
   PASS  placement    4 of 4 items passed, 495 s
   PASS  macros       15 of 15 items passed, 1069 s
   PASS  exceptions   3 of 3 items passed, 1190 s
   PASS  constrained  19 of 19 items passed, 1190 s
   PASS  clocks       10 of 10 items passed, 1190 s
   PASS  sdc          22 of 22 items passed, 1191 s
   PASS  gatesim      24 of 24 items passed, 1257 s
   PASS  routing      6 of 6 items passed, 1274 s
   PASS  power        3 of 3 items passed, 1451 s
   PASS  mutants      3 of 3 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 1696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=28637 die_area_um2=60064 core_area_um2=58988 cell_area_um2=10123
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bank run 36, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 8`` on bank run 36 in ``build/llc_bank``: bank run 31 made
again by the committed flow from the base netlist and mended with the RTL of commit ``bc72325`` (``wb_error``
from the recorded B), at commit ``482c16c`` on 26 December from 17:45, 30 minutes, beside the top's mend stage
and a CI run. Its 16 figures replaced bank run 34's in ``runs/signoff.csv``. Setup (-21.1 ps on 147
endpoints), hold (+10.0 ps at FF) and slew (53, 34 and 33 pins at SS, TT and FF, worst 248 ps at
``load_slew32915/A``) are bank run 31's figures; bank run 34's were -36.4 ps and 128, 83 and 71 pins. IR drop
reads 0.641% VDD and 0.657% VSS (run 31: 0.636% and 0.652%, run 34: 0.640% and 0.657%) and power 32.28 mW
(31.27 and 32.06 mW): the workload's window has been 20,000 cycles since run 34's record. The synthesized
netlist that sign-off reads is the base netlist with the same mend (28,637 cells: bank run 31's 28,634, 4 in
and 1 out). The verdict lines, cut at 200 characters, the pending reasons and notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  placement    4 of 4 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  grid         7 of 7 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 593 s
   OPEN  electrical   7 of 13 items passed, 593 s
           fail slew/func/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/func/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/func/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09) [pending]
           fail slew/shift/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
           fail slew/shift/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09) [pending]
   OPEN  slack        35 of 36 items passed, 595 s
           fail setup/func/SS: -0.02106 ns (at least 0), axi_wready to u_axi_master.axi_wstrb[4]$_DFFE_PP_/D; 147 of 23914 endpoints miss, by 2.456 ns in all [pending]
   PASS  corners      11 of 11 items passed, 595 s
   PASS  power        3 of 3 items passed, 1140 s
   PASS  exceptions   3 of 3 items passed, 1212 s
   PASS  clocks       10 of 10 items passed, 1212 s
   PASS  constrained  19 of 19 items passed, 1212 s
   PASS  sdc          22 of 22 items passed, 1213 s
   PASS  macros       15 of 15 items passed, 1264 s
   PASS  routing      6 of 6 items passed, 1345 s
   PASS  gatesim      24 of 24 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  mutants      3 of 3 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1758 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=28637 die_area_um2=60064 core_area_um2=58988 cell_area_um2=10123
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bank run 36a, stopped
---------------------

The same command on the first mend, whose new gates joined nets 20 to 87 um away without buffers, from 17:14
at commit ``8f8e050``; stopped after 21 minutes, once the cause was read, to free the files for the mend with
buffers. It read setup -21.07 ps (147 endpoints) and slew 73 pins over at SS, 48 at TT and 44 at FF, the worst
``mend_bank_cell5/A`` and ``mend_bank_cell1/A2`` at 340 ps: the inputs of the new gates in the bottom-right
corner, 80 um from the drivers of ``b_pointer`` and ``nonalloc`` at x 58 to 65 um. Lock, size, structure,
design, coverage, equiv, bench, crossings, lvs, grid, rtl, parasitics, corners, placement, macros and power had
passed; nothing was recorded.

Bank run 34, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 8`` on bank run 34 in ``build/llc_bank``, the committed bank
flow's layout of the RTL of commit ``bc72325`` (``wb_error`` from the recorded B), at commit ``55ba0cf`` on
26 December from 11:53, 26 minutes, beside top runs TP19 and TP19b. A first start at 11:44 was stopped after
its design check failed on 13 bench runs (at most 12); the lists then kept one seed of ``wb_error_timing``
(commit ``55ba0cf``). Its 16 figures replaced bank run 31's in ``runs/signoff.csv``. Setup is 15.3 ps and slew
75 pins worse than bank run 31's: the layouts differ from placement on, and the W channel's path from
``axi_wready`` now takes 153 ps of logic (141) and 62 ps of clock (55). The verdict lines, cut at 200
characters, the pending reasons and notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  placement    4 of 4 items passed, 281 s
   PASS  rtl          6 of 6 items passed, 349 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 524 s
   OPEN  electrical   7 of 13 items passed, 524 s
           fail slew/func/SS: 128 pins over; worst load_slew76195/A 0.2848 ns (at most 0.09), load_slew75820/A 0.2838 ns (at most 0.09) [pending]
           fail slew/func/TT: 83 pins over; worst load_slew75820/A 0.2715 ns (at most 0.09), load_slew76195/A 0.2683 ns (at most 0.09) [pending]
           fail slew/func/FF: 71 pins over; worst load_slew75820/A 0.2663 ns (at most 0.09), load_slew76195/A 0.2611 ns (at most 0.09) [pending]
           fail slew/shift/SS: 128 pins over; worst load_slew76195/A 0.2848 ns (at most 0.09), load_slew75820/A 0.2838 ns (at most 0.09) [pending]
           fail slew/shift/TT: 83 pins over; worst load_slew75820/A 0.2715 ns (at most 0.09), load_slew76195/A 0.2683 ns (at most 0.09) [pending]
           fail slew/shift/FF: 71 pins over; worst load_slew75820/A 0.2663 ns (at most 0.09), load_slew76195/A 0.2611 ns (at most 0.09) [pending]
   OPEN  slack        35 of 36 items passed, 526 s
           fail setup/func/SS: -0.036425 ns (at least 0), axi_wready to u_axi_master.axi_wdata[78]$_DFFE_PP_/D; 147 of 23833 endpoints miss, by 4.224 ns in all [pending]
   PASS  corners      11 of 11 items passed, 526 s
   PASS  macros       15 of 15 items passed, 582 s
   PASS  routing      6 of 6 items passed, 1046 s
   PASS  exceptions   3 of 3 items passed, 1195 s
   PASS  constrained  19 of 19 items passed, 1196 s
   PASS  clocks       10 of 10 items passed, 1196 s
   PASS  sdc          22 of 22 items passed, 1196 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  power        3 of 3 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1501 s
   PASS  mutants      3 of 3 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1534 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=28622 die_area_um2=60064 core_area_um2=58988 cell_area_um2=10444
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bank run 31, whole run again
----------------------------

``signoff run signoff/llc_bank.toml --record -j 8`` on the same database, bank run 31 in ``build/llc_bank``,
at commit ``c1d1a7a`` on 25 December from 19:10, 44 minutes, beside the top's post-route ECO of top run TP16.
It was made so that the bank's record is no older than the files that the top's ``levels`` check compares
with it: the run of 12:34 predates commit ``8b38e51``, which changed ``rtl/llc_reset_sync.v``. The verdict is
the same, check by check, and the 16 figures that it wrote to ``runs/signoff.csv`` equal those of 12:34, so the
file did not change. The verdict lines, cut at 200 characters, the pending reasons and notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  bench        14 of 14 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  placement    4 of 4 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 742 s
   OPEN  electrical   7 of 13 items passed, 742 s
           fail slew/func/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09)
           fail slew/func/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/func/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/shift/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09)
           fail slew/shift/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/shift/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
   OPEN  slack        35 of 36 items passed, 746 s
           fail setup/func/SS: -0.02106 ns (at least 0), axi_wready to u_axi_master.axi_wstrb[4]$_DFFE_PP_/D; 147 of 23914 endpoints miss, by 2.456 ns in all
   PASS  corners      11 of 11 items passed, 746 s
   PASS  grid         7 of 7 items passed, 981 s
   PASS  exceptions   3 of 3 items passed, 1717 s
   PASS  constrained  19 of 19 items passed, 1718 s
   PASS  clocks       10 of 10 items passed, 1718 s
   PASS  sdc          22 of 22 items passed, 1719 s
   PASS  power        3 of 3 items passed, 1938 s
   PASS  routing      6 of 6 items passed, 2124 s
   PASS  gatesim      22 of 22 items passed, 2184 s
   PASS  macros       15 of 15 items passed, 2235 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  mutants      3 of 3 items passed, 2513 s
   PASS  drc          3 of 3 items passed, 2670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=94.8 bench_steady_start_ns=2132 bench_steady_end_ns=5660 synth_cells=28634 die_area_um2=60064 core_area_um2=58988 cell_area_um2=10122 
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


Bank run 31, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 15`` on bank run 31, the committed bank flow's database (run
28's kept ECO rounds and the round that buffers bare input ports, through the committed finish and views
stages at commit ``3979115``), moved into ``build/llc_bank``, at that commit, on 25 December from 12:34,
49 minutes, beside a CI run. Its figures replaced run 25's in ``runs/signoff.csv``. The verdict lines, cut at
200 characters, the pending reasons and notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        14 of 14 items passed, 175 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  crossings    2 of 2 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  mutants      3 of 3 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 578 s
   PASS  grid         7 of 7 items passed, 733 s
   PASS  placement    4 of 4 items passed, 759 s
   PASS  macros       15 of 15 items passed, 774 s
   PASS  lvs          7 of 7 items passed, 946 s
   PASS  parasitics   3 of 3 items passed, 1256 s
   OPEN  electrical   7 of 13 items passed, 1256 s
           fail slew/func/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09)
           fail slew/func/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/func/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/shift/SS: 53 pins over; worst load_slew32915/A 0.2478 ns (at most 0.09), load_slew31947/A 0.2425 ns (at most 0.09)
           fail slew/shift/TT: 34 pins over; worst _45408_/A 0.2256 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
           fail slew/shift/FF: 33 pins over; worst _45408_/A 0.2249 ns (at most 0.09), load_slew68105/A 0.2241 ns (at most 0.09)
   OPEN  slack        35 of 36 items passed, 1262 s
           fail setup/func/SS: -0.02106 ns (at least 0), axi_wready to u_axi_master.axi_wstrb[4]$_DFFE_PP_/D; 147 of 23914 endpoints miss, by 2.456 ns in all
   PASS  corners      11 of 11 items passed, 1264 s
   PASS  gatesim      22 of 22 items passed, 2263 s
   PASS  routing      6 of 6 items passed, 2418 s
   PASS  exceptions   3 of 3 items passed, 2534 s
   PASS  constrained  19 of 19 items passed, 2534 s
   PASS  clocks       10 of 10 items passed, 2535 s
   PASS  sdc          22 of 22 items passed, 2536 s
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  power        3 of 3 items passed, 2595 s
   PASS  ir           2 of 2 items passed, 2925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=94.8 bench_steady_start_ns=2132 bench_steady_end_ns=5660 synth_cells=28634 die_area_um2=60064 core_area_um2=58988 cell_area_um2=10122 
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The committed flow's bank now reports every check: port_buffers passes (bank run 28 failed it on 209 ports),
power 31.27 mW, IR 0.636% VDD and 0.652% VSS, clock slew at the clock pins 41.2 ps at TT, port skew 53.5 ps
against 58.8. Open are setup (-21.1 ps on 147 W channel registers from ``axi_wready``) and slew (53 pins at SS,
34 at TT, 33 at FF). Top run TP6 stands on bank run 25's views and GDS, not on these.

Bank run 25, whole run
----------------------

``signoff run signoff/llc_bank.toml --record -j 15`` on bank run 25 (run 22's ECO database
through the committed finish step, 37 cells on critical register paths swapped to SLVT,
views from the current constraints), at commit ``076dadf`` with the databases moved into
``build/llc_bank``, on 25 December from 02:14, 40 minutes. Its figures replaced run 22's in
``runs/signoff.csv`` (hold now +9.7 ps, power 31.217 mW). The verdict lines, the pending
reasons cut off:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        14 of 14 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 154 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  mutants      3 of 3 items passed, 280 s
   PASS  placement    4 of 4 items passed, 439 s
   PASS  rtl          6 of 6 items passed, 465 s
   PASS  grid         7 of 7 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 720 s
   OPEN  electrical   7 of 13 items passed, 755 s
           fail slew/func/SS: 37 pins over; worst load_slew81532/A 0.1915 ns (at most 0.09), load_slew81570/Y 0.1702 ns (at most 0.09)
           fail slew/func/TT: 10 pins over; worst load_slew34487/A 0.1434 ns (at most 0.09), load_slew81532/A 0.1388 ns (at most 0.09)
           fail slew/func/FF: 6 pins over; worst load_slew34487/A 0.1353 ns (at most 0.09), clock_level4_1/A 0.1197 ns (at most 0.09)
           fail slew/shift/SS: 37 pins over; worst load_slew81532/A 0.1915 ns (at most 0.09), load_slew81570/Y 0.1702 ns (at most 0.09)
           fail slew/shift/TT: 10 pins over; worst load_slew34487/A 0.1434 ns (at most 0.09), load_slew81532/A 0.1388 ns (at most 0.09)
           fail slew/shift/FF: 6 pins over; worst load_slew34487/A 0.1353 ns (at most 0.09), clock_level4_1/A 0.1197 ns (at most 0.09)
   PASS  parasitics   3 of 3 items passed, 758 s
   OPEN  slack        35 of 36 items passed, 761 s
           fail setup/func/SS: -0.022399 ns (at least 0), axi_rdata[102] to u_miss_unit.fill_data[358]$_DFFE_PP_/D; 503 of 23913 endpoints miss, by 5.682 ns in all
   PASS  corners      11 of 11 items passed, 763 s
   PASS  macros       15 of 15 items passed, 1607 s
   PASS  gatesim      22 of 22 items passed, 1876 s
   PASS  power        3 of 3 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2003 s
   PASS  routing      6 of 6 items passed, 2025 s
   PASS  exceptions   3 of 3 items passed, 2034 s
   PASS  clocks       10 of 10 items passed, 2035 s
   PASS  constrained  19 of 19 items passed, 2035 s
   PASS  sdc          22 of 22 items passed, 2037 s
   PASS  ir           2 of 2 items passed, 2417 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop: VDD 0.636% and VSS 0.652% (limit 0.7%), both at ``u_sram_nru.u_ram``. Hold passes
in both modes at every corner (worst +9.7 ps, shift mode at FF, a scan input in the request
queue), now that the run reads the 59 ps input hold budget. DRC ran on 126 of the 630
windows that the command draws. Open: setup at SS (-22.4 ps, 503 endpoints, ``axi_rdata``
into the fill lanes) and slew (37 pins at SS, 10 at TT, 6 at FF), as in run 22. The top's
levels check reads this run; it is OPEN, not PASS, so the top's levels stays open.

Bank run 22, whole run
----------------------

The whole run of ``signoff run signoff/llc_bank.toml --record`` on bank run 22 (run 17's
routed database with the post-route ECO), at commit ``73112dd``, eight cores, 59
minutes. Its figures are in ``runs/signoff.csv``. The verdict lines, shortened:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  bench        14 of 14 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  crossings    2 of 2 items passed, 278 s
   PASS  placement    4 of 4 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 569 s
   PASS  grid         7 of 7 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 770 s
   OPEN  electrical   7 of 13 items passed, 1140 s
           fail slew/func/SS: 37 pins over; worst load_slew81532/A 0.1915 ns (at most 0.09), load_slew81570/Y 0.1702 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that t
           fail slew/func/TT: 10 pins over; worst load_slew34487/A 0.1434 ns (at most 0.09), load_slew81532/A 0.1388 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that t
           fail slew/func/FF: 6 pins over; worst load_slew34487/A 0.1353 ns (at most 0.09), clock_level4_1/A 0.1197 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that th
           fail slew/shift/SS: 37 pins over; worst load_slew81532/A 0.1915 ns (at most 0.09), load_slew81570/Y 0.1702 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that 
           fail slew/shift/TT: 10 pins over; worst load_slew34487/A 0.1434 ns (at most 0.09), load_slew81532/A 0.1388 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that 
           fail slew/shift/FF: 6 pins over; worst load_slew34487/A 0.1353 ns (at most 0.09), clock_level4_1/A 0.1197 ns (at most 0.09) [open: 5,207 pins over 90 ps, all on scan_en at copies of synthesized clock gates that t
   PASS  parasitics   3 of 3 items passed, 1142 s
   OPEN  slack        33 of 36 items passed, 1146 s
           fail setup/func/SS: -0.022399 ns (at least 0), axi_rdata[102] to u_miss_unit.fill_data[358]$_DFFE_PP_/D; 503 of 23913 endpoints miss, by 5.682 ns in all [open: -35.8 ps, 267 endpoints, bank inputs into pin regist
           fail hold/shift/TT: -0.006073 ns (at least 0), axi_rdata[118] to u_miss_unit.fill_data[118]$_DFFE_PP_/D; 12 of 23913 endpoints miss, by 0.03249 ns in all [open: -21.1 ps at FF, -10.0 ps at TT, input pin registers
           fail hold/shift/FF: -0.017719 ns (at least 0), bank_index[1] to pin_bank_index[1]$_DFF_P_/D; 148 of 23913 endpoints miss, by 0.5124 ns in all [open: -21.1 ps at FF, -10.0 ps at TT, input pin registers and the W h
   PASS  corners      11 of 11 items passed, 1148 s
   PASS  macros       15 of 15 items passed, 1994 s
   PASS  power        3 of 3 items passed, 2584 s
   PASS  exceptions   3 of 3 items passed, 2731 s
   PASS  constrained  19 of 19 items passed, 2732 s
   PASS  clocks       10 of 10 items passed, 2732 s
   PASS  sdc          22 of 22 items passed, 2734 s
   PASS  routing      6 of 6 items passed, 2873 s
   PASS  gatesim      22 of 22 items passed, 2950 s
   PASS  mutants      3 of 3 items passed, 3223 s
   PASS  ir           2 of 2 items passed, 3230 s
   PASS  drc          3 of 3 items passed, 3552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row llc_bank:record: remove the row
   SIGNOFF FAIL llc_bank (not signed off): 25 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check failed only on a stale pending row, since removed. The hold misses are
in shift mode, whose constraints still gave the inputs a minimum delay of 0 when the run
read them; they have the functional 59 ps since commit ``86bf419``, not yet seen by a
run. Earlier runs: run 11 (first whole run) failed slack (-35.8 ps, -21.1 ps), electrical
(5,207 slew pins) and structure; run 17 failed IR (0.795%).

Partial run on bank run 25
--------------------------

Bank run 25 is run 22's ECO database taken through the finish stage of commit ``fa00288``: the logic cells of
register-to-register paths within 10 ps of the period went to SLVT (37 cells), and the views were written again
from the bank's current constraints. Run 22's views had been written before the inputs got their 59 ps hold
budget, so the top's timing had read a bank without it. The register-to-register worst path in the slow view's
session went from -0.6 ps (the tag SRAM address from ``u_req_queue``) to at least +9.6 ps, and the slow view's
minimum period from 1,176.65 to 1,161.99 ps.

``signoff run`` of a copy of the configuration that names run 25's DEF and GDS, ``--only
slack,electrical,clocks -j 2`` (build/signoff/bank-24q), 48 minutes beside the top's whole run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1338 s
           fail slew/func/SS: 37 pins over; worst load_slew81532/A 0.1915 ns (at most 0.09), load_slew81570/Y 0.1702 ns (at most 0.09)
           fail slew/func/TT: 10 pins over; worst load_slew34487/A 0.1434 ns (at most 0.09), load_slew81532/A 0.1388 ns (at most 0.09)
           fail slew/func/FF: 6 pins over; worst load_slew34487/A 0.1353 ns (at most 0.09), clock_level4_1/A 0.1197 ns (at most 0.09)
   OPEN  slack        35 of 36 items passed, 1340 s
           fail setup/func/SS: -0.022399 ns (at least 0), axi_rdata[102] to u_miss_unit.fill_data[358]$_DFFE_PP_/D; 503 of 23913 endpoints miss, by 5.682 ns in all
   PASS  clocks       10 of 10 items passed, 2868 s
   figures: period_ns=1.176 setup_slack_ns=-0.022399 hold_slack_ns=0.009712

Shift mode gives the same slew lines. Setup, hold and slew are those of run 22: the swapped cells lie on no
path that sign-off reports. The whole run was not repeated on run 25: the checks not listed, DRC and LVS among
them, were last run on run 22.
