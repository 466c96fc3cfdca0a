// Ordered issue queue of whole requests that issues the oldest entry not blocked.
module llc_req_queue #(
  parameter DEPTH = 8
) (
  input  wire               clk,
  input  wire               rst_n,

  input  wire               req_valid,
  input  wire               req_write,
  input  wire               req_last,
  input  wire [1:0]         req_port,
  input  wire [5:0]         req_id,
  input  wire [3:0]         req_partition,
  input  wire [30:0]        req_addr,
  input  wire [15:0]        req_way_mask,
  input  wire [10:0]        req_quota,
  input  wire [127:0]       req_data,
  input  wire [15:0]        req_strobe,
  output reg                req_credit,

  input  wire               clear_done,

  input  wire [3:0]         miss_busy,
  input  wire [123:0]       miss_line,
  input  wire [1:0]         writeback_busy,
  input  wire [61:0]        writeback_line,
  input  wire               miss_has_free,
  input  wire               writeback_has_free,

  output wire               issue_valid,
  output wire [DEPTH-1:0]   issue_select,
  output wire [30:0]        issue_line,
  output wire               issue_write,
  output wire [3:0]         issue_partition,
  output wire [15:0]        issue_way_mask,
  output wire [10:0]        issue_quota,
  output wire [1:0]         issue_port,
  output wire [5:0]         issue_id,

  input  wire [DEPTH-1:0]   pipe_entry,
  input  wire               entry_free,
  input  wire               entry_retry,
  input  wire               entry_wait_fill,
  input  wire               retry_need_miss,
  input  wire               retry_need_writeback,
  output wire [511:0]       entry_data,
  output wire [63:0]        entry_strobe
);

  // ENTRY STATE
  reg [DEPTH-1:0] valid;
  reg [DEPTH-1:0] wait_fill;
  reg [DEPTH-1:0] need_miss;
  reg [DEPTH-1:0] need_writeback;
  reg [30:0]      line      [0:DEPTH-1];
  reg             write     [0:DEPTH-1];
  reg [3:0]       partition [0:DEPTH-1];
  reg [15:0]      way_mask  [0:DEPTH-1];
  reg [10:0]      quota     [0:DEPTH-1];
  reg [1:0]       port      [0:DEPTH-1];
  reg [5:0]       id        [0:DEPTH-1];
  reg [511:0]     data      [0:DEPTH-1];
  reg [63:0]      strobe    [0:DEPTH-1];

  // Bit DEPTH*i+j of older is set while entry i is older than entry j
  wire [DEPTH*DEPTH-1:0] older;
  wire [DEPTH*DEPTH-1:0] same_line;

  // PIN REGISTERS
  // Nothing but these registers and the target entry's fields sees the request pins, and the fields load
  // under an enable made from registers alone. The control below therefore runs one edge behind the pins.
  reg         pin_valid;
  reg         pin_last;
  reg [127:0] pin_data;
  reg [15:0]  pin_strobe;

  always @(posedge clk) begin
    pin_valid <= req_valid;
    pin_last <= req_last;
    pin_data <= req_data;
    pin_strobe <= req_strobe;
  end

  // CAPTURE CONTROL
  reg  [DEPTH-1:0] target;
  reg              mid_write;
  reg  [1:0]       beat;
  wire             arrived;
  wire             in_write;
  wire             load_fields;
  wire [DEPTH-1:0] present;
  wire [DEPTH-1:0] free_entries;
  wire [DEPTH-1:0] next_free;
  wire [DEPTH-1:0] load_target;

  // A request whose last beat was taken at the previous edge sits in the target entry and counts as present
  assign arrived = pin_valid & pin_last;
  assign in_write = pin_valid ? !pin_last : mid_write;
  assign present = valid | ({DEPTH{arrived}} & target);
  assign free_entries = ~valid & ~target;
  assign next_free = free_entries & ~(free_entries - 1'b1);
  assign load_target = (arrived || (target == {DEPTH{1'b0}})) ? next_free : target;
  assign load_fields = !in_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      target <= {DEPTH{1'b0}};
      mid_write <= 1'b0;
      beat <= 2'd0;
    end else begin
      target <= load_target;
      if (pin_valid) begin
        mid_write <= !pin_last;
        beat <= pin_last ? 2'd0 : beat + 2'd1;
      end
    end
  end

  // ENTRY REGISTERS
  genvar e;
  genvar f;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      always @(posedge clk) begin
        if (load_target[e] && load_fields) begin
          line[e] <= req_addr;
          write[e] <= req_write;
          partition[e] <= req_partition;
          way_mask[e] <= req_way_mask;
          quota[e] <= req_quota;
          port[e] <= req_port;
          id[e] <= req_id;
        end
        if (pin_valid && target[e]) begin
          data[e][128*beat +: 128] <= pin_data;
          strobe[e][16*beat +: 16] <= pin_strobe;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[e] <= 1'b0;
          wait_fill[e] <= 1'b0;
          need_miss[e] <= 1'b0;
          need_writeback[e] <= 1'b0;
        end else begin
          if (arrived && target[e])
            valid[e] <= 1'b1;
          else if (pipe_entry[e] && entry_free)
            valid[e] <= 1'b0;
          if (load_target[e] && load_fields) begin
            wait_fill[e] <= 1'b0;
            need_miss[e] <= 1'b0;
            need_writeback[e] <= 1'b0;
          end else if (pipe_entry[e]) begin
            if (entry_wait_fill)
              wait_fill[e] <= 1'b1;
            if (entry_retry) begin
              need_miss[e] <= retry_need_miss;
              need_writeback[e] <= retry_need_writeback;
            end
          end
        end
      end

      // AGE ORDER AND LINE MATCH
      // Only pairs e < f hold a register. It is written whenever either entry loads its fields, so the entry
      // that enters is younger than every entry present in that cycle.
      for (f = 0; f < DEPTH; f = f + 1) begin : pair
        if (f == e) begin : self
          assign older[DEPTH*e+f] = 1'b0;
          assign same_line[DEPTH*e+f] = 1'b0;
        end else if (e < f) begin : lower
          reg entered_first;

          always @(posedge clk) begin
            if (load_target[f] && load_fields)
              entered_first <= present[e];
            else if (load_target[e] && load_fields)
              entered_first <= 1'b0;
          end

          assign older[DEPTH*e+f] = entered_first;
          assign older[DEPTH*f+e] = !entered_first;
          assign same_line[DEPTH*e+f] = (line[e] == line[f]);
          assign same_line[DEPTH*f+e] = same_line[DEPTH*e+f];
        end
      end
    end
  endgenerate

  // BLOCKING
  wire [DEPTH-1:0] blocked;
  wire [DEPTH-1:0] eligible;
  wire [DEPTH-1:0] pick;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : block
      wire [DEPTH-1:0] same_line_older;
      wire [3:0]       miss_match;
      wire [1:0]       writeback_match;
      wire [DEPTH-1:0] older_eligible;

      for (f = 0; f < DEPTH; f = f + 1) begin : pair
        assign same_line_older[f] = present[f] & older[DEPTH*f+e] & same_line[DEPTH*f+e];
        assign older_eligible[f] = eligible[f] & older[DEPTH*f+e];
      end

      for (f = 0; f < 4; f = f + 1) begin : miss
        assign miss_match[f] = miss_busy[f] & (miss_line[31*f +: 31] == line[e]);
      end

      for (f = 0; f < 2; f = f + 1) begin : writeback
        assign writeback_match[f] = writeback_busy[f] & (writeback_line[31*f +: 31] == line[e]);
      end

      assign blocked[e] = (|same_line_older) | (|miss_match) | (|writeback_match);
      assign eligible[e] = present[e] & !wait_fill[e] & !blocked[e]
                           & (!need_miss[e] | miss_has_free)
                           & (!need_writeback[e] | writeback_has_free);
      assign pick[e] = eligible[e] & !(|older_eligible);
    end
  endgenerate

  // ISSUE SELECT
  reg [30:0]  select_line;
  reg         select_write;
  reg [3:0]   select_partition;
  reg [15:0]  select_way_mask;
  reg [10:0]  select_quota;
  reg [1:0]   select_port;
  reg [5:0]   select_id;
  reg [511:0] select_data;
  reg [63:0]  select_strobe;
  integer     i;
  integer     j;

  always @* begin
    select_line = 31'd0;
    select_write = 1'b0;
    select_partition = 4'd0;
    select_way_mask = 16'd0;
    select_quota = 11'd0;
    select_port = 2'd0;
    select_id = 6'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      select_line = select_line | ({31{pick[i]}} & line[i]);
      select_write = select_write | (pick[i] & write[i]);
      select_partition = select_partition | ({4{pick[i]}} & partition[i]);
      select_way_mask = select_way_mask | ({16{pick[i]}} & way_mask[i]);
      select_quota = select_quota | ({11{pick[i]}} & quota[i]);
      select_port = select_port | ({2{pick[i]}} & port[i]);
      select_id = select_id | ({6{pick[i]}} & id[i]);
    end
  end

  always @* begin
    select_data = 512'd0;
    select_strobe = 64'd0;
    for (j = 0; j < DEPTH; j = j + 1) begin
      select_data = select_data | ({512{pipe_entry[j]}} & data[j]);
      select_strobe = select_strobe | ({64{pipe_entry[j]}} & strobe[j]);
    end
  end

  assign issue_valid = |eligible;
  assign issue_select = pick;
  assign issue_line = select_line;
  assign issue_write = select_write;
  assign issue_partition = select_partition;
  assign issue_way_mask = select_way_mask;
  assign issue_quota = select_quota;
  assign issue_port = select_port;
  assign issue_id = select_id;
  assign entry_data = select_data;
  assign entry_strobe = select_strobe;

  // CREDITS
  // The set clear ends with one credit owed for each entry, and the backlog also holds frees that meet it.
  localparam [3:0] ALL_CREDITS = DEPTH[3:0];

  reg  [3:0] credit_backlog;
  reg        credits_started;
  wire       credit_now;
  wire [3:0] credit_load;

  assign credit_now = entry_free | (credit_backlog != 4'd0);
  assign credit_load = (clear_done && !credits_started) ? ALL_CREDITS : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_backlog <= 4'd0;
      credits_started <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      credit_backlog <= credit_backlog + credit_load + {3'd0, entry_free} - {3'd0, credit_now};
      credits_started <= credits_started | clear_done;
      req_credit <= credit_now;
    end
  end

endmodule
