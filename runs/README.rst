Runs
====

One row for each run of a level's flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with the grade
derates, in ps. Hold is at the fast corner. Area is the core area in um2 and the placed utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - B1
     - llc_bank
     - trial clock tree
     - -873
     - -151,692
     - -70 (before repair)
     - not routed
     - not routed
     - 58,945 at 57.7%
     - `Bank first placement`_

Bank first placement
--------------------

Synthesis netlist of 22:32 (28,265 cells, 9,854 registers, 177 clock gates), floorplan at 52.1%, eight scan
chains of 1,232 flops, timing-driven placement at 850 MHz and a trial clock tree.

The worst paths were not the layout's. Six paths ran from the static ``bank_index`` input straight to
``axi_araddr[8:6]`` and ``axi_awaddr[8:6]`` (-796 ps after placement), which cannot meet an 80% input and an
80% output budget. ``rst_n`` fed about 350 reset flops directly (-184 ps), the AXI4 readies and ``axi_rvalid``
reached deep logic before a register (-70 ps), and the unregistered grant went through a five-level buffer
tree and three logic levels into ``rsp_data`` (-444 ps, -128 ps once the response registers were fenced at the
pins). The worst path that the layout owned was -126 ps, from the request queue's pin register to entries
350 um away.

Timing repair chased the paths that could not be fixed and added 24,773 repeaters (19,982 for timing, 4,732 for
slew), about as many as the synthesized cells.

The trial tree inserted 350 ps at SS against the bank's 160 ps share (five buffer levels of about 200 ps, one of
the 177 synthesized clock gates at 51 ps, and the gate's own two or three levels at about 100 ps). Skew was
34 ps at SS and 31 ps at FF.

Fixes that followed:

- ``bank_index``, ``rst_n`` and every AXI4 input captured in a register at the pin (RTL).
- The grant drives only the last select of the response register, and gets 60% of its crossing at the top and
  40% in the bank, because it is two wires a bank on the upper layers (constraints and RTL).
- Fences on the west and east units were tried and dropped (GPL-0301, then -2,611 ps with 78,000 buffers).

Queue depth
-----------

Synthesis of the bank alone at SS, RVT first, period 1,176 ps, with clock gating of wide enables (the setting of
the flow) and without it. The plan's estimate is 26,000 cells a bank.

.. list-table::
   :header-rows: 1

   * - REQ_QUEUE_DEPTH
     - Cells, gated
     - Cells, not gated
     - Registers
   * - 4
     - 20,471
     - 26,135
     - 7,198
   * - 6
     - 22,397
     - 32,234
     - 8,523
   * - 8
     - 26,083
     - 37,298
     - 9,852
   * - 10
     - 30,162
     - 42,237
     - 11,185

We keep the planned depth of 8, which comes nearest 26,000 cells with clock gating as the flow synthesizes it.
