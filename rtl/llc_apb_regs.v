// APB3 register file with the partition way masks, line quotas and status.
module llc_apb_regs (
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         port_rst_n,

  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  output wire [431:0] config_table,
  output wire         table_written,
  input  wire         copy_pending,
  input  wire [7:0]   error_set
);

  localparam [31:0] ID_VALUE = 32'h4C4C_4301;

  // DECODE
  wire [3:0] index = paddr[5:2];
  wire       aligned = (paddr[1:0] == 2'd0);
  wire       mask_hit = aligned && (paddr[11:6] == 6'h00);
  wire       quota_hit = aligned && (paddr[11:6] == 6'h01);
  wire       status_hit = aligned && (paddr[11:2] == 10'h020);
  wire       id_hit = aligned && (paddr[11:2] == 10'h021);
  wire       mapped = mask_hit || quota_hit || status_hit || id_hit;
  wire       complete = psel && penable && apb_rst_n;
  wire       write_access = complete && pwrite;

  // TABLE REGISTERS
  reg [255:0] way_mask;
  reg [175:0] line_quota;
  reg [7:0]   error_flag;

  integer i;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      way_mask <= {16{16'hFFFF}};
      line_quota <= {16{11'd1024}};
    end else begin
      for (i = 0; i < 16; i = i + 1) begin
        if (write_access && mask_hit && (index == i[3:0]))
          way_mask[16*i +: 16] <= pwdata[15:0];
        if (write_access && quota_hit && (index == i[3:0]))
          line_quota[11*i +: 11] <= pwdata[10:0];
      end
    end
  end

  assign config_table = {line_quota, way_mask};
  assign table_written = write_access && (mask_hit || quota_hit);

  // STATUS
  // A flag that is set and cleared in the same cycle stays set, so no error is lost to a clear.
  wire [7:0] error_clear = (write_access && status_hit) ? pwdata[15:8] : 8'd0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      error_flag <= 8'd0;
    else
      error_flag <= (error_flag & ~error_clear) | error_set;
  end

  // READ DATA
  // Read data and the error response are registered in every cycle that does not end a transfer, so no path
  // runs from paddr to prdata within one cycle, and a transfer held in wait states by reset reads the reset
  // values once it completes.
  reg [31:0] read_value;
  reg [31:0] read_data;
  reg        read_error;

  always @(*) begin
    read_value = 32'd0;
    if (mask_hit)
      read_value[15:0] = way_mask[16*index +: 16];
    if (quota_hit)
      read_value[10:0] = line_quota[11*index +: 11];
    if (status_hit)
      read_value = {16'd0, error_flag, 7'd0, copy_pending};
    if (id_hit)
      read_value = ID_VALUE;
  end

  always @(posedge apb_clk) begin
    if (!complete) begin
      read_data <= read_value;
      read_error <= psel && !mapped;
    end
  end

  assign prdata = port_rst_n ? read_data : 32'd0;
  assign pslverr = read_error && port_rst_n;
  assign pready = port_rst_n;

  wire unused_write_bits = &{1'b0, pwdata[31:16]};

endmodule
