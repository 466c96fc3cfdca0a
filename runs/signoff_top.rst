Top sign-off
============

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
