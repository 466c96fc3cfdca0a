// Line data in four groups of four lane macros, one group per access.
module llc_sram_data (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         access,
  input  wire         write,
  input  wire [1:0]   group_select,
  input  wire [7:0]   address,
  input  wire [511:0] write_data,
  output wire [511:0] read_data
);

  reg  [1:0]   read_group;
  wire [511:0] group_read [0:3];

  // MACRO ARRAY
  genvar g;
  genvar k;
  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      wire macro_clk;
      wire group_access;

      assign group_access = access & (group_select == g);

      llc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (group_access),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
      );

      for (k = 0; k < 4; k = k + 1) begin : lane
        fakeram_256x128 u_ram (
          .rd_out  (group_read[g][128*k+127:128*k]),
          .addr_in (address),
          .we_in   (write),
          .wd_in   (write_data[128*k+127:128*k]),
          .clk     (macro_clk),
          .ce_in   (group_access)
        );
      end
    end
  endgenerate

  // READ GROUP SELECT
  // The group register needs no enable, because read data is used only in the cycle after a read.
  always @(posedge clk) begin
    read_group <= group_select;
  end

  assign read_data = group_read[read_group];

endmodule
