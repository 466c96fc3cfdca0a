// One tag macro of eight ways behind its own clock gate.
module llc_sram_tag (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         access,
  input  wire         write,
  input  wire [5:0]   set,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  wire macro_clk;

  llc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (set),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (access)
  );

endmodule
