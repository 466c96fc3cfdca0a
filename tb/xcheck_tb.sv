`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.588;         // 850 MHz
  localparam real APB_HALF_NS = 5.0;            // 100 MHz
  localparam real RESET_NS = 100.0;             // over the 40 ns minimum
  localparam int  RUN_CYCLES = 3000;

  // REQUESTER PORTS
`define REQUESTER(n) \
  logic         port``n``_req_valid; \
  wire          port``n``_req_ready; \
  logic         port``n``_req_write; \
  logic [39:0]  port``n``_req_addr; \
  logic [3:0]   port``n``_req_partition; \
  logic [5:0]   port``n``_req_id; \
  logic [127:0] port``n``_req_data; \
  logic [15:0]  port``n``_req_strobe; \
  logic         port``n``_req_last; \
  wire          port``n``_rsp_valid; \
  wire  [5:0]   port``n``_rsp_id; \
  wire  [127:0] port``n``_rsp_data; \
  wire          port``n``_rsp_last; \
  wire          port``n``_rsp_write; \
  wire          port``n``_rsp_error; \
  assign port``n``_req_valid = req_valid[n]; \
  assign port``n``_req_write = req_write[n]; \
  assign port``n``_req_addr = req_addr[n]; \
  assign port``n``_req_partition = req_partition[n]; \
  assign port``n``_req_id = req_id[n]; \
  assign port``n``_req_data = req_data[n]; \
  assign port``n``_req_strobe = req_strobe[n]; \
  assign port``n``_req_last = req_last[n]; \
  assign req_ready[n] = port``n``_req_ready; \
  assign rsp_valid[n] = port``n``_rsp_valid; \
  assign rsp_last[n] = port``n``_rsp_last; \
  assign core_controls[5*n +: 5] = {port``n``_req_ready, port``n``_rsp_valid, port``n``_rsp_last, \
                                    port``n``_rsp_write, port``n``_rsp_error};

  // AXI4 MASTER PORTS
`define AXI(b) \
  wire          axi``b``_awvalid; \
  logic         axi``b``_awready; \
  wire  [3:0]   axi``b``_awid; \
  wire  [39:0]  axi``b``_awaddr; \
  wire  [7:0]   axi``b``_awlen; \
  wire  [2:0]   axi``b``_awsize; \
  wire  [1:0]   axi``b``_awburst; \
  wire  [3:0]   axi``b``_awcache; \
  wire  [2:0]   axi``b``_awprot; \
  wire          axi``b``_wvalid; \
  logic         axi``b``_wready; \
  wire  [127:0] axi``b``_wdata; \
  wire  [15:0]  axi``b``_wstrb; \
  wire          axi``b``_wlast; \
  logic         axi``b``_bvalid; \
  wire          axi``b``_bready; \
  logic [3:0]   axi``b``_bid; \
  logic [1:0]   axi``b``_bresp; \
  wire          axi``b``_arvalid; \
  logic         axi``b``_arready; \
  wire  [3:0]   axi``b``_arid; \
  wire  [39:0]  axi``b``_araddr; \
  wire  [7:0]   axi``b``_arlen; \
  wire  [2:0]   axi``b``_arsize; \
  wire  [1:0]   axi``b``_arburst; \
  wire  [3:0]   axi``b``_arcache; \
  wire  [2:0]   axi``b``_arprot; \
  logic         axi``b``_rvalid; \
  wire          axi``b``_rready; \
  logic [3:0]   axi``b``_rid; \
  logic [127:0] axi``b``_rdata; \
  logic [1:0]   axi``b``_rresp; \
  logic         axi``b``_rlast; \
  assign axi``b``_awready = 1'b1; \
  assign axi``b``_wready = 1'b1; \
  assign axi``b``_arready = 1'b1; \
  assign axi``b``_bvalid = b_valid[b]; \
  assign axi``b``_bid = b_valid[b] ? 4'd0 : 4'bx; \
  assign axi``b``_bresp = b_valid[b] ? 2'd0 : 2'bx; \
  assign axi``b``_rvalid = r_valid[b]; \
  assign axi``b``_rid = r_valid[b] ? 4'd0 : 4'bx; \
  assign axi``b``_rdata = r_valid[b] ? r_data[b] : 128'bx; \
  assign axi``b``_rresp = r_valid[b] ? 2'd0 : 2'bx; \
  assign axi``b``_rlast = r_valid[b] ? (r_beat[b] == 2'd3) : 1'bx; \
  assign w_done[b] = axi``b``_wvalid === 1'b1 && axi``b``_wlast === 1'b1; \
  assign b_taken[b] = axi``b``_bready === 1'b1; \
  assign ar_taken[b] = axi``b``_arvalid === 1'b1; \
  assign r_taken[b] = axi``b``_rready === 1'b1; \
  assign core_controls[20 + 6*b +: 6] = {axi``b``_awvalid, axi``b``_wvalid, axi``b``_wlast, axi``b``_bready, \
                                         axi``b``_arvalid, axi``b``_rready};

  localparam int CORE_CONTROLS = 4 * 5 + 8 * 6;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  logic         req_valid [4];
  logic         req_write [4];
  logic [39:0]  req_addr [4];
  logic [3:0]   req_partition [4];
  logic [5:0]   req_id [4];
  logic [127:0] req_data [4];
  logic [15:0]  req_strobe [4];
  logic         req_last [4];
  wire          req_ready [4];
  wire          rsp_valid [4];
  wire          rsp_last [4];

  logic         b_valid [8];
  logic         r_valid [8];
  logic [1:0]   r_beat [8];
  logic [127:0] r_data [8];
  int           r_pending [8];
  int           b_pending [8];
  wire          w_done [8];
  wire          b_taken [8];
  wire          ar_taken [8];
  wire          r_taken [8];

  wire [CORE_CONTROLS-1:0] core_controls;

  `REQUESTER(0)
  `REQUESTER(1)
  `REQUESTER(2)
  `REQUESTER(3)
  `AXI(0)
  `AXI(1)
  `AXI(2)
  `AXI(3)
  `AXI(4)
  `AXI(5)
  `AXI(6)
  `AXI(7)

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  always #(CORE_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  llc_top dut (.*);

  // MEMORY SLAVES
  // Each bank's slave takes every address and write at once, answers a read with four beats of known data
  // and a write with one OKAY response. Payloads are unknown whenever their valid is low.
  for (genvar b = 0; b < 8; b++) begin : slave
    initial begin
      r_pending[b] = 0;
      b_pending[b] = 0;
      r_beat[b] = 2'd0;
      r_data[b] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    always @(posedge clk) begin
      r_pending[b] <= r_pending[b] + ar_taken[b] - (r_valid[b] && r_taken[b] && r_beat[b] == 2'd3);
      if (r_valid[b] && r_taken[b]) begin
        r_beat[b] <= r_beat[b] + 2'd1;
        r_data[b] <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      b_pending[b] <= b_pending[b] + w_done[b] - (b_valid[b] && b_taken[b]);
    end
    assign r_valid[b] = r_pending[b] > 0;
    assign b_valid[b] = b_pending[b] > 0;
  end

  // CHECKS
  // Core controls are read in the middle of each core cycle and the APB controls in the middle of each APB cycle,
  // from the first edge after both resets end.
  logic checking = 1'b0;
  int core_unknown [CORE_CONTROLS];
  int apb_unknown [2];
  int core_first [CORE_CONTROLS];
  int core_checks = 0;
  int apb_checks = 0;
  int responses [4];

  initial begin
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      core_unknown[index] = 0;
      core_first[index] = -1;
    end
    apb_unknown = '{0, 0};
    responses = '{0, 0, 0, 0};
  end

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[index])) begin
          core_unknown[index]++;
          if (core_first[index] < 0)
            core_first[index] = core_checks;
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        apb_unknown[0]++;
      if ($isunknown(apb_pslverr))
        apb_unknown[1]++;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rsp_valid[port] === 1'b1 && rsp_last[port] === 1'b1) begin
        responses[port]++;
      end
    end
  end

  // REQUESTS
  // Inputs change just after a rising edge and handshakes are read in the middle of the cycle, so the design
  // and the bench never race at an edge.
  task automatic idle_port(int port);
    req_valid[port] <= 1'b0;
    req_write[port] <= 1'bx;
    req_addr[port] <= 'x;
    req_partition[port] <= 'x;
    req_id[port] <= 'x;
    req_data[port] <= 'x;
    req_strobe[port] <= 'x;
    req_last[port] <= 1'bx;
  endtask

  task automatic send_beat(int port, logic write, logic [39:0] address, logic last);
    @(posedge clk);
    req_valid[port] <= 1'b1;
    req_write[port] <= write;
    req_addr[port] <= address;
    req_partition[port] <= 4'(port);
    req_id[port] <= 6'(port);
    req_data[port] <= {$urandom(), $urandom(), $urandom(), $urandom()};
    req_strobe[port] <= 16'hffff;
    req_last[port] <= last;
    do
      @(negedge clk);
    while (req_ready[port] !== 1'b1);
    @(posedge clk);
    idle_port(port);
  endtask

  // A read of a line in bank `port`, then a write of a line in bank `port + 4`, both missing.
  task automatic traffic(int port);
    logic [39:0] read_line = {25'(port + 1), 6'(port), 3'(port), 6'd0};
    logic [39:0] write_line = {25'(port + 9), 6'(port), 3'(port + 4), 6'd0};
    send_beat(port, 1'b0, read_line, 1'b1);
    for (int beat = 0; beat < 4; beat++)
      send_beat(port, 1'b1, write_line, beat == 3);
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(negedge apb_clk);
    while (apb_pready !== 1'b1);
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  initial begin
    for (int port = 0; port < 4; port++)
      idle_port(port);
    #(RESET_NS);
    rst_n = 1'b1;
    #(0.3);
    apb_rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    fork
      traffic(0);
      traffic(1);
      traffic(2);
      traffic(3);
      begin
        apb_access(1'b0, 12'h084, 'x);
        apb_access(1'b1, 12'h000, 32'h0000_ffff);
        apb_access(1'b0, 12'h0f0, 'x);
      end
    join_none
    repeat (RUN_CYCLES) @(posedge clk);

    for (int port = 0; port < 4; port++)
      $display("RESPONSES port%0d %0d", port, responses[port]);
    for (int index = 0; index < CORE_CONTROLS; index++)
      $display("CONTROL %s UNKNOWN %0d CHECKED %0d FIRST %0d", control_name(index), core_unknown[index], core_checks,
               core_first[index]);
    $display("CONTROL apb_pready UNKNOWN %0d CHECKED %0d FIRST -1", apb_unknown[0], apb_checks);
    $display("CONTROL apb_pslverr UNKNOWN %0d CHECKED %0d FIRST -1", apb_unknown[1], apb_checks);
    $display("XCHECK DONE");
    $finish;
  end

  function automatic string control_name(int index);
    string port_names [5] = '{"rsp_error", "rsp_write", "rsp_last", "rsp_valid", "req_ready"};
    string axi_names [6] = '{"rready", "arvalid", "bready", "wlast", "wvalid", "awvalid"};
    if (index < 20)
      return $sformatf("port%0d_%s", index / 5, port_names[index % 5]);
    return $sformatf("axi%0d_%s", (index - 20) / 6, axi_names[(index - 20) % 6]);
  endfunction

endmodule
