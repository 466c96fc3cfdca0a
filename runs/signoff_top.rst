Top sign-off
============

Top run TP25, whole run stopped
-------------------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP25 (make's top flow at commit ``7572b6b``, on
bank run 38's views and GDS, bank run 38's whole run under build/signoff/llc_bank), started on 27 December at
14:10, beside the project's own checks (14:10 to 14:23) and a CI run (14:23 to 14:36). It was stopped with the
working session after 16:30 (when DRC had judged 640 of its 1,437 windows and LVS and routing had not ended),
and wrote no record: TP25 has no verdict. Its own timing reports read setup +18.1 ps at SS (``u_bank4`` to
``g_axi[4].u_aw.ready_q``) and hold +1.6 ps at FF (a scan input, ``u_port1.g_bank[2].hold_line[21]`` to
``u_port2.g_bank[7].hold_line[21]``), and its IR logs 1.11% on VDD and 0.98% on VSS. The verdict lines that it
had printed, cut at 200 characters, the pending reasons and notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 101 s
           fail cells: 35732 cells (at most 25500), buffers and ties aside; 17000 planned [pending]
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  bench        16 of 16 items passed, 205 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  crossings    7 of 7 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  placement    4 of 4 items passed, 658 s
   PASS  rtl          6 of 6 items passed, 690 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  mutants      3 of 3 items passed, 1075 s
   PASS  parasitics   3 of 3 items passed, 2443 s
   PASS  electrical   13 of 13 items passed, 2444 s
   PASS  slack        42 of 42 items passed, 2450 s
   PASS  corners      11 of 11 items passed, 2458 s
   PASS  grid         7 of 7 items passed, 2714 s
   PASS  macros       7 of 7 items passed, 2815 s
   PASS  power        4 of 4 items passed, 2816 s
   PASS  ir           2 of 2 items passed, 5294 s
   PASS  exceptions   3 of 3 items passed, 8014 s
   PASS  clocks       16 of 16 items passed, 8015 s
   PASS  constrained  19 of 19 items passed, 8015 s
   PASS  sdc          23 of 23 items passed, 8023 s

Top run TP24, whole run stopped
-------------------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP24 (make's top flow at commit ``b5564da``, on
bank run 38's views), started on 27 December at 13:12 and stopped after 45 minutes, once slack had failed; it
wrote no record. Electrical passed. Slack failed on one setup endpoint at SS and nine hold endpoints at FF, in
both modes, paths whose clocks the ECO's cuts had moved; the ECO's own session had read setup +7.0 ps and hold
+3.0 ps at its end. The verdict lines that it printed, cut at 200 characters, the pending reasons and notes
left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 86 s
           fail cells: 35732 cells (at most 25500), buffers and ties aside; 17000 planned [pending]
   PASS  design       14 of 14 items passed, 91 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  bench        16 of 16 items passed, 188 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  crossings    7 of 7 items passed, 386 s
   PASS  placement    4 of 4 items passed, 628 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  mutants      3 of 3 items passed, 1094 s
   PASS  grid         7 of 7 items passed, 1807 s
   PASS  parasitics   3 of 3 items passed, 2304 s
   PASS  electrical   13 of 13 items passed, 2314 s
   PASS  macros       7 of 7 items passed, 2321 s
   FAIL  slack        39 of 42 items passed, 2321 s
           fail setup/func/SS: -0.01257 ns (at least 0), port2_req_last to u_port2.last$_DFFE_PP_/D; 1 of 27220 endpoints miss, by 0.01257 ns in all
           fail hold/func/FF: -0.004598 ns (at least 0), u_port3.g_bank[4].hold_line[10]$_DFF_P_/QN to u_port2.g_bank[5].hold_line[13]$_DFF_P_/SI; 9 of 27197 endpoints miss, by 0.01456 ns in all
           fail hold/shift/FF: -0.004598 ns (at least 0), u_port3.g_bank[4].hold_line[10]$_DFF_P_/QN to u_port2.g_bank[5].hold_line[13]$_DFF_P_/SI; 9 of 27188 endpoints miss, by 0.01456 ns in all
   PASS  power        4 of 4 items passed, 2333 s
   PASS  corners      11 of 11 items passed, 2335 s

Top run TP22, whole run
-----------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP22 (make's top flow at commit ``1f52c32``:
its reference synthesis on bank run 37's views, and its mend stage, which wrote TP21's DEF again byte for byte;
read with bank run 37's views and GDS, bank run 37's whole run of 22:09 under build/signoff/llc_bank), started at
commit ``1f52c32`` on 26 December at 22:40, 2 hours 14 minutes, beside a CI run (22:42 to 22:54); later
commits changed only records and the layout tools' notes while it ran. Its 17 figures in ``runs/signoff.csv``
are TP21's, unchanged: setup +1.3 ps at SS (``port2_req_strobe[1]`` to ``u_port2.strobe[1]``), hold +2.3 ps at
FF, electrical passes, register clock pins at most 50.7 ps at TT, IR drop 1.112% VDD and 0.980% VSS, power
299.2 mW, mutants 28 of 30 and 20 of 20. The verdict lines, cut at 200 characters, the pending reasons and
notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 53 s
           fail cells: 35732 cells (at most 25500), buffers and ties aside; 17000 planned [pending]
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  mutants      3 of 3 items passed, 704 s
   PASS  power        4 of 4 items passed, 1309 s
   PASS  grid         7 of 7 items passed, 1343 s
   PASS  parasitics   3 of 3 items passed, 1363 s
   PASS  electrical   13 of 13 items passed, 1372 s
   PASS  slack        42 of 42 items passed, 1380 s
   PASS  macros       7 of 7 items passed, 1380 s
   PASS  corners      11 of 11 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 2980 s
   PASS  exceptions   3 of 3 items passed, 4537 s
   PASS  clocks       16 of 16 items passed, 4538 s
   PASS  constrained  19 of 19 items passed, 4538 s
   PASS  sdc          23 of 23 items passed, 4544 s
   PASS  lvs          7 of 7 items passed, 5546 s
   PASS  drc          3 of 3 items passed, 7428 s
   PASS  routing      6 of 6 items passed, 7692 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN [pending]
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 93.8 (at least 100) [pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=36235 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area
   SIGNOFF OPEN llc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Top run TP21, whole run
-----------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP21 (make's top flow at commit ``98fcf08``:
TP16 made again from the base netlist on bank run 31's views and mended with the RTL of commit ``bc72325``, read
with bank run 36's views and GDS; bank run 36's whole run of 17:45 under build/signoff/llc_bank), started at
commit ``98fcf08`` on 26 December at 18:47, 2 hours 14 minutes, beside the project's own checks (18:48 to 18:56)
and a CI run (19:11 to 19:21); later commits changed only records, the pending list's texts and the
specification's cell counts while it ran. Its 17 figures replaced TP20's in ``runs/signoff.csv``. Slack passes
at every corner and mode with TP16's figures: setup +1.3 ps at SS (``port2_req_strobe[1]`` to
``u_port2.strobe[1]``), hold +2.3 ps at FF (``g_axi[7].u_r.entry1[111]`` to ``u_bank7/axi_rdata[110]``);
electrical passes; register clock pins at most 50.7 ps at TT; IR drop 1.112% VDD and 0.980% VSS (TP16: 1.110%
and 0.949%, TP20: 0.836% and 0.973%) and power 299.2 mW (288.2 and 296.7 mW) on the workload's 20,000-cycle
window; mutants 28 of 30 and 20 of 20. The verdict lines, cut at 200 characters, the pending reasons and
notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 63 s
           fail cells: 35732 cells (at most 25500), buffers and ties aside; 17000 planned [pending]
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 95 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 137 s
   PASS  crossings    7 of 7 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  placement    4 of 4 items passed, 342 s
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  mutants      3 of 3 items passed, 697 s
   PASS  parasitics   3 of 3 items passed, 1203 s
   PASS  electrical   13 of 13 items passed, 1203 s
   PASS  slack        42 of 42 items passed, 1206 s
   PASS  corners      11 of 11 items passed, 1208 s
   PASS  power        4 of 4 items passed, 1417 s
   PASS  grid         7 of 7 items passed, 1494 s
   PASS  macros       7 of 7 items passed, 2426 s
   PASS  ir           2 of 2 items passed, 3448 s
   PASS  exceptions   3 of 3 items passed, 4799 s
   PASS  clocks       16 of 16 items passed, 4800 s
   PASS  constrained  19 of 19 items passed, 4801 s
   PASS  sdc          23 of 23 items passed, 4805 s
   PASS  lvs          7 of 7 items passed, 5511 s
   PASS  drc          3 of 3 items passed, 7762 s
   PASS  routing      6 of 6 items passed, 8079 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN [pending]
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 93.8 (at least 100) [pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=36235 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area
   SIGNOFF OPEN llc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Top run TP21a, stopped
----------------------

The same command on the mend that moved the table copy's select trees onto ``copy_load``'s own OA211x2, from
18:15 at commit ``8716101``; stopped after 24 minutes. Its electrical check failed on 7 pins at SS, all on that
net (worst ``_54079_/A`` at 101.4 ps, ``load_slew711986/A`` 101.3 ps and the OA211x2's own output
``_54075_/Y`` at 100.2 ps): the four first cells of the tree had been driven by the old select's AND2x4. Slack
(42 of 42), size (open, pending), structure, design, bench, crossings, equiv, coverage, placement, rtl, gatesim,
parasitics, corners, power and grid had passed; nothing was recorded. Commit ``98fcf08`` put a BUFx6f between
the gate and the tree.

Top run TP20, whole run
-----------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP20 (make's top flow at commit ``99b2829`` on
bank run 34's views and GDS; bank run 34's whole run of 11:53 under build/signoff/llc_bank), started at commit
``7b69667`` on 26 December at 13:10, 1 hour 52 minutes, beside the project's own checks (13:16 to 13:22) and a
CI run (14:30 to 14:43); later commits changed only records, the README, the pending list's texts and a tools
note while it ran. A first start at 13:02 was stopped after its crossings check failed on an entry for
``apb_rst_n`` that matched no crossing (commit ``7b69667`` removed it). Its 17 figures replaced TP16's in
``runs/signoff.csv``. Slack passes at every corner and mode: setup +1.55 ps at SS (``port1_req_data[54]`` to
``u_port1.data[54]``), hold +1.2 ps at FF (``g_axi[3].u_r.entry0[84]`` to ``u_bank3/axi_rdata[83]``, the
path that one of the three flavour swaps of commit ``99b2829`` mended; the two setup paths of the others are
no longer the worst); register clock pins at most 50.5 ps at TT; IR drop 0.836% VDD and 0.973% VSS; power
296.7 mW. The verdict lines, cut at 200 characters, the pending reasons
and notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 62 s
           fail cells: 34921 cells (at most 25500), buffers and ties aside; 17000 planned [pending]
   PASS  structure    7 of 7 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  placement    4 of 4 items passed, 347 s
   PASS  rtl          6 of 6 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  mutants      3 of 3 items passed, 926 s
   PASS  parasitics   3 of 3 items passed, 1137 s
   PASS  electrical   13 of 13 items passed, 1138 s
   PASS  slack        42 of 42 items passed, 1141 s
   PASS  corners      11 of 11 items passed, 1145 s
   PASS  grid         7 of 7 items passed, 1466 s
   PASS  power        4 of 4 items passed, 1620 s
   PASS  macros       7 of 7 items passed, 1622 s
   PASS  ir           2 of 2 items passed, 3081 s
   PASS  exceptions   3 of 3 items passed, 3729 s
   PASS  clocks       16 of 16 items passed, 3730 s
   PASS  constrained  19 of 19 items passed, 3731 s
   PASS  sdc          23 of 23 items passed, 3736 s
   PASS  lvs          7 of 7 items passed, 4686 s
   PASS  drc          3 of 3 items passed, 6524 s
   PASS  routing      6 of 6 items passed, 6737 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN [pending]
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 93.8 (at least 100) [pending]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=93.8 bench_steady_start_ns=2132 bench_steady_end_ns=25652 synth_cells=35423 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area
   SIGNOFF OPEN llc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Top run TP16, whole run
-----------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP16 (make's top flow at commit ``3a70af7`` on
bank run 31's views and GDS; bank run 31's whole run of 19:10 under build/signoff/llc_bank), started at commit
``6fd608e`` on 25 December at 22:28, 2 hours 36 minutes, alone but for a CI run in its first quarter of an
hour; later commits changed only records, the README, a picture and the pending list's texts while it ran. Its
figures replaced TP9's in ``runs/signoff.csv``. The verdict lines, cut at 200 characters, the pending reasons and
notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  crossings    7 of 7 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  placement    4 of 4 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 576 s
   PASS  gatesim      22 of 22 items passed, 847 s
   PASS  mutants      3 of 3 items passed, 1284 s
   PASS  parasitics   3 of 3 items passed, 1898 s
   PASS  electrical   13 of 13 items passed, 1900 s
   PASS  slack        42 of 42 items passed, 1924 s
   PASS  power        4 of 4 items passed, 1954 s
   PASS  corners      11 of 11 items passed, 1957 s
   PASS  grid         7 of 7 items passed, 2299 s
   PASS  macros       7 of 7 items passed, 3421 s
   PASS  ir           2 of 2 items passed, 4492 s
   PASS  exceptions   3 of 3 items passed, 5712 s
   PASS  clocks       16 of 16 items passed, 5713 s
   PASS  constrained  19 of 19 items passed, 5714 s
   PASS  sdc          23 of 23 items passed, 5735 s
   PASS  lvs          7 of 7 items passed, 6436 s
   PASS  routing      6 of 6 items passed, 9301 s
   PASS  drc          3 of 3 items passed, 9332 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 94.8 (at least 100)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=94.8 bench_steady_start_ns=2132 bench_steady_end_ns=5660 synth_cells=36230 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area_
   SIGNOFF OPEN llc_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check that is not open passes: slack (setup +1.3 ps at SS, ``port2_req_strobe[1]`` into
``u_port2.strobe[1]``; hold +2.3 ps at FF, ``g_axi[7].u_r.entry1[111]`` into ``u_bank7/axi_rdata[110]``; output
setup +75.1 ps, output hold +48.9 ps), clocks (every register clock pin within 60 ps at TT), electrical, IR
(VDD 1.110% at ``hold772015`` by the east edge, VSS 0.949% at ``u_bank6``), power 288.2 mW at TT on the workload
run, DRC (258 rules), LVS and routing. Open are ``levels`` (the bank's whole run is OPEN) and the beat-rate goal,
both in ``signoff/pending``.


Top run TP16, first whole run (killed)
--------------------------------------

``signoff run signoff/llc_top.toml --record -j 14`` on top run TP16 (make's top flow at commit ``3a70af7`` on
bank run 31's views), at that commit on 25 December from 20:02. The machine's out-of-memory killer ended it at
about 22:05: the run's own process had grown to 34 GB while a partial clocks run of the same layout (started
at 22:00 from another checkout, to show the clocks check with the stale pending row removed) and a clean
checkout's top flow ran beside it. Its log up to then, cut at 200 characters, the notes left out; no report
was written, and the second whole run emptied its folder:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  bench        15 of 15 items passed, 196 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  crossings    7 of 7 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  placement    4 of 4 items passed, 588 s
   PASS  rtl          6 of 6 items passed, 687 s
   PASS  gatesim      22 of 22 items passed, 961 s
   PASS  mutants      3 of 3 items passed, 1010 s
   PASS  grid         7 of 7 items passed, 2099 s
   PASS  macros       7 of 7 items passed, 2116 s
   PASS  parasitics   3 of 3 items passed, 2133 s
   PASS  electrical   13 of 13 items passed, 2135 s
   PASS  slack        42 of 42 items passed, 2144 s
   PASS  corners      11 of 11 items passed, 2168 s
   PASS  power        4 of 4 items passed, 2333 s
   PASS  ir           2 of 2 items passed, 5072 s
   PASS  exceptions   3 of 3 items passed, 6661 s
   FAIL  clocks       16 of 17 items passed, 6662 s
           fail pending/slew/*: nothing fails under the pending row llc_top:clocks:slew/*: remove the row
   PASS  constrained  19 of 19 items passed, 6663 s
   PASS  sdc          23 of 23 items passed, 6683 s

Clocks failed only on the pending row for the register clock pins' slew at TT, which matched nothing once
TP16 had mended those pins; the row was removed (commit ``6fd608e``) and a second whole run started at 22:28.


Top run TP9, whole run
----------------------

``signoff run signoff/llc_top.toml --record -j 12`` on top run TP9 (make's top flow at commit ``8b38e51`` on bank
run 31's views and GDS, bank run 31's whole run under build/signoff/llc_bank), started at commit ``83566ff`` on
25 December at 14:27, 3 hours 58 minutes, beside top runs TP10 to TP15; later commits changed only records,
the project's own check scripts and the pending list while it ran. Its figures
replaced TP6's in ``runs/signoff.csv``. The verdict lines, cut at 200 characters, the pending reasons and notes
left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  crossings    7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  placement    4 of 4 items passed, 443 s
   PASS  rtl          6 of 6 items passed, 574 s
   PASS  gatesim      22 of 22 items passed, 851 s
   PASS  mutants      3 of 3 items passed, 1178 s
   PASS  parasitics   3 of 3 items passed, 1728 s
   FAIL  electrical   11 of 13 items passed, 1728 s
   FAIL  slack        40 of 42 items passed, 1733 s
   PASS  corners      11 of 11 items passed, 1737 s
   PASS  power        4 of 4 items passed, 1956 s
   PASS  grid         7 of 7 items passed, 2030 s
   PASS  macros       7 of 7 items passed, 3022 s
   PASS  ir           2 of 2 items passed, 4403 s
   FAIL  exceptions   2 of 3 items passed, 5622 s
   FAIL  clocks       14 of 16 items passed, 5624 s
   PASS  constrained  19 of 19 items passed, 5625 s
   PASS  sdc          23 of 23 items passed, 5631 s
   PASS  lvs          7 of 7 items passed, 6727 s
   PASS  routing      6 of 6 items passed, 10363 s
   PASS  drc          3 of 3 items passed, 11695 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=94.8 bench_steady_start_ns=2132 bench_steady_end_ns=5660 synth_cells=36230 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area_
   SIGNOFF FAIL llc_top (not signed off): 23 passed; failed: slack, clocks, electrical, exceptions; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The failed items:

.. code-block:: text

   fail output_setup/func/SS: -0.01939 ns (at least 0), u_bank3/scan_out[7] to scan_out[7]; 2 of 2354 endpoints miss, by 0.01984 ns in all
   fail setup/func/SS: -0.001065 ns (at least 0), port1_req_valid to u_port1.ready_q$_DFF_P_/D; 1 of 27220 endpoints miss, by 0.001065 ns in all
   fail slew/func/SS: 4 pins over; worst _47479_/A1 0.09406 ns (at most 0.09), _48219_/A1 0.09397 ns (at most 0.09)
   fail slew/func/TT: 72.32 ps (at most 60), u_port3.last$_DFFE_PP_/CLK; 3 of 12095 pins over
   fail paths: 1 of 21 exceptions match no path in any mode: set_max_delay at constraints/llc_top_func.sdc:73
   fail llc_bank: build/signoff/llc_bank/report.json says OPEN, but changed since: rtl/llc_reset_sync.v

DRC on 1,437 windows, LVS, routing, IR (VDD 1.030%, VSS 0.949%), power (288.2 mW with the banks), hold (+0.4 ps
at FF) and 23 checks in all pass. The slack misses, the unmatched exception and the electrical pin at a clock
gate's input are what the flow's later commits mend (top runs TP11 to TP15 in ``runs/README.rst``); the clock
pins over 60 ps at TT remain. Levels reads bank run 31's record as changed since, because the top-only file
``rtl/llc_reset_sync.v`` changed after it; the bank's RTL and layout did not.

Top run TP6, whole run
----------------------

``signoff run signoff/llc_top.toml --record -j 12`` on top run TP6 (top run TP4's routed database through the
post-route ECO stage, four spine repeaters added; on bank run 25's views and GDS, with bank run 25's whole run
under build/signoff/llc_bank), at commit ``dec8dcc`` with the database moved into ``build/llc_top``, on 25
December from 08:38, 3 hours 56 minutes, beside bank runs 29 to 31. Its figures replaced TP4's in
``runs/signoff.csv``. The verdict lines, cut at 200 characters, the pending reasons and notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        15 of 15 items passed, 158 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  crossings    7 of 7 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  placement    4 of 4 items passed, 424 s
   PASS  rtl          6 of 6 items passed, 513 s
   PASS  gatesim      22 of 22 items passed, 760 s
   PASS  mutants      3 of 3 items passed, 1256 s
   PASS  parasitics   3 of 3 items passed, 2029 s
   PASS  electrical   13 of 13 items passed, 2031 s
   PASS  slack        42 of 42 items passed, 2041 s
   PASS  grid         7 of 7 items passed, 2051 s
   PASS  corners      11 of 11 items passed, 2057 s
   PASS  macros       7 of 7 items passed, 2359 s
   PASS  power        4 of 4 items passed, 2368 s
   PASS  ir           2 of 2 items passed, 5638 s
   PASS  exceptions   3 of 3 items passed, 7324 s
   PASS  clocks       16 of 16 items passed, 7326 s
   PASS  constrained  19 of 19 items passed, 7328 s
   PASS  sdc          23 of 23 items passed, 7339 s
   PASS  lvs          7 of 7 items passed, 9119 s
   PASS  routing      6 of 6 items passed, 12445 s
   PASS  drc          3 of 3 items passed, 14058 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 94.8 (at least 100)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_latency_cycles=8 bench_port_beat_rate_pct=94.8 bench_steady_start_ns=2132 bench_steady_end_ns=5660 synth_cells=36970 die_area_um2=7.0522e+05 core_area_um2=1.9999e+05 cell_area_
   SIGNOFF OPEN llc_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Slew now passes at every corner in both modes (worst spine_rep_1736_3/A 86.6 ps at SS), so electrical passes
whole; setup +9.2 ps and hold +8.2 ps, IR VDD 0.970% and VSS 0.947%, DRC on the same 1,437 windows, LVS and
routing pass as for TP4, and the clock slew at the clock pins is 58.3 ps at TT against 60. Open are levels (bank
run 25's whole run is OPEN) and the beat-rate goal (94.8% against 100).

Top run TP4, whole run
----------------------

``signoff run signoff/llc_top.toml --record -j 12`` on top run TP4 (on bank run 25's views and GDS, with bank
run 25's whole run of the same day under build/signoff/llc_bank), at commit ``076dadf`` with the databases
moved into ``build/``, on 25 December from 03:02, 3 hours 43 minutes, its DRC windows from 04:07 on. Its
figures are in ``runs/signoff.csv``. The verdict lines, cut at 200 characters, the pending reasons left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  crossings    7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  placement    4 of 4 items passed, 469 s
   PASS  rtl          6 of 6 items passed, 519 s
   PASS  gatesim      22 of 22 items passed, 834 s
   PASS  mutants      3 of 3 items passed, 1241 s
   PASS  power        4 of 4 items passed, 1825 s
   PASS  parasitics   3 of 3 items passed, 1971 s
   OPEN  electrical   11 of 13 items passed, 1971 s
           fail slew/func/SS: 3 pins over; worst spine_rep_1789_3/A 0.09143 ns (at most 0.09), spine_rep_579_3/A 0.09098 ns (at most 0.09)
           fail slew/shift/SS: 3 pins over; worst spine_rep_1789_3/A 0.09143 ns (at most 0.09), spine_rep_579_3/A 0.09098 ns (at most 0.09)
   PASS  slack        42 of 42 items passed, 1977 s
   PASS  grid         7 of 7 items passed, 1978 s
   PASS  corners      11 of 11 items passed, 1983 s
   PASS  macros       7 of 7 items passed, 3160 s
   PASS  ir           2 of 2 items passed, 4738 s
   PASS  exceptions   3 of 3 items passed, 7066 s
   PASS  clocks       16 of 16 items passed, 7067 s
   PASS  constrained  19 of 19 items passed, 7068 s
   PASS  sdc          23 of 23 items passed, 7092 s
   PASS  lvs          7 of 7 items passed, 8733 s
   PASS  routing      6 of 6 items passed, 12040 s
   PASS  drc          3 of 3 items passed, 13383 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail llc_bank: build/signoff/llc_bank/report.json says OPEN
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_port_beat_rate_pct: 94.8 (at least 100)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_top (not signed off): 26 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The first whole top run to report every check. DRC passes on the 1,437 windows that the command draws of the
die's 7,182; IR reads VDD 0.97% and VSS 0.95% with each bank at run 25's 31.22 mW; LVS traces the GDS's metal to
the cells' pins and the banks' abstracts. Open: slew (the three spine repeater inputs at 90.0 to 91.4 ps that
top run TP6 mends, below), levels (the bank's whole run is OPEN) and the beat-rate goal (94.8% against 100).

Partial runs on top runs TP5 and TP6
------------------------------------

TP5 (one repeater more on each spine chain from a bank pin), ``--only slack,electrical -j 1``
(build/signoff/top-P5-q, 25 December; a first try at ``-j 3`` was killed out of memory beside the whole run):

.. code-block:: text

   signoff 1.6d: llc_top (block, asap7); logs in /var/cache/kayonza/build/signoff/top-P5-q
   FAIL  electrical   13 of 14 items passed, 2858 s
           fail pending/slew/*: nothing fails under the pending row llc_top:electrical:slew/*: remove the row
   FAIL  slack        41 of 42 items passed, 2860 s
           fail setup/func/SS: -0.026725 ns (at least 0), u_bank4/axi_bready to g_axi[4].u_b.valid_q$_DFF_P_/D; 2 of 27221 endpoints miss, by 0.03024 ns in all
   figures: period_ns=1.176 setup_slack_ns=-0.026725 hold_slack_ns=0.007202
   SIGNOFF FAIL llc_top (not signed off): 0 passed; failed: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,

Slew passed everywhere (the pending row had nothing left under it), but the 1,050 um chain from ``u_bank4``'s
``axi_bready`` to the east slices took a 14th SLVT repeater and missed setup by 26.7 ps. TP5b kept the long
chains' count and was not signed off: its flow timing read -70.0 ps at ``u_port1.ready_q`` after the new
placement moved the hold repairs (runs/README.rst). The slew fix went to a post-route ECO on TP4 instead.

TP6 (TP4's routed database through the post-route ECO stage, four spine repeaters added), ``--only
slack,electrical -j 1`` (build/signoff/top-P6-q, 25 December):

.. code-block:: text

   signoff 1.6d: llc_top (block, asap7); logs in /var/cache/kayonza/build/signoff/top-P6-q
   FAIL  electrical   13 of 14 items passed, 2847 s
           fail pending/slew/*: nothing fails under the pending row llc_top:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed, 2848 s
   figures: period_ns=1.176 setup_slack_ns=0.009225 hold_slack_ns=0.008242
   SIGNOFF FAIL llc_top (not signed off): 1 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, 

Slew passes at every corner in both modes; the electrical check fails only because the pending row for TP4's
three pins has nothing under it on this layout. Setup +9.2 ps and hold +8.2 ps. No whole run has been made on
TP6.

Partial runs on top runs TP2, TP3 and TP4
-----------------------------------------

Runs TP to TP4 carry the fixes that run O3's misses called for (runs/README.rst). Each was given to a copy of
the configuration that names its DEF and GDS, its feed points, and for TP3 and TP4 bank run 25's views and
GDS. Lines as the runs print them, cut at 200 characters, with the pending rows' text left out.

TP2, ``--only ir -j 2`` (build/signoff/top-P2-ir), on the denser M8 and M9 grid:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 6010 s
           fail drop/VDD: 1.8153 % (at most 1.3), 12.7 mV at hold826730 (1257.31, 204.93)
           note: static, with ideal supplies: VDD at the 2475 points of power.sources; VSS at the 2475 points of power.sources

VSS dropped 0.96%. The banks' centres, at 3.05% in O3, are at 0.8%. All 513 cells over 9.1 mV lie in one
spot, 1,240 to 1,260 um east and 200 to 220 um north: the rows between ``u_bank7``'s edge and the first spine
M6 strap, fed over 15 um of 0.12 um M5 strap, under the east end's hold buffers. Run TP4 has an M6 strap
every 10.8 um for each rail in the spine.

TP3 (TP2's layout on bank run 25's views), ``--only slack,electrical,clocks -j 2`` (build/signoff/top-P3-q):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1685 s
           fail slew/func/SS: 2 pins over; worst remap792671/B1 0.09351 ns (at most 0.09), spine_rep_1727_3/A 0.09346 ns (at most 0.09)
           fail slew/func/TT: 1 pins over; worst spine_rep_1727_3/A 0.09107 ns (at most 0.09)
           fail slew/func/FF: 1 pins over; worst spine_rep_1727_3/A 0.09145 ns (at most 0.09)
   FAIL  slack        42 of 43 items passed, 1687 s
           fail pending/min_period/*: nothing fails under the pending row llc_top:slack:min_period/*: remove the row

Setup and hold pass in both modes at every corner, and the banks' minimum period now holds (the row is
removed). The scan_mode net of O3 (256 ps) is gone. The clocks check died with the disk at 23:10.

TP4, ``--only ir,slack,electrical -j 3`` (build/signoff/top-P4-q1):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1920 s
           fail slew/func/SS: 3 pins over; worst spine_rep_1789_3/A 0.09143 ns (at most 0.09), spine_rep_579_3/A 0.09098 ns (at most 0.09)
           fail slew/shift/SS: 3 pins over; worst spine_rep_1789_3/A 0.09143 ns (at most 0.09), spine_rep_579_3/A 0.09098 ns (at most 0.09)
   FAIL  slack        42 of 43 items passed, 1923 s
           fail pending/min_period/*: nothing fails under the pending row llc_top:slack:min_period/*: remove the row

Its ir check died with the disk. ``--only ir,clocks -j 4`` on TP4 (build/signoff/top-P4-ic), started again
at 23:26:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 5789 s
           fail pending/drop/*: nothing fails under the pending row llc_top:ir:drop/*: remove the row
   FAIL  clocks       16 of 17 items passed, 7107 s
           fail pending/port_skew/*: nothing fails under the pending row llc_top:clocks:port_skew/*: remove the row

The clocks check passes every item: port skew 27.8 ps at SS (``u_port3.last`` at 656.8 ps against a mean of
629.0 ps; 112 ps in O3), 28.1 ps at TT and 29.1 ps at FF, and the clock pins' slew at most 58.3 ps. The port
skew row is removed. Its ir items (VDD 0.97%, VSS 0.70%) do not count, though: the configuration named bank run
25's files, for which no whole bank run has recorded a power, and the run gave each bank 0 W. ``--only ir -j 4``
with bank run 22's LEF, GDS and views in the configuration (the same outline and pins; build/signoff/top-P4-ir22),
which gives each bank run 22's 31.2 mW, read VDD at 0.97% (worst at input759790, 1257.1 um east, 203.9 um north;
the banks' middles 0.81%). VSS read 0.95% in the same run.


Whole run on top run O3
-----------------------

``signoff run signoff/llc_top.toml --out build/signoff/llc_top -j 8`` on top run O3 (build/llc_top, commit
``a597d09``, bank run 22's views). The first attempt, started at 15:00, ended with the session before its
routing and DRC checks. The second, started at 18:31 on 24 December at commit ``884186d`` with the same
database, reported the same lines up to LVS, then routing (below), and ended without a verdict at 23:10, in
its DRC check (1,239 of 1,437 windows done), when the disk filled. DRC, levels, goals, faults and record
were therefore not reported for run O3. The lines are the first attempt's, with the second's routing line,
cut at 200 characters, with the pending rows' text left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 128 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  crossings    7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  placement    4 of 4 items passed, 436 s
   PASS  rtl          6 of 6 items passed, 604 s
   PASS  gatesim      22 of 22 items passed, 978 s
   PASS  parasitics   3 of 3 items passed, 2038 s
   OPEN  electrical   7 of 13 items passed, 2039 s
           fail slew/func/SS: 12 pins over; worst _41141_/A1 0.2564 ns (at most 0.09), load_slew845707/A 0.2564 ns (at most 0.09)
           fail slew/func/TT: 8 pins over; worst _41141_/A1 0.1653 ns (at most 0.09), load_slew845707/A 0.1653 ns (at most 0.09)
           fail slew/func/FF: 8 pins over; worst _41141_/A1 0.1188 ns (at most 0.09), load_slew845707/A 0.1187 ns (at most 0.09)
           fail slew/shift/SS: 12 pins over; worst _41141_/A1 0.2564 ns (at most 0.09), load_slew845707/A 0.2564 ns (at most 0.09)
           fail slew/shift/TT: 8 pins over; worst _41141_/A1 0.1653 ns (at most 0.09), load_slew845707/A 0.1653 ns (at most 0.09)
           fail slew/shift/FF: 8 pins over; worst _41141_/A1 0.1188 ns (at most 0.09), load_slew845707/A 0.1187 ns (at most 0.09)
   OPEN  slack        41 of 42 items passed, 2045 s
           fail min_period/func/SS: -0.000647 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss, by 0.005176 ns in all
   PASS  corners      11 of 11 items passed, 2049 s
   PASS  mutants      3 of 3 items passed, 2124 s
   PASS  grid         7 of 7 items passed, 2286 s
   PASS  macros       7 of 7 items passed, 2401 s
   PASS  power        4 of 4 items passed, 2412 s
   FAIL  ir           0 of 2 items passed, 4886 s
           fail drop/VDD: 3.0521 % (at most 1.3), 21.4 mV at u_bank4 (161.568, 101.163)
           fail drop/VSS: 2.0347 % (at most 1.3), 14.2 mV at u_bank6 (784.512, 101.547)
   PASS  exceptions   3 of 3 items passed, 7374 s
   FAIL  clocks       13 of 16 items passed, 7376 s
           fail port_skew/func/SS/clk: 0.11213 ns (at most 0.0588), u_port3.last$_DFFE_PP_/CLK at 0.7395, mean 0.6273; 48 of 7196 port registers over
           fail port_skew/func/TT/clk: 0.085396 ns (at most 0.0588), u_port3.last$_DFFE_PP_/CLK at 0.5959, mean 0.5105; 48 of 7196 port registers over
           fail port_skew/func/FF/clk: 0.070685 ns (at most 0.0588), u_port3.last$_DFFE_PP_/CLK at 0.5202, mean 0.4495; 22 of 7196 port registers over
   PASS  constrained  19 of 19 items passed, 7377 s
   PASS  sdc          23 of 23 items passed, 7387 s
   PASS  lvs          7 of 7 items passed, 8338 s
   PASS  routing      6 of 6 items passed, 12247 s

Setup and hold now pass in both modes at every corner: the reset copies removed run N's -61 ps, and the
requester inputs and ``scan_out`` met as well. What stays open:

- slack, min_period: the banks' Liberty view gives its clock pin a minimum period of 1,176.65 ps, from
  the bank's own timing, 0.6 ps over the period.
- electrical: 12 pins over 90 ps at SS; the worst (256 ps) is the inverted ``scan_mode`` net, an INVx1
  that reaches the east port gate's multiplexer. Case analysis holds it constant, so the repair leaves it.
- ir: 3.05% on VDD and 2.03% on VSS against the top's 1.3%, worst at the banks' centres, where the analysis draws each bank's current; the
  top's cells see about 1.0%.
- clocks: port skew up to 112 ps at SS against 58.8 ps, 48 port registers, the worst ``u_port3.last``
  at 739.5 ps against a mean of 627.3 ps.

Whole run on top run N
----------------------

``signoff run signoff/llc_top.toml -j 8`` on top run N (build/llc_top until 15:00, routed on bank
run 22's views), started at commit ``2b5e542`` at 12:25. The run was stopped at 15:00, during its DRC
check, to give the machine's memory to the whole run on top run O3, which holds the fixes that this run
called for. DRC, levels, goals, faults and record were therefore not reported for run N. The
lines below are the run's own, cut at 200 characters, with the pending rows' text left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 109 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  crossings    7 of 7 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  placement    4 of 4 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  gatesim      22 of 22 items passed, 805 s
   PASS  mutants      3 of 3 items passed, 1464 s
   PASS  grid         7 of 7 items passed, 1561 s
   PASS  macros       7 of 7 items passed, 1813 s
   PASS  parasitics   3 of 3 items passed, 2102 s
   OPEN  electrical   7 of 13 items passed, 2104 s
           fail slew/func/SS: 29 pins over; worst load_slew456747/A 0.1956 ns (at most 0.09), _37622_/A1 0.1941 ns (at most 0.09)
           fail slew/func/TT: 14 pins over; worst load_slew456747/A 0.1259 ns (at most 0.09), _37622_/A1 0.1233 ns (at most 0.09)
           fail slew/func/FF: 9 pins over; worst spine_rep_1521_2/A 0.1008 ns (at most 0.09), spine_rep_1726_2/A 0.09829 ns (at most 0.09)
           fail slew/shift/SS: 29 pins over; worst load_slew456747/A 0.1956 ns (at most 0.09), _37622_/A1 0.1941 ns (at most 0.09)
           fail slew/shift/TT: 14 pins over; worst load_slew456747/A 0.1259 ns (at most 0.09), _37622_/A1 0.1233 ns (at most 0.09)
           fail slew/shift/FF: 9 pins over; worst spine_rep_1521_2/A 0.1008 ns (at most 0.09), spine_rep_1726_2/A 0.09829 ns (at most 0.09)
   OPEN  slack        39 of 42 items passed, 2114 s
           fail setup/func/SS: -0.061021 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/QN to u_bank3/rst_n; 63 of 27212 endpoints miss, by 0.4258 ns in all
           fail output_setup/func/SS: -0.018121 ns (at least 0), u_bank7/scan_out[7] to scan_out[15]; 2 of 2354 endpoints miss, by 0.02601 ns in all
           fail min_period/func/SS: -0.000647 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss, by 0.005176 ns in all
   PASS  corners      11 of 11 items passed, 2128 s
   PASS  power        4 of 4 items passed, 2503 s
   ERROR ir           0 of 2 items passed, 2510 s
           error drop/VDD: power.sources: ['M9', 15.476, 26.395] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 40.476, 26.395] lies on no wire of VSS
   PASS  exceptions   3 of 3 items passed, 5817 s
   FAIL  clocks       13 of 16 items passed, 5820 s
           fail port_skew/func/SS/clk: 0.064128 ns (at most 0.0588), u_port3.last$_DFFE_PP_/CLK at 0.6985, mean 0.6344; 1 of 7196 port registers over
           fail slew/func/TT: 61.229 ps (at most 60), u_port3.last$_DFFE_PP_/CLK; 1 of 12086 pins over
           fail slew/shift/TT: 61.229 ps (at most 60), u_port3.last$_DFFE_PP_/CLK; 1 of 12086 pins over
   PASS  constrained  19 of 19 items passed, 5821 s
   PASS  sdc          23 of 23 items passed, 5838 s
   PASS  lvs          7 of 7 items passed, 6585 s
   PASS  routing      6 of 6 items passed, 9055 s

What each miss led to:

- slack, setup: the core reset synchronizer's second stage at the west end reached ``u_bank3/rst_n``
  and the AXI4 slices about 1,100 um east one period too late. Fixed in the RTL by copies of the reset
  beside each bank and the slices (commits ``965bd8e``, ``2eacd5a``, ``a597d09``; runs TO, TO2, TO3).
- ir: every feed point lay on the other rail's M9 strap: the grid generator lays the straps VSS first and
  the bump columns began with VDD. Fixed at ``d68803d``; the grid stage now fails when a feed point lies
  on no strap of its net (it failed on the old order, 825 of 825 VDD points).
- clocks: one port register, ``u_port3.last``, at 61.2 ps of clock slew at TT and 64 ps of port skew
  against 58.8; not followed up in run N.
- electrical: 29 pins over the 90 ps slew limit (an INVx1 net in the west strip, spine repeaters).
- slack, min_period at the banks' clock pins (-0.6 ps) and ``scan_out[15]`` in functional mode (-18 ps).

The project's own scan shift check on run N failed three of the top's twenty chains (chains 16 to 18,
every bit unknown): the clock gates that synthesis inferred had their test enable tied low. Fixed at
``c9ecae0``.

Partial runs
------------

Run N, ``--only slack,electrical,clocks`` (the clocks check was left out for time), gave the same slack
and electrical figures as the whole run above.

Run J (same tree design, bank run 17's views), a whole run that stopped at DRC when the disk filled.
Before that it reported: lock, size, structure, design, crossings, placement, equiv, rtl, coverage,
grid, bench, macros and power pass; lvs failed because the top's GDS held an older bank GDS than its
library (restreamed since); ir stopped because every power source lay on a strap's edge (fixed at commit
``73112dd``). The clocks check passed on run J (port skew 38.5 ps, clock-pin slew 46.6 ps at TT).
