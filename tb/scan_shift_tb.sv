`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LLC_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 10.0;             // shift at 100 MHz

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // DESIGN
  // Only the clocks and the test ports are driven. Functional inputs float, since every scan flop takes
  // its scan input while scan_en is high.
`ifdef LLC_TOP
  llc_top dut (
    .clk       (clk),
    .apb_clk   (clk),
    .rst_n     (1'b1),
    .apb_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  llc_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAINS
  // Each chain's length and inversion come from the netlist as plusargs. A chain of length L and
  // inversion P shows at scan_out, after the edge n, the bit shifted in at the edge n - L + 1, inverted when P is 1.
  int length [CHAINS];
  int invert [CHAINS];
  int compare = 128;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    void'($value$plusargs("compare=%d", compare));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL no length or inversion for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] + compare > cycles)
        cycles = length[chain] + compare;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // New bits are driven on the falling edge, and scan_out is read on the next falling edge.
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      if (edge_count > 0)
        check_outputs(edge_count - 1);
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d LENGTH %0d INVERT %0d COMPARED %0d MISMATCHES %0d UNKNOWN %0d FIRST %0d", chain,
               length[chain], invert[chain], compared[chain], mismatches[chain], unknown[chain],
               first_mismatch[chain]);
    $display("SCAN DONE %0d shifts", cycles);
    $finish;
  end

  task automatic check_outputs(int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = shifted - length[chain] + 1;
      logic expected;
      if (source < 0 || compared[chain] >= compare)
        continue;
      expected = sent[source][chain] ^ invert[chain][0];
      compared[chain]++;
      if ($isunknown(scan_out[chain]))
        unknown[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (first_mismatch[chain] < 0)
          first_mismatch[chain] = shifted;
      end
    end
  endtask

endmodule
