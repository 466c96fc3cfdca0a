Runs
====

One row for each run of a level's flow, newest last. Setup slack is at the slow corner (SS, 0.63 V, 100 C) and
hold is the worse of SS and FF, both with the grade derates, in ps. The netlist column gives the time of the
synthesis that the run used. Overflow is counted in global-route tracks; DRC is the detailed router's count.

Bank
----

Run B0 (trial clock tree, WNS -873 ps, TNS -151,692 ps, hold -70 ps before repair, 58,945 um2 core at 57.7%) is the
first placement, recorded below.

.. list-table::
   :header-rows: 1
   :widths: 5 12 28 12 14 10 12 18 10 18

   * - Run
     - Netlist
     - What changed
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - B1
     - 23:52 (pin registers in RTL)
     - trial flow extended to routing; tree builder, gates ICGx8DC
     - global route, stopped on congestion
     - -52.2 (after tree)
     - -35,356
     - -62.9
     - 232,844 tracks first pass, not cleared; 2,814 nets through the 17 um gap beside the tag macros
     - not routed
     - 9,524 um2 movable, 60.4%
   * - B2
     - 23:52
     - tag and NRU macros to the north-west corner; flow's own clock trunk (257.5 ps SS)
     - global route, stopped by the timing gate
     - -179.3 (global routes, stale reference pin) / -102.6 after tree
     - -118,590 / -31,339
     - -47.1 / +0.9
     - 1,554 tracks on M6 over the data macros
     - not routed
     - 9,292 um2, 60.0%
   * - B3
     - 23:52
     - input-capturing registers of multi-register pins fenced into the pin bands; budgets read after the wire estimate
     - global route, stopped by the timing gate
     - -86.5 (global routes) / -48.3 after tree
     - -76,535 / -39,816
     - -50.5 (FF, global routes)
     - 2,378 tracks (3,061 after repair); tree under global routes 661.6 ps with 4x trunk rule (trunk nets dropped to M2-M4)
     - not routed
     - 12,374 hold buffers, 72,384 logic cells
   * - B4
     - 00:30 (RTL changed)
     - trunk rule 2x, input-register gates one trunk level early, hold margin 5
     - global route, stopped by the timing gate
     - -120.7 (global routes; read_group select to line buffer) / -31.8 after tree
     - -9,144 / -1,910
     - +0.7
     - 324 tracks
     - not routed
     - 63,085 logic cells
   * - B4b
     - 00:30
     - same database, global route trials: setup and hold repaired in one call, adjustment 0.1 (M5-M6 0.02)
     - global route
     - -28.7 (port paths)
     - -1,438
     - +1.1
     - 19 tracks, 1 track each
     - not routed
     - 64,006 logic cells
   * - B5
     - 00:48 (RTL changed)
     - as 4b, routing gate 40 ps
     - detailed route
     - -34.4 (extracted; axi_wready in RTL, scan_in, axi_rdata)
     - -4,584
     - -6.7
     - 31 tracks before detailed route
     - 21 (20 between abutting data macros on M4, 1 at a tag macro pin)
     - 64,263 logic cells, 60%
   * - B6
     - 00:48
     - 0.216 um gaps between data-macro rows, lanes and tag macros; AXI4 readies left to the RTL in repair; fill with fillers of all three Vt
     - final DEF, GDS and views
     - -106.5 (axi_wready, RTL); layout-owned about -20
     - -696
     - -21.0 (FF, scan_in and input ports)
     - 41 tracks before detailed route (1 track each)
     - 0
     - 63,535 logic cells, 35,626 um2 with macros, 60%
   * - B7
     - 00:48
     - names of macro clock drivers without escapes (sign-off's SPEF reader refused them); hold margin 15
     - final DEF, GDS and views
     - -106 (axi_wready)
     - -696
     - -21 (FF)
     - 41 tracks
     - 0
     - as run 6
   * - B8
     - 01:50 (readies, scan enables)
     - every clock gate's SE on scan_en; repair_design with 25% slew and load margin
     - global route, stopped by the timing gate
     - -50.8 (axi_wready into the W registers, clocked early as input registers)
     - -9,942
     - +0.8
     - 41 tracks
     - not routed
     - 63,934 logic cells
   * - B9
     - 01:50
     - input registers that also drive an output stay at the mean; tree wire estimate 0.35 fF/um
     - final DEF, GDS and views
     - -48.0 (axi_rdata to fill registers)
     - -10,423
     - -42.1 (FF, AXI readies and valids)
     - 41 tracks
     - 0
     - 64,200 logic cells; tree 371.8 ps SS routed
   * - B9q
     - run 9
     - sign-off --only slack,electrical,clocks
     - sign-off
     - -50.0 (705 endpoints)
     - -8,180
     - -41.7 FF (272 endpoints)
     - (none)
     - (none)
     - slew 5,619 pins over (scan enable tree unbuffered, 2.16 ns at copied gates' SE); 2 ports without a buffer
   * - B10
     - 01:50
     - hold repaired with setup violations allowed, hold margin 15
     - global route, stopped by the timing gate
     - -147.8 (nine delay cells on bank_index)
     - -48,929
     - +15.0
     - (none)
     - not routed
     - (none)
   * - B11
     - 01:50
     - back to 0.2 fF/um in the tree, hold margin 5 without setup loss, scan enable buffered through its case analysis, buffers on inputs that reach logic, routing gate 50 ps
     - final DEF, GDS and views
     - -36.7 (input paths of pin registers)
     - -3,177
     - -18.7 (FF)
     - 48 tracks before detailed route (1 track each)
     - 0
     - 64,146 logic cells, 35,684 um2 with macros, 60%; tree 316.3 ps SS / 239.0 ps FF routed
   * - B11s
     - run 11
     - whole sign-off (build/signoff/llc_bank)
     - SIGNOFF FAIL: 23 passed; failed structure, slack, electrical, record; open mutants
     - -35.8 SS (267 endpoints, axi_rdata to fill registers)
     - -2,879
     - -21.1 FF (581 endpoints, bank_index and other inputs)
     - (none)
     - drc, lvs, routing pass
     - slew 5,207 pins over (4,420 scan-enable pins of gate copies, 2.03 ns)
   * - B12
     - 01:50
     - scan enable's case analysis lifted during repair_design so its tree is buffered
     - final DEF, GDS and views
     - -32.5
     - -4,775
     - -41.1 (FF)
     - (none)
     - 0
     - (none)
   * - B13
     - 01:50
     - input buffers before timing repair, dont_touch
     - final
     - -26.8
     - -2,133
     - -34.0 (FF, TNS -6,572)
     - (none)
     - 0
     - dropped: hold worse
   * - B12q
     - run 12
     - sign-off --only slack,electrical,clocks
     - sign-off
     - -31.3 SS (302 endpoints)
     - -4,006
     - -43.4 FF (210 endpoints, bank_index)
     - (none)
     - (none)
     - slew 1,434 pins over: 1,033 scan-enable pins; a 356 um scan-enable net routed low reaches 1.3 ns

Top
---

The top ran on a provisional abstract and budget Liberty of the bank, written from the bank's floorplan, so its
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 12 28 12 14 10 12 18 10 18

   * - Run
     - Netlist
     - What changed
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - T0
     - 22:50 / provisional
     - colleague's last run (build/llc_top)
     - tree, trial global route
     - -436 (place, ideal clock)
     - n/a
     - not repaired
     - 548-678% at the east strip corners
     - not routed
     - 20,886 um2 movable
   * - TA
     - 00:38 synthesis of the current RTL / provisional
     - east strip cut into per-bank bands in the east pin order (3 2 1 0 / 4 5 6 7 north to south); scan swap and stitch (16 bank chains, 3 core, 1 APB); gates ICGx8DC; clock nets routed first
     - global route (stopped, superseded)
     - -675 place, -1527 after tree (rst_n to axi1_bready)
     - -932,515
     - +1.1 FF after 23,507 hold cells
     - 3% of die, 476% at (1119.5, 197.2): 28,000 non-group cells piled within 30 um of the east strip, which the group regions kept out
     - not routed
     - 20,900 um2 at place
   * - TC
     - 01:08 synthesis / provisional
     - group regions released after global placement; muxes of each AXI4 slice in its band; own local trees under taps from the trunk's end
     - global route
     - -734
     - -563,545
     - +1.4 FF after 50,820 hold cells
     - 10,255 places, all at the west strip's inner edge (x 50-100), where the crossbar logic piled up outside the west region
     - not routed
     - 24,770 um2, 12.6%
   * - TP1
     - 01:40 synthesis / bank views of 01:25 (bank run 5)
     - production run in build/llc_top: whole flow; west group holds all logic outside the bands; groups released after global placement; own local trees; clock-first global route
     - final DEF (3 router violations on one local clock net, M7 RectOnly / RightWayOnGridOnly)
     - -352 global route, -299 extracted
     - -155,083 GR, -78,115 extracted
     - -43 FF extracted (+3 on global routes)
     - 1 gcell one track over
     - 3
     - 23,388 um2 movable, 11.9%; 6.1 M fillers
   * - TF
     - 01:40 synthesis / bank views of 01:25
     - spine repeaters kept (dont_touch) from placement on; no buffers under x6 in setup repair
     - global route
     - -543 (rst_n to the AXI4 valids)
     - -188,298
     - +2.4 FF
     - 0
     - not routed
     - -
   * - TP2
     - 01:40 synthesis / bank views of 02:37 (bank run 11)
     - production run in build/llc_top: run F's repeater handling; tap chains end at the group's middle; rows filled with decap and filler cells before detailed routing; violating nets rerouted
     - final DEF, GDS, pictures
     - -427 GR, -428 extracted (rst_n to the AXI4 valids)
     - -158,065 GR, -23,532 extracted
     - -12.7 FF extracted (TNS -480), +9.9 on global routes
     - 0
     - 0 (router)
     - 24,142 um2 movable, 12.3%; 697,447 fill, decap and tap cells
   * - TG1
     - as P2
     - hold margin 25 ps in the repair on global routes
     - global route, stopped by the routing gate
     - -427
     - -157,389
     - +11.3 FF (GR)
     - 11 gcells, one track over
     - not routed
     - -
   * - TG2
     - as P2
     - hold margin 18 ps
     - final DEF
     - -428 extracted
     - -21,763 extracted
     - -53.1 FF extracted (TNS -25,830): worse than P2's -12.7, not kept
     - 0
     - 0
     - -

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
