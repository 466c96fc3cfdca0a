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
  reg port_stage;                          // drives only the gates on the port handshakes
  reg far_port_stage;                      // the same, for ports on the far edge of the die

  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      port_stage <= 1'b0;
      far_port_stage <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      port_stage <= stage2;
      far_port_stage <= stage2;
    end
  end

  // The port gates follow the synchronized reset, one edge later, so that the first stage feeds one flop
  // alone and no port opens before the logic behind it leaves reset.

  // Scan mode hands the tester the raw reset, since these flops stay off the chains. The far ports' gates
  // have no bypass: their stage still clears at once on the raw reset and opens on the third edge after it.
  // With a bypass there, synthesis shared one inverter of the raw reset between the west port gates and the
  // east ones, and the west ports' reset term then hung at the end of a die-wide chain (top run TP8, global
  // routes: rst_n to port3_rsp_valid at -1,049 ps).
  assign sync_reset_n = scan_mode ? async_reset_n : stage2;
  assign port_reset_n = scan_mode ? async_reset_n : port_stage;
  assign far_port_reset_n = far_port_stage;

endmodule
