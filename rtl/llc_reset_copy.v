// Copy of a synchronized reset, placed beside the registers that it resets. The top's synchronizer sits at
// the west end; from there one cycle was too short for its second stage to reach the banks and AXI4 slices
// up to 1,100 um east (top sign-off, run N: -61 ps at the slow corner). Each copy registers the synchronized
// reset, so the registers behind it enter and leave reset one edge after it. The copy has no asynchronous
// clear and no scan-mode bypass: rst_n itself then stays at the west end, where a die-wide rst_n net had put
// the port gates' reset term at its far end (top run O, global routes: rst_n to port3_rsp_valid at -1,194 ps;
// with a bypass, synthesis merged it with the synchronizer's and took rst_n to every copy again, run O2:
// -172 ps). In scan mode the copy follows the raw reset one edge later, like the bank's own pin register.
module llc_reset_copy (
  input  wire clk,
  input  wire sync_reset_n,                // the synchronizer's output, the raw reset in scan mode
  output wire copy_reset_n
);

  reg stage;

  always @(posedge clk)
    stage <= sync_reset_n;

  // This flop stays off the chains.
  assign copy_reset_n = stage;

endmodule
