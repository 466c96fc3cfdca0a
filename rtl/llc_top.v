// Top level of the cache with its requester ports, crossbars, register file and eight banks.
module llc_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,

  input  wire         port0_req_valid,
  output wire         port0_req_ready,
  input  wire         port0_req_write,
  input  wire [39:0]  port0_req_addr,
  input  wire [3:0]   port0_req_partition,
  input  wire [5:0]   port0_req_id,
  input  wire [127:0] port0_req_data,
  input  wire [15:0]  port0_req_strobe,
  input  wire         port0_req_last,
  output wire         port0_rsp_valid,
  output wire [5:0]   port0_rsp_id,
  output wire [127:0] port0_rsp_data,
  output wire         port0_rsp_last,
  output wire         port0_rsp_write,
  output wire         port0_rsp_error,

  input  wire         port1_req_valid,
  output wire         port1_req_ready,
  input  wire         port1_req_write,
  input  wire [39:0]  port1_req_addr,
  input  wire [3:0]   port1_req_partition,
  input  wire [5:0]   port1_req_id,
  input  wire [127:0] port1_req_data,
  input  wire [15:0]  port1_req_strobe,
  input  wire         port1_req_last,
  output wire         port1_rsp_valid,
  output wire [5:0]   port1_rsp_id,
  output wire [127:0] port1_rsp_data,
  output wire         port1_rsp_last,
  output wire         port1_rsp_write,
  output wire         port1_rsp_error,

  input  wire         port2_req_valid,
  output wire         port2_req_ready,
  input  wire         port2_req_write,
  input  wire [39:0]  port2_req_addr,
  input  wire [3:0]   port2_req_partition,
  input  wire [5:0]   port2_req_id,
  input  wire [127:0] port2_req_data,
  input  wire [15:0]  port2_req_strobe,
  input  wire         port2_req_last,
  output wire         port2_rsp_valid,
  output wire [5:0]   port2_rsp_id,
  output wire [127:0] port2_rsp_data,
  output wire         port2_rsp_last,
  output wire         port2_rsp_write,
  output wire         port2_rsp_error,

  input  wire         port3_req_valid,
  output wire         port3_req_ready,
  input  wire         port3_req_write,
  input  wire [39:0]  port3_req_addr,
  input  wire [3:0]   port3_req_partition,
  input  wire [5:0]   port3_req_id,
  input  wire [127:0] port3_req_data,
  input  wire [15:0]  port3_req_strobe,
  input  wire         port3_req_last,
  output wire         port3_rsp_valid,
  output wire [5:0]   port3_rsp_id,
  output wire [127:0] port3_rsp_data,
  output wire         port3_rsp_last,
  output wire         port3_rsp_write,
  output wire         port3_rsp_error,

  output wire         axi0_awvalid,
  input  wire         axi0_awready,
  output wire [3:0]   axi0_awid,
  output wire [39:0]  axi0_awaddr,
  output wire [7:0]   axi0_awlen,
  output wire [2:0]   axi0_awsize,
  output wire [1:0]   axi0_awburst,
  output wire [3:0]   axi0_awcache,
  output wire [2:0]   axi0_awprot,
  output wire         axi0_wvalid,
  input  wire         axi0_wready,
  output wire [127:0] axi0_wdata,
  output wire [15:0]  axi0_wstrb,
  output wire         axi0_wlast,
  input  wire         axi0_bvalid,
  output wire         axi0_bready,
  input  wire [3:0]   axi0_bid,
  input  wire [1:0]   axi0_bresp,
  output wire         axi0_arvalid,
  input  wire         axi0_arready,
  output wire [3:0]   axi0_arid,
  output wire [39:0]  axi0_araddr,
  output wire [7:0]   axi0_arlen,
  output wire [2:0]   axi0_arsize,
  output wire [1:0]   axi0_arburst,
  output wire [3:0]   axi0_arcache,
  output wire [2:0]   axi0_arprot,
  input  wire         axi0_rvalid,
  output wire         axi0_rready,
  input  wire [3:0]   axi0_rid,
  input  wire [127:0] axi0_rdata,
  input  wire [1:0]   axi0_rresp,
  input  wire         axi0_rlast,

  output wire         axi1_awvalid,
  input  wire         axi1_awready,
  output wire [3:0]   axi1_awid,
  output wire [39:0]  axi1_awaddr,
  output wire [7:0]   axi1_awlen,
  output wire [2:0]   axi1_awsize,
  output wire [1:0]   axi1_awburst,
  output wire [3:0]   axi1_awcache,
  output wire [2:0]   axi1_awprot,
  output wire         axi1_wvalid,
  input  wire         axi1_wready,
  output wire [127:0] axi1_wdata,
  output wire [15:0]  axi1_wstrb,
  output wire         axi1_wlast,
  input  wire         axi1_bvalid,
  output wire         axi1_bready,
  input  wire [3:0]   axi1_bid,
  input  wire [1:0]   axi1_bresp,
  output wire         axi1_arvalid,
  input  wire         axi1_arready,
  output wire [3:0]   axi1_arid,
  output wire [39:0]  axi1_araddr,
  output wire [7:0]   axi1_arlen,
  output wire [2:0]   axi1_arsize,
  output wire [1:0]   axi1_arburst,
  output wire [3:0]   axi1_arcache,
  output wire [2:0]   axi1_arprot,
  input  wire         axi1_rvalid,
  output wire         axi1_rready,
  input  wire [3:0]   axi1_rid,
  input  wire [127:0] axi1_rdata,
  input  wire [1:0]   axi1_rresp,
  input  wire         axi1_rlast,

  output wire         axi2_awvalid,
  input  wire         axi2_awready,
  output wire [3:0]   axi2_awid,
  output wire [39:0]  axi2_awaddr,
  output wire [7:0]   axi2_awlen,
  output wire [2:0]   axi2_awsize,
  output wire [1:0]   axi2_awburst,
  output wire [3:0]   axi2_awcache,
  output wire [2:0]   axi2_awprot,
  output wire         axi2_wvalid,
  input  wire         axi2_wready,
  output wire [127:0] axi2_wdata,
  output wire [15:0]  axi2_wstrb,
  output wire         axi2_wlast,
  input  wire         axi2_bvalid,
  output wire         axi2_bready,
  input  wire [3:0]   axi2_bid,
  input  wire [1:0]   axi2_bresp,
  output wire         axi2_arvalid,
  input  wire         axi2_arready,
  output wire [3:0]   axi2_arid,
  output wire [39:0]  axi2_araddr,
  output wire [7:0]   axi2_arlen,
  output wire [2:0]   axi2_arsize,
  output wire [1:0]   axi2_arburst,
  output wire [3:0]   axi2_arcache,
  output wire [2:0]   axi2_arprot,
  input  wire         axi2_rvalid,
  output wire         axi2_rready,
  input  wire [3:0]   axi2_rid,
  input  wire [127:0] axi2_rdata,
  input  wire [1:0]   axi2_rresp,
  input  wire         axi2_rlast,

  output wire         axi3_awvalid,
  input  wire         axi3_awready,
  output wire [3:0]   axi3_awid,
  output wire [39:0]  axi3_awaddr,
  output wire [7:0]   axi3_awlen,
  output wire [2:0]   axi3_awsize,
  output wire [1:0]   axi3_awburst,
  output wire [3:0]   axi3_awcache,
  output wire [2:0]   axi3_awprot,
  output wire         axi3_wvalid,
  input  wire         axi3_wready,
  output wire [127:0] axi3_wdata,
  output wire [15:0]  axi3_wstrb,
  output wire         axi3_wlast,
  input  wire         axi3_bvalid,
  output wire         axi3_bready,
  input  wire [3:0]   axi3_bid,
  input  wire [1:0]   axi3_bresp,
  output wire         axi3_arvalid,
  input  wire         axi3_arready,
  output wire [3:0]   axi3_arid,
  output wire [39:0]  axi3_araddr,
  output wire [7:0]   axi3_arlen,
  output wire [2:0]   axi3_arsize,
  output wire [1:0]   axi3_arburst,
  output wire [3:0]   axi3_arcache,
  output wire [2:0]   axi3_arprot,
  input  wire         axi3_rvalid,
  output wire         axi3_rready,
  input  wire [3:0]   axi3_rid,
  input  wire [127:0] axi3_rdata,
  input  wire [1:0]   axi3_rresp,
  input  wire         axi3_rlast,

  output wire         axi4_awvalid,
  input  wire         axi4_awready,
  output wire [3:0]   axi4_awid,
  output wire [39:0]  axi4_awaddr,
  output wire [7:0]   axi4_awlen,
  output wire [2:0]   axi4_awsize,
  output wire [1:0]   axi4_awburst,
  output wire [3:0]   axi4_awcache,
  output wire [2:0]   axi4_awprot,
  output wire         axi4_wvalid,
  input  wire         axi4_wready,
  output wire [127:0] axi4_wdata,
  output wire [15:0]  axi4_wstrb,
  output wire         axi4_wlast,
  input  wire         axi4_bvalid,
  output wire         axi4_bready,
  input  wire [3:0]   axi4_bid,
  input  wire [1:0]   axi4_bresp,
  output wire         axi4_arvalid,
  input  wire         axi4_arready,
  output wire [3:0]   axi4_arid,
  output wire [39:0]  axi4_araddr,
  output wire [7:0]   axi4_arlen,
  output wire [2:0]   axi4_arsize,
  output wire [1:0]   axi4_arburst,
  output wire [3:0]   axi4_arcache,
  output wire [2:0]   axi4_arprot,
  input  wire         axi4_rvalid,
  output wire         axi4_rready,
  input  wire [3:0]   axi4_rid,
  input  wire [127:0] axi4_rdata,
  input  wire [1:0]   axi4_rresp,
  input  wire         axi4_rlast,

  output wire         axi5_awvalid,
  input  wire         axi5_awready,
  output wire [3:0]   axi5_awid,
  output wire [39:0]  axi5_awaddr,
  output wire [7:0]   axi5_awlen,
  output wire [2:0]   axi5_awsize,
  output wire [1:0]   axi5_awburst,
  output wire [3:0]   axi5_awcache,
  output wire [2:0]   axi5_awprot,
  output wire         axi5_wvalid,
  input  wire         axi5_wready,
  output wire [127:0] axi5_wdata,
  output wire [15:0]  axi5_wstrb,
  output wire         axi5_wlast,
  input  wire         axi5_bvalid,
  output wire         axi5_bready,
  input  wire [3:0]   axi5_bid,
  input  wire [1:0]   axi5_bresp,
  output wire         axi5_arvalid,
  input  wire         axi5_arready,
  output wire [3:0]   axi5_arid,
  output wire [39:0]  axi5_araddr,
  output wire [7:0]   axi5_arlen,
  output wire [2:0]   axi5_arsize,
  output wire [1:0]   axi5_arburst,
  output wire [3:0]   axi5_arcache,
  output wire [2:0]   axi5_arprot,
  input  wire         axi5_rvalid,
  output wire         axi5_rready,
  input  wire [3:0]   axi5_rid,
  input  wire [127:0] axi5_rdata,
  input  wire [1:0]   axi5_rresp,
  input  wire         axi5_rlast,

  output wire         axi6_awvalid,
  input  wire         axi6_awready,
  output wire [3:0]   axi6_awid,
  output wire [39:0]  axi6_awaddr,
  output wire [7:0]   axi6_awlen,
  output wire [2:0]   axi6_awsize,
  output wire [1:0]   axi6_awburst,
  output wire [3:0]   axi6_awcache,
  output wire [2:0]   axi6_awprot,
  output wire         axi6_wvalid,
  input  wire         axi6_wready,
  output wire [127:0] axi6_wdata,
  output wire [15:0]  axi6_wstrb,
  output wire         axi6_wlast,
  input  wire         axi6_bvalid,
  output wire         axi6_bready,
  input  wire [3:0]   axi6_bid,
  input  wire [1:0]   axi6_bresp,
  output wire         axi6_arvalid,
  input  wire         axi6_arready,
  output wire [3:0]   axi6_arid,
  output wire [39:0]  axi6_araddr,
  output wire [7:0]   axi6_arlen,
  output wire [2:0]   axi6_arsize,
  output wire [1:0]   axi6_arburst,
  output wire [3:0]   axi6_arcache,
  output wire [2:0]   axi6_arprot,
  input  wire         axi6_rvalid,
  output wire         axi6_rready,
  input  wire [3:0]   axi6_rid,
  input  wire [127:0] axi6_rdata,
  input  wire [1:0]   axi6_rresp,
  input  wire         axi6_rlast,

  output wire         axi7_awvalid,
  input  wire         axi7_awready,
  output wire [3:0]   axi7_awid,
  output wire [39:0]  axi7_awaddr,
  output wire [7:0]   axi7_awlen,
  output wire [2:0]   axi7_awsize,
  output wire [1:0]   axi7_awburst,
  output wire [3:0]   axi7_awcache,
  output wire [2:0]   axi7_awprot,
  output wire         axi7_wvalid,
  input  wire         axi7_wready,
  output wire [127:0] axi7_wdata,
  output wire [15:0]  axi7_wstrb,
  output wire         axi7_wlast,
  input  wire         axi7_bvalid,
  output wire         axi7_bready,
  input  wire [3:0]   axi7_bid,
  input  wire [1:0]   axi7_bresp,
  output wire         axi7_arvalid,
  input  wire         axi7_arready,
  output wire [3:0]   axi7_arid,
  output wire [39:0]  axi7_araddr,
  output wire [7:0]   axi7_arlen,
  output wire [2:0]   axi7_arsize,
  output wire [1:0]   axi7_arburst,
  output wire [3:0]   axi7_arcache,
  output wire [2:0]   axi7_arprot,
  input  wire         axi7_rvalid,
  output wire         axi7_rready,
  input  wire [3:0]   axi7_rid,
  input  wire [127:0] axi7_rdata,
  input  wire [1:0]   axi7_rresp,
  input  wire         axi7_rlast,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);
  localparam [3:0] AXI_ID = 4'd0;
  localparam [7:0] AXI_LEN = 8'd3;         // four beats
  localparam [2:0] AXI_SIZE = 3'd4;        // 16 bytes
  localparam [1:0] AXI_BURST = 2'd1;       // INCR
  localparam [3:0] AXI_CACHE = 4'b0011;
  localparam [2:0] AXI_PROT = 3'd0;

  // RESETS
  // Each synchronizer has a second output that only forces the port handshakes low. It keeps the reset tree
  // of the registers off the path to the ports. The AXI4 ports on the east edge get a third flop of their own,
  // because one flop cannot reach both edges of the die within a cycle.
  wire core_reset_n;
  wire core_port_reset_n;
  wire core_east_reset_n;
  wire apb_reset_n;
  wire apb_port_reset_n;

  llc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .sync_reset_n     (core_reset_n),
    .port_reset_n     (core_port_reset_n),
    .far_port_reset_n (core_east_reset_n)
  );

  llc_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (apb_rst_n),
    .scan_mode     (scan_mode),
    .sync_reset_n     (apb_reset_n),
    .port_reset_n     (apb_port_reset_n),
    .far_port_reset_n ()
  );

  // Copies of the core reset beside each bank's rst_n pin and in the middle of the east strip, for the AXI4
  // slices. Banks and slices leave reset one edge after the spine, together with the port gates.
  wire [7:0] bank_reset_n;
  wire       slice_reset_n;

  llc_reset_copy u_core_reset_sync_bank0 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[0])
  );

  llc_reset_copy u_core_reset_sync_bank1 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[1])
  );

  llc_reset_copy u_core_reset_sync_bank2 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[2])
  );

  llc_reset_copy u_core_reset_sync_bank3 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[3])
  );

  llc_reset_copy u_core_reset_sync_bank4 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[4])
  );

  llc_reset_copy u_core_reset_sync_bank5 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[5])
  );

  llc_reset_copy u_core_reset_sync_bank6 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[6])
  );

  llc_reset_copy u_core_reset_sync_bank7 (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (bank_reset_n[7])
  );

  llc_reset_copy u_core_reset_sync_slices (
    .clk           (clk),
    .sync_reset_n  (core_reset_n),
    .copy_reset_n  (slice_reset_n)
  );

  // REGISTER FILE AND TABLE COPY
  wire [431:0] apb_table;
  wire         table_written;
  wire         copy_pending;
  wire [7:0]   error_set;
  wire [431:0] core_table;
  wire         table_ready;
  wire [7:0]   bank_wb_error;

  llc_apb_regs u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_reset_n),
    .port_rst_n    (apb_port_reset_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .config_table  (apb_table),
    .table_written (table_written),
    .copy_pending  (copy_pending),
    .error_set     (error_set)
  );

  llc_config_sync u_config_sync (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_reset_n),
    .apb_table     (apb_table),
    .table_written (table_written),
    .copy_pending  (copy_pending),
    .error_set     (error_set),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .core_table    (core_table),
    .table_ready   (table_ready),
    .wb_error      (bank_wb_error)
  );

  // REQUESTER PORTS
  wire [31:0]  head_valid;
  wire [31:0]  head_write;
  wire [31:0]  head_last;
  wire [991:0] head_line;
  wire [127:0] head_partition;
  wire [191:0] head_id;
  wire [511:0] beat_data;
  wire [63:0]  beat_strobe;
  wire [31:0]  head_taken;
  wire         banks_ready;
  wire [3:0]   next_rsp_valid;
  wire [23:0]  next_rsp_id;
  wire [511:0] next_rsp_data;
  wire [3:0]   next_rsp_last;
  wire [3:0]   next_rsp_write;
  wire [3:0]   next_rsp_error;

  llc_port_stage u_port0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .scan_en        (scan_en),
    .table_ready    (table_ready),
    .banks_ready    (banks_ready),
    .req_valid      (port0_req_valid),
    .req_ready      (port0_req_ready),
    .req_write      (port0_req_write),
    .req_line       (port0_req_addr[39:6]),
    .req_partition  (port0_req_partition),
    .req_id         (port0_req_id),
    .req_data       (port0_req_data),
    .req_strobe     (port0_req_strobe),
    .req_last       (port0_req_last),
    .head_valid     (head_valid[7:0]),
    .head_write     (head_write[7:0]),
    .head_last      (head_last[7:0]),
    .head_line      (head_line[247:0]),
    .head_partition (head_partition[31:0]),
    .head_id        (head_id[47:0]),
    .beat_data      (beat_data[127:0]),
    .beat_strobe    (beat_strobe[15:0]),
    .head_taken     (head_taken[7:0]),
    .next_rsp_valid (next_rsp_valid[0]),
    .next_rsp_id    (next_rsp_id[5:0]),
    .next_rsp_data  (next_rsp_data[127:0]),
    .next_rsp_last  (next_rsp_last[0]),
    .next_rsp_write (next_rsp_write[0]),
    .next_rsp_error (next_rsp_error[0]),
    .rsp_valid      (port0_rsp_valid),
    .rsp_id         (port0_rsp_id),
    .rsp_data       (port0_rsp_data),
    .rsp_last       (port0_rsp_last),
    .rsp_write      (port0_rsp_write),
    .rsp_error      (port0_rsp_error)
  );

  llc_port_stage u_port1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .scan_en        (scan_en),
    .table_ready    (table_ready),
    .banks_ready    (banks_ready),
    .req_valid      (port1_req_valid),
    .req_ready      (port1_req_ready),
    .req_write      (port1_req_write),
    .req_line       (port1_req_addr[39:6]),
    .req_partition  (port1_req_partition),
    .req_id         (port1_req_id),
    .req_data       (port1_req_data),
    .req_strobe     (port1_req_strobe),
    .req_last       (port1_req_last),
    .head_valid     (head_valid[15:8]),
    .head_write     (head_write[15:8]),
    .head_last      (head_last[15:8]),
    .head_line      (head_line[495:248]),
    .head_partition (head_partition[63:32]),
    .head_id        (head_id[95:48]),
    .beat_data      (beat_data[255:128]),
    .beat_strobe    (beat_strobe[31:16]),
    .head_taken     (head_taken[15:8]),
    .next_rsp_valid (next_rsp_valid[1]),
    .next_rsp_id    (next_rsp_id[11:6]),
    .next_rsp_data  (next_rsp_data[255:128]),
    .next_rsp_last  (next_rsp_last[1]),
    .next_rsp_write (next_rsp_write[1]),
    .next_rsp_error (next_rsp_error[1]),
    .rsp_valid      (port1_rsp_valid),
    .rsp_id         (port1_rsp_id),
    .rsp_data       (port1_rsp_data),
    .rsp_last       (port1_rsp_last),
    .rsp_write      (port1_rsp_write),
    .rsp_error      (port1_rsp_error)
  );

  llc_port_stage u_port2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .scan_en        (scan_en),
    .table_ready    (table_ready),
    .banks_ready    (banks_ready),
    .req_valid      (port2_req_valid),
    .req_ready      (port2_req_ready),
    .req_write      (port2_req_write),
    .req_line       (port2_req_addr[39:6]),
    .req_partition  (port2_req_partition),
    .req_id         (port2_req_id),
    .req_data       (port2_req_data),
    .req_strobe     (port2_req_strobe),
    .req_last       (port2_req_last),
    .head_valid     (head_valid[23:16]),
    .head_write     (head_write[23:16]),
    .head_last      (head_last[23:16]),
    .head_line      (head_line[743:496]),
    .head_partition (head_partition[95:64]),
    .head_id        (head_id[143:96]),
    .beat_data      (beat_data[383:256]),
    .beat_strobe    (beat_strobe[47:32]),
    .head_taken     (head_taken[23:16]),
    .next_rsp_valid (next_rsp_valid[2]),
    .next_rsp_id    (next_rsp_id[17:12]),
    .next_rsp_data  (next_rsp_data[383:256]),
    .next_rsp_last  (next_rsp_last[2]),
    .next_rsp_write (next_rsp_write[2]),
    .next_rsp_error (next_rsp_error[2]),
    .rsp_valid      (port2_rsp_valid),
    .rsp_id         (port2_rsp_id),
    .rsp_data       (port2_rsp_data),
    .rsp_last       (port2_rsp_last),
    .rsp_write      (port2_rsp_write),
    .rsp_error      (port2_rsp_error)
  );

  llc_port_stage u_port3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .scan_en        (scan_en),
    .table_ready    (table_ready),
    .banks_ready    (banks_ready),
    .req_valid      (port3_req_valid),
    .req_ready      (port3_req_ready),
    .req_write      (port3_req_write),
    .req_line       (port3_req_addr[39:6]),
    .req_partition  (port3_req_partition),
    .req_id         (port3_req_id),
    .req_data       (port3_req_data),
    .req_strobe     (port3_req_strobe),
    .req_last       (port3_req_last),
    .head_valid     (head_valid[31:24]),
    .head_write     (head_write[31:24]),
    .head_last      (head_last[31:24]),
    .head_line      (head_line[991:744]),
    .head_partition (head_partition[127:96]),
    .head_id        (head_id[191:144]),
    .beat_data      (beat_data[511:384]),
    .beat_strobe    (beat_strobe[63:48]),
    .head_taken     (head_taken[31:24]),
    .next_rsp_valid (next_rsp_valid[3]),
    .next_rsp_id    (next_rsp_id[23:18]),
    .next_rsp_data  (next_rsp_data[511:384]),
    .next_rsp_last  (next_rsp_last[3]),
    .next_rsp_write (next_rsp_write[3]),
    .next_rsp_error (next_rsp_error[3]),
    .rsp_valid      (port3_rsp_valid),
    .rsp_id         (port3_rsp_id),
    .rsp_data       (port3_rsp_data),
    .rsp_last       (port3_rsp_last),
    .rsp_write      (port3_rsp_write),
    .rsp_error      (port3_rsp_error)
  );
  // REQUEST CROSSBAR
  wire [7:0]    bank_req_valid;
  wire [7:0]    bank_req_write;
  wire [7:0]    bank_req_last;
  wire [15:0]   bank_req_port;
  wire [47:0]   bank_req_id;
  wire [31:0]   bank_req_partition;
  wire [247:0]  bank_req_addr;
  wire [127:0]  bank_req_way_mask;
  wire [87:0]   bank_req_quota;
  wire [1023:0] bank_req_data;
  wire [127:0]  bank_req_strobe;
  wire [7:0]    bank_req_credit;

  llc_req_xbar u_req_xbar (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .config_table   (core_table),
    .head_valid     (head_valid),
    .head_write     (head_write),
    .head_last      (head_last),
    .head_line      (head_line),
    .head_partition (head_partition),
    .head_id        (head_id),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .head_taken     (head_taken),
    .banks_ready    (banks_ready),
    .bank_credit    (bank_req_credit),
    .bank_valid     (bank_req_valid),
    .bank_write     (bank_req_write),
    .bank_last      (bank_req_last),
    .bank_port      (bank_req_port),
    .bank_id        (bank_req_id),
    .bank_partition (bank_req_partition),
    .bank_addr      (bank_req_addr),
    .bank_way_mask  (bank_req_way_mask),
    .bank_quota     (bank_req_quota),
    .bank_data      (bank_req_data),
    .bank_strobe    (bank_req_strobe)
  );

  // RESPONSE CROSSBAR
  wire [15:0]   bank_offer_valid;
  wire [31:0]   bank_offer_port;
  wire [15:0]   bank_offer_single;
  wire [7:0]    bank_offer_older;
  wire [7:0]    bank_grant_valid;
  wire [7:0]    bank_grant_slot;
  wire [7:0]    bank_rsp_valid;
  wire [47:0]   bank_rsp_id;
  wire [1023:0] bank_rsp_data;
  wire [7:0]    bank_rsp_last;
  wire [7:0]    bank_rsp_write;
  wire [7:0]    bank_rsp_error;

  llc_rsp_xbar u_rsp_xbar (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .offer_valid    (bank_offer_valid),
    .offer_port     (bank_offer_port),
    .offer_single   (bank_offer_single),
    .offer_older    (bank_offer_older),
    .grant_valid    (bank_grant_valid),
    .grant_slot     (bank_grant_slot),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_id    (bank_rsp_id),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_last  (bank_rsp_last),
    .bank_rsp_write (bank_rsp_write),
    .bank_rsp_error (bank_rsp_error),
    .next_rsp_valid (next_rsp_valid),
    .next_rsp_id    (next_rsp_id),
    .next_rsp_data  (next_rsp_data),
    .next_rsp_last  (next_rsp_last),
    .next_rsp_write (next_rsp_write),
    .next_rsp_error (next_rsp_error)
  );

  // BANKS
  wire [7:0]    bank_awvalid;
  wire [7:0]    bank_awready;
  wire [271:0]  bank_awline;
  wire [7:0]    bank_wvalid;
  wire [7:0]    bank_wready;
  wire [1023:0] bank_wdata;
  wire [127:0]  bank_wstrb;
  wire [7:0]    bank_wlast;
  wire [7:0]    bank_bvalid;
  wire [7:0]    bank_bready;
  wire [31:0]   bank_bid;
  wire [15:0]   bank_bresp;
  wire [7:0]    bank_arvalid;
  wire [7:0]    bank_arready;
  wire [271:0]  bank_arline;
  wire [7:0]    bank_rvalid;
  wire [7:0]    bank_rready;
  wire [31:0]   bank_rid;
  wire [1023:0] bank_rdata;
  wire [15:0]   bank_rresp;
  wire [7:0]    bank_rlast;

  // The banks drive the fixed AXI4 attributes and the line offset too. The top drives those as constants at
  // its ports and leaves the bank pins open, so no slice carries them.
  wire [63:0]   unused_bank_scan_out;
  wire [15:0]   unused_bank_rsp_port;
  wire [31:0]   unused_bank_awid;
  wire [47:0]   unused_bank_awoffset;
  wire [63:0]   unused_bank_awlen;
  wire [23:0]   unused_bank_awsize;
  wire [15:0]   unused_bank_awburst;
  wire [31:0]   unused_bank_awcache;
  wire [23:0]   unused_bank_awprot;
  wire [31:0]   unused_bank_arid;
  wire [47:0]   unused_bank_aroffset;
  wire [63:0]   unused_bank_arlen;
  wire [23:0]   unused_bank_arsize;
  wire [15:0]   unused_bank_arburst;
  wire [31:0]   unused_bank_arcache;
  wire [23:0]   unused_bank_arprot;

  llc_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_reset_n[0]),
    .bank_index       (3'd0),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[7:0]),

    .req_valid        (bank_req_valid[0]),
    .req_write        (bank_req_write[0]),
    .req_last         (bank_req_last[0]),
    .req_port         (bank_req_port[1:0]),
    .req_id           (bank_req_id[5:0]),
    .req_partition    (bank_req_partition[3:0]),
    .req_addr         (bank_req_addr[30:0]),
    .req_way_mask     (bank_req_way_mask[15:0]),
    .req_quota        (bank_req_quota[10:0]),
    .req_data         (bank_req_data[127:0]),
    .req_strobe       (bank_req_strobe[15:0]),
    .req_credit       (bank_req_credit[0]),

    .rsp_offer_valid  (bank_offer_valid[1:0]),
    .rsp_offer_port   (bank_offer_port[3:0]),
    .rsp_offer_single (bank_offer_single[1:0]),
    .rsp_offer_older  (bank_offer_older[0]),
    .rsp_grant_valid  (bank_grant_valid[0]),
    .rsp_grant_slot   (bank_grant_slot[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_port         (unused_bank_rsp_port[1:0]),
    .rsp_id           (bank_rsp_id[5:0]),
    .rsp_data         (bank_rsp_data[127:0]),
    .rsp_last         (bank_rsp_last[0]),
    .rsp_write        (bank_rsp_write[0]),
    .rsp_error        (bank_rsp_error[0]),
    .wb_error         (bank_wb_error[0]),

    .axi_awvalid      (bank_awvalid[0]),
    .axi_awready      (bank_awready[0]),
    .axi_awid         (unused_bank_awid[3:0]),
    .axi_awaddr       ({bank_awline[33:0], unused_bank_awoffset[5:0]}),
    .axi_awlen        (unused_bank_awlen[7:0]),
    .axi_awsize       (unused_bank_awsize[2:0]),
    .axi_awburst      (unused_bank_awburst[1:0]),
    .axi_awcache      (unused_bank_awcache[3:0]),
    .axi_awprot       (unused_bank_awprot[2:0]),
    .axi_wvalid       (bank_wvalid[0]),
    .axi_wready       (bank_wready[0]),
    .axi_wdata        (bank_wdata[127:0]),
    .axi_wstrb        (bank_wstrb[15:0]),
    .axi_wlast        (bank_wlast[0]),
    .axi_bvalid       (bank_bvalid[0]),
    .axi_bready       (bank_bready[0]),
    .axi_bid          (bank_bid[3:0]),
    .axi_bresp        (bank_bresp[1:0]),
    .axi_arvalid      (bank_arvalid[0]),
    .axi_arready      (bank_arready[0]),
    .axi_arid         (unused_bank_arid[3:0]),
    .axi_araddr       ({bank_arline[33:0], unused_bank_aroffset[5:0]}),
    .axi_arlen        (unused_bank_arlen[7:0]),
    .axi_arsize       (unused_bank_arsize[2:0]),
    .axi_arburst      (unused_bank_arburst[1:0]),
    .axi_arcache      (unused_bank_arcache[3:0]),
    .axi_arprot       (unused_bank_arprot[2:0]),
    .axi_rvalid       (bank_rvalid[0]),
    .axi_rready       (bank_rready[0]),
    .axi_rid          (bank_rid[3:0]),
    .axi_rdata        (bank_rdata[127:0]),
    .axi_rresp        (bank_rresp[1:0]),
    .axi_rlast        (bank_rlast[0])
  );

  llc_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_reset_n[1]),
    .bank_index       (3'd1),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[15:8]),

    .req_valid        (bank_req_valid[1]),
    .req_write        (bank_req_write[1]),
    .req_last         (bank_req_last[1]),
    .req_port         (bank_req_port[3:2]),
    .req_id           (bank_req_id[11:6]),
    .req_partition    (bank_req_partition[7:4]),
    .req_addr         (bank_req_addr[61:31]),
    .req_way_mask     (bank_req_way_mask[31:16]),
    .req_quota        (bank_req_quota[21:11]),
    .req_data         (bank_req_data[255:128]),
    .req_strobe       (bank_req_strobe[31:16]),
    .req_credit       (bank_req_credit[1]),

    .rsp_offer_valid  (bank_offer_valid[3:2]),
    .rsp_offer_port   (bank_offer_port[7:4]),
    .rsp_offer_single (bank_offer_single[3:2]),
    .rsp_offer_older  (bank_offer_older[1]),
    .rsp_grant_valid  (bank_grant_valid[1]),
    .rsp_grant_slot   (bank_grant_slot[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_port         (unused_bank_rsp_port[3:2]),
    .rsp_id           (bank_rsp_id[11:6]),
    .rsp_data         (bank_rsp_data[255:128]),
    .rsp_last         (bank_rsp_last[1]),
    .rsp_write        (bank_rsp_write[1]),
    .rsp_error        (bank_rsp_error[1]),
    .wb_error         (bank_wb_error[1]),

    .axi_awvalid      (bank_awvalid[1]),
    .axi_awready      (bank_awready[1]),
    .axi_awid         (unused_bank_awid[7:4]),
    .axi_awaddr       ({bank_awline[67:34], unused_bank_awoffset[11:6]}),
    .axi_awlen        (unused_bank_awlen[15:8]),
    .axi_awsize       (unused_bank_awsize[5:3]),
    .axi_awburst      (unused_bank_awburst[3:2]),
    .axi_awcache      (unused_bank_awcache[7:4]),
    .axi_awprot       (unused_bank_awprot[5:3]),
    .axi_wvalid       (bank_wvalid[1]),
    .axi_wready       (bank_wready[1]),
    .axi_wdata        (bank_wdata[255:128]),
    .axi_wstrb        (bank_wstrb[31:16]),
    .axi_wlast        (bank_wlast[1]),
    .axi_bvalid       (bank_bvalid[1]),
    .axi_bready       (bank_bready[1]),
    .axi_bid          (bank_bid[7:4]),
    .axi_bresp        (bank_bresp[3:2]),
    .axi_arvalid      (bank_arvalid[1]),
    .axi_arready      (bank_arready[1]),
    .axi_arid         (unused_bank_arid[7:4]),
    .axi_araddr       ({bank_arline[67:34], unused_bank_aroffset[11:6]}),
    .axi_arlen        (unused_bank_arlen[15:8]),
    .axi_arsize       (unused_bank_arsize[5:3]),
    .axi_arburst      (unused_bank_arburst[3:2]),
    .axi_arcache      (unused_bank_arcache[7:4]),
    .axi_arprot       (unused_bank_arprot[5:3]),
    .axi_rvalid       (bank_rvalid[1]),
    .axi_rready       (bank_rready[1]),
    .axi_rid          (bank_rid[7:4]),
    .axi_rdata        (bank_rdata[255:128]),
    .axi_rresp        (bank_rresp[3:2]),
    .axi_rlast        (bank_rlast[1])
  );

  llc_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_reset_n[2]),
    .bank_index       (3'd2),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[23:16]),

    .req_valid        (bank_req_valid[2]),
    .req_write        (bank_req_write[2]),
    .req_last         (bank_req_last[2]),
    .req_port         (bank_req_port[5:4]),
    .req_id           (bank_req_id[17:12]),
    .req_partition    (bank_req_partition[11:8]),
    .req_addr         (bank_req_addr[92:62]),
    .req_way_mask     (bank_req_way_mask[47:32]),
    .req_quota        (bank_req_quota[32:22]),
    .req_data         (bank_req_data[383:256]),
    .req_strobe       (bank_req_strobe[47:32]),
    .req_credit       (bank_req_credit[2]),

    .rsp_offer_valid  (bank_offer_valid[5:4]),
    .rsp_offer_port   (bank_offer_port[11:8]),
    .rsp_offer_single (bank_offer_single[5:4]),
    .rsp_offer_older  (bank_offer_older[2]),
    .rsp_grant_valid  (bank_grant_valid[2]),
    .rsp_grant_slot   (bank_grant_slot[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_port         (unused_bank_rsp_port[5:4]),
    .rsp_id           (bank_rsp_id[17:12]),
    .rsp_data         (bank_rsp_data[383:256]),
    .rsp_last         (bank_rsp_last[2]),
    .rsp_write        (bank_rsp_write[2]),
    .rsp_error        (bank_rsp_error[2]),
    .wb_error         (bank_wb_error[2]),

    .axi_awvalid      (bank_awvalid[2]),
    .axi_awready      (bank_awready[2]),
    .axi_awid         (unused_bank_awid[11:8]),
    .axi_awaddr       ({bank_awline[101:68], unused_bank_awoffset[17:12]}),
    .axi_awlen        (unused_bank_awlen[23:16]),
    .axi_awsize       (unused_bank_awsize[8:6]),
    .axi_awburst      (unused_bank_awburst[5:4]),
    .axi_awcache      (unused_bank_awcache[11:8]),
    .axi_awprot       (unused_bank_awprot[8:6]),
    .axi_wvalid       (bank_wvalid[2]),
    .axi_wready       (bank_wready[2]),
    .axi_wdata        (bank_wdata[383:256]),
    .axi_wstrb        (bank_wstrb[47:32]),
    .axi_wlast        (bank_wlast[2]),
    .axi_bvalid       (bank_bvalid[2]),
    .axi_bready       (bank_bready[2]),
    .axi_bid          (bank_bid[11:8]),
    .axi_bresp        (bank_bresp[5:4]),
    .axi_arvalid      (bank_arvalid[2]),
    .axi_arready      (bank_arready[2]),
    .axi_arid         (unused_bank_arid[11:8]),
    .axi_araddr       ({bank_arline[101:68], unused_bank_aroffset[17:12]}),
    .axi_arlen        (unused_bank_arlen[23:16]),
    .axi_arsize       (unused_bank_arsize[8:6]),
    .axi_arburst      (unused_bank_arburst[5:4]),
    .axi_arcache      (unused_bank_arcache[11:8]),
    .axi_arprot       (unused_bank_arprot[8:6]),
    .axi_rvalid       (bank_rvalid[2]),
    .axi_rready       (bank_rready[2]),
    .axi_rid          (bank_rid[11:8]),
    .axi_rdata        (bank_rdata[383:256]),
    .axi_rresp        (bank_rresp[5:4]),
    .axi_rlast        (bank_rlast[2])
  );

  llc_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_reset_n[3]),
    .bank_index       (3'd3),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[31:24]),

    .req_valid        (bank_req_valid[3]),
    .req_write        (bank_req_write[3]),
    .req_last         (bank_req_last[3]),
    .req_port         (bank_req_port[7:6]),
    .req_id           (bank_req_id[23:18]),
    .req_partition    (bank_req_partition[15:12]),
    .req_addr         (bank_req_addr[123:93]),
    .req_way_mask     (bank_req_way_mask[63:48]),
    .req_quota        (bank_req_quota[43:33]),
    .req_data         (bank_req_data[511:384]),
    .req_strobe       (bank_req_strobe[63:48]),
    .req_credit       (bank_req_credit[3]),

    .rsp_offer_valid  (bank_offer_valid[7:6]),
    .rsp_offer_port   (bank_offer_port[15:12]),
    .rsp_offer_single (bank_offer_single[7:6]),
    .rsp_offer_older  (bank_offer_older[3]),
    .rsp_grant_valid  (bank_grant_valid[3]),
    .rsp_grant_slot   (bank_grant_slot[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_port         (unused_bank_rsp_port[7:6]),
    .rsp_id           (bank_rsp_id[23:18]),
    .rsp_data         (bank_rsp_data[511:384]),
    .rsp_last         (bank_rsp_last[3]),
    .rsp_write        (bank_rsp_write[3]),
    .rsp_error        (bank_rsp_error[3]),
    .wb_error         (bank_wb_error[3]),

    .axi_awvalid      (bank_awvalid[3]),
    .axi_awready      (bank_awready[3]),
    .axi_awid         (unused_bank_awid[15:12]),
    .axi_awaddr       ({bank_awline[135:102], unused_bank_awoffset[23:18]}),
    .axi_awlen        (unused_bank_awlen[31:24]),
    .axi_awsize       (unused_bank_awsize[11:9]),
    .axi_awburst      (unused_bank_awburst[7:6]),
    .axi_awcache      (unused_bank_awcache[15:12]),
    .axi_awprot       (unused_bank_awprot[11:9]),
    .axi_wvalid       (bank_wvalid[3]),
    .axi_wready       (bank_wready[3]),
    .axi_wdata        (bank_wdata[511:384]),
    .axi_wstrb        (bank_wstrb[63:48]),
    .axi_wlast        (bank_wlast[3]),
    .axi_bvalid       (bank_bvalid[3]),
    .axi_bready       (bank_bready[3]),
    .axi_bid          (bank_bid[15:12]),
    .axi_bresp        (bank_bresp[7:6]),
    .axi_arvalid      (bank_arvalid[3]),
    .axi_arready      (bank_arready[3]),
    .axi_arid         (unused_bank_arid[15:12]),
    .axi_araddr       ({bank_arline[135:102], unused_bank_aroffset[23:18]}),
    .axi_arlen        (unused_bank_arlen[31:24]),
    .axi_arsize       (unused_bank_arsize[11:9]),
    .axi_arburst      (unused_bank_arburst[7:6]),
    .axi_arcache      (unused_bank_arcache[15:12]),
    .axi_arprot       (unused_bank_arprot[11:9]),
    .axi_rvalid       (bank_rvalid[3]),
    .axi_rready       (bank_rready[3]),
    .axi_rid          (bank_rid[15:12]),
    .axi_rdata        (bank_rdata[511:384]),
    .axi_rresp        (bank_rresp[7:6]),
    .axi_rlast        (bank_rlast[3])
  );

  llc_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_reset_n[4]),
    .bank_index       (3'd4),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[39:32]),

    .req_valid        (bank_req_valid[4]),
    .req_write        (bank_req_write[4]),
    .req_last         (bank_req_last[4]),
    .req_port         (bank_req_port[9:8]),
    .req_id           (bank_req_id[29:24]),
    .req_partition    (bank_req_partition[19:16]),
    .req_addr         (bank_req_addr[154:124]),
    .req_way_mask     (bank_req_way_mask[79:64]),
    .req_quota        (bank_req_quota[54:44]),
    .req_data         (bank_req_data[639:512]),
    .req_strobe       (bank_req_strobe[79:64]),
    .req_credit       (bank_req_credit[4]),

    .rsp_offer_valid  (bank_offer_valid[9:8]),
    .rsp_offer_port   (bank_offer_port[19:16]),
    .rsp_offer_single (bank_offer_single[9:8]),
    .rsp_offer_older  (bank_offer_older[4]),
    .rsp_grant_valid  (bank_grant_valid[4]),
    .rsp_grant_slot   (bank_grant_slot[4]),
    .rsp_valid        (bank_rsp_valid[4]),
    .rsp_port         (unused_bank_rsp_port[9:8]),
    .rsp_id           (bank_rsp_id[29:24]),
    .rsp_data         (bank_rsp_data[639:512]),
    .rsp_last         (bank_rsp_last[4]),
    .rsp_write        (bank_rsp_write[4]),
    .rsp_error        (bank_rsp_error[4]),
    .wb_error         (bank_wb_error[4]),

    .axi_awvalid      (bank_awvalid[4]),
    .axi_awready      (bank_awready[4]),
    .axi_awid         (unused_bank_awid[19:16]),
    .axi_awaddr       ({bank_awline[169:136], unused_bank_awoffset[29:24]}),
    .axi_awlen        (unused_bank_awlen[39:32]),
    .axi_awsize       (unused_bank_awsize[14:12]),
    .axi_awburst      (unused_bank_awburst[9:8]),
    .axi_awcache      (unused_bank_awcache[19:16]),
    .axi_awprot       (unused_bank_awprot[14:12]),
    .axi_wvalid       (bank_wvalid[4]),
    .axi_wready       (bank_wready[4]),
    .axi_wdata        (bank_wdata[639:512]),
    .axi_wstrb        (bank_wstrb[79:64]),
    .axi_wlast        (bank_wlast[4]),
    .axi_bvalid       (bank_bvalid[4]),
    .axi_bready       (bank_bready[4]),
    .axi_bid          (bank_bid[19:16]),
    .axi_bresp        (bank_bresp[9:8]),
    .axi_arvalid      (bank_arvalid[4]),
    .axi_arready      (bank_arready[4]),
    .axi_arid         (unused_bank_arid[19:16]),
    .axi_araddr       ({bank_arline[169:136], unused_bank_aroffset[29:24]}),
    .axi_arlen        (unused_bank_arlen[39:32]),
    .axi_arsize       (unused_bank_arsize[14:12]),
    .axi_arburst      (unused_bank_arburst[9:8]),
    .axi_arcache      (unused_bank_arcache[19:16]),
    .axi_arprot       (unused_bank_arprot[14:12]),
    .axi_rvalid       (bank_rvalid[4]),
    .axi_rready       (bank_rready[4]),
    .axi_rid          (bank_rid[19:16]),
    .axi_rdata        (bank_rdata[639:512]),
    .axi_rresp        (bank_rresp[9:8]),
    .axi_rlast        (bank_rlast[4])
  );

  llc_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_reset_n[5]),
    .bank_index       (3'd5),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[47:40]),

    .req_valid        (bank_req_valid[5]),
    .req_write        (bank_req_write[5]),
    .req_last         (bank_req_last[5]),
    .req_port         (bank_req_port[11:10]),
    .req_id           (bank_req_id[35:30]),
    .req_partition    (bank_req_partition[23:20]),
    .req_addr         (bank_req_addr[185:155]),
    .req_way_mask     (bank_req_way_mask[95:80]),
    .req_quota        (bank_req_quota[65:55]),
    .req_data         (bank_req_data[767:640]),
    .req_strobe       (bank_req_strobe[95:80]),
    .req_credit       (bank_req_credit[5]),

    .rsp_offer_valid  (bank_offer_valid[11:10]),
    .rsp_offer_port   (bank_offer_port[23:20]),
    .rsp_offer_single (bank_offer_single[11:10]),
    .rsp_offer_older  (bank_offer_older[5]),
    .rsp_grant_valid  (bank_grant_valid[5]),
    .rsp_grant_slot   (bank_grant_slot[5]),
    .rsp_valid        (bank_rsp_valid[5]),
    .rsp_port         (unused_bank_rsp_port[11:10]),
    .rsp_id           (bank_rsp_id[35:30]),
    .rsp_data         (bank_rsp_data[767:640]),
    .rsp_last         (bank_rsp_last[5]),
    .rsp_write        (bank_rsp_write[5]),
    .rsp_error        (bank_rsp_error[5]),
    .wb_error         (bank_wb_error[5]),

    .axi_awvalid      (bank_awvalid[5]),
    .axi_awready      (bank_awready[5]),
    .axi_awid         (unused_bank_awid[23:20]),
    .axi_awaddr       ({bank_awline[203:170], unused_bank_awoffset[35:30]}),
    .axi_awlen        (unused_bank_awlen[47:40]),
    .axi_awsize       (unused_bank_awsize[17:15]),
    .axi_awburst      (unused_bank_awburst[11:10]),
    .axi_awcache      (unused_bank_awcache[23:20]),
    .axi_awprot       (unused_bank_awprot[17:15]),
    .axi_wvalid       (bank_wvalid[5]),
    .axi_wready       (bank_wready[5]),
    .axi_wdata        (bank_wdata[767:640]),
    .axi_wstrb        (bank_wstrb[95:80]),
    .axi_wlast        (bank_wlast[5]),
    .axi_bvalid       (bank_bvalid[5]),
    .axi_bready       (bank_bready[5]),
    .axi_bid          (bank_bid[23:20]),
    .axi_bresp        (bank_bresp[11:10]),
    .axi_arvalid      (bank_arvalid[5]),
    .axi_arready      (bank_arready[5]),
    .axi_arid         (unused_bank_arid[23:20]),
    .axi_araddr       ({bank_arline[203:170], unused_bank_aroffset[35:30]}),
    .axi_arlen        (unused_bank_arlen[47:40]),
    .axi_arsize       (unused_bank_arsize[17:15]),
    .axi_arburst      (unused_bank_arburst[11:10]),
    .axi_arcache      (unused_bank_arcache[23:20]),
    .axi_arprot       (unused_bank_arprot[17:15]),
    .axi_rvalid       (bank_rvalid[5]),
    .axi_rready       (bank_rready[5]),
    .axi_rid          (bank_rid[23:20]),
    .axi_rdata        (bank_rdata[767:640]),
    .axi_rresp        (bank_rresp[11:10]),
    .axi_rlast        (bank_rlast[5])
  );

  llc_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_reset_n[6]),
    .bank_index       (3'd6),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[55:48]),

    .req_valid        (bank_req_valid[6]),
    .req_write        (bank_req_write[6]),
    .req_last         (bank_req_last[6]),
    .req_port         (bank_req_port[13:12]),
    .req_id           (bank_req_id[41:36]),
    .req_partition    (bank_req_partition[27:24]),
    .req_addr         (bank_req_addr[216:186]),
    .req_way_mask     (bank_req_way_mask[111:96]),
    .req_quota        (bank_req_quota[76:66]),
    .req_data         (bank_req_data[895:768]),
    .req_strobe       (bank_req_strobe[111:96]),
    .req_credit       (bank_req_credit[6]),

    .rsp_offer_valid  (bank_offer_valid[13:12]),
    .rsp_offer_port   (bank_offer_port[27:24]),
    .rsp_offer_single (bank_offer_single[13:12]),
    .rsp_offer_older  (bank_offer_older[6]),
    .rsp_grant_valid  (bank_grant_valid[6]),
    .rsp_grant_slot   (bank_grant_slot[6]),
    .rsp_valid        (bank_rsp_valid[6]),
    .rsp_port         (unused_bank_rsp_port[13:12]),
    .rsp_id           (bank_rsp_id[41:36]),
    .rsp_data         (bank_rsp_data[895:768]),
    .rsp_last         (bank_rsp_last[6]),
    .rsp_write        (bank_rsp_write[6]),
    .rsp_error        (bank_rsp_error[6]),
    .wb_error         (bank_wb_error[6]),

    .axi_awvalid      (bank_awvalid[6]),
    .axi_awready      (bank_awready[6]),
    .axi_awid         (unused_bank_awid[27:24]),
    .axi_awaddr       ({bank_awline[237:204], unused_bank_awoffset[41:36]}),
    .axi_awlen        (unused_bank_awlen[55:48]),
    .axi_awsize       (unused_bank_awsize[20:18]),
    .axi_awburst      (unused_bank_awburst[13:12]),
    .axi_awcache      (unused_bank_awcache[27:24]),
    .axi_awprot       (unused_bank_awprot[20:18]),
    .axi_wvalid       (bank_wvalid[6]),
    .axi_wready       (bank_wready[6]),
    .axi_wdata        (bank_wdata[895:768]),
    .axi_wstrb        (bank_wstrb[111:96]),
    .axi_wlast        (bank_wlast[6]),
    .axi_bvalid       (bank_bvalid[6]),
    .axi_bready       (bank_bready[6]),
    .axi_bid          (bank_bid[27:24]),
    .axi_bresp        (bank_bresp[13:12]),
    .axi_arvalid      (bank_arvalid[6]),
    .axi_arready      (bank_arready[6]),
    .axi_arid         (unused_bank_arid[27:24]),
    .axi_araddr       ({bank_arline[237:204], unused_bank_aroffset[41:36]}),
    .axi_arlen        (unused_bank_arlen[55:48]),
    .axi_arsize       (unused_bank_arsize[20:18]),
    .axi_arburst      (unused_bank_arburst[13:12]),
    .axi_arcache      (unused_bank_arcache[27:24]),
    .axi_arprot       (unused_bank_arprot[20:18]),
    .axi_rvalid       (bank_rvalid[6]),
    .axi_rready       (bank_rready[6]),
    .axi_rid          (bank_rid[27:24]),
    .axi_rdata        (bank_rdata[895:768]),
    .axi_rresp        (bank_rresp[13:12]),
    .axi_rlast        (bank_rlast[6])
  );

  llc_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_reset_n[7]),
    .bank_index       (3'd7),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (unused_bank_scan_out[63:56]),

    .req_valid        (bank_req_valid[7]),
    .req_write        (bank_req_write[7]),
    .req_last         (bank_req_last[7]),
    .req_port         (bank_req_port[15:14]),
    .req_id           (bank_req_id[47:42]),
    .req_partition    (bank_req_partition[31:28]),
    .req_addr         (bank_req_addr[247:217]),
    .req_way_mask     (bank_req_way_mask[127:112]),
    .req_quota        (bank_req_quota[87:77]),
    .req_data         (bank_req_data[1023:896]),
    .req_strobe       (bank_req_strobe[127:112]),
    .req_credit       (bank_req_credit[7]),

    .rsp_offer_valid  (bank_offer_valid[15:14]),
    .rsp_offer_port   (bank_offer_port[31:28]),
    .rsp_offer_single (bank_offer_single[15:14]),
    .rsp_offer_older  (bank_offer_older[7]),
    .rsp_grant_valid  (bank_grant_valid[7]),
    .rsp_grant_slot   (bank_grant_slot[7]),
    .rsp_valid        (bank_rsp_valid[7]),
    .rsp_port         (unused_bank_rsp_port[15:14]),
    .rsp_id           (bank_rsp_id[47:42]),
    .rsp_data         (bank_rsp_data[1023:896]),
    .rsp_last         (bank_rsp_last[7]),
    .rsp_write        (bank_rsp_write[7]),
    .rsp_error        (bank_rsp_error[7]),
    .wb_error         (bank_wb_error[7]),

    .axi_awvalid      (bank_awvalid[7]),
    .axi_awready      (bank_awready[7]),
    .axi_awid         (unused_bank_awid[31:28]),
    .axi_awaddr       ({bank_awline[271:238], unused_bank_awoffset[47:42]}),
    .axi_awlen        (unused_bank_awlen[63:56]),
    .axi_awsize       (unused_bank_awsize[23:21]),
    .axi_awburst      (unused_bank_awburst[15:14]),
    .axi_awcache      (unused_bank_awcache[31:28]),
    .axi_awprot       (unused_bank_awprot[23:21]),
    .axi_wvalid       (bank_wvalid[7]),
    .axi_wready       (bank_wready[7]),
    .axi_wdata        (bank_wdata[1023:896]),
    .axi_wstrb        (bank_wstrb[127:112]),
    .axi_wlast        (bank_wlast[7]),
    .axi_bvalid       (bank_bvalid[7]),
    .axi_bready       (bank_bready[7]),
    .axi_bid          (bank_bid[31:28]),
    .axi_bresp        (bank_bresp[15:14]),
    .axi_arvalid      (bank_arvalid[7]),
    .axi_arready      (bank_arready[7]),
    .axi_arid         (unused_bank_arid[31:28]),
    .axi_araddr       ({bank_arline[271:238], unused_bank_aroffset[47:42]}),
    .axi_arlen        (unused_bank_arlen[63:56]),
    .axi_arsize       (unused_bank_arsize[23:21]),
    .axi_arburst      (unused_bank_arburst[15:14]),
    .axi_arcache      (unused_bank_arcache[31:28]),
    .axi_arprot       (unused_bank_arprot[23:21]),
    .axi_rvalid       (bank_rvalid[7]),
    .axi_rready       (bank_rready[7]),
    .axi_rid          (bank_rid[31:28]),
    .axi_rdata        (bank_rdata[1023:896]),
    .axi_rresp        (bank_rresp[15:14]),
    .axi_rlast        (bank_rlast[7])
  );
  // AXI4 SLICES
  wire [7:0]    east_awvalid;
  wire [7:0]    east_awready;
  wire [271:0]  east_awline;
  wire [7:0]    east_wvalid;
  wire [7:0]    east_wready;
  wire [1159:0] east_w;
  wire [7:0]    east_bvalid;
  wire [7:0]    east_bready;
  wire [47:0]   east_b;
  wire [7:0]    east_arvalid;
  wire [7:0]    east_arready;
  wire [271:0]  east_arline;
  wire [7:0]    east_rvalid;
  wire [7:0]    east_rready;
  wire [1079:0] east_r;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_axi
      llc_axi_slice #(.WIDTH(34)) u_aw (
        .clk       (clk),
        .rst_n     (slice_reset_n),
        .in_valid  (bank_awvalid[b]),
        .in_ready  (bank_awready[b]),
        .in_data   (bank_awline[34*b +: 34]),
        .out_valid (east_awvalid[b]),
        .out_ready (east_awready[b]),
        .out_data  (east_awline[34*b +: 34])
      );

      llc_axi_slice #(.WIDTH(145), .CLEAR_LAST(1)) u_w (
        .clk       (clk),
        .rst_n     (slice_reset_n),
        .in_valid  (bank_wvalid[b]),
        .in_ready  (bank_wready[b]),
        .in_data   ({bank_wstrb[16*b +: 16], bank_wdata[128*b +: 128], bank_wlast[b]}),
        .out_valid (east_wvalid[b]),
        .out_ready (east_wready[b]),
        .out_data  (east_w[145*b +: 145])
      );

      llc_axi_slice #(.WIDTH(6)) u_b (
        .clk       (clk),
        .rst_n     (slice_reset_n),
        .in_valid  (east_bvalid[b]),
        .in_ready  (east_bready[b]),
        .in_data   (east_b[6*b +: 6]),
        .out_valid (bank_bvalid[b]),
        .out_ready (bank_bready[b]),
        .out_data  ({bank_bid[4*b +: 4], bank_bresp[2*b +: 2]})
      );

      llc_axi_slice #(.WIDTH(34)) u_ar (
        .clk       (clk),
        .rst_n     (slice_reset_n),
        .in_valid  (bank_arvalid[b]),
        .in_ready  (bank_arready[b]),
        .in_data   (bank_arline[34*b +: 34]),
        .out_valid (east_arvalid[b]),
        .out_ready (east_arready[b]),
        .out_data  (east_arline[34*b +: 34])
      );

      llc_axi_slice #(.WIDTH(135), .CLEAR_LAST(1)) u_r (
        .clk       (clk),
        .rst_n     (slice_reset_n),
        .in_valid  (east_rvalid[b]),
        .in_ready  (east_rready[b]),
        .in_data   (east_r[135*b +: 135]),
        .out_valid (bank_rvalid[b]),
        .out_ready (bank_rready[b]),
        .out_data  ({bank_rid[4*b +: 4], bank_rresp[2*b +: 2], bank_rdata[128*b +: 128], bank_rlast[b]})
      );
    end
  endgenerate

  // AXI4 PORTS
  // Valids and readies fall with the asynchronously asserted reset, so no transfer completes in the cycle
  // after rst_n falls.
  assign axi0_awvalid = east_awvalid[0] && core_east_reset_n;
  assign east_awready[0] = axi0_awready;
  assign axi0_awid = AXI_ID;
  assign axi0_awaddr = {east_awline[33:0], 6'd0};
  assign axi0_awlen = AXI_LEN;
  assign axi0_awsize = AXI_SIZE;
  assign axi0_awburst = AXI_BURST;
  assign axi0_awcache = AXI_CACHE;
  assign axi0_awprot = AXI_PROT;
  assign axi0_wvalid = east_wvalid[0] && core_east_reset_n;
  assign east_wready[0] = axi0_wready;
  assign {axi0_wstrb, axi0_wdata, axi0_wlast} = east_w[144:0];
  assign east_bvalid[0] = axi0_bvalid;
  assign axi0_bready = east_bready[0] && core_east_reset_n;
  assign east_b[5:0] = {axi0_bid, axi0_bresp};
  assign axi0_arvalid = east_arvalid[0] && core_east_reset_n;
  assign east_arready[0] = axi0_arready;
  assign axi0_arid = AXI_ID;
  assign axi0_araddr = {east_arline[33:0], 6'd0};
  assign axi0_arlen = AXI_LEN;
  assign axi0_arsize = AXI_SIZE;
  assign axi0_arburst = AXI_BURST;
  assign axi0_arcache = AXI_CACHE;
  assign axi0_arprot = AXI_PROT;
  assign east_rvalid[0] = axi0_rvalid;
  assign axi0_rready = east_rready[0] && core_east_reset_n;
  assign east_r[134:0] = {axi0_rid, axi0_rresp, axi0_rdata, axi0_rlast};

  assign axi1_awvalid = east_awvalid[1] && core_east_reset_n;
  assign east_awready[1] = axi1_awready;
  assign axi1_awid = AXI_ID;
  assign axi1_awaddr = {east_awline[67:34], 6'd0};
  assign axi1_awlen = AXI_LEN;
  assign axi1_awsize = AXI_SIZE;
  assign axi1_awburst = AXI_BURST;
  assign axi1_awcache = AXI_CACHE;
  assign axi1_awprot = AXI_PROT;
  assign axi1_wvalid = east_wvalid[1] && core_east_reset_n;
  assign east_wready[1] = axi1_wready;
  assign {axi1_wstrb, axi1_wdata, axi1_wlast} = east_w[289:145];
  assign east_bvalid[1] = axi1_bvalid;
  assign axi1_bready = east_bready[1] && core_east_reset_n;
  assign east_b[11:6] = {axi1_bid, axi1_bresp};
  assign axi1_arvalid = east_arvalid[1] && core_east_reset_n;
  assign east_arready[1] = axi1_arready;
  assign axi1_arid = AXI_ID;
  assign axi1_araddr = {east_arline[67:34], 6'd0};
  assign axi1_arlen = AXI_LEN;
  assign axi1_arsize = AXI_SIZE;
  assign axi1_arburst = AXI_BURST;
  assign axi1_arcache = AXI_CACHE;
  assign axi1_arprot = AXI_PROT;
  assign east_rvalid[1] = axi1_rvalid;
  assign axi1_rready = east_rready[1] && core_east_reset_n;
  assign east_r[269:135] = {axi1_rid, axi1_rresp, axi1_rdata, axi1_rlast};

  assign axi2_awvalid = east_awvalid[2] && core_east_reset_n;
  assign east_awready[2] = axi2_awready;
  assign axi2_awid = AXI_ID;
  assign axi2_awaddr = {east_awline[101:68], 6'd0};
  assign axi2_awlen = AXI_LEN;
  assign axi2_awsize = AXI_SIZE;
  assign axi2_awburst = AXI_BURST;
  assign axi2_awcache = AXI_CACHE;
  assign axi2_awprot = AXI_PROT;
  assign axi2_wvalid = east_wvalid[2] && core_east_reset_n;
  assign east_wready[2] = axi2_wready;
  assign {axi2_wstrb, axi2_wdata, axi2_wlast} = east_w[434:290];
  assign east_bvalid[2] = axi2_bvalid;
  assign axi2_bready = east_bready[2] && core_east_reset_n;
  assign east_b[17:12] = {axi2_bid, axi2_bresp};
  assign axi2_arvalid = east_arvalid[2] && core_east_reset_n;
  assign east_arready[2] = axi2_arready;
  assign axi2_arid = AXI_ID;
  assign axi2_araddr = {east_arline[101:68], 6'd0};
  assign axi2_arlen = AXI_LEN;
  assign axi2_arsize = AXI_SIZE;
  assign axi2_arburst = AXI_BURST;
  assign axi2_arcache = AXI_CACHE;
  assign axi2_arprot = AXI_PROT;
  assign east_rvalid[2] = axi2_rvalid;
  assign axi2_rready = east_rready[2] && core_east_reset_n;
  assign east_r[404:270] = {axi2_rid, axi2_rresp, axi2_rdata, axi2_rlast};

  assign axi3_awvalid = east_awvalid[3] && core_east_reset_n;
  assign east_awready[3] = axi3_awready;
  assign axi3_awid = AXI_ID;
  assign axi3_awaddr = {east_awline[135:102], 6'd0};
  assign axi3_awlen = AXI_LEN;
  assign axi3_awsize = AXI_SIZE;
  assign axi3_awburst = AXI_BURST;
  assign axi3_awcache = AXI_CACHE;
  assign axi3_awprot = AXI_PROT;
  assign axi3_wvalid = east_wvalid[3] && core_east_reset_n;
  assign east_wready[3] = axi3_wready;
  assign {axi3_wstrb, axi3_wdata, axi3_wlast} = east_w[579:435];
  assign east_bvalid[3] = axi3_bvalid;
  assign axi3_bready = east_bready[3] && core_east_reset_n;
  assign east_b[23:18] = {axi3_bid, axi3_bresp};
  assign axi3_arvalid = east_arvalid[3] && core_east_reset_n;
  assign east_arready[3] = axi3_arready;
  assign axi3_arid = AXI_ID;
  assign axi3_araddr = {east_arline[135:102], 6'd0};
  assign axi3_arlen = AXI_LEN;
  assign axi3_arsize = AXI_SIZE;
  assign axi3_arburst = AXI_BURST;
  assign axi3_arcache = AXI_CACHE;
  assign axi3_arprot = AXI_PROT;
  assign east_rvalid[3] = axi3_rvalid;
  assign axi3_rready = east_rready[3] && core_east_reset_n;
  assign east_r[539:405] = {axi3_rid, axi3_rresp, axi3_rdata, axi3_rlast};

  assign axi4_awvalid = east_awvalid[4] && core_east_reset_n;
  assign east_awready[4] = axi4_awready;
  assign axi4_awid = AXI_ID;
  assign axi4_awaddr = {east_awline[169:136], 6'd0};
  assign axi4_awlen = AXI_LEN;
  assign axi4_awsize = AXI_SIZE;
  assign axi4_awburst = AXI_BURST;
  assign axi4_awcache = AXI_CACHE;
  assign axi4_awprot = AXI_PROT;
  assign axi4_wvalid = east_wvalid[4] && core_east_reset_n;
  assign east_wready[4] = axi4_wready;
  assign {axi4_wstrb, axi4_wdata, axi4_wlast} = east_w[724:580];
  assign east_bvalid[4] = axi4_bvalid;
  assign axi4_bready = east_bready[4] && core_east_reset_n;
  assign east_b[29:24] = {axi4_bid, axi4_bresp};
  assign axi4_arvalid = east_arvalid[4] && core_east_reset_n;
  assign east_arready[4] = axi4_arready;
  assign axi4_arid = AXI_ID;
  assign axi4_araddr = {east_arline[169:136], 6'd0};
  assign axi4_arlen = AXI_LEN;
  assign axi4_arsize = AXI_SIZE;
  assign axi4_arburst = AXI_BURST;
  assign axi4_arcache = AXI_CACHE;
  assign axi4_arprot = AXI_PROT;
  assign east_rvalid[4] = axi4_rvalid;
  assign axi4_rready = east_rready[4] && core_east_reset_n;
  assign east_r[674:540] = {axi4_rid, axi4_rresp, axi4_rdata, axi4_rlast};

  assign axi5_awvalid = east_awvalid[5] && core_east_reset_n;
  assign east_awready[5] = axi5_awready;
  assign axi5_awid = AXI_ID;
  assign axi5_awaddr = {east_awline[203:170], 6'd0};
  assign axi5_awlen = AXI_LEN;
  assign axi5_awsize = AXI_SIZE;
  assign axi5_awburst = AXI_BURST;
  assign axi5_awcache = AXI_CACHE;
  assign axi5_awprot = AXI_PROT;
  assign axi5_wvalid = east_wvalid[5] && core_east_reset_n;
  assign east_wready[5] = axi5_wready;
  assign {axi5_wstrb, axi5_wdata, axi5_wlast} = east_w[869:725];
  assign east_bvalid[5] = axi5_bvalid;
  assign axi5_bready = east_bready[5] && core_east_reset_n;
  assign east_b[35:30] = {axi5_bid, axi5_bresp};
  assign axi5_arvalid = east_arvalid[5] && core_east_reset_n;
  assign east_arready[5] = axi5_arready;
  assign axi5_arid = AXI_ID;
  assign axi5_araddr = {east_arline[203:170], 6'd0};
  assign axi5_arlen = AXI_LEN;
  assign axi5_arsize = AXI_SIZE;
  assign axi5_arburst = AXI_BURST;
  assign axi5_arcache = AXI_CACHE;
  assign axi5_arprot = AXI_PROT;
  assign east_rvalid[5] = axi5_rvalid;
  assign axi5_rready = east_rready[5] && core_east_reset_n;
  assign east_r[809:675] = {axi5_rid, axi5_rresp, axi5_rdata, axi5_rlast};

  assign axi6_awvalid = east_awvalid[6] && core_east_reset_n;
  assign east_awready[6] = axi6_awready;
  assign axi6_awid = AXI_ID;
  assign axi6_awaddr = {east_awline[237:204], 6'd0};
  assign axi6_awlen = AXI_LEN;
  assign axi6_awsize = AXI_SIZE;
  assign axi6_awburst = AXI_BURST;
  assign axi6_awcache = AXI_CACHE;
  assign axi6_awprot = AXI_PROT;
  assign axi6_wvalid = east_wvalid[6] && core_east_reset_n;
  assign east_wready[6] = axi6_wready;
  assign {axi6_wstrb, axi6_wdata, axi6_wlast} = east_w[1014:870];
  assign east_bvalid[6] = axi6_bvalid;
  assign axi6_bready = east_bready[6] && core_east_reset_n;
  assign east_b[41:36] = {axi6_bid, axi6_bresp};
  assign axi6_arvalid = east_arvalid[6] && core_east_reset_n;
  assign east_arready[6] = axi6_arready;
  assign axi6_arid = AXI_ID;
  assign axi6_araddr = {east_arline[237:204], 6'd0};
  assign axi6_arlen = AXI_LEN;
  assign axi6_arsize = AXI_SIZE;
  assign axi6_arburst = AXI_BURST;
  assign axi6_arcache = AXI_CACHE;
  assign axi6_arprot = AXI_PROT;
  assign east_rvalid[6] = axi6_rvalid;
  assign axi6_rready = east_rready[6] && core_east_reset_n;
  assign east_r[944:810] = {axi6_rid, axi6_rresp, axi6_rdata, axi6_rlast};

  assign axi7_awvalid = east_awvalid[7] && core_east_reset_n;
  assign east_awready[7] = axi7_awready;
  assign axi7_awid = AXI_ID;
  assign axi7_awaddr = {east_awline[271:238], 6'd0};
  assign axi7_awlen = AXI_LEN;
  assign axi7_awsize = AXI_SIZE;
  assign axi7_awburst = AXI_BURST;
  assign axi7_awcache = AXI_CACHE;
  assign axi7_awprot = AXI_PROT;
  assign axi7_wvalid = east_wvalid[7] && core_east_reset_n;
  assign east_wready[7] = axi7_wready;
  assign {axi7_wstrb, axi7_wdata, axi7_wlast} = east_w[1159:1015];
  assign east_bvalid[7] = axi7_bvalid;
  assign axi7_bready = east_bready[7] && core_east_reset_n;
  assign east_b[47:42] = {axi7_bid, axi7_bresp};
  assign axi7_arvalid = east_arvalid[7] && core_east_reset_n;
  assign east_arready[7] = axi7_arready;
  assign axi7_arid = AXI_ID;
  assign axi7_araddr = {east_arline[271:238], 6'd0};
  assign axi7_arlen = AXI_LEN;
  assign axi7_arsize = AXI_SIZE;
  assign axi7_arburst = AXI_BURST;
  assign axi7_arcache = AXI_CACHE;
  assign axi7_arprot = AXI_PROT;
  assign east_rvalid[7] = axi7_rvalid;
  assign axi7_rready = east_rready[7] && core_east_reset_n;
  assign east_r[1079:945] = {axi7_rid, axi7_rresp, axi7_rdata, axi7_rlast};

  // SCAN
  // The chains are stitched in layout, so the RTL ties the outputs low.
  assign scan_out = 20'd0;

  wire unused_inputs = &{1'b0, scan_in, port0_req_addr[5:0], port1_req_addr[5:0], port2_req_addr[5:0],
                         port3_req_addr[5:0]};

endmodule
