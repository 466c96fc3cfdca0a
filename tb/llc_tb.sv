`timescale 1ns/1ps

module llc_tb;

  import llc_bench_pkg::*;

  // CLOCKS
  // The APB clock starts at a phase that depends on the seed and is no simple fraction of the core period.
  logic clk;
  logic apb_clk;
  wire  rst_n;
  wire  apb_rst_n;
  real  period_ns;
  real  apb_phase_ns;
  int   seed;

  initial begin
    period_ns = 1.176;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_init();
    random_seed(seed);
    apb_phase_ns = 1.0 + 8.0 * ((seed * 0.6180339887 + 0.3819660113) - $floor(seed * 0.6180339887 + 0.3819660113));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 0;
    #(apb_phase_ns);
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
    -> clk_rise;
  end

  always @(posedge apb_clk) begin
    apb_rise_time = $realtime;
    -> apb_rise;
  end

  // RESETS
  assign rst_n = core_reset_n;
  assign apb_rst_n = apb_reset_n;

  // REQUESTER PORTS
  logic         req_valid     [4];
  logic         req_ready     [4];
  logic         req_write     [4];
  logic [39:0]  req_addr      [4];
  logic [3:0]   req_partition [4];
  logic [5:0]   req_id        [4];
  logic [127:0] req_data      [4];
  logic [15:0]  req_strobe    [4];
  logic         req_last      [4];
  logic         rsp_valid     [4];
  logic [5:0]   rsp_id        [4];
  logic [127:0] rsp_data      [4];
  logic         rsp_last      [4];
  logic         rsp_write     [4];
  logic         rsp_error     [4];

  // AXI4 PORTS
  logic         axi_awvalid [8];
  logic         axi_awready [8];
  logic [3:0]   axi_awid    [8];
  logic [39:0]  axi_awaddr  [8];
  logic [7:0]   axi_awlen   [8];
  logic [2:0]   axi_awsize  [8];
  logic [1:0]   axi_awburst [8];
  logic [3:0]   axi_awcache [8];
  logic [2:0]   axi_awprot  [8];
  logic         axi_wvalid  [8];
  logic         axi_wready  [8];
  logic [127:0] axi_wdata   [8];
  logic [15:0]  axi_wstrb   [8];
  logic         axi_wlast   [8];
  logic         axi_bvalid  [8];
  logic         axi_bready  [8];
  logic [3:0]   axi_bid     [8];
  logic [1:0]   axi_bresp   [8];
  logic         axi_arvalid [8];
  logic         axi_arready [8];
  logic [3:0]   axi_arid    [8];
  logic [39:0]  axi_araddr  [8];
  logic [7:0]   axi_arlen   [8];
  logic [2:0]   axi_arsize  [8];
  logic [1:0]   axi_arburst [8];
  logic [3:0]   axi_arcache [8];
  logic [2:0]   axi_arprot  [8];
  logic         axi_rvalid  [8];
  logic         axi_rready  [8];
  logic [3:0]   axi_rid     [8];
  logic [127:0] axi_rdata   [8];
  logic [1:0]   axi_rresp   [8];
  logic         axi_rlast   [8];

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  // PORTS SEEN BY THE TEST SEQUENCE
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      seen_req_valid[p] = req_valid[p];
      seen_req_ready[p] = req_ready[p];
      seen_rsp_valid[p] = rsp_valid[p];
    end
    for (int b = 0; b < 8; b++) begin
      seen_arvalid[b] = axi_arvalid[b];
      seen_awvalid[b] = axi_awvalid[b];
      seen_wvalid[b] = axi_wvalid[b];
      seen_rvalid[b] = axi_rvalid[b];
      seen_bvalid[b] = axi_bvalid[b];
    end
    -> clk_fall;
  end

  // DESIGN
  llc_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .port0_req_valid     (req_valid[0]),
    .port0_req_ready     (req_ready[0]),
    .port0_req_write     (req_write[0]),
    .port0_req_addr      (req_addr[0]),
    .port0_req_partition (req_partition[0]),
    .port0_req_id        (req_id[0]),
    .port0_req_data      (req_data[0]),
    .port0_req_strobe    (req_strobe[0]),
    .port0_req_last      (req_last[0]),
    .port0_rsp_valid     (rsp_valid[0]),
    .port0_rsp_id        (rsp_id[0]),
    .port0_rsp_data      (rsp_data[0]),
    .port0_rsp_last      (rsp_last[0]),
    .port0_rsp_write     (rsp_write[0]),
    .port0_rsp_error     (rsp_error[0]),
    .port1_req_valid     (req_valid[1]),
    .port1_req_ready     (req_ready[1]),
    .port1_req_write     (req_write[1]),
    .port1_req_addr      (req_addr[1]),
    .port1_req_partition (req_partition[1]),
    .port1_req_id        (req_id[1]),
    .port1_req_data      (req_data[1]),
    .port1_req_strobe    (req_strobe[1]),
    .port1_req_last      (req_last[1]),
    .port1_rsp_valid     (rsp_valid[1]),
    .port1_rsp_id        (rsp_id[1]),
    .port1_rsp_data      (rsp_data[1]),
    .port1_rsp_last      (rsp_last[1]),
    .port1_rsp_write     (rsp_write[1]),
    .port1_rsp_error     (rsp_error[1]),
    .port2_req_valid     (req_valid[2]),
    .port2_req_ready     (req_ready[2]),
    .port2_req_write     (req_write[2]),
    .port2_req_addr      (req_addr[2]),
    .port2_req_partition (req_partition[2]),
    .port2_req_id        (req_id[2]),
    .port2_req_data      (req_data[2]),
    .port2_req_strobe    (req_strobe[2]),
    .port2_req_last      (req_last[2]),
    .port2_rsp_valid     (rsp_valid[2]),
    .port2_rsp_id        (rsp_id[2]),
    .port2_rsp_data      (rsp_data[2]),
    .port2_rsp_last      (rsp_last[2]),
    .port2_rsp_write     (rsp_write[2]),
    .port2_rsp_error     (rsp_error[2]),
    .port3_req_valid     (req_valid[3]),
    .port3_req_ready     (req_ready[3]),
    .port3_req_write     (req_write[3]),
    .port3_req_addr      (req_addr[3]),
    .port3_req_partition (req_partition[3]),
    .port3_req_id        (req_id[3]),
    .port3_req_data      (req_data[3]),
    .port3_req_strobe    (req_strobe[3]),
    .port3_req_last      (req_last[3]),
    .port3_rsp_valid     (rsp_valid[3]),
    .port3_rsp_id        (rsp_id[3]),
    .port3_rsp_data      (rsp_data[3]),
    .port3_rsp_last      (rsp_last[3]),
    .port3_rsp_write     (rsp_write[3]),
    .port3_rsp_error     (rsp_error[3]),
    .axi0_awvalid        (axi_awvalid[0]),
    .axi0_awready        (axi_awready[0]),
    .axi0_awid           (axi_awid[0]),
    .axi0_awaddr         (axi_awaddr[0]),
    .axi0_awlen          (axi_awlen[0]),
    .axi0_awsize         (axi_awsize[0]),
    .axi0_awburst        (axi_awburst[0]),
    .axi0_awcache        (axi_awcache[0]),
    .axi0_awprot         (axi_awprot[0]),
    .axi0_wvalid         (axi_wvalid[0]),
    .axi0_wready         (axi_wready[0]),
    .axi0_wdata          (axi_wdata[0]),
    .axi0_wstrb          (axi_wstrb[0]),
    .axi0_wlast          (axi_wlast[0]),
    .axi0_bvalid         (axi_bvalid[0]),
    .axi0_bready         (axi_bready[0]),
    .axi0_bid            (axi_bid[0]),
    .axi0_bresp          (axi_bresp[0]),
    .axi0_arvalid        (axi_arvalid[0]),
    .axi0_arready        (axi_arready[0]),
    .axi0_arid           (axi_arid[0]),
    .axi0_araddr         (axi_araddr[0]),
    .axi0_arlen          (axi_arlen[0]),
    .axi0_arsize         (axi_arsize[0]),
    .axi0_arburst        (axi_arburst[0]),
    .axi0_arcache        (axi_arcache[0]),
    .axi0_arprot         (axi_arprot[0]),
    .axi0_rvalid         (axi_rvalid[0]),
    .axi0_rready         (axi_rready[0]),
    .axi0_rid            (axi_rid[0]),
    .axi0_rdata          (axi_rdata[0]),
    .axi0_rresp          (axi_rresp[0]),
    .axi0_rlast          (axi_rlast[0]),
    .axi1_awvalid        (axi_awvalid[1]),
    .axi1_awready        (axi_awready[1]),
    .axi1_awid           (axi_awid[1]),
    .axi1_awaddr         (axi_awaddr[1]),
    .axi1_awlen          (axi_awlen[1]),
    .axi1_awsize         (axi_awsize[1]),
    .axi1_awburst        (axi_awburst[1]),
    .axi1_awcache        (axi_awcache[1]),
    .axi1_awprot         (axi_awprot[1]),
    .axi1_wvalid         (axi_wvalid[1]),
    .axi1_wready         (axi_wready[1]),
    .axi1_wdata          (axi_wdata[1]),
    .axi1_wstrb          (axi_wstrb[1]),
    .axi1_wlast          (axi_wlast[1]),
    .axi1_bvalid         (axi_bvalid[1]),
    .axi1_bready         (axi_bready[1]),
    .axi1_bid            (axi_bid[1]),
    .axi1_bresp          (axi_bresp[1]),
    .axi1_arvalid        (axi_arvalid[1]),
    .axi1_arready        (axi_arready[1]),
    .axi1_arid           (axi_arid[1]),
    .axi1_araddr         (axi_araddr[1]),
    .axi1_arlen          (axi_arlen[1]),
    .axi1_arsize         (axi_arsize[1]),
    .axi1_arburst        (axi_arburst[1]),
    .axi1_arcache        (axi_arcache[1]),
    .axi1_arprot         (axi_arprot[1]),
    .axi1_rvalid         (axi_rvalid[1]),
    .axi1_rready         (axi_rready[1]),
    .axi1_rid            (axi_rid[1]),
    .axi1_rdata          (axi_rdata[1]),
    .axi1_rresp          (axi_rresp[1]),
    .axi1_rlast          (axi_rlast[1]),
    .axi2_awvalid        (axi_awvalid[2]),
    .axi2_awready        (axi_awready[2]),
    .axi2_awid           (axi_awid[2]),
    .axi2_awaddr         (axi_awaddr[2]),
    .axi2_awlen          (axi_awlen[2]),
    .axi2_awsize         (axi_awsize[2]),
    .axi2_awburst        (axi_awburst[2]),
    .axi2_awcache        (axi_awcache[2]),
    .axi2_awprot         (axi_awprot[2]),
    .axi2_wvalid         (axi_wvalid[2]),
    .axi2_wready         (axi_wready[2]),
    .axi2_wdata          (axi_wdata[2]),
    .axi2_wstrb          (axi_wstrb[2]),
    .axi2_wlast          (axi_wlast[2]),
    .axi2_bvalid         (axi_bvalid[2]),
    .axi2_bready         (axi_bready[2]),
    .axi2_bid            (axi_bid[2]),
    .axi2_bresp          (axi_bresp[2]),
    .axi2_arvalid        (axi_arvalid[2]),
    .axi2_arready        (axi_arready[2]),
    .axi2_arid           (axi_arid[2]),
    .axi2_araddr         (axi_araddr[2]),
    .axi2_arlen          (axi_arlen[2]),
    .axi2_arsize         (axi_arsize[2]),
    .axi2_arburst        (axi_arburst[2]),
    .axi2_arcache        (axi_arcache[2]),
    .axi2_arprot         (axi_arprot[2]),
    .axi2_rvalid         (axi_rvalid[2]),
    .axi2_rready         (axi_rready[2]),
    .axi2_rid            (axi_rid[2]),
    .axi2_rdata          (axi_rdata[2]),
    .axi2_rresp          (axi_rresp[2]),
    .axi2_rlast          (axi_rlast[2]),
    .axi3_awvalid        (axi_awvalid[3]),
    .axi3_awready        (axi_awready[3]),
    .axi3_awid           (axi_awid[3]),
    .axi3_awaddr         (axi_awaddr[3]),
    .axi3_awlen          (axi_awlen[3]),
    .axi3_awsize         (axi_awsize[3]),
    .axi3_awburst        (axi_awburst[3]),
    .axi3_awcache        (axi_awcache[3]),
    .axi3_awprot         (axi_awprot[3]),
    .axi3_wvalid         (axi_wvalid[3]),
    .axi3_wready         (axi_wready[3]),
    .axi3_wdata          (axi_wdata[3]),
    .axi3_wstrb          (axi_wstrb[3]),
    .axi3_wlast          (axi_wlast[3]),
    .axi3_bvalid         (axi_bvalid[3]),
    .axi3_bready         (axi_bready[3]),
    .axi3_bid            (axi_bid[3]),
    .axi3_bresp          (axi_bresp[3]),
    .axi3_arvalid        (axi_arvalid[3]),
    .axi3_arready        (axi_arready[3]),
    .axi3_arid           (axi_arid[3]),
    .axi3_araddr         (axi_araddr[3]),
    .axi3_arlen          (axi_arlen[3]),
    .axi3_arsize         (axi_arsize[3]),
    .axi3_arburst        (axi_arburst[3]),
    .axi3_arcache        (axi_arcache[3]),
    .axi3_arprot         (axi_arprot[3]),
    .axi3_rvalid         (axi_rvalid[3]),
    .axi3_rready         (axi_rready[3]),
    .axi3_rid            (axi_rid[3]),
    .axi3_rdata          (axi_rdata[3]),
    .axi3_rresp          (axi_rresp[3]),
    .axi3_rlast          (axi_rlast[3]),
    .axi4_awvalid        (axi_awvalid[4]),
    .axi4_awready        (axi_awready[4]),
    .axi4_awid           (axi_awid[4]),
    .axi4_awaddr         (axi_awaddr[4]),
    .axi4_awlen          (axi_awlen[4]),
    .axi4_awsize         (axi_awsize[4]),
    .axi4_awburst        (axi_awburst[4]),
    .axi4_awcache        (axi_awcache[4]),
    .axi4_awprot         (axi_awprot[4]),
    .axi4_wvalid         (axi_wvalid[4]),
    .axi4_wready         (axi_wready[4]),
    .axi4_wdata          (axi_wdata[4]),
    .axi4_wstrb          (axi_wstrb[4]),
    .axi4_wlast          (axi_wlast[4]),
    .axi4_bvalid         (axi_bvalid[4]),
    .axi4_bready         (axi_bready[4]),
    .axi4_bid            (axi_bid[4]),
    .axi4_bresp          (axi_bresp[4]),
    .axi4_arvalid        (axi_arvalid[4]),
    .axi4_arready        (axi_arready[4]),
    .axi4_arid           (axi_arid[4]),
    .axi4_araddr         (axi_araddr[4]),
    .axi4_arlen          (axi_arlen[4]),
    .axi4_arsize         (axi_arsize[4]),
    .axi4_arburst        (axi_arburst[4]),
    .axi4_arcache        (axi_arcache[4]),
    .axi4_arprot         (axi_arprot[4]),
    .axi4_rvalid         (axi_rvalid[4]),
    .axi4_rready         (axi_rready[4]),
    .axi4_rid            (axi_rid[4]),
    .axi4_rdata          (axi_rdata[4]),
    .axi4_rresp          (axi_rresp[4]),
    .axi4_rlast          (axi_rlast[4]),
    .axi5_awvalid        (axi_awvalid[5]),
    .axi5_awready        (axi_awready[5]),
    .axi5_awid           (axi_awid[5]),
    .axi5_awaddr         (axi_awaddr[5]),
    .axi5_awlen          (axi_awlen[5]),
    .axi5_awsize         (axi_awsize[5]),
    .axi5_awburst        (axi_awburst[5]),
    .axi5_awcache        (axi_awcache[5]),
    .axi5_awprot         (axi_awprot[5]),
    .axi5_wvalid         (axi_wvalid[5]),
    .axi5_wready         (axi_wready[5]),
    .axi5_wdata          (axi_wdata[5]),
    .axi5_wstrb          (axi_wstrb[5]),
    .axi5_wlast          (axi_wlast[5]),
    .axi5_bvalid         (axi_bvalid[5]),
    .axi5_bready         (axi_bready[5]),
    .axi5_bid            (axi_bid[5]),
    .axi5_bresp          (axi_bresp[5]),
    .axi5_arvalid        (axi_arvalid[5]),
    .axi5_arready        (axi_arready[5]),
    .axi5_arid           (axi_arid[5]),
    .axi5_araddr         (axi_araddr[5]),
    .axi5_arlen          (axi_arlen[5]),
    .axi5_arsize         (axi_arsize[5]),
    .axi5_arburst        (axi_arburst[5]),
    .axi5_arcache        (axi_arcache[5]),
    .axi5_arprot         (axi_arprot[5]),
    .axi5_rvalid         (axi_rvalid[5]),
    .axi5_rready         (axi_rready[5]),
    .axi5_rid            (axi_rid[5]),
    .axi5_rdata          (axi_rdata[5]),
    .axi5_rresp          (axi_rresp[5]),
    .axi5_rlast          (axi_rlast[5]),
    .axi6_awvalid        (axi_awvalid[6]),
    .axi6_awready        (axi_awready[6]),
    .axi6_awid           (axi_awid[6]),
    .axi6_awaddr         (axi_awaddr[6]),
    .axi6_awlen          (axi_awlen[6]),
    .axi6_awsize         (axi_awsize[6]),
    .axi6_awburst        (axi_awburst[6]),
    .axi6_awcache        (axi_awcache[6]),
    .axi6_awprot         (axi_awprot[6]),
    .axi6_wvalid         (axi_wvalid[6]),
    .axi6_wready         (axi_wready[6]),
    .axi6_wdata          (axi_wdata[6]),
    .axi6_wstrb          (axi_wstrb[6]),
    .axi6_wlast          (axi_wlast[6]),
    .axi6_bvalid         (axi_bvalid[6]),
    .axi6_bready         (axi_bready[6]),
    .axi6_bid            (axi_bid[6]),
    .axi6_bresp          (axi_bresp[6]),
    .axi6_arvalid        (axi_arvalid[6]),
    .axi6_arready        (axi_arready[6]),
    .axi6_arid           (axi_arid[6]),
    .axi6_araddr         (axi_araddr[6]),
    .axi6_arlen          (axi_arlen[6]),
    .axi6_arsize         (axi_arsize[6]),
    .axi6_arburst        (axi_arburst[6]),
    .axi6_arcache        (axi_arcache[6]),
    .axi6_arprot         (axi_arprot[6]),
    .axi6_rvalid         (axi_rvalid[6]),
    .axi6_rready         (axi_rready[6]),
    .axi6_rid            (axi_rid[6]),
    .axi6_rdata          (axi_rdata[6]),
    .axi6_rresp          (axi_rresp[6]),
    .axi6_rlast          (axi_rlast[6]),
    .axi7_awvalid        (axi_awvalid[7]),
    .axi7_awready        (axi_awready[7]),
    .axi7_awid           (axi_awid[7]),
    .axi7_awaddr         (axi_awaddr[7]),
    .axi7_awlen          (axi_awlen[7]),
    .axi7_awsize         (axi_awsize[7]),
    .axi7_awburst        (axi_awburst[7]),
    .axi7_awcache        (axi_awcache[7]),
    .axi7_awprot         (axi_awprot[7]),
    .axi7_wvalid         (axi_wvalid[7]),
    .axi7_wready         (axi_wready[7]),
    .axi7_wdata          (axi_wdata[7]),
    .axi7_wstrb          (axi_wstrb[7]),
    .axi7_wlast          (axi_wlast[7]),
    .axi7_bvalid         (axi_bvalid[7]),
    .axi7_bready         (axi_bready[7]),
    .axi7_bid            (axi_bid[7]),
    .axi7_bresp          (axi_bresp[7]),
    .axi7_arvalid        (axi_arvalid[7]),
    .axi7_arready        (axi_arready[7]),
    .axi7_arid           (axi_arid[7]),
    .axi7_araddr         (axi_araddr[7]),
    .axi7_arlen          (axi_arlen[7]),
    .axi7_arsize         (axi_arsize[7]),
    .axi7_arburst        (axi_arburst[7]),
    .axi7_arcache        (axi_arcache[7]),
    .axi7_arprot         (axi_arprot[7]),
    .axi7_rvalid         (axi_rvalid[7]),
    .axi7_rready         (axi_rready[7]),
    .axi7_rid            (axi_rid[7]),
    .axi7_rdata          (axi_rdata[7]),
    .axi7_rresp          (axi_rresp[7]),
    .axi7_rlast          (axi_rlast[7]),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (20'd0),
    .scan_out            (scan_out)
  );

  // REQUESTERS
  for (genvar p = 0; p < 4; p++) begin : requester
    llc_tb_requester u_requester (
      .clk           (clk),
      .rst_n         (rst_n),
      .port          (2'(p)),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_write     (req_write[p]),
      .req_addr      (req_addr[p]),
      .req_partition (req_partition[p]),
      .req_id        (req_id[p]),
      .req_data      (req_data[p]),
      .req_strobe    (req_strobe[p]),
      .req_last      (req_last[p]),
      .rsp_valid     (rsp_valid[p]),
      .rsp_id        (rsp_id[p]),
      .rsp_data      (rsp_data[p]),
      .rsp_last      (rsp_last[p]),
      .rsp_write     (rsp_write[p]),
      .rsp_error     (rsp_error[p])
    );
  end

  // MEMORIES
  for (genvar b = 0; b < 8; b++) begin : memory
    llc_tb_axi_memory u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .bank    (3'(b)),
      .awvalid (axi_awvalid[b]),
      .awready (axi_awready[b]),
      .awid    (axi_awid[b]),
      .awaddr  (axi_awaddr[b]),
      .awlen   (axi_awlen[b]),
      .awsize  (axi_awsize[b]),
      .awburst (axi_awburst[b]),
      .awcache (axi_awcache[b]),
      .awprot  (axi_awprot[b]),
      .wvalid  (axi_wvalid[b]),
      .wready  (axi_wready[b]),
      .wdata   (axi_wdata[b]),
      .wstrb   (axi_wstrb[b]),
      .wlast   (axi_wlast[b]),
      .bvalid  (axi_bvalid[b]),
      .bready  (axi_bready[b]),
      .bid     (axi_bid[b]),
      .bresp   (axi_bresp[b]),
      .arvalid (axi_arvalid[b]),
      .arready (axi_arready[b]),
      .arid    (axi_arid[b]),
      .araddr  (axi_araddr[b]),
      .arlen   (axi_arlen[b]),
      .arsize  (axi_arsize[b]),
      .arburst (axi_arburst[b]),
      .arcache (axi_arcache[b]),
      .arprot  (axi_arprot[b]),
      .rvalid  (axi_rvalid[b]),
      .rready  (axi_rready[b]),
      .rid     (axi_rid[b]),
      .rdata   (axi_rdata[b]),
      .rresp   (axi_rresp[b]),
      .rlast   (axi_rlast[b])
    );
  end

  // REGISTER ACCESS
  llc_tb_apb u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // TEST SEQUENCE
  initial begin
    llc_bench_tests::llc_bench_test program_run;
    core_reset_n = 1;
    apb_reset_n = 1;
    #0.01;
    program_run = new();
    program_run.run();
  end

  llc_tb_watchdog u_watchdog (
    .clk (clk)
  );

endmodule
