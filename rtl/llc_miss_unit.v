// Fills and non-allocating reads in flight, in order, with the one fill register.
module llc_miss_unit #(
  parameter DEPTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             alloc,
  input  wire [30:0]      alloc_line,
  input  wire [3:0]       alloc_way,
  input  wire [3:0]       alloc_partition,
  input  wire             alloc_victim_valid,
  input  wire [3:0]       alloc_victim_owner,
  input  wire             alloc_write,
  input  wire [DEPTH-1:0] alloc_entry,
  input  wire [1:0]       alloc_port,
  input  wire [5:0]       alloc_id,
  input  wire             alloc_nonalloc,
  output reg              has_free,
  output wire [1:0]       alloc_index,
  output wire [3:0]       busy,
  output wire [123:0]     busy_line,

  output wire             ar_request,
  output wire [30:0]      ar_line,
  input  wire             ar_accept,

  input  wire             r_taken,
  input  wire [127:0]     r_data,
  input  wire             r_error,
  output reg              r_ready,

  output wire             fill_ready,
  output wire [1:0]       fill_index,
  output wire [30:0]      fill_line,
  output wire [3:0]       fill_way,
  output wire [3:0]       fill_partition,
  output wire             fill_write,
  output wire [DEPTH-1:0] fill_entry,
  output wire [1:0]       fill_port,
  output wire [5:0]       fill_id,
  output wire             fill_nonalloc,
  output wire             fill_error,
  output wire             fill_victim_valid,
  output wire [3:0]       fill_victim_owner,
  output reg  [511:0]     fill_data,
  input  wire             fill_take,
  input  wire             fill_done
);

  // ENTRIES
  // Entries are allocated, sent and completed in ring order, because all fills share one ARID.
  reg [3:0]       valid;
  reg [3:0]       fresh;
  reg [30:0]      line            [0:3];
  reg [3:0]       way             [0:3];
  reg [3:0]       partition       [0:3];
  reg             victim_valid    [0:3];
  reg [3:0]       victim_owner    [0:3];
  reg             write           [0:3];
  reg [DEPTH-1:0] entry           [0:3];
  reg [1:0]       port            [0:3];
  reg [5:0]       id              [0:3];
  reg             nonalloc        [0:3];
  reg [1:0]       tail;
  reg [1:0]       head;
  reg [1:0]       ar_pointer;
  reg [2:0]       count;
  wire [3:0]      tail_select;
  wire [3:0]      head_select;
  wire [3:0]      ar_select;
  integer         m;

  assign tail_select = 4'd1 << tail;
  assign head_select = 4'd1 << head;
  assign ar_select = 4'd1 << ar_pointer;

  always @(posedge clk) begin
    if (alloc) begin
      line[tail] <= alloc_line;
      way[tail] <= alloc_way;
      partition[tail] <= alloc_partition;
      victim_valid[tail] <= alloc_victim_valid;
      victim_owner[tail] <= alloc_victim_owner;
      write[tail] <= alloc_write;
      entry[tail] <= alloc_entry;
      port[tail] <= alloc_port;
      id[tail] <= alloc_id;
      nonalloc[tail] <= alloc_nonalloc;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
      fresh <= 4'd0;
      tail <= 2'd0;
      head <= 2'd0;
      ar_pointer <= 2'd0;
      count <= 3'd0;
      has_free <= 1'b1;
    end else begin
      for (m = 0; m < 4; m = m + 1) begin
        if (alloc && tail_select[m])
          valid[m] <= 1'b1;
        else if (fill_done && head_select[m])
          valid[m] <= 1'b0;
        fresh[m] <= alloc && tail_select[m];
      end
      if (alloc)
        tail <= tail + 2'd1;
      if (fill_done)
        head <= head + 2'd1;
      if (ar_accept)
        ar_pointer <= ar_pointer + 2'd1;
      count <= count + {2'd0, alloc} - {2'd0, fill_done};
      has_free <= (count + {2'd0, alloc} - {2'd0, fill_done}) != 3'd4;
    end
  end

  assign alloc_index = tail;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : flight
      assign busy[g] = valid[g];
      assign busy_line[31*g +: 31] = line[g];
    end
  endgenerate

  // AR REQUEST
  reg     ar_sent [0:3];
  integer n;

  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1) begin
      if (alloc && tail_select[n])
        ar_sent[n] <= 1'b0;
      else if (ar_accept && ar_select[n])
        ar_sent[n] <= 1'b1;
    end
  end

  // The AR of an entry waits one edge after allocation, so a dirty victim is read out before it
  assign ar_request = valid[ar_pointer] & !fresh[ar_pointer] & !ar_sent[ar_pointer];
  assign ar_line = line[ar_pointer];

  // FILL REGISTER
  // The handshake is registered (r_taken), so beat and full count the beats taken before the last edge, and
  // the beat of the last edge is added here. Lane k captures the pins in every cycle in which it is the
  // next lane to fill, so only registers steer its enable.
  reg  [1:0] beat;
  reg        full;
  reg        error;
  wire [1:0] next_lane;
  wire       line_done;
  wire       complete;
  wire [2:0] beats_held;

  assign next_lane = beat + {1'b0, r_taken};
  assign line_done = r_taken & (beat == 2'd3);
  assign complete = full | line_done;
  assign beats_held = full ? 3'd4 : ({1'b0, beat} + {2'd0, r_taken});

  always @(posedge clk) begin
    if (!complete) begin
      case (next_lane)
        2'd0: fill_data[127:0] <= r_data;
        2'd1: fill_data[255:128] <= r_data;
        2'd2: fill_data[383:256] <= r_data;
        default: fill_data[511:384] <= r_data;
      endcase
    end
  end

  // RREADY rises only where one more beat fits even if the current cycle takes one
  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      full <= 1'b0;
      error <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      if (r_taken)
        beat <= beat + 2'd1;
      if (fill_take)
        full <= 1'b0;
      else if (line_done)
        full <= 1'b1;
      if (fill_take)
        error <= 1'b0;
      else if (r_taken)
        error <= error | r_error;
      r_ready <= fill_take | ((beats_held + {2'd0, r_ready}) < 3'd4);
    end
  end

  // FILL TO THE PIPELINE
  assign fill_ready = complete;
  assign fill_index = head;
  assign fill_line = line[head];
  assign fill_way = way[head];
  assign fill_partition = partition[head];
  assign fill_write = write[head];
  assign fill_entry = entry[head];
  assign fill_port = port[head];
  assign fill_id = id[head];
  assign fill_nonalloc = nonalloc[head];
  assign fill_error = error | (r_taken & r_error);
  assign fill_victim_valid = victim_valid[head];
  assign fill_victim_owner = victim_owner[head];

endmodule
