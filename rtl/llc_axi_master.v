// AXI4 master of the bank with registered AR, AW and W channels and a one-entry B register.
module llc_axi_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   bank_index,

  input  wire         ar_request,
  input  wire [30:0]  ar_line,
  output wire         ar_accept,

  input  wire         aw_request,
  input  wire [30:0]  aw_line,
  output wire         aw_accept,

  input  wire         w_request,
  input  wire [127:0] w_data,
  input  wire [15:0]  w_strobe,
  input  wire         w_last,
  output wire         w_accept,

  output reg          b_valid,
  output reg          b_error,
  input  wire         b_take,

  output wire         r_valid,
  output wire [127:0] r_data,
  output wire         r_error,
  input  wire         r_ready,

  output reg          axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output reg          axi_wvalid,
  input  wire         axi_wready,
  output reg  [127:0] axi_wdata,
  output reg  [15:0]  axi_wstrb,
  output reg          axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  output reg          axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [127:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast
);

  // FIXED BURST FIELDS
  // Every transfer is one line: four beats of 16 bytes, INCR, ID 0, normal non-cacheable bufferable.
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;

  // AR
  reg [30:0] ar_address;

  assign ar_accept = ar_request & (!axi_arvalid | axi_arready);

  always @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (ar_accept)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (ar_accept)
      ar_address <= ar_line;
  end

  assign axi_araddr = {ar_address, bank_index, 6'd0};

  // AW
  reg [30:0] aw_address;

  assign aw_accept = aw_request & (!axi_awvalid | axi_awready);

  always @(posedge clk) begin
    if (!rst_n)
      axi_awvalid <= 1'b0;
    else if (aw_accept)
      axi_awvalid <= 1'b1;
    else if (axi_awready)
      axi_awvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (aw_accept)
      aw_address <= aw_line;
  end

  assign axi_awaddr = {aw_address, bank_index, 6'd0};

  // W
  assign w_accept = w_request & (!axi_wvalid | axi_wready);

  always @(posedge clk) begin
    if (!rst_n)
      axi_wvalid <= 1'b0;
    else if (w_accept)
      axi_wvalid <= 1'b1;
    else if (axi_wready)
      axi_wvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (w_accept) begin
      axi_wdata <= w_data;
      axi_wstrb <= w_strobe;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      axi_wlast <= 1'b0;
    else if (w_accept)
      axi_wlast <= w_last;
  end

  // B
  wire b_accept;

  assign b_accept = axi_bvalid & axi_bready;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      b_valid <= (b_valid & !b_take) | b_accept;
      axi_bready <= !((b_valid & !b_take) | b_accept);
    end
  end

  always @(posedge clk) begin
    if (b_accept)
      b_error <= axi_bresp[1];
  end

  // R
  // Read bursts go straight to the fill register, whose owner drives RREADY.
  assign r_valid = axi_rvalid;
  assign r_data = axi_rdata;
  assign r_error = axi_rresp[1];
  assign axi_rready = r_ready;

  wire unused_fields = &{1'b0, axi_bid, axi_bresp[0], axi_rid, axi_rresp[0], axi_rlast};

endmodule
