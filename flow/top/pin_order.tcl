# REQUESTER PORT
# Handshake and header bits first, then strobes and data, each bus from bit 0 upwards.
set requester_fields {
  req_valid req_ready req_write req_last req_id req_partition req_addr req_strobe req_data
  rsp_valid rsp_last rsp_write rsp_error rsp_id rsp_data
}

# AXI4 MASTER PORT
set axi_fields {
  awvalid awready awid awaddr awlen awsize awburst awcache awprot
  wvalid wready wlast wstrb wdata
  bvalid bready bid bresp
  arvalid arready arid araddr arlen arsize arburst arcache arprot
  rvalid rready rid rresp rlast rdata
}

# WEST EDGE, NORTH TO SOUTH
# The clock pin sits alone at the middle of the edge; groups above it go north of it, the rest south.
#   group       ports
set west_edge [list \
  port0       [lmap field $requester_fields {string cat port0_ $field}] \
  port1       [lmap field $requester_fields {string cat port1_ $field}] \
  apb         {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr apb_pwdata apb_prdata} \
  clock       {clk} \
  reset_test  {rst_n scan_en scan_mode scan_in scan_out} \
  port2       [lmap field $requester_fields {string cat port2_ $field}] \
  port3       [lmap field $requester_fields {string cat port3_ $field}] \
]

# EAST EDGE, NORTH TO SOUTH
# Mirrored about the middle of the spine, as the bank rows are. The ports of u_bank3 and u_bank7 lie outermost,
# next to their own AXI4 pins above and below the east strip, and those of the west banks innermost, where their
# buses run along the middle of the spine. Each bank's slice sits in the band of the strip beside its ports.
set east_edge {}
foreach bank {3 2 1 0 4 5 6 7} {
  lappend east_edge axi$bank [lmap field $axi_fields {string cat axi${bank}_ $field}]
}
