// AXI4 master of the bank with every channel registered at the pins.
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

  output reg          b_taken,
  output reg          b_error,

  output reg          r_taken,
  output wire [127:0] r_data,
  output reg          r_error,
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

  // AR AND AW
  // An address is sent only from an empty output register, so the ready input selects between two
  // register values and nothing else. One address every two cycles is twice the rate that the tag
  // pipeline can ask for.
  reg [30:0] ar_address;
  reg [30:0] aw_address;

  assign ar_accept = ar_request & !axi_arvalid;
  assign aw_accept = aw_request & !axi_awvalid;

  always @(posedge clk) begin
    axi_arvalid <= axi_arready ? (rst_n & ar_accept) : (rst_n & (axi_arvalid | ar_accept));
    axi_awvalid <= axi_awready ? (rst_n & aw_accept) : (rst_n & (axi_awvalid | aw_accept));
  end

  always @(posedge clk) begin
    if (ar_accept)
      ar_address <= ar_line;
    if (aw_accept)
      aw_address <= aw_line;
  end

  assign axi_araddr = {ar_address, bank_index, 6'd0};
  assign axi_awaddr = {aw_address, bank_index, 6'd0};

  // W
  // A skid register keeps W at one beat a cycle while WREADY only steers the hold multiplexer of the
  // output register. The write-back unit hands over a beat whenever the skid register is empty.
  reg         skid_valid;
  reg [127:0] skid_data;
  reg [15:0]  skid_strobe;
  reg         skid_last;
  wire [127:0] load_data;
  wire [15:0]  load_strobe;
  wire         load_last;
  wire [127:0] hold_data;
  wire [15:0]  hold_strobe;
  wire         hold_last;

  assign w_accept = w_request & !skid_valid;
  assign load_data = skid_valid ? skid_data : w_data;
  assign load_strobe = skid_valid ? skid_strobe : w_strobe;
  assign load_last = skid_valid ? skid_last : w_last;
  assign hold_data = axi_wvalid ? axi_wdata : load_data;
  assign hold_strobe = axi_wvalid ? axi_wstrb : load_strobe;
  assign hold_last = axi_wvalid ? axi_wlast : load_last;

  always @(posedge clk) begin
    axi_wvalid <= axi_wready ? (rst_n & (skid_valid | w_accept)) : (rst_n & (axi_wvalid | w_accept));
    skid_valid <= !axi_wready & rst_n & (skid_valid | (w_accept & axi_wvalid));
    axi_wdata <= axi_wready ? load_data : hold_data;
    axi_wstrb <= axi_wready ? load_strobe : hold_strobe;
    axi_wlast <= axi_wready ? load_last : hold_last;
  end

  always @(posedge clk) begin
    if (w_accept) begin
      skid_data <= w_data;
      skid_strobe <= w_strobe;
      skid_last <= w_last;
    end
  end

  // B
  // At most two writes are outstanding, one for each write-back entry, and each entry keeps its own B, so
  // BREADY is high whenever the bank is out of reset and the handshake needs no room check.
  always @(posedge clk) begin
    axi_bready <= rst_n;
    b_taken <= rst_n & axi_bvalid & axi_bready;
    b_error <= axi_bresp[1];
  end

  // R
  // Data go straight from the pins into the fill register, which takes the beat under an enable from its
  // own registers. The handshake and the response are registered here, and the fill register's owner drives
  // RREADY from a register.
  always @(posedge clk) begin
    r_taken <= rst_n & axi_rvalid & axi_rready;
    r_error <= axi_rresp[1];
  end

  assign r_data = axi_rdata;
  assign axi_rready = r_ready;

  wire unused_fields = &{1'b0, axi_bid, axi_bresp[0], axi_rid, axi_rresp[0], axi_rlast};

endmodule
