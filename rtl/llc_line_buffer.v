// Two response line slots with write merge, offers to the top and the bank response register.
module llc_line_buffer (
  input  wire         clk,
  input  wire         rst_n,

  output wire         slot_available,
  output wire         slot_pick,
  input  wire         reserve,
  input  wire         pipe_slot,
  input  wire         release_slot,
  input  wire         offer_set,
  input  wire [1:0]   offer_port,
  input  wire [5:0]   offer_id,
  input  wire         offer_single,
  input  wire         offer_error,
  input  wire         load_line,
  input  wire         load_from_fill,
  input  wire         load_merge,
  input  wire [511:0] data_read,
  input  wire [511:0] fill_data,
  input  wire [511:0] merge_data,
  input  wire [63:0]  merge_strobe,
  output wire [511:0] slot_line,

  input  wire         ack_request,
  input  wire [1:0]   ack_port,
  input  wire [5:0]   ack_id,
  input  wire         ack_error,
  output wire         ack_accept,

  output reg  [1:0]   rsp_offer_valid,
  output wire [3:0]   rsp_offer_port,
  output wire [1:0]   rsp_offer_single,
  output reg          rsp_offer_older,
  input  wire         rsp_grant_valid,
  input  wire         rsp_grant_slot,
  output reg          rsp_valid,
  output reg  [1:0]   rsp_port,
  output reg  [5:0]   rsp_id,
  output reg  [127:0] rsp_data,
  output reg          rsp_last,
  output reg          rsp_write,
  output reg          rsp_error
);

  // SLOTS
  reg [1:0]   busy;
  reg [1:0]   port   [0:1];
  reg [5:0]   id     [0:1];
  reg [1:0]   single;
  reg [1:0]   error;
  reg [511:0] line   [0:1];
  reg         sending;
  reg         send_slot;
  reg [1:0]   send_beat;

  // SLOT CHOICE
  // A write acknowledgment from a B response takes a free slot, slot 1 first, ahead of a new pipeline slot
  // in the same cycle, so that an acknowledgment waits only on the top's allocator.
  wire ack_slot;
  wire free0;
  wire free1;
  wire pipe_offer0;
  wire pipe_offer1;
  wire ack_offer0;
  wire ack_offer1;
  wire new_offer0;
  wire new_offer1;
  wire send_done;

  assign ack_accept = ack_request & (!busy[0] | !busy[1]);
  assign ack_slot = !busy[1];
  assign free0 = !busy[0] & !(ack_accept & !ack_slot);
  assign free1 = !busy[1] & !(ack_accept & ack_slot);
  assign slot_available = free0 | free1;
  assign slot_pick = !free0;
  assign pipe_offer0 = offer_set & !pipe_slot;
  assign pipe_offer1 = offer_set & pipe_slot;
  assign ack_offer0 = ack_accept & !ack_slot;
  assign ack_offer1 = ack_accept & ack_slot;
  assign new_offer0 = pipe_offer0 | ack_offer0;
  assign new_offer1 = pipe_offer1 | ack_offer1;
  assign send_done = sending & (send_beat == 2'd3);

  // GRANT SELECTS
  // The grant arrives unregistered late in the cycle. It only makes these selects, which drive the last
  // multiplexer in front of each register that it steers, and every data input of those multiplexers is a
  // register or early logic of registers. The top holds the grant low while the bank is in reset, so the
  // reset only needs to clear the hold select.
  wire grant0;
  wire grant1;
  wire keep;

  assign grant0 = rsp_grant_valid & !rsp_grant_slot;
  assign grant1 = rsp_grant_valid & rsp_grant_slot;
  assign keep = rst_n & !rsp_grant_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'd0;
      rsp_offer_valid <= 2'd0;
      rsp_offer_older <= 1'b0;
    end else begin
      if ((reserve && !slot_pick) || ack_offer0)
        busy[0] <= 1'b1;
      else if ((release_slot && !pipe_slot) || (grant0 && single[0]) || (send_done && !send_slot))
        busy[0] <= 1'b0;
      if ((reserve && slot_pick) || ack_offer1)
        busy[1] <= 1'b1;
      else if ((release_slot && pipe_slot) || (grant1 && single[1]) || (send_done && send_slot))
        busy[1] <= 1'b0;

      if (new_offer0)
        rsp_offer_valid[0] <= 1'b1;
      else if (grant0)
        rsp_offer_valid[0] <= 1'b0;
      if (new_offer1)
        rsp_offer_valid[1] <= 1'b1;
      else if (grant1)
        rsp_offer_valid[1] <= 1'b0;

      // Offers made on one edge count the pipeline's as the older
      if (new_offer0 && new_offer1)
        rsp_offer_older <= pipe_slot;
      else if (new_offer0 && rsp_offer_valid[1])
        rsp_offer_older <= 1'b1;
      else if (new_offer1 && rsp_offer_valid[0])
        rsp_offer_older <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port[0] <= 2'd0;
      port[1] <= 2'd0;
      single <= 2'd0;
    end else begin
      if (pipe_offer0)
        port[0] <= offer_port;
      else if (ack_offer0)
        port[0] <= ack_port;
      if (pipe_offer1)
        port[1] <= offer_port;
      else if (ack_offer1)
        port[1] <= ack_port;
      if (pipe_offer0)
        single[0] <= offer_single;
      else if (ack_offer0)
        single[0] <= 1'b1;
      if (pipe_offer1)
        single[1] <= offer_single;
      else if (ack_offer1)
        single[1] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pipe_offer0) begin
      id[0] <= offer_id;
      error[0] <= offer_error;
    end else if (ack_offer0) begin
      id[0] <= ack_id;
      error[0] <= ack_error;
    end
    if (pipe_offer1) begin
      id[1] <= offer_id;
      error[1] <= offer_error;
    end else if (ack_offer1) begin
      id[1] <= ack_id;
      error[1] <= ack_error;
    end
  end

  assign rsp_offer_port = {port[1], port[0]};
  assign rsp_offer_single = single;

  // LINE LOAD AND WRITE MERGE
  wire [511:0] load_base;
  wire [511:0] load_value;

  assign load_base = load_from_fill ? fill_data : data_read;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : merge
      assign load_value[8*b +: 8] = (load_merge && merge_strobe[b]) ? merge_data[8*b +: 8] : load_base[8*b +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (load_line)
      line[pipe_slot] <= load_value;
  end

  assign slot_line = line[pipe_slot];

  // RESPONSE REGISTER
  // Beat 0 of either slot is already a register, the slot's low lane. The beats that follow come from
  // registers selected by registers: beat 1 straight from the granted slot's line register, beats 2 and 3
  // from next_data, which is loaded a cycle ahead. The top never grants while a response is being sent,
  // so the grant terms and the sending terms below are never both active, and they are simply ORed.
  reg  [127:0] next_data;
  wire [1:0]   next_beat;
  wire [127:0] following;
  wire         first_beat;

  assign next_beat = send_beat + 2'd1;
  assign first_beat = sending & (send_beat == 2'd1);
  assign following = ({128{first_beat & !send_slot}} & line[0][255:128])
                     | ({128{first_beat & send_slot}} & line[1][255:128])
                     | ({128{sending & !first_beat}} & next_data);

  always @(posedge clk) begin
    if (sending)
      next_data <= line[send_slot][128*next_beat +: 128];
  end

  always @(posedge clk) begin
    rsp_data <= ({128{grant0}} & line[0][127:0]) | ({128{grant1}} & line[1][127:0]) | following;
    rsp_port <= ({2{grant0}} & port[0]) | ({2{grant1}} & port[1]) | ({2{keep}} & rsp_port);
    rsp_id <= ({6{grant0}} & id[0]) | ({6{grant1}} & id[1]) | ({6{keep}} & rsp_id);
    rsp_write <= (grant0 & single[0]) | (grant1 & single[1]) | (keep & rsp_write);
    rsp_error <= (grant0 & error[0]) | (grant1 & error[1]) | (keep & rsp_error);
    rsp_last <= (grant0 & single[0]) | (grant1 & single[1]) | (rst_n & send_done);
    rsp_valid <= rst_n & (rsp_grant_valid | sending);
    sending <= (grant0 & !single[0]) | (grant1 & !single[1]) | (rst_n & sending & !send_done);
    send_slot <= grant1 | (keep & send_slot);
    send_beat <= ({2{rsp_grant_valid}} & 2'd1) | ({2{rst_n & sending}} & next_beat);
  end

endmodule
