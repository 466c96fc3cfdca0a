// NRU macro holding one bit for each of the sixteen ways of a set.
module llc_sram_nru (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        access,
  input  wire        write,
  input  wire [5:0]  set,
  input  wire [15:0] write_data,
  output wire [15:0] read_data
);

  wire        macro_clk;
  wire [27:0] macro_read;
  wire [11:0] unused_read;

  llc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Bits 27:16 are spare and always written as zero
  fakeram7_64x28 u_ram (
    .rd_out  (macro_read),
    .addr_in (set),
    .we_in   (write),
    .wd_in   ({12'b0, write_data}),
    .clk     (macro_clk),
    .ce_in   (access)
  );

  assign read_data = macro_read[15:0];
  assign unused_read = macro_read[27:16];

endmodule
