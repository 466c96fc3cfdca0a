Top sign-off
============

No whole run of ``signoff run signoff/llc_top.toml`` has finished yet. The run on top run
N (build/llc_top, routed on bank run 22's views) was started at commit ``70ab520`` and
was still running when this record was written.

Partial runs
------------

Run N, ``--only slack,electrical,clocks`` (the clocks check was left out for time).
Figures as reported by that run, at SS unless said:

.. code-block:: text

   fail setup/func/SS: -0.061 ns, u_core_reset_sync.stage2/QN to u_bank3/rst_n; 63 of 27212 endpoints miss, by 0.4258 ns in all
   fail output_setup/func/SS: -0.018 ns, u_bank7/scan_out[7] to scan_out[15]
   fail min_period/func/SS: -0.0006 ns, u_bank0/clk (8 bank clock pins)
   fail slew/func/SS: 29 pins over; worst load_slew456747/A 0.196 ns
   hold passes at every corner; port_buffers passes

The 63 endpoints: the synchronized reset to u_bank3 (-61 ps) and to the east slices (-29
ps, 16 endpoints), requester data and address inputs (-11 ps or better, 46), and
``scan_out`` in functional mode (-18 ps, 2).

Run J (same tree design, bank run 17's views), a whole run that stopped at DRC when the
disk filled. Before that it reported: lock, size, structure, design, crossings,
placement, equiv, rtl, coverage, grid, bench, macros and power pass; lvs failed because
the top's GDS held an older bank GDS than its library (restreamed since); ir stopped
because every power source lay on a strap's edge (fixed at commit ``73112dd``). The
clocks check passed on run J (port skew 38.5 ps, clock-pin slew 46.6 ps at TT).
