// Request register, per-bank read holding registers and response register of one requester port.
module llc_port_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         port_rst_n,
  input  wire         table_ready,
  input  wire         banks_ready,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire         req_write,
  input  wire [39:6]  req_line,
  input  wire [3:0]   req_partition,
  input  wire [5:0]   req_id,
  input  wire [127:0] req_data,
  input  wire [15:0]  req_strobe,
  input  wire         req_last,

  output wire [7:0]   head_valid,
  output wire [7:0]   head_write,
  output wire [7:0]   head_last,
  output wire [247:0] head_line,
  output wire [31:0]  head_partition,
  output wire [47:0]  head_id,
  output wire [127:0] beat_data,
  output wire [15:0]  beat_strobe,
  input  wire [7:0]   head_taken,

  input  wire         next_rsp_valid,
  input  wire [5:0]   next_rsp_id,
  input  wire [127:0] next_rsp_data,
  input  wire         next_rsp_last,
  input  wire         next_rsp_write,
  input  wire         next_rsp_error,

  output wire         rsp_valid,
  output reg  [5:0]   rsp_id,
  output reg  [127:0] rsp_data,
  output reg          rsp_last,
  output reg          rsp_write,
  output reg          rsp_error
);

  // REQUEST REGISTER
  reg         ready_q;
  reg         full;
  reg         first;
  reg         burst_open;                  // a write's first beat is accepted, its last is not
  reg         write;
  reg [33:0]  line;
  reg [3:0]   partition;
  reg [5:0]   id;
  reg [127:0] data;
  reg [15:0]  strobe;
  reg         last;

  // HOLDING REGISTERS
  // One read a bank, so that a read for a bank without a credit waits here and the request register takes
  // the next request. A request for a bank whose holding register is full stays in the request register
  // behind it, which keeps the order of requests to one line. Writes never enter a holding register.
  reg [7:0]   hold_valid;

  wire [2:0] target = line[2:0];
  wire       held_read = full && first && !write;
  wire [7:0] hold_taken = head_taken & hold_valid;
  wire       beat_taken = (head_taken & ~hold_valid) != 8'd0;
  wire       move = held_read && !beat_taken && (!hold_valid[target] || hold_taken[target]);
  wire [7:0] hold_load = move ? (8'd1 << target) : 8'd0;
  wire [7:0] hold_valid_next = (hold_valid & ~hold_taken) | hold_load;

  // The reset gate of ready sits on the port output alone, to keep its load small. A beat seen here while
  // the reset asserts is dropped by the synchronous reset at the same edge.
  wire accept = req_valid && ready_q;
  wire full_next = accept || (full && !beat_taken && !move);
  wire first_next = accept ? !burst_open : first;
  wire header_next = accept && !burst_open;
  wire write_next = header_next ? req_write : write;
  wire [2:0] target_next = header_next ? req_line[8:6] : target;

  // Ready is registered, so it can only be promised where the held beat is sure to leave. A later beat of a
  // write leaves in its own cycle because its bank is locked to this port, and a read leaves at once when its
  // holding register is free. A write's first beat waits for the arbiter.
  wire stays = full_next && first_next && (write_next || hold_valid_next[target_next]);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      full <= 1'b0;
      first <= 1'b1;
      burst_open <= 1'b0;
      hold_valid <= 8'd0;
    end else begin
      ready_q <= table_ready && banks_ready && !stays;
      full <= full_next;
      first <= first_next;
      hold_valid <= hold_valid_next;
      if (accept)
        burst_open <= !req_last && (burst_open || req_write);
    end
  end

  // Header fields come from the first beat alone
  always @(posedge clk) begin
    if (accept) begin
      data <= req_data;
      strobe <= req_strobe;
      last <= req_last;
    end
    if (header_next) begin
      write <= req_write;
      line <= req_line;
      partition <= req_partition;
      id <= req_id;
    end
  end

  assign req_ready = ready_q && port_rst_n;

  // BANK HEADS
  // Each bank sees this port's holding register for it, else the request register when that is for the bank.
  // A holding register loads through its own clock gate, which costs less than a multiplexer on every bit.
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam [2:0] INDEX = b;

      wire       hold_clk;
      reg [30:0] hold_line;
      reg [3:0]  hold_partition;
      reg [5:0]  hold_id;

      llc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (hold_load[b]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        hold_line <= line[33:3];
        hold_partition <= partition;
        hold_id <= id;
      end

      assign head_valid[b] = hold_valid[b] || (full && (target == INDEX));
      assign head_write[b] = !hold_valid[b] && write;
      assign head_last[b] = hold_valid[b] || last;
      assign head_line[31*b +: 31] = hold_valid[b] ? hold_line : line[33:3];
      assign head_partition[4*b +: 4] = hold_valid[b] ? hold_partition : partition;
      assign head_id[6*b +: 6] = hold_valid[b] ? hold_id : id;
    end
  endgenerate

  assign beat_data = data;
  assign beat_strobe = strobe;

  // RESPONSE REGISTER
  reg rsp_valid_q;

  always @(posedge clk) begin
    rsp_valid_q <= next_rsp_valid;
    rsp_id <= next_rsp_id;
    rsp_data <= next_rsp_data;
    rsp_last <= next_rsp_last;
    rsp_write <= next_rsp_write;
    rsp_error <= next_rsp_error;
  end

  assign rsp_valid = rsp_valid_q && port_rst_n;

endmodule
