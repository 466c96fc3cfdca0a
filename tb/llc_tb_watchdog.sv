`timescale 1ns/1ps

module llc_tb_watchdog (
  input logic clk
);

  import llc_bench_pkg::*;

  longint cycle_limit;                            // whole run
  longint stall_limit;                            // without a handshake or beat while work is pending

  initial begin
    cycle_limit = 400000;
    stall_limit = 4000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
  end

  function automatic bit work_pending();
    for (int p = 0; p < 4; p++)
      if (outstanding[p] > 0)
        return 1;
    for (int b = 0; b < 8; b++)
      if (axi_outstanding[b] > 0)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!work_pending())
      last_progress_cycle = cycle;
    if (!finished) begin
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        finish_run();
      end else if (work_pending() && cycle - last_progress_cycle > stall_limit && !core_in_reset) begin
        fail($sformatf("watchdog: no request, response or AXI4 handshake for %0d cycles while work is pending (outstanding %0d %0d %0d %0d)",
                       stall_limit, outstanding[0], outstanding[1], outstanding[2], outstanding[3]));
        finish_run();
      end else if (error_count >= 20)
        finish_run();
    end
  end

endmodule
