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
   * - B14
     - 01:50
     - no net longer than 100 um after repair_design (scan-enable and data nets)
     - final DEF, GDS and views
     - -35.7
     - -4,571
     - -33.1 SS / -28.2 FF
     - 14 tracks before detailed route
     - 0
     - 65,970 logic cells, 35,825 um2 with macros, 61%; tree 329.3 ps SS / 249.5 ps FF routed, skew 91.9 / 81.6 ps
   * - B14q
     - run 14
     - sign-off --only slack,electrical,clocks
     - sign-off
     - -34.8 SS (322 endpoints)
     - -4,037
     - -32.8 SS, -28.0 FF (532 endpoints)
     - -
     - -
     - slew 1,040 pins over at SS (worst 206 ps, scan enable), 264 at TT, 177 at FF
   * - B16
     - 01:50
     - slew and load margin 35%, longest net 60 um
     - final
     - -35.5
     - -5,891
     - -28.4 SS / -34.4 FF
     - -
     - 0
     - 213 slew violators at SS in the flow's extraction (26 on the clock)
   * - B17
     - 01:50
     - a buffer half way between each macro gate and its tree net
     - final DEF, GDS and views (adopted)
     - -34.6
     - -3,497
     - -24.7 SS / -21.1 FF
     - 25 tracks before detailed route (1 track each, all with free tracks)
     - 0
     - 67,502 logic cells, 35,934 um2 with macros, 61%; tree 331.8 ps SS / 242.2 ps FF routed; 193 slew violators at SS in the flow's extraction (10 on the clock)
   * - B17q
     - run 17
     - sign-off --only slack,electrical,clocks
     - sign-off
     - -34.2 SS (313 endpoints)
     - -3,251
     - -25.2 SS, -23.9 FF (453 endpoints)
     - -
     - -
     - slew 588 pins over at SS (worst 165 ps), 84 at TT, 53 at FF; clocks pass
   * - B17s
     - run 17
     - whole sign-off (build/signoff/llc_bank)
     - SIGNOFF FAIL: 23 passed; failed ir; open mutants, slack, electrical, record
     - -34.2 SS (313 endpoints)
     - -3,251
     - -25.2 SS, -23.9 FF (453 endpoints)
     - -
     - drc, lvs, routing, antenna pass
     - ir VDD 0.795% and VSS 0.706% against 0.7% at (251.5, 32.7) um; slew 588 pins over at SS; power 31.2 mW
   * - B18
     - 01:50
     - supply straps at 4.32 um in place of 5.4 (for the IR drop), 218 M4-M5 vias at macro edges dropped by the grid generator
     - final DEF, GDS and views (build/flow-bank2/r18, not adopted)
     - -54.5
     - -14,053
     - -4.7 SS / -25.5 FF
     - -
     - 0
     - IR not measured; setup 20 ps worse than run 17, so run 17 stays the database
   * - B19
     - 01:50 (run 17's placement)
     - input-capturing registers at the mean arrival (no early trunk level), a repeater on trunk legs over 100 um, clock drivers off rail stubs, slew repair after timing repair on global routes
     - global route, stopped by the timing gate (build/flow-bank3/r19)
     - -119.0 (macro read data through slew buffers of the new global-route repair)
     - -6,709
     - -78.8 SS / -56.4 FF (axi_rdata to fill registers: capture 82 ps after the reference's early arrival)
     - 56 tracks
     - not routed
     - 72,124 logic cells; tree 358 ps SS on global routes, skew 99.5 ps; dropped: at the mean the capture register's own derate spread closes the hold window
   * - B20
     - 01:50 (run 17's placement)
     - as 17 (inputs one level early), repeater on trunk legs over 100 um (both root legs), clock drivers off rail stubs
     - detailed route, then ECO (build/flow-bank3/r20)
     - -25.4 routed; -44.6 after ECO (slew buffers on fill-register inputs)
     - -4,014 / -8,766
     - -40.2 SS / -35.1 FF routed; -23.8 / -27.0 after ECO
     - 23 tracks
     - 0
     - 67,625 logic cells; top of tree 135 ps (root 62.5, slew 47) against 144 ps in run 17; dropped: placement shifted, hold 15 ps worse than run 17 before the ECO
   * - B21
     - 01:50 (run 17's placement)
     - as 17, clock drivers off rail stubs only
     - detailed route, then ECO (build/flow-bank3/r21)
     - -47.5 routed; -22.7 after ECO
     - -7,741 / -6,487
     - -10.6 SS / -26.4 FF routed; -32.5 / -34.7 after ECO (axi_wready to axi_wvalid, fill registers)
     - 64 tracks
     - 0
     - 67,374 logic cells; dropped: hold after the ECO worse than run 17
   * - Be17
     - run 17 routed
     - first post-route ECO (slew, setup, hold on extracted wires, incremental route)
     - ECO, 1 round (build/flow-bank3/e17)
     - -34.0
     - -8,033
     - +3.1 SS / -14.3 FF
     - -
     - 0
     - 2,219 hold cells added; slew 707 to 73 pins over (the router's timer, scan enable included); setup not moved: the fill registers' own hold cells from global routes cost it
   * - Be17c
     - run 17 routed
     - ECO takes out hold cells that sit alone on input paths missing setup (round 1), two rounds
     - ECO, 2 rounds (build/flow-bank3/e17c)
     - -23.4 after round 1, -23.2 after round 2
     - -6,325
     - -2.0 SS / -16.4 FF
     - -
     - 0
     - 70,462 logic cells (8,200 hold cells); left: axi_rdata to fill registers and axi_wready to the W registers, whose setup and hold windows do not overlap
   * - Be17d
     - run 17 routed
     - ECO adds repeaters on trunk legs over 110 um and moves clock drivers off rail stubs
     - ECO, 1 round, stopped
     - -35.6
     - -15,029
     - -17.5 SS / -29.4 FF
     - -
     - -
     - dropped: the repeaters moved the halves of the tree apart
   * - Be17e
     - run 17 routed
     - ECO as e17c, with clock drivers off rail stubs (no repeaters)
     - ECO, 2 rounds, final DEF, GDS and views (build/flow-bank3/e17e)
     - -23.8
     - -7,040
     - -0.1 SS / -17.3 FF
     - -
     - 0
     - IR on sign-off's own script and run 17's activity: VDD 0.636%, VSS 0.653% (worst now at the NRU macro) against 0.795% and 0.706%
   * - Be17g
     - run 17 routed
     - as e17e, hold cells of their own at the D pins of input registers first (while setup keeps 35 ps), three rounds
     - ECO, 2 rounds, stopped
     - -29.2
     - -7,328
     - -2.9 SS / -21.3 FF
     - -
     - -
     - dropped: the per-pin cells cost setup on extracted wires and hold at FF did not improve
   * - B22
     - run 17 routed
     - committed flow with the ECO stage: run 17's stages, ECO stage (2 rounds; clock drivers off rail stubs, setup-costly hold cells out, slew, setup, hold, incremental route), finish, GDS, views (build/flow-bank3/final1, same DEF, netlist and LEF as e17e)
     - final DEF, GDS and views
     - -23.8
     - -7,040
     - -0.1 SS / -17.3 FF
     - -
     - 0
     - LEF and outline identical to run 17
   * - B22q
     - run 22 (e17e, same DEF)
     - sign-off --only slack,electrical,clocks (build/signoff/bank-fix-q2) and --only ir (build/signoff/bank-fix-ir1)
     - sign-off
     - -22.4 SS (503 endpoints, fill registers 347, W registers 145)
     - -5,682
     - pass SS; -6.1 TT (12 endpoints); -17.7 FF (148, bank_index to pin_bank_index)
     - -
     - -
     - slew 37 pins over at SS (worst 192 ps, the ECO's own slew buffers), 10 TT, 6 FF; clocks pass (port skew 52.9 ps of 58.8); ir passes, VDD 0.636%, VSS 0.652% at the NRU macro. Adopted into build/llc_bank at 08:29 with stamps for every stage. Setup TNS is worse than run 17 (5.68 against 3.25 ns, 503 against 313 endpoints) while every worst figure, hold TNS (0.54 against 2.00 ns) and the total of failing endpoints (663 against 876) are better
   * - B23
     - 09:09 (hold budget of 5% at the inputs)
     - run 22's flow with inputs changing no earlier than 59 ps after the mean arrival
     - ECO stopped (disk full); build/flow-bank3/r23
     - -24.3 routed; -44.1 and -71.4 after ECO rounds 1 and 2
     - -2,432 routed
     - +18.1 SS / +5.1 FF routed
     - -
     - -
     - not adopted: the ECO made setup worse
   * - B24
     - as 23
     - 23 with the input-capturing gates at the depth of the others
     - ECO stopped (disk full); build/flow-bank3/r24
     - -9.7 after repair, -26.6 routed, -36.2 after ECO round 1
     - -2,800 routed
     - +7.0 SS / -1.4 FF routed
     - -
     - -
     - not adopted
   * - 25
     - run 22's netlist and routed database
     - run 22's ECO database through the finish stage of commit fa00288: logic cells of register-to-register
       paths within 10 ps of the period go to SLVT (37 cells in three rounds; the tag address path from
       u_req_queue went from -0.6 to +9.6 ps); views written again from the bank's current constraints
       (run 22's views predated the inputs' 59 ps hold budget) (build/bk24)
     - final DEF, GDS and views; sign-off --only slack,electrical,clocks (build/signoff/bank-24q); whole
       sign-off run with --record on 25 December (build/signoff/llc_bank, moved to build/llc_bank): OPEN, 25
       checks pass, slack and electrical open (``runs/signoff_bank.rst``)
     - sign-off -22.4 SS (503 endpoints, unchanged); minimum period of the slow view 1,161.99 ps against
       1,176.65 for run 22
     - sign-off -5,682
     - sign-off hold passes at every corner
     - -
     - no new routing
     - slew 37 pins over at SS, 10 TT, 6 FF (unchanged)
   * - 26
     - synthesis of 24 December 18:32 (same netlist as run 22's: the floorplan's content stamp did not change)
     - the committed bank flow from a clean checkout of commit ``884186d`` (``make signoff``'s bank part, which had
       stopped after the old ECO stage at -71.4 ps), with the ECO stage of commit ``9241793``: round 0 (66 clock
       drivers off the rail stubs) kept, repair round 1 dropped (-95.7 ps against -24.2) (/var/cache clean
       checkout)
     - final DEF, GDS and views; sign-off --only slack,electrical (build/signoff/bank-26q; its clocks part was
       stopped to give the top's whole run memory)
     - -24.3 routed, -24.2 after the ECO (flow); sign-off -22.3 SS (148 endpoints, against 503 in run 25)
     - sign-off -2,197
     - sign-off -0.9 FF (1 endpoint, an SRAM address pin)
     - 0
     - 0 (router)
     - sign-off slew 600 pins over at SS, 117 TT, 81 FF, and port_buffers fails (249 ports meet logic with no
       buffer): the dropped repair round is the one that mends them. Not adopted
   * - 27
     - as 26
     - run 26's placement with a repeater at the middle of each leg from the clock root to the top trunk level
       (legs of 135.7 and 122.1 um, whose far ends saw 120 to 136 ps in runs 22 and 25)
     - final DEF, GDS and views; sign-off --only slack,electrical (build/signoff/bank-27q, clocks part stopped
       as for run 26)
     - insertion 286.2 ps after the tree (271.2 in run 26); -26.6 routed, -24.2 after the ECO (flow); sign-off
       -22.8 SS (148 endpoints)
     - sign-off -2,805
     - sign-off -0.2 FF (1 endpoint)
     - 0
     - 0 (router)
     - sign-off slew 701 pins over at SS (the repair round dropped as in run 26), port_buffers fails (210 ports);
       no input of a clock tree buffer is over 90 ps at SS any more (run 26: clock_level4_1/A 123.6 ps,
       clock_level4_2/A 107.7 ps). Not adopted as a database; the root legs are kept in the flow
   * - 28
     - as 26
     - run 27 with the ECO's slew and setup repairs kept off BUFx2 to BUFx5 (commit ``6168e54``); on run 26's
       round-0 database the same round had gone from -24.2 to -24.0 ps instead of -95.7
     - ECO: round 0 kept (-26.1), repair round 1 kept (-21.6 ps flow, hold +4.9 FF), round 2 dropped (-21.7);
       the views stage then stopped: round 1's detailed route had left a short on M6 and two spacing markers
       (RCX-0577). Rebuilt with commit ``28e63f1`` (violations routed again, a round with any left not kept):
       round 0 kept (-26.1), round 1 kept (-22.1, 4 nets routed again), round 2 kept (-22.0, 81 nets routed
       again), 0 router violations left; final DEF, GDS and views (/var/cache r27 checkout);
       sign-off --only slack,electrical (build/signoff/bank-28q): setup -21.2 ps SS (147 endpoints), hold passes
       (+10.1 ps)
     - -22.4 after the finish stage (flow)
     - -3,142 (flow)
     - +2.0 FF (flow)
     - 0
     - 0 (router)
     - sign-off slew 53 pins over at SS, 34 TT, 33 FF (worst 244 ps at load_slew32915/A); port_buffers still
       fails (209 ports meet logic with no buffer). The committed flow's best bank so far; no whole run
   * - 29
     - as 26
     - run 28's routed database (stages to detailed routing unchanged) through the ECO of commit ``30e98ca``:
       bare input ports buffered in round 0, slew misses in the keep rule, up to four repair rounds (/var/cache
       r29 checkout)
     - ECO round 1, stopped at 11:28
     - -26.7 routed, -26.3 after round 0 (flow)
     - -
     - -
     - 0
     - round 0: 0 markers (211 port buffers, 538 nets routed again); round 1: markers left after three
       sessions on the marked nets (26, 36, 16 nets), then 11 after routing the 301 nets beside them and 1,918
       at the start of the next session (499 nets)
     - the flow's timer counted 347 slew misses after round 0 (340 before it). Run 28's first repair round had
       routed clean from the routes without the port buffers, run 29's did not; the neighbour routing was
       taken out again (commit ``5b3b091``) and the port buffers moved after the repairs (run 31). Not adopted
   * - 30
     - synthesis of 25 December 08:50 at commit ``b637dd4`` (branch ``rtl-wready``, not merged): 29,797 cells
       against 28,634
     - RTL: the W channel's load and hold values as kept wires, so that WREADY alone selects between them in
       the output registers' last gate (synthesis had folded WVALID into WREADY's select, an OR gate ahead of
       the 146-register fan-out, the -21.2 ps path of run 28); the whole committed bank flow with the ECO
       changes of run 29 (/var/cache r30 checkout)
     - ECO round 1; stopped at 09:57 to give run 29 and the top's whole run the cores
     - -27.0 routed, -24.7 after ECO round 0 (flow; the worst paths are the W registers' outputs on the
       flow's own reading of the budget's reference pin); axi_wready to the W registers -23.4 ps at round 0,
       against -24.2 for run 28's round 0 database
     - -2,316 routed (flow)
     - +7.1 FF routed (flow)
     - 0
     - 0 (router) routed; 203 nets with violations in ECO round 1 when stopped
     - the OR gate left the path, but repair built a four-stage tree for WREADY's fan-out in its place
       (inverter, inverter, BUFx5, BUFx6f, then the AO22): 141 ps of logic against 142 in run 28. Not adopted;
       the RTL change stays on its branch
   * - 31
     - as 26
     - run 28's kept ECO rounds (0, 1, 2: 349, 95 and 63 slew misses in the flow's timer, so the new keep
       rule keeps them too) through the round "ports" of commit ``3979115`` and the committed finish and
       views stages (make in the /var/cache r31 checkout at that commit, its stamps current)
     - final DEF, GDS and views; sign-off --only slack,electrical (build/signoff/bank-31q, 25 December 11:37);
       whole sign-off run with --record on 25 December 12:34 (build/signoff/llc_bank, database moved to
       build/llc_bank): OPEN, 25 checks pass, slack and electrical open (``runs/signoff_bank.rst``)
     - -21.9 after the ports round (flow, unchanged); sign-off -21.1 SS (147 endpoints, all W registers from axi_wready)
     - sign-off -2,456
     - sign-off +10.0
     - 0
     - 0 (router): 210 port buffers, 420 nets routed again
     - port_buffers passes (it failed on 209 ports in run 28); sign-off slew 53 pins over at SS, 34 TT, 33
       FF (worst 248 ps at load_slew32915/A), as in run 28; power 31.27 mW, IR 0.636% VDD and 0.652% VSS.
       The committed flow's bank, with its first whole run
   * - 32
     - synthesis of 25 December 13:58 with the W channel's output registers behind clock gates (branch
       ``w-gate``, not merged: the synthesis exception list without ``axi_wdata``, ``axi_wstrb`` and
       ``axi_wlast``); 28,311 cells
     - the registers that miss in run 31 get their load enable from a clock gate instead of a hold multiplexer,
       so that ``axi_wready`` reaches a few gate enables instead of 292 multiplexer selects; the committed bank
       flow (/var/cache r32 checkout)
     - detailed routing, stopped
     - -20.2 after timing repair (``axi_wready`` to ``clockgate$_141/ENA``), -35.1 at global routes (flow);
       run 28 at the same stages: -7.3 and -33.3
     - -318 at global routes (flow)
     - +5.8 FF at global routes (flow)
     - 77 gcell edges one track over
     - not routed
     - the enable path is short (81 ps against 141 ps of logic), but ICGx8DC asks 71 ps of setup at SS against
       the register's 23 ps, and the gate is clocked about 33 ps before its registers. Not adopted
   * - 33
     - as 32
     - run 32 with ICGx4 as the clock gate (``BANK_CLOCK_GATE`` on make's command line), whose enable setup
       is 41.6 ps
     - detailed routing, stopped
     - -4.5 after timing repair, -28.4 at global routes (flow), both on ``axi_wready`` to a W gate's enable
     - -246 at global routes (flow)
     - +2.1 SS, -1.3 FF at global routes (flow)
     - 70 gcell edges one track over
     - not routed
     - the weaker gates slowed the whole tree (insertion 357.8 ps at global routes), so the reference
       register's launch stands at 319.5 ps against the gate's early clock at 223.6 ps: the enable check loses
       at the clock what it gains in setup. Not adopted; with runs 30 and 32 the third layout of the W channel
       that leaves about 20 ps missing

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
     - last run of the earlier flow (build/llc_top)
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
   * - TH
     - 01:40 synthesis / bank views of 02:37 (LEF unchanged at 03:08)
     - as P2, with only the nets between repeaters kept (the last net of each chain free for slew repair) and buffer_ports
     - final DEF, GDS (build/flow-top2/runH)
     - -441 extracted; sign-off -407 SS (rst_n to AXI4 valids), -132 without the reset paths
     - -17,062 extracted; sign-off -21,982 SS
     - sign-off -8 FF (21 endpoints, TNS -62)
     - 2 gcells one track over
     - 0
     - 39,221 repair and 26,615 hold cells (P2: 30,507 and 46,360)
   * - TI
     - 06:23 synthesis / bank views of 04:24 (bank run 17)
     - H-tree segments of 105 um with a node buffer at each column; register taps from the column nodes; skew padding of leaf buffers; spine repeaters every 80 um, SLVT on chains of 6 or more, chains from bank outputs start at the pin; close_reachable (build/flow-top3/runI, deleted)
     - global route (twice: a padding target that crept, then chains on slice-internal nets)
     - -189 GR
     - -16,527 GR
     - +1.2 FF (GR)
     - 0
     - not routed
     - 48,087 hold cells
   * - TJ
     - as I
     - padding target fixed at the first round, gate leaves not padded; no chains under two pitches; taps without a buffer at the node; core reset synchronizer's second stage left to the placer (it stayed west)
     - final DEF, GDS; copied to build/llc_top at 07:26
     - -38 GR, -53 flow extracted; sign-off -26.8 SS (port0_req_valid to u_port0.ready_q, 6 ends, TNS -43); clocks pass (16 of 16)
     - -134 GR, -3,156 extracted
     - sign-off hold passes at every corner and mode
     - 3 gcells one track over
     - 0
     - 23,947 um2 movable at GR; 21,039 hold cells
   * - TK
     - as I
     - J's tree; hold repair with LVT buffers only
     - global route
     - -56 GR (rsp_xbar grant to u_bank3, bank0 W valid to its slice)
     - -672 GR
     - +10.7 FF (GR)
     - 0
     - not routed
     - 27,295 hold cells
   * - TK2
     - as I
     - J with setup repair free to remove buffers, local trees in quarters with 6 gates a leaf, spine repeaters every 75 um, repair_design after hold repair
     - final DEF, GDS
     - -83 GR, -89 extracted; sign-off -61.7 SS (port0_req_valid to ready_q, 3 ends), scan_out[15] -3
     - -6,994 GR; sign-off TNS -133
     - sign-off hold passes
     - 1 gcell
     - 0
     - 72 slew pins at SS (spine_rep_2279_0/A 329 ps behind the reset synchronizer)
   * - TK3
     - as I
     - K2 with area_per_period 20 and gates of failing paths swapped to SLVT at global route; eight rounds against the last overflow
     - final DEF, GDS
     - -93 GR (scan_in[7] to u_bank3), -74 extracted; sign-off setup passes at every corner
     - -327 GR
     - sign-off -4.8 FF (port3_req_data[33], 1 end)
     - 5 gcells one track over
     - 0
     - 122 slew pins at SS, 110 of them scan enable pins; axi0_wready lost its port buffer
   * - TK4
     - as I
     - K3 with every chain starting beside its driver
     - global route, stopped by the routing gate
     - -128 GR
     - -3,438 GR
     - +10.6 FF (GR)
     - 75 gcells, two tracks over
     - not routed
     - -
   * - TK5
     - as I
     - K3 with setup repair removing no buffers, port buffers kept (keep_port_buffers), 20 registers a leaf, repair_design with 20% slew margin after hold repair; then the same without keep_port_buffers
     - global route, stopped by the routing gate twice
     - -120, then -119 GR
     - -3,488, then -6,071 GR
     - +10.7 FF (GR)
     - 25, then 15 gcells (input buffers at the east pins)
     - not routed
     - -
   * - TK6
     - as I
     - K5 without the slew margin (global route stage only)
     - global route, stopped by the routing gate
     - -94 GR
     - -5,084 GR
     - +10.2 FF (GR)
     - 21 gcells, two tracks over
     - not routed
     - -
   * - TL
     - as I
     - K8 with area_per_period only at the global route's repair
     - global route, stopped by the routing gate
     - -98 GR
     - -4,540 GR
     - +10.3 FF
     - 30 gcells, up to 3 tracks (east edge, bands of banks 6, 7, 1, 2)
     - not routed
     - 26,557 hold cells
   * - TM, TM2
     - J's tree / bank views of 08:29 from the repair on
     - J's configuration with gates of failing paths to SLVT and repair_design after hold repair; TM2 also area_per_period 20 at global route
     - global route (stopped when TN started)
     - -102, -103 GR
     - -1,419, -1,029 GR
     - +10.7 FF
     - 0 and 2 gcells
     - not routed
     - -
   * - TN
     - 06:23 synthesis / bank views of 08:29 (bank run 22; LEF unchanged)
     - J's configuration (105 um clock segments, column-node taps, skew padding, 80 um spine repeaters with SLVT on long chains, skip buffer removal) with gates of failing paths to SLVT and repair_design after hold repair; build/llc_top from 10:28
     - final DEF, GDS, pictures; whole sign-off (runs/signoff_top.rst)
     - -121 GR, -39 flow extracted; sign-off -61 SS (core reset synchronizer to u_bank3 and the east slices)
     - -499 GR, -3,653 extracted
     - +5.9 FF extracted; sign-off hold passes
     - 0
     - 0
     - 21,122 hold cells; 29 slew pins over at SS; scan shift check: chains 16-18 shift nothing (gates inferred by synthesis with the test enable tied low)
   * - TO
     - 13:06 synthesis of commit 965bd8e (reset copies with asynchronous clear) / bank run 22's views
     - reset copy beside each bank pin and for the slices, held in regions through global placement; synthesis's clock gates on scan_en (build/rc/llc_top)
     - global route (stopped)
     - -1,194 GR: rst_n to port3_rsp_valid, the rst_n net (now die-wide, to the copies' clears) buffered as one chain with the port gates' shared inverter at its far end; -383 the slices' copy through reset gates placed in the west group
     - -78,699 GR
     - +8.4 FF (GR)
     - 13 gcells, one track each
     - not routed
     - dropped; the copies lose their asynchronous clear and the logic behind them leaves the west group
   * - TO2
     - 13:45 synthesis of commit 2eacd5a (copies without clear, with a scan-mode bypass)
     - TO's regions; the 348 cells behind the copies left to the placer
     - global route (stopped)
     - -174 GR (u_bank3 and u_bank0 pins); rst_n to port0_req_ready -172: synthesis merged the copies' bypass with the synchronizer's, so rst_n reached every copy again
     - -22,420 GR
     - +11.1 FF (GR)
     - 1 gcell, one track
     - not routed
     - dropped; the copies lose the bypass
   * - TO3
     - 14:15 synthesis of commit a597d09 / bank run 22's views
     - copies without clear or bypass (build/llc_top from 15:00; run N kept in build/flow-top3/runN)
     - final DEF, GDS, pictures; whole sign-off (runs/signoff_top.rst): setup and hold pass in both modes at every corner; ir and clocks fail, slack (min_period) and electrical open
     - -91 GR (scan_out[6] from u_bank3 in functional mode), -17.8 flow extracted (requester inputs); every rst_n path meets; sign-off setup met
     - -3,248 GR, -800 extracted
     - +9.6 FF extracted
     - 1 gcell
     - 0 (router)
     - 21,249 hold cells, 37,318 repair buffers, 33,138 spine repeaters
   * - TP
     - TO3's netlist / bank run 22's views
     - clock gates moved to the middle of their registers, their output nets in the tree; a tap per half where
       a group's halves lie more than a segment apart; electrical repair with scan_en and scan_mode free;
       spine repeaters every 75 um (build/tp)
     - final DEF
     - -56 GR, -16.8 flow extracted (requester inputs into the port registers)
     - -508 GR, -119 extracted
     - +10.6 FF extracted
     - 1 gcell, one track
     - 0 (router)
     - u_port3.last 59 ps after the mean of all registers on the flow's extraction, against 149 ps in TO3
   * - TP2
     - as TP
     - TP with M8 at 2 um every 6.25 um and three 2 um M9 straps under each bump column, three feed points on
       each (build/tp2)
     - final DEF, GDS; sign-off --only ir (build/signoff/top-P2-ir)
     - -65 GR (scan_out[7] in functional mode), -7.9 flow extracted
     - -369 GR, -40 extracted
     - +10.2 FF extracted
     - 2 gcells, one track
     - 0 (router)
     - ir: VDD 1.82% at hold826730 (1257.3, 204.9), VSS 0.96% (passes); the banks' centres now 0.8%
   * - TP3
     - 21:00 synthesis (same netlist as TO3) / bank run 25's views
     - TP2 on run 25's views (the placement and routing came out identical to TP2's) (build/tp3)
     - final DEF, GDS; sign-off --only slack,electrical,clocks (build/signoff/top-P3-q; the clocks check
       died when the disk filled at 23:10); own checks (build/own-checks-p3)
     - -7.9 flow extracted; sign-off setup passes in both modes at every corner, and the minimum period too
     - -40 extracted
     - +10.2 FF extracted; sign-off hold passes
     - 2 gcells, one track
     - 0 (router)
     - sign-off slew 2 pins over at SS (93.5 ps, spine_rep_1727_3/A and remap792671/B1), 1 at TT and FF. A
       finish stage that gave the 46 drivers over 85 ps on the flow's extraction their SLVT twin moved the worst
       pin from 113.0 to 110.7 ps (the wire dominates) and was dropped
   * - TP4
     - as TP3
     - TP3 with the spine's M6 straps every 10.8 um for each rail, so that no row hangs on more than about 8 um
       of M5 strap (build/tp4)
     - final DEF, GDS; sign-off --only ir,slack,electrical (build/signoff/top-P4-q1; ir died when the disk
       filled) and --only ir,clocks again (build/signoff/top-P4-ic); own checks (build/own-checks-p4); whole
       sign-off run with --record on 25 December (build/signoff/llc_top, moved to build/llc_top): OPEN, 26
       checks pass, DRC among them; electrical, levels and goals open (``runs/signoff_top.rst``)
     - -1.2 flow extracted; sign-off setup passes in both modes at every corner, and the minimum period too
     - -1.4 extracted
     - +10.4 FF extracted; sign-off hold passes
     - 2 gcells, one track
     - 0 (router)
     - sign-off slew 3 pins over at SS (up to 91.4 ps, spine repeater inputs), none at TT and FF; clocks pass
       (port skew 27.8 ps at SS); ir with the banks' power VDD 0.97%, VSS 0.95%; 130,794 cells, 31.7% SLVT
   * - TP5
     - as TP4
     - TP4's floorplan and grid; a chain of spine repeaters from a bank pin takes one repeater for each started
       pitch instead of each whole pitch (its hops had run up to twice the pitch, 88 um in TP4): 38,122
       repeaters against 35,860 (build/tp5)
     - final DEF, GDS; sign-off --only slack,electrical (build/signoff/top-P5-q; a first try at -j 3 was killed
       out of memory)
     - -27.4 flow extracted; sign-off -26.7 SS at u_bank4/axi_bready to g_axi[4].u_b.valid_q (2 endpoints): the
       1,050 um SLVT chain from bank 4 to the east slices got a 14th repeater, about 40 ps
     - -782 flow
     - sign-off +7.2 ps
     - 4 gcells, one track
     - 0 (router)
     - sign-off slew passes (no pin over 90 ps at any corner). Not adopted: setup
   * - TP5b
     - as TP4
     - TP5 with the extra repeater on the short LVT chains only (below six repeaters); the SLVT chains keep
       TP4's count: 36,653 repeaters (build/tp5b)
     - final DEF, GDS; not signed off
     - -70.0 flow extracted at u_port1.ready_q: the new placement left that input register 131 ps before the
       mean arrival, and hold repair put 118 ps of hold cells on its path
     - -122 flow
     - +10.6 FF flow
     - 2 gcells, one track
     - 0 (router)
     - not adopted: a change of the placement moves the repairs everywhere, so the slew fix went to a
       post-route ECO on TP4 instead (TP6)
   * - TP6
     - as TP4
     - TP4's routed database through the new post-route ECO stage (``flow/top/eco.tcl``): on the sign-off
       command's own SS extraction of TP4 (its whole run's parasitics) four spine hops read over 88 ps
       (spine_rep_1789_3/A 91.4, 579_3 91.0, 383_3 90.0, 571_3 88.4 ps) and each got a repeater of its driver's
       kind at its middle; 8 nets routed again, 0 router violations (build/tp6)
     - final DEF, GDS; sign-off --only slack,electrical (build/signoff/top-P6-q; a first start was stopped to give
       the top's whole run memory)
     - sign-off +9.2 SS, setup met in both modes at every corner
     - 0
     - sign-off +8.2
     - -
     - 0 (router)
     - sign-off slew passes at every corner. The stage's own extraction read 48.6 ps at spine_rep_1789_3/A
       where sign-off read 91.4 ps, so it needs sign-off's parasitics (TOP_ECO_SPEF). Whole sign-off run with
       --record on 25 December (build/signoff/llc_top, 08:38 to 12:34): OPEN, 27 checks pass, levels and the
       beat-rate goal open (``runs/signoff_top.rst``)
   * - TP7
     - as TP4
     - TP4's routed database through the ECO stage with make's own extraction (commit ``80abe6e``): the
       routed top as DEF, extracted in OpenROAD with the kit's per-via resistances (``flow/top/extract.tcl``).
       A first try gave the cut layers those resistances in the router's own database and extracted there: 0
       hops over 88 ps, so it changed nothing (build/tp7)
     - 8_eco
     - as TP6
     - 0
     - as TP6
     - -
     - 0 (router)
     - the same four hops at the same slews as sign-off's extraction (91.4, 90.0, 88.4, 91.0 ps), and an
       8_eco.odb byte for byte equal to TP6's: TP6 is what the committed flow makes from TP4's routing
   * - TP8
     - 25 December 13:56 synthesis at commit ``b6de4a0`` on bank run 31's views (36,294 cells)
     - the committed top flow by make on bank run 31's views, the committed bank flow's (build/top-TP8)
     - global route; detailed routing refused to start
     - -1,049 at global routes (``rst_n`` to ``port3_rsp_valid``, path-delay group), -943.6 after timing repair
     - -19,642 at global routes
     - +10.2 FF at global routes
     - 30 places up to 2 tracks over
     - not routed
     - synthesis shared one inverter of the raw reset between the west port gates' scan-mode bypass and the
       east AXI4 gates' one; the placer put it at the east end of the die-wide ``rst_n`` chain (40 buffers,
       1,000 ps), and the west ports' reset term ran there and back. Fixed in the RTL (commit ``8b38e51``,
       review finding LR-7)
   * - TP9
     - 25 December 14:08 synthesis at commit ``8b38e51`` on bank run 31's views (36,238 cells)
     - TP8 with the far-port stage without its scan-mode bypass; the committed top flow by make (build/llc_top)
     - final DEF, GDS, pictures; whole sign-off run with --record from 25 December 14:27
       (build/signoff/llc_top, ``runs/signoff_top.rst``)
     - -94.5 at global routes (``u_bank3`` to ``u_port3.rsp_data[79]``), -27.1 flow extracted
       (``port1_req_valid`` to ``u_port1.ready_q``); sign-off setup -1.1 ps at SS on that path and
       output setup -19.4 ps at SS from ``u_bank3/scan_out[7]`` to ``scan_out[7]``
     - -2,941 at global routes, -184 flow extracted
     - +3.9 FF flow extracted
     - 4 gcells one track over
     - 0 (router)
     - every ``rst_n`` path meets (worst +249.8 ps at global routes). The scan output's net runs from the
       east end to the west edge on repair_design's 25 BUFx12f hops (about 0.75 ps/um): a net that drives a
       port was left out of the spine repeater plan
   * - TP9e
     - as TP9
     - TP9's routed database through an ECO stage that also ran setup repair (10 ps margin) and hold repair
       (10 ps) on the stage's extraction (/var/cache r34 checkout)
     - final DEF
     - -71.2 at the ECO on its extraction (``scan_out[7]``), -34.0 flow extracted
     - -3,919 flow extracted
     - +13.4 FF flow extracted
     - -
     - 0 (router)
     - setup repair resized two cells; hold repair added 4,780 buffers and resized 2,319 cells, whose routes
       cost setup elsewhere. The stage's extraction read ``scan_out[7]`` at -74.8 ps where sign-off read -19.4.
       Not adopted
   * - TP10
     - as TP9
     - the bank's views give the banks' mean register latency (246.5 ps at SS), and the H-tree's skew padding
       aims at the banks' clock pins plus it (669.6 ps) instead of the top's latest tenth of leaves (615.8 ps)
       (branch ``top-eco-setup``, commit ``3c55882``, not merged)
     - final DEF, GDS; own insertion, flat timing and clock slew checks
     - -32.2 at the ECO on its extraction, -67.5 flow extracted (``port1_req_valid`` to ``u_port1.ready_q``)
     - -217 flow extracted
     - +10.0 FF flow extracted
     - -
     - 0 (router)
     - 1,970 BUFx2 SLVT pads in eight rounds, and the earliest leaves still 58 ps short. Flat skew 126.8 ps at
       SS (TP9 144.4), top registers to the banks' mean 74.3 ps (91.6), flat hold -31.6 ps at SS (-59.0) but
       -62.1 at FF (-59.9), flat setup -83.4 (-82.1). Not adopted
   * - TP11
     - as TP9
     - a bank pin that drives a port gets a spine repeater chain like any other long net (branch
       ``top-scan-out``, commit ``f8ca283``): the 16 nets from the banks' ``scan_out`` pins to the west edge,
       168 repeaters more (/var/cache r35 checkout)
     - final DEF, GDS; sign-off --only slack (build/signoff/top-TP11-q)
     - -52.6 at global routes, +5.7 at the ECO on its extraction, -20.4 flow extracted (requester inputs);
       sign-off setup +2.0 ps at SS (``port3_req_data[93]`` to ``u_port3.data[93]``), the scan outputs +73.5 ps
       (``scan_out[15]``; ``scan_out[7]`` was -19.4 in TP9)
     - -1,462 at global routes, -722 flow extracted
     - +3.8 FF flow extracted; sign-off hold +2.3 ps at FF (``g_axi[7].u_r.entry1[111]`` to
       ``u_bank7/axi_rdata[110]``)
     - -
     - 0 (router)
     - slack passes in both modes at every corner. Clocks and electrical not run on it
   * - TP12
     - as TP9
     - TP11 with the clock gates' leaf buffers cut so that each one's gates span at most 40 um (commit
       ``e959be4``, branch ``top-gate-leaves``, not merged); a first try that cut the registers' leaves by span
       too doubled their count and the pads (2,017 against 860) and was stopped at the H-tree
     - final DEF, GDS; sign-off --only slack,electrical (build/signoff/top-TP12-q, clocks stopped)
     - -126.4 at global routes, -39.0 flow extracted; sign-off setup -29.8 ps at SS (``u_bank0/axi_rready`` to
       ``g_axi[0].u_r.valid_q``, 2 endpoints)
     - -5,570 at global routes
     - +6.6 FF flow extracted
     - -
     - 0 (router)
     - the project's clock slew check's worst pin moved from the gates' clock pins to the new leaf buffers'
       inputs (79.8 ps at TT, 86.4 at SS), which sign-off's electrical check also read over 90 ps at every
       corner (116 ps, 4 pins), and the changed tree moved the placement enough to miss setup elsewhere. Not
       adopted
   * - TP14
     - 25 December 16:19 synthesis at commit ``a303486`` (branch ``top-scan-out``), the same netlist
     - TP11 with the top SDC's bound from ``rst_n`` to the AXI4 outputs taken out, which matched no path since
       commit ``8b38e51`` (TP9's exceptions check); make from synthesis (/var/cache r35 checkout)
     - final DEF, GDS; sign-off --only slack,electrical (build/signoff/top-TP14-q; its clocks check stopped)
     - as TP11: the final DEF is byte for byte TP11's; sign-off slack passes
     - as TP11
     - as TP11
     - -
     - 0 (router)
     - sign-off electrical: one pin over, ``clockgate$_108/CLK`` at 93.1 ps at SS, a clock gate 97 um from
       the leaf buffer that drives it (the stage's extraction read 93.3 ps and left it, since it mended
       spine hops alone)
   * - TP15
     - as TP14
     - TP14's routed database through the post-route ECO that also gives a clock leaf's far load over the limit
       a repeater (commit ``6f97bfe``): ``eco_clock_rep_1`` before ``clockgate$_108``, and one spine
       repeater as in TP14 (/var/cache r38 checkout)
     - final DEF, GDS; sign-off --only slack,electrical,clocks,exceptions,constrained,sdc
       (build/signoff/top-TP15-q)
     - +6.8 at the ECO on its extraction, -20.4 flow extracted; sign-off setup +1.5 ps at SS in both modes, the banks' minimum period met
     - -787 flow extracted
     - +3.8 FF flow extracted
     - -
     - 0 (router)
     - sign-off electrical (13 of 13), slack (hold +2.3 ps at FF), exceptions, constrained and SDC pass; clocks
       fail on three register clock pins at TT (71.8 ps at ``u_port3.last``, against 60), as in TP9 (72.3 ps).
       The committed top flow's top; its whole run was not made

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
