The project's own checks
========================

Bank run 37 and top run TP22, 26 December
-----------------------------------------

``make own-cell-kinds own-slvt-share own-clock-layers`` and ``make -k own-clock-slew own-insertion-skew
own-flat-timing own-scan-shift own-xcheck`` (build/own-checks, commit ``1f52c32``) on bank run 37 and top run
TP22 (TP21's layout, its DEF byte for byte, on bank run 37's views) in build/llc_bank and build/llc_top, 22:12
to 22:25 beside the bank's whole sign-off run. Every parasitics item passes. The bank's clock slew at SS reads
114.6 ps at ``clock_level2_13/A`` (22 pins over), where bank run 36 read 114.7 ps (22 pins): the same check's
scripts on the same extraction, printing four decimals, read 114.6757 ps on bank run 36's DEF, 114.6435 ps on
the base DEF (``build/llc_bank/base/final``) and 114.6344 ps on bank run 37's. At FF it reads 117.2 ps (16 pins)
on all three. The other figures that the README gives are bank run 36's and TP21's but flat insertion at FF,
566.1 ps (566.2); others move by 0.1 ps at most (the bank's insertion at FF 258.3 against 258.4 ps). Lines
cut at 200 characters, the shift mode's, the derate, the parasitics and the per-chain lines left out:

.. code-block:: text

   pass cell_kinds llc_bank/synthesized: 16699 cells (figure), such as _N_
   pass cell_kinds llc_bank/scan: 10130 cells (figure), such as pin_bank_index[N]$_DFF_P_
   pass cell_kinds llc_bank/clock: 967 cells (figure), such as clock_levelN_N
   pass cell_kinds llc_bank/hold: 7567 cells (figure), such as holdN
   pass cell_kinds llc_bank/repeaters: 30782 cells (figure), such as axi_arready_port_bufferN
   pass cell_kinds llc_bank/other: 1353 cells (figure), such as _N__N
   pass cell_kinds llc_bank/taps_fill: 725325 cells (figure), such as FILLER_N_N
   pass cell_kinds llc_bank/macros: 19 cells (figure), such as u_sram_data.group[N].lane[N].u_ram
   pass cell_kinds llc_top/synthesized: 22767 cells (figure), such as _N_
   pass cell_kinds llc_top/scan: 12079 cells (figure), such as g_axi[N].u_ar.entryN[N]$_DFFE_PP_
   pass cell_kinds llc_top/clock: 1542 cells (figure), such as clkbuf_N_apb_clk
   pass cell_kinds llc_top/hold: 20877 cells (figure), such as holdN
   pass cell_kinds llc_top/repeaters: 72385 cells (figure), such as eco_spine_rep_N, 36026 of them on the spine
   pass cell_kinds llc_top/other: 1765 cells (figure), such as _N__N
   pass cell_kinds llc_top/taps_fill: 701317 cells (figure), such as FILLER_N_N
   pass cell_kinds llc_top/macros: 8 cells (figure), such as u_bankN
   pass cell_kinds llc_bank/srams: 19 placed SRAM macros (exactly 19)
   pass cell_kinds llc_top/banks: 8 placed banks (exactly 8)
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   pass slvt_share llc_bank: 18.42 % (at most 35), 12430 SLVT of 67498 cells
   pass slvt_share llc_top: 32.16 % (at most 35), 42266 SLVT of 131415 cells
   slvt_share: 2 passed, 0 failed
   pass clock_layers llc_bank/routed: 175 of 175 trunk nets routed
   pass clock_layers llc_bank/trunk_layers: 0.0 um of 5394.4 um of trunk wire off M5-M6 (at most 0) on 0 nets, and 54.3 um of pin access under 2 um; by layer (um): M2 6.7, M3 16.4, M4 31.3, M5 2565.0, M6
   pass clock_layers llc_top/routed: 1147 of 1147 trunk nets routed
   FAIL clock_layers llc_top/trunk_layers: 457.8 um of 13254.1 um of trunk wire off M6-M7 (at most 0) on 47 nets, such as _15592_, and 645.1 um of pin access under 2 um; by layer (um): M2 239.7, M3 130.0
   clock_layers: 3 passed, 1 failed
   FAIL clock_slew llc_bank/func/ss: 114.6 ps (at most 60), worst at clock_level2_13/A, 22 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_bank/func/ff: 117.2 ps (at most 60), worst at clock_level2_13/A, 16 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_top/func/ss: 76.93 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 33 pins over, such as clockgate$_79/CLK, htree_local_west_2_1/A, htree_local_west_2_2/A
   FAIL clock_slew llc_top/func/ff: 66.04 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 5 pins over, such as u_port0.g_bank[7].u_clock_gate.u_icg/CLK, u_port0.g_bank[4].u_clock_gate
   FAIL insertion_skew llc_bank/ss/insertion: 354.2 ps (at most 160), at u_sram_data.group[3].lane[0].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 111.8 ps (at most 50), earliest 242.4 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_bank/ff/insertion: 258.3 ps (at most 160), at u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ff/skew: 92.58 ps (at most 50), earliest 165.8 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_top/ss/insertion: 479.3 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 9.453 ps (at most 25), earliest 469.9 ps at u_bank2/clk
   pass insertion_skew llc_top/ff/insertion: 315.5 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ff/skew: 5.144 ps (at most 25), earliest 310.3 ps at u_bank2/clk
   FAIL insertion_skew flat/ss/insertion: 815.3 ps (at most 590), at u_bank0/u_sram_data.group[3].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 143.4 ps (at most 100), earliest 671.8 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.71 ps (at most 25), top registers 671.8 to 744.5 ps against the banks' mean 763.6 ps
   pass insertion_skew flat/ff/insertion: 566.1 ps (at most 590), at u_bank0/u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 130 ps (at most 100), earliest 436.2 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ff/top_to_banks: 85.09 ps (at most 25), top registers 436.2 to 493.4 ps against the banks' mean 521.3 ps
   FAIL flat_timing flat/func/ss/setup: -78.72 ps (at least 0), tns -27930.5 ps, at u_port2.data[114]$_DFFE_PP_/D
   FAIL flat_timing flat/func/ss/hold: -65.49 ps (at least 0), tns -14448.1 ps, at axi3_wdata[47]
   pass flat_timing flat/func/ff/setup: 200 ps (at least 0), tns 0.0 ps, at u_port2.line[33]$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -60.1 ps (at least 0), tns -36799.9 ps, at axi3_wdata[47]
   pass scan_shift llc_bank/stitched: 10130 of 10130 scan flops of the netlist on its 8 whole chains
   pass scan_shift llc_top/stitched: 12079 of 12079 scan flops of the netlist on its 20 whole chains
   pass scan_shift llc_top/bank_chains: 64 passes through bank chains, each of the 64 exactly once
   scan_shift: 9 passed, 0 failed
   scan_shift: 22 passed, 0 failed
   xcheck: 74 passed, 0 failed

At the top the mend's wires run beside register clock leaves on M2-M4, where the leaf nets also run: the same
clock slew check with each pin's slew written out (a scratch copy of the script) reads, on TP22's DEF against
the top's base DEF (``build/llc_top/base/final``), up to 0.19 ps more at 731 pins (the worst ``u_req_xbar.
g_bank[4].body_q[26]$_DFF_P_/CLK``, 25.15 to 25.34 ps) and up to 0.07 ps less at 716; the worst pin (76.93 ps)
and the 33 pins over 60 ps at SS are the same on both. The top's mend routes without a layer range.

After the top's whole run, ``make own-floorplan-ir`` (00:55) passed all 14 items: the IR split is 1.753% on VDD
(bank 0.641 plus top 1.112) and 1.637% on VSS (0.657 plus 0.980), against 2%.

Bank run 36 and top run TP21, 26 December
-----------------------------------------

``make own-cell-kinds own-slvt-share own-clock-layers own-clock-slew own-insertion-skew own-flat-timing
own-scan-shift own-xcheck`` (build/own-checks, commit ``98fcf08``) on bank run 36 and top run TP21 in
build/llc_bank and build/llc_top, 18:48 to 18:56 beside the top's whole sign-off run (a first pass from 18:17,
on the top before its select tree's buffer, read the same figures); the floorplan and IR
split check needs that run's report and follows below the lines. Every parasitics item passes. Each figure of bank
run 31 and TP16 comes back but one: the bank's clock slew reads 114.7 ps at ``clock_level2_13/A`` where bank
run 31 read 114.6 ps. The same check on the bank's base DEF (``build/llc_bank/base/final``, bank run 31 before
the mend, CHECKS_DIR=/var/cache/kayonza/own-base) reads 114.6 ps; the clock nets' wires are the same in both
DEFs, and the mend's cells and wires lie 12 um from that buffer. Against bank run 34 and TP20 (above) the
issue's figures are back: top clock slew 76.93 ps and 33 pins (85.87 ps, 65), trunk wire off its layers 457.8
um on 47 nets at the top (965.3 um on 63) and none in the bank (4.4 um), flat hold at FF -60.1 ps (-75.1 ps);
the flat setup, insertion and skew figures are TP16's (-78.7 ps, 815.3 ps, 143.4 ps), worse than TP20's
(-57.3 ps, 799.8 ps, 133.5 ps). Lines cut at 200 characters, the shift mode's, the derate, the parasitics and
the per-chain lines left out:

.. code-block:: text

   pass cell_kinds llc_bank/synthesized: 16699 cells (figure), such as _N_
   pass cell_kinds llc_bank/scan: 10130 cells (figure), such as pin_bank_index[N]$_DFF_P_
   pass cell_kinds llc_bank/clock: 967 cells (figure), such as clock_levelN_N
   pass cell_kinds llc_bank/hold: 7567 cells (figure), such as holdN
   pass cell_kinds llc_bank/repeaters: 30782 cells (figure), such as axi_arready_port_bufferN
   pass cell_kinds llc_bank/other: 1353 cells (figure), such as _N__N
   pass cell_kinds llc_bank/taps_fill: 725325 cells (figure), such as FILLER_N_N
   pass cell_kinds llc_bank/macros: 19 cells (figure), such as u_sram_data.group[N].lane[N].u_ram
   pass cell_kinds llc_top/synthesized: 22767 cells (figure), such as _N_
   pass cell_kinds llc_top/scan: 12079 cells (figure), such as g_axi[N].u_ar.entryN[N]$_DFFE_PP_
   pass cell_kinds llc_top/clock: 1542 cells (figure), such as clkbuf_N_apb_clk
   pass cell_kinds llc_top/hold: 20877 cells (figure), such as holdN
   pass cell_kinds llc_top/repeaters: 72385 cells (figure), such as eco_spine_rep_N, 36026 of them on the spine
   pass cell_kinds llc_top/other: 1765 cells (figure), such as _N__N
   pass cell_kinds llc_top/taps_fill: 701317 cells (figure), such as FILLER_N_N
   pass cell_kinds llc_top/macros: 8 cells (figure), such as u_bankN
   pass cell_kinds llc_bank/srams: 19 placed SRAM macros (exactly 19)
   pass cell_kinds llc_top/banks: 8 placed banks (exactly 8)
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   pass slvt_share llc_bank: 18.42 % (at most 35), 12430 SLVT of 67498 cells
   pass slvt_share llc_top: 32.16 % (at most 35), 42266 SLVT of 131415 cells
   pass clock_layers llc_bank/routed: 175 of 175 trunk nets routed
   pass clock_layers llc_bank/trunk_layers: 0.0 um of 5394.4 um of trunk wire off M5-M6 (at most 0) on 0 nets, and 54.3 um of pin access under 2 um; by layer (um): M2 6.7, M3 16.4, M4 31.3, M5 2565.0, M6
   pass clock_layers llc_top/routed: 1147 of 1147 trunk nets routed
   FAIL clock_layers llc_top/trunk_layers: 457.8 um of 13254.1 um of trunk wire off M6-M7 (at most 0) on 47 nets, such as _15592_, and 645.1 um of pin access under 2 um; by layer (um): M2 239.7, M3 130.0
   FAIL clock_slew llc_bank/func/ss: 114.7 ps (at most 60), worst at clock_level2_13/A, 22 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_bank/func/ff: 117.2 ps (at most 60), worst at clock_level2_13/A, 16 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_top/func/ss: 76.93 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 33 pins over, such as clockgate$_79/CLK, htree_local_west_2_1/A, htree_local_west_2_2/A
   FAIL clock_slew llc_top/func/ff: 66.04 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 5 pins over, such as u_port0.g_bank[7].u_clock_gate.u_icg/CLK, u_port0.g_bank[4].u_clock_gate
   FAIL insertion_skew llc_bank/ss/insertion: 354.2 ps (at most 160), at u_sram_data.group[3].lane[0].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 111.8 ps (at most 50), earliest 242.4 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_bank/ff/insertion: 258.4 ps (at most 160), at u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ff/skew: 92.64 ps (at most 50), earliest 165.8 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_top/ss/insertion: 479.3 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 9.453 ps (at most 25), earliest 469.9 ps at u_bank2/clk
   pass insertion_skew llc_top/ff/insertion: 315.5 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ff/skew: 5.144 ps (at most 25), earliest 310.3 ps at u_bank2/clk
   FAIL insertion_skew flat/ss/insertion: 815.3 ps (at most 590), at u_bank0/u_sram_data.group[3].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 143.4 ps (at most 100), earliest 671.8 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.72 ps (at most 25), top registers 671.8 to 744.5 ps against the banks' mean 763.6 ps
   pass insertion_skew flat/ff/insertion: 566.2 ps (at most 590), at u_bank0/u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 130 ps (at most 100), earliest 436.2 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ff/top_to_banks: 85.1 ps (at most 25), top registers 436.2 to 493.4 ps against the banks' mean 521.3 ps
   FAIL flat_timing flat/func/ss/setup: -78.72 ps (at least 0), tns -27931.0 ps, at u_port2.data[114]$_DFFE_PP_/D
   FAIL flat_timing flat/func/ss/hold: -65.49 ps (at least 0), tns -14447.9 ps, at axi3_wdata[47]
   pass flat_timing flat/func/ff/setup: 200 ps (at least 0), tns 0.0 ps, at u_port2.line[33]$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -60.1 ps (at least 0), tns -36799.6 ps, at axi3_wdata[47]
   pass scan_shift llc_bank/stitched: 10130 of 10130 scan flops of the netlist on its 8 whole chains
   pass scan_shift llc_top/stitched: 12079 of 12079 scan flops of the netlist on its 20 whole chains
   pass scan_shift llc_top/bank_chains: 64 passes through bank chains, each of the 64 exactly once
   scan_shift: 31 passed, 0 failed
   xcheck: 74 passed, 0 failed

After the top's whole run, ``make own-floorplan-ir`` (21:03) passed all 14 items: the IR split is 1.753% on VDD
(bank 0.641 plus top 1.112) and 1.637% on VSS (0.657 plus 0.980), against 2%.

Bank run 34 and top run TP20, 26 December
-----------------------------------------

``make own-checks``, check by check (build/own-checks, commit ``de3bb62``), on bank run 34 and top run TP20 in
build/llc_bank and build/llc_top, 13:16 to 13:22 beside the top's whole sign-off run, and the floorplan and IR
split check once that run had written its report (15:15). Every parasitics item passes, and so do the scan
shift (all 28 chains) and four-state checks. Lines cut at 200 characters, the shift mode's, the derate, the
parasitics and the per-chain lines left out:

.. code-block:: text

   pass cell_kinds llc_bank/synthesized: 17943 cells (figure), such as _N_
   pass cell_kinds llc_bank/scan: 10130 cells (figure), such as pin_bank_index[N]$_DFF_P_
   pass cell_kinds llc_bank/clock: 877 cells (figure), such as clock_levelN_N
   pass cell_kinds llc_bank/hold: 8103 cells (figure), such as holdN
   pass cell_kinds llc_bank/repeaters: 34241 cells (figure), such as axi_arready_port_bufferN
   pass cell_kinds llc_bank/other: 20 cells (figure), such as _N__N
   pass cell_kinds llc_top/synthesized: 22286 cells (figure), such as _N_
   pass cell_kinds llc_top/scan: 12079 cells (figure), such as g_axi[N].u_ar.entryN[N]$_DFFE_PP_
   pass cell_kinds llc_top/clock: 1556 cells (figure), such as clkbuf_N__N_
   pass cell_kinds llc_top/hold: 24493 cells (figure), such as holdN
   pass cell_kinds llc_top/repeaters: 71488 cells (figure), such as inputN, 36135 of them on the spine
   pass cell_kinds llc_top/other: 1352 cells (figure), such as _N__N
   pass cell_kinds llc_top/banks: 8 placed banks (exactly 8)
   pass slvt_share llc_bank: 18.67 % (at most 35), 13313 SLVT of 71314 cells
   pass slvt_share llc_top: 31.34 % (at most 35), 41759 SLVT of 133254 cells
   pass clock_layers llc_bank/routed: 175 of 175 trunk nets routed
   FAIL clock_layers llc_bank/trunk_layers: 4.4 um of 5273.6 um of trunk wire off M5-M6 (at most 0) on 1 nets, such as clock_level4_1_clock, and 66.9 um of pin access under 2 um; by layer (um): M2 11.4,
   pass clock_layers llc_top/routed: 1122 of 1122 trunk nets routed
   FAIL clock_layers llc_top/trunk_layers: 965.3 um of 14643.1 um of trunk wire off M6-M7 (at most 0) on 63 nets, such as _15595_, and 660.1 um of pin access under 2 um; by layer (um): M2 232.2, M3 125.2
   pass parasitics llc_bank: 74261 routed nets extracted into build/own-checks/llc_bank/llc_bank.spef
   pass parasitics llc_top: 138265 routed nets extracted into build/own-checks/llc_top/llc_top.spef
   FAIL clock_slew llc_bank/func/ss: 114 ps (at most 60), worst at clock_level2_13/A, 11 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_bank/func/ff: 115.7 ps (at most 60), worst at clock_level2_13/A, 9 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_top/func/ss: 85.87 ps (at most 60), worst at clockgate$_72/CLK, 65 pins over, such as htree_column3_south/A, clockgate$_93/CLK, clockgate$_96/CLK
   FAIL clock_slew llc_top/func/ff: 77.85 ps (at most 60), worst at htree_local_west_1_1/A, 23 pins over, such as clockgate$_65/CLK, clockgate$_66/CLK, clockgate$_69/CLK
   FAIL insertion_skew llc_bank/ss/insertion: 345.9 ps (at most 160), at u_axi_master.ar_address[21]$_DFFE_PP_/CLK, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 102.7 ps (at most 50), earliest 243.2 ps at u_req_queue.pin_data[10]$_DFF_P_/CLK
   FAIL insertion_skew llc_bank/ff/insertion: 252.3 ps (at most 160), at u_sram_data.group[2].lane[3].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ff/skew: 84.59 ps (at most 50), earliest 167.7 ps at u_req_queue.pin_data[10]$_DFF_P_/CLK
   FAIL insertion_skew llc_top/ss/insertion: 472.3 ps (at most 420), at u_bank7/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 7.992 ps (at most 25), earliest 464.3 ps at u_bank1/clk
   pass insertion_skew llc_top/ff/insertion: 312.7 ps (at most 420), at u_bank7/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ff/skew: 6.152 ps (at most 25), earliest 306.5 ps at u_bank1/clk
   FAIL insertion_skew flat/ss/insertion: 799.8 ps (at most 590), at u_bank7/u_axi_master.ar_address[21]$_DFFE_PP_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 133.5 ps (at most 100), earliest 666.2 ps at u_core_reset_sync_bank2.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.33 ps (at most 25), top registers 666.2 to 755.8 ps against the banks' mean 757.6 ps
   pass insertion_skew flat/ff/insertion: 557.2 ps (at most 590), at u_bank7/u_sram_data.group[2].lane[3].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 124.2 ps (at most 100), earliest 433.1 ps at u_core_reset_sync_bank2.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ff/top_to_banks: 84.78 ps (at most 25), top registers 433.1 to 504.1 ps against the banks' mean 517.9 ps
   FAIL flat_timing flat/func/ss/setup: -57.29 ps (at least 0), tns -14855.7 ps, at u_port1.data[54]$_DFFE_PP_/D
   FAIL flat_timing flat/func/ss/hold: -45.99 ps (at least 0), tns -3326.0 ps, at axi3_wdata[26]
   pass flat_timing flat/func/ff/setup: 191.2 ps (at least 0), tns 0.0 ps, at u_port0.line[16]$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -75.1 ps (at least 0), tns -53197.1 ps, at axi3_wdata[24]
   pass scan_shift llc_bank/stitched: 10130 of 10130 scan flops of the netlist on its 8 whole chains
   pass scan_shift llc_top/stitched: 12079 of 12079 scan flops of the netlist on its 20 whole chains
   pass scan_shift llc_top/bank_chains: 64 passes through bank chains, each of the 64 exactly once
   pass floorplan_ir llc_bank/outline: core 297.6 x 198.2 um, aspect 1.50 (about 1.5, within 0.1)
   pass floorplan_ir llc_bank/start_utilization: 52.1 % of the core for 28641 synthesized cells and macros (about 52, within 2 points)
   pass floorplan_ir llc_bank/final_utilization: 61.7 % of the core for cells, taps and macros, no fill or decap (figure)
   pass floorplan_ir llc_top/outline: die 1257.6 x 560.8 um (about 1260 x 560, within 5%)
   pass floorplan_ir llc_top/bank_rows: u_bank0-3 west to east above the spine (N), u_bank4-7 below it (FS): u_bank0 N, u_bank1 N, u_bank2 N, u_bank3 N, u_bank4 FS, u_bank5 FS, u_bank6 FS, u_bank7 FS
   pass floorplan_ir llc_top/channels: 11.66 um (at most 12), widest channel between banks; all: 11.7, 11.7, 11.7, 11.7, 11.7, 11.7
   pass floorplan_ir llc_top/final_utilization: 12.6 % of the rows for cells and taps, no fill or decap, and banks over 68.1 % of the die (figure)
   pass floorplan_ir llc_top/spine: 160.1 um between the bank rows (about 160, within 10%)
   pass floorplan_ir ir/VDD/llc_bank: 0.6404 % (at most 0.7)
   pass floorplan_ir ir/VDD/llc_top: 0.8359 % (at most 1.3)
   pass floorplan_ir ir/VDD: 1.476 % (at most 2), bank 0.64 plus top 0.836
   pass floorplan_ir ir/VSS/llc_bank: 0.6569 % (at most 0.7)
   pass floorplan_ir ir/VSS/llc_top: 0.973 % (at most 1.3)
   pass floorplan_ir ir/VSS: 1.63 % (at most 2), bank 0.657 plus top 0.973

Bank run 31 and top run TP16, 25 December
-----------------------------------------

``make own-checks`` (CHECKS_DIR=build/own-checks-p16, commit ``3a70af7``) on bank run 31 and top run TP16 in
build/llc_bank and build/llc_top, 20:03 to 20:17, beside the top's whole sign-off run. Every parasitics item
passes. The floorplan and IR split check's outline, utilization, bank row, channel and spine items pass; its
IR item could not run, since the top's whole run had emptied ``build/signoff/llc_top`` (the check fails, as it
must). Lines cut at 200 characters, the shift mode's and the derate lines and the bank's clock slew and
insertion lines left out (those are as for run 31 below):

.. code-block:: text

   pass clock_slew llc_top/func/ss/parasitics: 0 loaded drivers without parasitics, 510 unloaded
   pass clock_slew llc_top/func/ss/timed: 15469 of 15469 clock tree pins have a slew, 12103 sinks
   FAIL clock_slew llc_top/func/ss: 76.93 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 33 pins over, such as clockgate$_79/CLK, htree_local_west_2_1/A, htree_local_west_2_2/A
   pass clock_slew llc_top/func/ff/parasitics: 0 loaded drivers without parasitics, 510 unloaded
   pass clock_slew llc_top/func/ff/timed: 15469 of 15469 clock tree pins have a slew, 12103 sinks
   FAIL clock_slew llc_top/func/ff: 66.04 ps (at most 60), worst at u_port2.g_bank[3].u_clock_gate.u_icg/CLK, 5 pins over, such as u_port0.g_bank[7].u_clock_gate.u_icg/CLK, u_port0.g_bank[4].u_clock_gate
   pass insertion_skew llc_top/ss/parasitics: 0 loaded drivers without parasitics, 510 unloaded
   FAIL insertion_skew llc_top/ss/insertion: 479.3 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 9.452 ps (at most 25), earliest 469.9 ps at u_bank2/clk
   pass insertion_skew llc_top/ff/parasitics: 0 loaded drivers without parasitics, 510 unloaded
   pass insertion_skew llc_top/ff/insertion: 315.5 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ff/skew: 5.144 ps (at most 25), earliest 310.4 ps at u_bank2/clk
   pass insertion_skew flat/ss/parasitics: 0 loaded drivers without parasitics, 126 unloaded
   FAIL insertion_skew flat/ss/insertion: 815.3 ps (at most 590), at u_bank0/u_sram_data.group[3].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 143.4 ps (at most 100), earliest 671.8 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.71 ps (at most 25), top registers 671.8 to 744.6 ps against the banks' mean 763.6 ps
   pass insertion_skew flat/ff/parasitics: 0 loaded drivers without parasitics, 126 unloaded
   pass insertion_skew flat/ff/insertion: 566.1 ps (at most 590), at u_bank0/u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 130 ps (at most 100), earliest 436.2 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ff/top_to_banks: 85.09 ps (at most 25), top registers 436.2 to 493.4 ps against the banks' mean 521.3 ps
   FAIL flat_timing flat/func/ss/setup: -78.73 ps (at least 0), tns -27930.5 ps, at u_port2.data[114]$_DFFE_PP_/D
   FAIL flat_timing flat/func/ss/hold: -65.48 ps (at least 0), tns -14447.2 ps, at axi3_wdata[47]
   pass flat_timing flat/func/ff/setup: 200 ps (at least 0), tns 0.0 ps, at u_port2.line[33]$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -60.1 ps (at least 0), tns -36798.6 ps, at axi3_wdata[47]
   pass clock_layers llc_bank/routed: 175 of 175 trunk nets routed
   pass clock_layers llc_bank/trunk_layers: 0.0 um of 5394.4 um of trunk wire off M5-M6 (at most 0) on 0 nets, and 54.3 um of pin access under 2 um; by layer (um): M2 6.7, M3 16.4, M4 31.3, M5 2565.0, M6
   pass clock_layers llc_top/routed: 1147 of 1147 trunk nets routed
   FAIL clock_layers llc_top/trunk_layers: 457.8 um of 13254.1 um of trunk wire off M6-M7 (at most 0) on 47 nets, such as _15592_, and 645.1 um of pin access under 2 um; by layer (um): M2 239.7, M3 130.0
   pass slvt_share llc_top: 32.17 % (at most 35), 42266 SLVT of 131398 cells
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   scan_shift: 9 passed, 0 failed
   scan_shift: 22 passed, 0 failed
   xcheck: 74 passed, 0 failed

After the top's whole run of 22:28, ``make own-floorplan-ir`` (same folder, 26 December 01:11) passed all 14
items: the IR split is 1.746% on VDD (bank 0.636 plus top 1.110) and 1.602% on VSS (0.652 plus 0.949), against
2%.

TP16 gave the three far registers of ``clockgate$_108``'s second leaf a leaf buffer of their own, and the
top's worst clock pin is no longer a register: 76.9 ps at SS at a clock gate's input on the west strip (TP15:
84.4 ps at ``u_port3.last``), 33 pins over (42). The flat figures are TP15's but for the top registers' latest
arrival, 744.6 ps at SS (748.0).


Bank run 31 and top run TP15, 25 December
-----------------------------------------

``make own-clock-slew own-insertion-skew own-flat-timing own-clock-layers own-slvt-share own-cell-kinds
own-scan-shift`` (CHECKS_DIR=build/own-checks-p15 in the /var/cache r38 checkout, commit ``6f97bfe``)
on bank run 31 and top run TP15, 17:35 to 17:44. Every parasitics item passes. Lines cut at 200 characters,
the shift mode's and the derate lines left out; the bank's lines are those of run 31 above:

.. code-block:: text

   FAIL clock_slew llc_top/func/ss: 84.42 ps (at most 60), worst at u_port3.last$_DFFE_PP_/CLK, 42 pins over, such as clockgate$_79/CLK, htree_local_west_2_1/A, htree_local_west_2_2/A
   FAIL clock_slew llc_top/func/ff: 76.39 ps (at most 60), worst at u_port3.last$_DFFE_PP_/CLK, 8 pins over
   FAIL insertion_skew llc_top/ss/insertion: 479.3 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 9.452 ps (at most 25), earliest 469.9 ps at u_bank2/clk
   pass insertion_skew llc_top/ff/insertion: 315.5 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   FAIL insertion_skew flat/ss/insertion: 815.3 ps (at most 590), at u_bank0/u_sram_data.group[3].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 143.4 ps (at most 100), earliest 671.8 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.71 ps (at most 25), top registers 671.8 to 748.0 ps against the banks' mean 763.6 ps
   pass insertion_skew flat/ff/insertion: 566.1 ps (at most 590), at u_bank0/u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 130 ps (at most 100), earliest 436.2 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL flat_timing flat/func/ss/setup: -78.73 ps (at least 0), tns -28149.9 ps, at u_port2.data[114]$_DFFE_PP_/D
   FAIL flat_timing flat/func/ss/hold: -65.48 ps (at least 0), tns -14447.2 ps, at axi3_wdata[47]
   pass flat_timing flat/func/ff/setup: 200 ps (at least 0), tns 0.0 ps, at u_port2.line[33]$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -60.1 ps (at least 0), tns -36798.6 ps, at axi3_wdata[47]
   FAIL clock_layers llc_top/trunk_layers: 457.8 um of 13199.2 um of trunk wire off M6-M7 (at most 0) on 47 nets, such as _15592_, and 642.3 um of pin access under 2 um
   pass slvt_share llc_top: 32.17 % (at most 35), 42265 SLVT of 131397 cells
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   scan_shift: 9 passed, 0 failed
   scan_shift: 22 passed, 0 failed

The top's worst clock pin is now a register, ``u_port3.last``, 84.4 ps at SS; sign-off read it at 72.3 ps at TT
on TP9, where it failed the clocks check on three pins. The four-state check was not run on TP15; it passed
on TP9.

Bank run 31 and top run TP9, 25 December
----------------------------------------

``make own-clock-slew own-insertion-skew own-flat-timing own-clock-layers own-slvt-share own-cell-kinds
own-scan-shift own-xcheck`` (CHECKS_DIR=build/own-checks-p9) on bank run 31 and top run TP9 in build/llc_bank
and build/llc_top, 14:27 to 14:35, at commit ``8b38e51``; the flat sessions' parasitics item then failed on five
full adders' carry pins that the netlist leaves on no net, which the check counted as loaded drivers (commit
``d0b7b0c`` counts them as unloaded; run again at that commit, 14:55, the insertion and flat timing lines are
as below and every parasitics item passes). The floorplan and IR split check waits for the top's whole run.
Lines as the scripts print them, cut at 200 characters, the shift mode's and the passing parasitics and
derate lines left out:

.. code-block:: text

   FAIL clock_slew llc_bank/func/ss: 114.6 ps (at most 60), worst at clock_level2_13/A, 22 pins over, such as clock_level2_14/A, clock_level2_13/A, u_sram_data_group_0_u_clock_gate_u_icg_feed/A
   FAIL clock_slew llc_bank/func/ff: 117.2 ps (at most 60), worst at clock_level2_13/A, 16 pins over
   FAIL clock_slew llc_top/func/ss: 97.75 ps (at most 60), worst at clockgate$_108/CLK, 41 pins over, such as clockgate$_79/CLK, htree_local_west_2_1/A, htree_local_west_2_2/A
   FAIL clock_slew llc_top/func/ff: 85.49 ps (at most 60), worst at clockgate$_108/CLK, 11 pins over
   FAIL insertion_skew llc_bank/ss/insertion: 354.2 ps (at most 160), at u_sram_data.group[3].lane[0].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 111.8 ps (at most 50), earliest 242.4 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_bank/ff/insertion: 258.3 ps (at most 160), at u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ff/skew: 92.59 ps (at most 50), earliest 165.8 ps at u_req_queue.way_mask[3][12]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_top/ss/insertion: 481.5 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 11.36 ps (at most 25), earliest 470.2 ps at u_bank2/clk
   pass insertion_skew llc_top/ff/insertion: 317.2 ps (at most 420), at u_bank0/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ff/skew: 6.371 ps (at most 25), earliest 310.9 ps at u_bank2/clk
   FAIL insertion_skew flat/ss/insertion: 817.4 ps (at most 590), at u_bank0/u_sram_data.group[3].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 144.4 ps (at most 100), earliest 673.1 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.59 ps (at most 25), top registers 673.1 to 736.5 ps against the banks' mean 764.7 ps
   pass insertion_skew flat/ff/insertion: 567.9 ps (at most 590), at u_bank0/u_line_buffer.rsp_data[34]$_DFF_P_/CLK, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ff/skew: 130.6 ps (at most 100), earliest 437.3 ps at u_core_reset_sync_bank2.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ff/top_to_banks: 85.04 ps (at most 25), top registers 437.3 to 496.1 ps against the banks' mean 522.4 ps
   FAIL flat_timing flat/func/ss/setup: -82.13 ps (at least 0), tns -21460.1 ps, at u_port1.ready_q$_DFF_P_/D
   FAIL flat_timing flat/func/ss/hold: -58.95 ps (at least 0), tns -15926.8 ps, at axi7_wdata[5]
   pass flat_timing flat/func/ff/setup: 175.7 ps (at least 0), tns 0.0 ps, at u_port1.ready_q$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -59.92 ps (at least 0), tns -37706.7 ps, at axi6_wdata[110]
   pass flat_timing flat/shift/ss/setup: 3839 ps (at least 0), tns 0.0 ps, at u_apb_regs.read_data[12]$_DFFE_PP_/D
   pass flat_timing flat/shift/ff/setup: 4269 ps (at least 0), tns 0.0 ps, at scan_out[7]
   pass clock_layers llc_bank/trunk_layers: 0.0 um of 5394.4 um of trunk wire off M5-M6 (at most 0) on 0 nets, and 54.3 um of pin access under 2 um
   FAIL clock_layers llc_top/trunk_layers: 408.0 um of 13207.2 um of trunk wire off M6-M7 (at most 0) on 47 nets, such as _15593_, and 645.6 um of pin access under 2 um
   pass slvt_share llc_bank: 18.42 % (at most 35), 12430 SLVT of 67486 cells
   pass slvt_share llc_top: 32.48 % (at most 35), 42671 SLVT of 131361 cells
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   scan_shift: 9 passed, 0 failed
   scan_shift: 22 passed, 0 failed
   xcheck: 74 passed, 0 failed

Against runs 25 and TP4: the bank's clock slew fell from 136 to 114.6 ps (the root legs' repeaters of runs 27
on); the top's rose from 83.1 to 97.75 ps, now at a clock gate whose leaf buffer drives eight gates spread
over 98 um (the gates stand at the middle of their registers, and the leaf groups are cut by count, not by
span). Flat insertion is unchanged (817.4 against 818 ps). The flat misses are the same two kinds: the hold
misses at the AXI4 write data outputs, whose budget read flat counts from the banks' registers, 85 to 92 ps
after the top's; and the requester inputs into the port registers. Top run TP10 padded the top's registers
toward the banks' (``runs/README.rst``): skew 126.8 ps and flat hold -31.6 ps at SS, but -62.1 ps at FF, and
was not adopted.

Floorplan and IR split, and flat timing again, 25 December
----------------------------------------------------------

``make own-floorplan-ir`` and ``make own-flat-timing`` (CHECKS_DIR=build/own-checks-p4) on bank run 25 and top
run TP4 in build/llc_bank and build/llc_top, after both levels' whole sign-off runs of 25 December, at commit
``b5d3f2f`` (the flat check now names the worst path's endpoint). Floorplan and IR split:

.. code-block:: text

   pass floorplan_ir llc_bank/outline: core 297.6 x 198.2 um, aspect 1.50 (about 1.5, within 0.1)
   pass floorplan_ir llc_bank/start_utilization: 52.1 % of the core for 28653 synthesized cells and macros (about 52, within 2 points)
   pass floorplan_ir llc_bank/final_utilization: 61.3 % of the core for cells, taps and macros, no fill or decap (figure)
   pass floorplan_ir llc_top/outline: die 1257.6 x 560.8 um (about 1260 x 560, within 5%)
   pass floorplan_ir llc_top/bank_rows: u_bank0-3 west to east above the spine (N), u_bank4-7 below it (FS): u_bank0 N, u_bank1 N, u_bank2 N, u_bank3 N, u_bank4 FS, u_bank5 FS, u_bank6 FS, u_bank7 FS
   pass floorplan_ir llc_top/channels: 11.66 um (at most 12), widest channel between banks; all: 11.7, 11.7, 11.7, 11.7, 11.7, 11.7
   pass floorplan_ir llc_top/final_utilization: 11.8 % of the rows for cells and taps, no fill or decap, and banks over 68.1 % of the die (figure)
   pass floorplan_ir llc_top/spine: 160.1 um between the bank rows (about 160, within 10%)
   pass floorplan_ir ir/VDD/llc_bank: 0.636 % (at most 0.7)
   pass floorplan_ir ir/VDD/llc_top: 0.9704 % (at most 1.3)
   pass floorplan_ir ir/VDD: 1.606 % (at most 2), bank 0.636 plus top 0.97
   pass floorplan_ir ir/VSS/llc_bank: 0.6524 % (at most 0.7)
   pass floorplan_ir ir/VSS/llc_top: 0.9474 % (at most 1.3)
   pass floorplan_ir ir/VSS: 1.6 % (at most 2), bank 0.652 plus top 0.947

The split passes on both rails (bank plus top within 2%), so its pending row is removed. Flat timing, slack
lines only (the parasitics and derate lines pass as before):

.. code-block:: text

   FAIL flat_timing flat/func/ss/setup: -55.49 ps (at least 0), tns -13949.9 ps, at u_port0.line[13]$_DFF_P_/D
   FAIL flat_timing flat/func/ss/hold: -50.34 ps (at least 0), tns -4545.8 ps, at axi3_wdata[6]
   pass flat_timing flat/func/ff/setup: 219.1 ps (at least 0), tns 0.0 ps, at u_port2.ready_q$_DFF_P_/D
   FAIL flat_timing flat/func/ff/hold: -50.15 ps (at least 0), tns -19033.7 ps, at axi3_wdata[6]
   pass flat_timing flat/shift/ss/setup: 3832 ps (at least 0), tns 0.0 ps, at u_apb_regs.read_data[2]$_DFFE_PP_/D
   FAIL flat_timing flat/shift/ss/hold: -50.34 ps (at least 0), tns -4545.8 ps, at axi3_wdata[6]
   pass flat_timing flat/shift/ff/setup: 4279 ps (at least 0), tns 0.0 ps, at scan_out[15]
   FAIL flat_timing flat/shift/ff/hold: -50.15 ps (at least 0), tns -19033.7 ps, at axi3_wdata[6]

The figures are those of 24 December; the endpoints now named are the worst ones. The hold misses are the clk
output ports ``axi*_wdata``: their budget, read flat, counts from a reference register inside ``u_bank0``
(502 ps at FF) while the AXI4 slices' registers launch at about 372 ps, since the tree clocks the top's
registers about 130 ps before the banks' (the flat skew of 144.5 ps). The paths were read with a copy of the
check's session that reports them (report_checks at FF, func mode).

Bank run 25 and top run TP4
---------------------------

``make own-checks`` with the layout variables pointing at bank run 25 (build/bk24) and top run TP4 (build/tp4,
commit ``c5366ca``), 24 December 23:28 to 23:42. A first attempt at 23:10 failed every timing session with
RCX-0171 and missing parasitics when the disk filled; the checks reported that as failures. Lines as the
scripts print them, cut at 200 characters:

.. code-block:: text

   FAIL clock_slew llc_bank/func/ss: 136 ps (at most 60), worst at clock_level4_1/A, 25 pins over
   FAIL clock_slew llc_bank/func/ff: 134.4 ps (at most 60), worst at clock_level4_1/A, 17 pins over
   FAIL clock_slew llc_top/func/ss: 83.09 ps (at most 60), worst at htree_local_west_2_1/A, 34 pins over, such as htree_column3_south/A, clockgate$_34/CLK, clockgate$_26/CLK
   FAIL clock_slew llc_top/func/ff: 68.4 ps (at most 60), worst at htree_local_west_2_1/A, 6 pins over
   FAIL insertion_skew llc_bank/ss/insertion: 357 ps (at most 160), at u_sram_data.group[1].lane[0].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 121 ps (at most 50), earliest 236.0 ps at u_req_queue.partition[6][1]$_DFFE_PP_/CLK
   FAIL insertion_skew llc_top/ss/insertion: 479.8 ps (at most 420), at u_bank4/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 7.567 ps (at most 25), earliest 472.3 ps at u_bank2/clk
   FAIL insertion_skew flat/ss/insertion: 818.2 ps (at most 590), at u_bank4/u_sram_data.group[1].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 144.5 ps (at most 100), earliest 673.7 ps at u_core_reset_sync_bank6.stage$_DFF_P_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 85.77 ps (at most 25), top registers 673.7 to 722.7 ps against the banks' mean 759.5 ps
   pass insertion_skew flat/ff/insertion: 577.8 ps (at most 590), at u_bank4/u_sram_data.group[1].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL flat_timing flat/func/ss/setup: -55.49 ps (at least 0), tns -13949.9 ps, at u_core_reset_sync.far_port_stage$_DFF_PN0_/RESETN
   FAIL flat_timing flat/func/ss/hold: -50.34 ps (at least 0), tns -4545.8 ps, at u_config_sync.error_ack[5]$_DFF_P_/SI
   FAIL flat_timing flat/func/ff/hold: -50.15 ps (at least 0), tns -19033.7 ps, at u_apb_regs.way_mask[83]$_DFFE_PP_/SI
   FAIL clock_layers llc_top/trunk_layers: 1155.2 um of 13600.0 um of trunk wire off M6-M7 (at most 0) on 66 nets, such as _15592_
   pass slvt_share llc_bank: 19.54 % (at most 35), 13815 SLVT of 70698 cells
   pass slvt_share llc_top: 31.69 % (at most 35), 41444 SLVT of 130794 cells
   FAIL floorplan_ir ir: cannot run: build/signoff/llc_bank/report.json is not of the current build/bk24/final/llc_bank.def
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)
   scan_shift: 9 passed, 0 failed
   scan_shift: 22 passed, 0 failed
   xcheck: 74 passed, 0 failed

Shift mode gives the same clock slew and hold lines. Against TO3 (below): the flat setup miss fell from -76.6
to -55.5 ps and the flat hold misses from -51.7 (SS) and -41.4 ps (FF) to -50.3 and -50.2 ps, now on other scan
inputs. The top's clock slew rose from 75.6 to 83.1 ps, and the clock wire off M6-M7 from 195 to 1,155 um,
because the clock gates' output nets, moved next to their registers, now count as tree nets and the short ones
route on M2-M5 beside their pins. The floorplan items all pass; the IR split item could not run, since the
bank's only whole sign-off report is of run 22.

Bank run 22 and top run O3
--------------------------

``make own-checks`` (scripts/signoff, tools/own_checks.mk) on bank run 22 (build/llc_bank, the database
of the bank's whole sign-off run) and top run O3 (build/llc_top, commit ``a597d09``), run one check at a
time on 24 December between 15:05 and 15:50, beside the top's whole sign-off run. The floorplan and IR
split check (``own-floorplan-ir``) needs the top's sign-off report and had not run when this record was
written. Lines as the scripts print them, cut at 200 characters.

Scan shift (the simulator, both levels)
---------------------------------------

All 22 items pass: the bank's eight chains (1,266 and 1,267 flops) and the top's twenty chains (sixteen of
5,065 flops through the banks, three core chains of 3,714 and 3,715, the APB chain of 935), 128 bits each,
none unknown. On top run N the same check failed chains 16 to 18, 128 unknown bits each: the clock gates
that synthesis inferred had their test enable tied low (fixed at ``c9ecae0``).

Four-state simulation
---------------------

``xcheck: 74 passed, 0 failed``: no requester, AXI4 or APB3 control output is unknown in 3,000 cycles after
reset, on the RTL of commit ``a597d09``.

Clock slew at every clock-tree pin (limit 60 ps)
------------------------------------------------

.. code-block:: text

   FAIL clock_slew llc_bank/func/ss: 136 ps (at most 60), worst at clock_level4_1/A, 25 pins over, such as clock_level4_1/A, clock_level4_2/A, clock_level2_12/A
   FAIL clock_slew llc_bank/func/ff: 134.4 ps (at most 60), worst at clock_level4_1/A, 17 pins over
   FAIL clock_slew llc_top/func/ss: 75.57 ps (at most 60), worst at htree_local_west_2_1/A, 29 pins over, such as clockgate$_41/CLK, clockgate$_37/CLK, clockgate$_40/CLK
   FAIL clock_slew llc_top/func/ff: 62.65 ps (at most 60), worst at htree_local_west_2_1/A, 2 pins over

Shift mode gives the same figures. The bank's worst pins are the root trunk's legs, routed at the least
width; the top's are the west strip's local tree and the clock inputs of the gates that synthesis
inferred. The flow's own report on the routed top also names the new middle tap, ``htree_tap_middle_end1/A``
at 88.5 ps (placement of the reset copies of banks 1, 2, 5 and 6 between the strips).

Insertion delay and skew (limits: 590 ps flat, 420 ps to the bank pins, 160 ps inside a bank)
----------------------------------------------------------------------------------------------

.. code-block:: text

   FAIL insertion_skew llc_bank/ss/insertion: 357 ps (at most 160), at u_sram_data.group[1].lane[0].u_ram/clk, over 10149 flop and SRAM clock pins
   FAIL insertion_skew llc_bank/ss/skew: 121 ps (at most 50)
   FAIL insertion_skew llc_top/ss/insertion: 475.1 ps (at most 420), at u_bank5/clk, over 8 bank clock pins
   pass insertion_skew llc_top/ss/skew: 9.388 ps (at most 25)
   pass insertion_skew llc_top/ff/insertion: 314.3 ps (at most 420)
   FAIL insertion_skew flat/ss/insertion: 813.4 ps (at most 590), at u_bank5/u_sram_data.group[1].lane[0].u_ram/clk, over 92349 flop and SRAM clock pins
   FAIL insertion_skew flat/ss/skew: 148.6 ps (at most 100), earliest 664.8 ps at g_axi[5].u_r.entry1[4]$_DFFE_PP_/CLK
   FAIL insertion_skew flat/ss/top_to_banks: 91.22 ps (at most 25), top registers 664.8 to 800.3 ps against the banks' mean 756.1 ps
   pass insertion_skew flat/ff/insertion: 575.8 ps (at most 590)
   FAIL insertion_skew flat/ff/skew: 136.8 ps (at most 100)

The flat session first stopped (160 bank clock pins, not 8): the constraints' own variable ``level``
overwrote the script's. Fixed at the commit that follows ``c1250d8``; the figures above are from the fixed script.

Flat timing of the top with all eight banks (netlists and parasitics read at each bank instance)
---------------------------------------------------------------------------------------------------

.. code-block:: text

   FAIL flat_timing flat/func/ss/setup: -76.64 ps (at least 0), tns -24451.3 ps, at u_core_reset_sync.far_port_stage$_DFF_PN0_/RESETN
   FAIL flat_timing flat/func/ss/hold: -51.68 ps (at least 0), tns -6326.3 ps, at u_config_sync.table_copy[135]$_DFFE_PP_/SI
   pass flat_timing flat/func/ff/setup: 209.3 ps (at least 0)
   FAIL flat_timing flat/func/ff/hold: -41.43 ps (at least 0), tns -11335.6 ps, at u_config_sync.table_copy[135]$_DFFE_PP_/SI
   pass flat_timing flat/shift/ss/setup: 3787 ps (at least 0)
   FAIL flat_timing flat/shift/ss/hold: -51.68 ps (at least 0), tns -6326.3 ps
   pass flat_timing flat/shift/ff/setup: 4290 ps (at least 0)
   FAIL flat_timing flat/shift/ff/hold: -41.43 ps (at least 0), tns -11335.6 ps
   pass flat_timing flat/*/*/derate_settings: cells 1.12 and 0.92, SRAMs 1.17 and 0.87, on clock and data
   pass flat_timing flat/*/*/derate_paths_late and _early: no cell arc on the worst paths lacks the derate

The flat check applies the full aging derate (1.12 late, 0.92 early) to every arc, which the sign-off
command's own timing does not, so it is stricter: the worst setup path is rst_n's release into the east
port-gate flop under its one-period maximum delay, and the worst hold the scan input of the APB domain's
table copy register. Neither path was read further in this session. The first run stopped in the
functional, slow session on a path under a maximum delay, which has no capture clock path; fixed at
the following commit, and the figures above are from the fixed script.

Clock trunk layers, SLVT share, cell kinds
------------------------------------------

.. code-block:: text

   pass clock_layers llc_bank/trunk_layers: 0.0 um of 5417.2 um of trunk wire off M5-M6 (at most 0) on 0 nets
   FAIL clock_layers llc_top/trunk_layers: 194.9 um of 16569.4 um of trunk wire off M6-M7 (at most 0) on 23 nets, such as _15600_
   pass slvt_share llc_bank: 19.49 % (at most 35), 13778 SLVT of 70698 cells
   pass slvt_share llc_top: 32.12 % (at most 35), 41866 SLVT of 130350 cells
   pass cell_kinds design/srams: 152 placed SRAM macros over the design, 8 x 19 + 0 at the top (exactly 152)

The net named, ``_15600_``, is the output of the clock gate ``u_port1.g_bank[5].u_clock_gate.u_icg``, which
drives two leaf buffers and a slew buffer that the repair added; the other 22 nets were not read.
