// Copy of a synchronized reset, placed beside the registers that it resets. The top's synchronizer sits at
// the west end; from there one cycle was too short for its second stage to reach the banks and AXI4 slices
// up to 1,100 um east (top sign-off, run N: -61 ps at the slow corner). Each copy takes the second stage and
// releases one edge after it, together with the port gates, so no port opens before the logic behind it has
// left reset. Assertion stays asynchronous.
module llc_reset_copy (
  input  wire clk,
  input  wire async_reset_n,
  input  wire scan_mode,
  input  wire sync_reset_n,                // the synchronizer's second stage
  output wire copy_reset_n
);

  reg stage;

  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n)
      stage <= 1'b0;
    else
      stage <= sync_reset_n;
  end

  // Scan mode hands the tester the raw reset, as the synchronizer does; this flop stays off the chains.
  assign copy_reset_n = scan_mode ? async_reset_n : stage;

endmodule
