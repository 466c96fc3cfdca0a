Bank sign-off, run 11
=====================

The whole sign-off command on the bank's run-11 database (synthesis of 01:50 with every clock gate's test enable
on ``scan_en``, a buffered scan-enable tree and input buffers). Verdict FAIL. Lines from its report:

.. code-block:: text

   slack        setup/func/SS   -0.035801 ns, axi_rdata[91] to u_miss_unit.fill_data[91]$_DFFE_PP_/D;
                                267 of 23913 endpoints miss, by 2.879 ns in all
                hold/func/FF    -0.021054 ns
                hold/func/TT    -0.009994 ns, axi_wready to u_axi_master.axi_wvalid$_DFF_P_/D
   electrical   slew/func/SS    5207 pins over; worst clockgate$_39_copy7/SE 2.028 ns (at most 0.09)
   structure    constant_output 60 constant outputs not listed: axi_araddr[0] ... (and 55 more)
                unread_input    11 unread inputs not listed: axi_bid[0] ... (and 6 more)
   clocks       port_skew/func/SS/clk 0.051197 ns (at most 0.0588); slew/func/TT 30.259 ps (at most 60)
   ir           drop/VDD 0.63614 % (at most 0.7); drop/VSS 0.65257 % (at most 0.7)
   power        31.05 mW on the run test=workload,seed=1, mode func, corner TT
   drc, lvs     pass; router_violations 0
   mutants      open (tool: fault listed in the pending list)
   record       runs/signoff.csv has no row for llc_bank

Diagnosis and what follows:

- The setup misses are bank inputs captured in pin registers (``axi_rdata`` into the fill register) that the
  repair did not bring inside the bank's 20% of the cycle once the wires were extracted. The hold misses are the
  same pin registers at FF and the W handshake. Both belong to a post-route ECO on this database.
- The slew misses are all on ``scan_en`` where it reaches the copies of synthesized clock gates that the clock
  tree builder cloned after the scan enable was buffered; the enable tree must be rebuilt after the clock tree.
- The structure misses were design choices without their listing: the AXI4 fields that the bank fixes, and the
  response IDs, RLAST and low response bits that it does not need. They are now listed with their reasons, and a
  run of the structure check alone passes.
- Not run on this database: the project's own checks (``make own-checks``).

Run 17, not adopted
-------------------

A later run on the same netlist (gates driving their registers from an own trunk, a buffer feeding each macro
gate) cut the slew misses from 5,207 to 588 pins and passed the structure check, but failed IR (VDD 0.795% and VSS
0.706% against 0.7%) and kept setup at -34.2 ps (313 endpoints) and hold at -25.2 ps. Its tree inserted 331.8 ps
at SS with 100.1 ps of skew. Its scripts are not committed, because they did not pass CI before the end of the
session; the committed flow is that of run 11.
