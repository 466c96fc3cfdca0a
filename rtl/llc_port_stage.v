// Request and response registers of one requester port.
module llc_port_stage (
  input  wire         clk,
  input  wire         rst_n,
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

  output wire         beat_valid,
  output wire         beat_write,
  output wire         beat_last,
  output wire [33:0]  beat_line,
  output wire [3:0]   beat_partition,
  output wire [5:0]   beat_id,
  output wire [127:0] beat_data,
  output wire [15:0]  beat_strobe,
  input  wire         beat_taken,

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

  wire accept = req_valid && req_ready;
  wire full_next = accept || (full && !beat_taken);
  wire first_next = accept ? !burst_open : first;

  // Ready is registered, so it can only be promised where the held beat is sure to leave. A later beat of a
  // write leaves in its own cycle because its bank is locked to this port, but a first beat waits for the arbiter.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      full <= 1'b0;
      first <= 1'b1;
      burst_open <= 1'b0;
    end else begin
      ready_q <= table_ready && banks_ready && !(full_next && first_next);
      full <= full_next;
      first <= first_next;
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
    if (accept && !burst_open) begin
      write <= req_write;
      line <= req_line;
      partition <= req_partition;
      id <= req_id;
    end
  end

  assign req_ready = ready_q && rst_n;
  assign beat_valid = full;
  assign beat_write = write;
  assign beat_last = last;
  assign beat_line = line;
  assign beat_partition = partition;
  assign beat_id = id;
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

  assign rsp_valid = rsp_valid_q && rst_n;

endmodule
