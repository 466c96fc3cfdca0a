// Reset synchronizer with asynchronous assertion and synchronous release.
module llc_reset_sync (
  input  wire clk,
  input  wire async_reset_n,
  input  wire scan_mode,
  output wire sync_reset_n,
  output wire port_reset_n,
  output wire far_port_reset_n
);

  reg stage1;
  reg stage2;
  reg stage2_port;                         // drives only the gates on the port handshakes
  reg stage2_far_port;                     // the same, for ports on the far edge of the die

  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage2_port <= 1'b0;
      stage2_far_port <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage2_port <= stage1;
      stage2_far_port <= stage1;
    end
  end

  // Scan mode hands the tester the raw reset, since these flops stay off the chains.
  assign sync_reset_n = scan_mode ? async_reset_n : stage2;
  assign port_reset_n = scan_mode ? async_reset_n : stage2_port;
  assign far_port_reset_n = scan_mode ? async_reset_n : stage2_far_port;

endmodule
