// Four-cycle tag pipeline that reads, compares, decides and writes one request or fill per slot.
module llc_tag_pipe #(
  parameter DEPTH = 8
) (
  input  wire               clk,
  input  wire               rst_n,
  output wire               clear_done,

  input  wire               queue_valid,
  input  wire [DEPTH-1:0]   queue_select,
  input  wire [30:0]        queue_line,
  input  wire               queue_write,
  input  wire [3:0]         queue_partition,
  input  wire [15:0]        queue_way_mask,
  input  wire [10:0]        queue_quota,
  input  wire [1:0]         queue_port,
  input  wire [5:0]         queue_id,
  output reg  [DEPTH-1:0]   pipe_entry,
  output wire               entry_free,
  output wire               entry_retry,
  output wire               entry_wait_fill,
  output wire               retry_need_miss,
  output wire               retry_need_writeback,

  input  wire               fill_ready,
  input  wire [1:0]         fill_index,
  input  wire [30:0]        fill_line,
  input  wire [3:0]         fill_way,
  input  wire [3:0]         fill_partition,
  input  wire               fill_write,
  input  wire [DEPTH-1:0]   fill_entry,
  input  wire [1:0]         fill_port,
  input  wire [5:0]         fill_id,
  input  wire               fill_nonalloc,
  input  wire               fill_error,
  input  wire               fill_victim_valid,
  input  wire [3:0]         fill_victim_owner,
  output wire               fill_take,
  output wire               fill_done,

  output wire               victim_capture,
  output wire [5:0]         victim_set,
  output wire [3:0]         victim_partition,
  output wire [15:0]        victim_way_mask,
  output wire [10:0]        victim_quota,
  output wire [3:0]         victim_release_owner,
  output wire [15:0]        row_valid,
  output wire [15:0]        row_dirty,
  output wire [63:0]        row_owner,
  output wire [15:0]        row_nru,
  input  wire               victim_found,
  input  wire [15:0]        victim_select,
  input  wire [3:0]         victim_way,
  input  wire               victim_valid,
  input  wire               victim_dirty,
  input  wire [3:0]         victim_owner,
  output wire               victim_commit,
  output wire               victim_release,
  output wire [1:0]         victim_release_index,
  output wire               victim_release_error,
  output wire               victim_release_valid,

  input  wire               miss_has_free,
  output wire               miss_alloc,
  output wire [30:0]        miss_alloc_line,
  output wire [3:0]         miss_alloc_way,
  output wire [3:0]         miss_alloc_partition,
  output wire               miss_alloc_victim_valid,
  output wire [3:0]         miss_alloc_victim_owner,
  output wire               miss_alloc_write,
  output wire [DEPTH-1:0]   miss_alloc_entry,
  output wire [1:0]         miss_alloc_port,
  output wire [5:0]         miss_alloc_id,
  output wire               miss_alloc_nonalloc,

  input  wire               writeback_has_free,
  output wire               writeback_alloc,
  output wire [30:0]        writeback_alloc_line,
  output wire               writeback_alloc_nonalloc,
  output wire [1:0]         writeback_alloc_port,
  output wire [5:0]         writeback_alloc_id,

  input  wire               slot_available,
  input  wire               slot_pick,
  output wire               slot_reserve,
  output reg                pipe_slot,
  output wire               slot_release,
  output wire               offer_set,
  output wire [1:0]         offer_port,
  output wire [5:0]         offer_id,
  output wire               offer_single,
  output wire               offer_error,
  output wire               load_line,
  output wire               load_from_fill,
  output wire               load_merge,

  output wire               tag_access0,
  output wire               tag_access1,
  output wire               tag_write0,
  output wire               tag_write1,
  output wire [5:0]         tag_set,
  output wire [255:0]       tag_write_data0,
  output wire [255:0]       tag_write_data1,
  input  wire [255:0]       tag_read0,
  input  wire [255:0]       tag_read1,
  output wire               nru_access,
  output wire               nru_write,
  output wire [5:0]         nru_set,
  output wire [15:0]        nru_write_data,
  input  wire [15:0]        nru_read,

  output wire               data_access,
  output wire               data_write,
  output wire [1:0]         data_group,
  output wire [7:0]         data_address
);

  // SET CLEAR AFTER RESET
  reg       clearing;
  reg [5:0] clear_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= 6'd0;
    end else if (clearing) begin
      clear_set <= clear_set + 6'd1;
      clearing <= (clear_set != 6'd63);
    end
  end

  assign clear_done = !clearing;

  // SLOT PHASES
  // One slot is TR, TC, TV and TW on four edges, and the next TR follows TW at the earliest.
  // Each phase flag is set in the cycle after its edge.
  reg  ph_tr;
  reg  ph_tc;
  reg  ph_tv;
  reg  ph_tw;
  wire can_issue;
  wire issue_fill;
  wire issue_queue;
  wire issue;

  assign can_issue = !clearing & !ph_tr & !ph_tc & !ph_tv & slot_available;
  assign issue_fill = can_issue & fill_ready;
  assign issue_queue = can_issue & !fill_ready & queue_valid;
  assign issue = issue_fill | issue_queue;

  always @(posedge clk) begin
    if (!rst_n) begin
      ph_tr <= 1'b0;
      ph_tc <= 1'b0;
      ph_tv <= 1'b0;
      ph_tw <= 1'b0;
    end else begin
      ph_tr <= issue;
      ph_tc <= ph_tr;
      ph_tv <= ph_tc;
      ph_tw <= ph_tv;
    end
  end

  // SLOT REQUEST
  reg        slot_fill;
  reg [30:0] slot_line;
  reg        slot_write;
  reg [3:0]  slot_partition;
  reg [15:0] slot_way_mask;
  reg [10:0] slot_quota;
  reg [1:0]  slot_port;
  reg [5:0]  slot_id;
  reg [1:0]  slot_fill_index;
  reg [3:0]  slot_fill_way;
  reg        slot_nonalloc;
  reg        slot_error;
  reg        slot_victim_valid;
  reg [3:0]  slot_victim_owner;

  always @(posedge clk) begin
    if (issue) begin
      slot_fill <= issue_fill;
      slot_line <= issue_fill ? fill_line : queue_line;
      slot_write <= issue_fill ? fill_write : queue_write;
      slot_partition <= issue_fill ? fill_partition : queue_partition;
      slot_way_mask <= queue_way_mask;
      slot_quota <= queue_quota;
      slot_port <= issue_fill ? fill_port : queue_port;
      slot_id <= issue_fill ? fill_id : queue_id;
      pipe_entry <= issue_fill ? fill_entry : queue_select;
      pipe_slot <= slot_pick;
      slot_fill_index <= fill_index;
      slot_fill_way <= fill_way;
      slot_nonalloc <= issue_fill & fill_nonalloc;
      slot_error <= issue_fill & fill_error;
      slot_victim_valid <= fill_victim_valid;
      slot_victim_owner <= fill_victim_owner;
    end
  end

  // TC: TAG COMPARE
  reg  [511:0] row;
  reg  [15:0]  row_nru_bits;
  reg          hit;
  reg  [3:0]   slot_way;
  wire [511:0] row_read;
  wire [15:0]  way_hit;
  reg  [3:0]   hit_index;
  integer      w;

  assign row_read = {tag_read1, tag_read0};

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : compare
      assign way_hit[g] = row_read[32*g+25] & (row_read[32*g +: 25] == slot_line[30:6]);
      assign row_valid[g] = row[32*g+25];
      assign row_dirty[g] = row[32*g+26];
      assign row_owner[4*g +: 4] = row[32*g+27 +: 4];
    end
  endgenerate

  always @* begin
    hit_index = 4'd0;
    for (w = 0; w < 16; w = w + 1)
      hit_index = hit_index | ({4{way_hit[w]}} & w[3:0]);
  end

  always @(posedge clk) begin
    if (ph_tr) begin
      row <= row_read;
      row_nru_bits <= nru_read;
      hit <= !slot_fill & (|way_hit);
      slot_way <= slot_fill ? slot_fill_way : hit_index;
    end
  end

  assign row_nru = row_nru_bits;

  // TV: DECISION
  wire        victim_needs_writeback;
  wire        request_miss;
  wire        alloc_now;
  wire        nonalloc_read_now;
  wire        nonalloc_write_now;
  wire        retry_now;
  wire        install_now;
  wire [15:0] slot_way_select;
  wire [15:0] nru_set_way;
  wire [15:0] nru_next;

  assign victim_needs_writeback = victim_valid & victim_dirty;
  assign request_miss = !slot_fill & !hit;
  assign alloc_now = request_miss & victim_found & miss_has_free
                     & (!victim_needs_writeback | writeback_has_free);
  assign nonalloc_read_now = request_miss & !victim_found & !slot_write & miss_has_free;
  assign nonalloc_write_now = request_miss & !victim_found & slot_write & writeback_has_free;
  assign retry_now = request_miss & !alloc_now & !nonalloc_read_now & !nonalloc_write_now;
  assign install_now = slot_fill & !slot_nonalloc & !slot_error;
  assign slot_way_select = 16'd1 << slot_way;

  // NRU bits saturate: when the last one would be set, only the way just used stays set
  assign nru_set_way = row_nru_bits | slot_way_select;
  assign nru_next = (&nru_set_way) ? slot_way_select : nru_set_way;

  reg        out_hit;
  reg        out_alloc;
  reg        out_nonalloc_read;
  reg        out_nonalloc_write;
  reg        out_retry;
  reg        out_victim_writeback;
  reg        out_need_miss;
  reg        out_need_writeback;
  reg [15:0] out_victim_select;
  reg [3:0]  out_victim_way;
  reg        out_victim_valid;
  reg [3:0]  out_victim_owner;
  reg [15:0] write_target;
  reg        write_replace;
  reg [31:0] write_word;
  reg        write_tag0;
  reg        write_tag1;
  reg [15:0] nru_value;
  reg        write_nru;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_hit <= 1'b0;
      out_alloc <= 1'b0;
      out_nonalloc_read <= 1'b0;
      out_nonalloc_write <= 1'b0;
      out_retry <= 1'b0;
      out_victim_writeback <= 1'b0;
      write_tag0 <= 1'b0;
      write_tag1 <= 1'b0;
      write_nru <= 1'b0;
    end else if (ph_tc) begin
      out_hit <= hit;
      out_alloc <= alloc_now;
      out_nonalloc_read <= nonalloc_read_now;
      out_nonalloc_write <= nonalloc_write_now;
      out_retry <= retry_now;
      out_victim_writeback <= alloc_now & victim_needs_writeback;
      write_tag0 <= (hit & slot_write & !(|(row_dirty[7:0] & slot_way_select[7:0])) & (|slot_way_select[7:0]))
                    | (alloc_now & (|victim_select[7:0]))
                    | (install_now & (|slot_way_select[7:0]));
      write_tag1 <= (hit & slot_write & !(|(row_dirty[15:8] & slot_way_select[15:8])) & (|slot_way_select[15:8]))
                    | (alloc_now & (|victim_select[15:8]))
                    | (install_now & (|slot_way_select[15:8]));
      write_nru <= (hit | install_now) & !(|(row_nru_bits & slot_way_select));
    end
  end

  // The clear pattern is the reset value, so the set clear writes zeros through the normal write path
  always @(posedge clk) begin
    if (!rst_n) begin
      write_target <= 16'hffff;
      write_replace <= 1'b1;
      write_word <= 32'd0;
      nru_value <= 16'd0;
    end else if (ph_tc) begin
      write_target <= alloc_now ? victim_select : slot_way_select;
      write_replace <= !hit;
      write_word <= {1'b0, slot_partition, install_now & slot_write, install_now, slot_line[30:6]};
      nru_value <= nru_next;
    end
  end

  always @(posedge clk) begin
    if (ph_tc) begin
      out_need_miss <= !miss_has_free & (victim_found | !slot_write);
      out_need_writeback <= (victim_found ? victim_needs_writeback : slot_write) & !writeback_has_free;
      out_victim_select <= victim_select;
      out_victim_way <= victim_way;
      out_victim_valid <= victim_valid;
      out_victim_owner <= victim_owner;
    end
  end

  // TW: TAG AND NRU WRITE DATA
  wire [511:0] row_written;
  reg  [24:0]  victim_tag;
  integer      v;

  generate
    for (g = 0; g < 16; g = g + 1) begin : merge
      assign row_written[32*g +: 32] = !write_target[g] ? row[32*g +: 32]
                                     : (write_replace ? write_word : (row[32*g +: 32] | 32'h0400_0000));
    end
  endgenerate

  always @* begin
    victim_tag = 25'd0;
    for (v = 0; v < 16; v = v + 1)
      victim_tag = victim_tag | ({25{out_victim_select[v]}} & row[32*v +: 25]);
  end

  // MACRO CONTROL
  wire [5:0] issue_set;

  assign issue_set = issue_fill ? fill_line[5:0] : queue_line[5:0];
  assign tag_set = clearing ? clear_set : (issue ? issue_set : slot_line[5:0]);
  assign tag_access0 = clearing | issue | (ph_tv & write_tag0);
  assign tag_access1 = clearing | issue | (ph_tv & write_tag1);
  assign tag_write0 = clearing | (ph_tv & write_tag0);
  assign tag_write1 = clearing | (ph_tv & write_tag1);
  assign tag_write_data0 = row_written[255:0];
  assign tag_write_data1 = row_written[511:256];
  assign nru_set = tag_set;
  assign nru_access = clearing | issue | (ph_tv & write_nru);
  assign nru_write = clearing | (ph_tv & write_nru);
  assign nru_write_data = nru_value;

  // Data macros are read for a hit and written for a fill at the TV edge, read for a dirty victim at the TW edge,
  // and written with a merged write hit one edge after TW, so consecutive slots never meet on them.
  wire data_hit_read;
  wire data_fill_write;
  wire data_victim_read;
  wire data_merge_write;

  assign data_hit_read = ph_tc & hit;
  assign data_fill_write = ph_tc & install_now;
  assign data_victim_read = ph_tv & out_victim_writeback;
  assign data_merge_write = ph_tw & out_hit & slot_write;
  assign data_access = data_hit_read | data_fill_write | data_victim_read | data_merge_write;
  assign data_write = data_fill_write | data_merge_write;
  assign data_group = data_victim_read ? out_victim_way[3:2] : slot_way[3:2];
  assign data_address = {slot_line[5:0], data_victim_read ? out_victim_way[1:0] : slot_way[1:0]};

  // VICTIM SELECT
  assign victim_capture = ph_tr;
  assign victim_set = slot_line[5:0];
  assign victim_partition = slot_partition;
  assign victim_way_mask = slot_way_mask;
  assign victim_quota = slot_quota;
  assign victim_release_owner = slot_victim_owner;
  assign victim_commit = ph_tc & alloc_now;
  assign victim_release = ph_tc & slot_fill & !slot_nonalloc;
  assign victim_release_index = slot_fill_index;
  assign victim_release_error = slot_error;
  assign victim_release_valid = slot_victim_valid;

  // QUEUE OUTCOME
  assign entry_free = ph_tv & (out_hit | (out_alloc & !slot_write) | out_nonalloc_read | out_nonalloc_write
                               | (slot_fill & slot_write));
  assign entry_wait_fill = ph_tv & out_alloc & slot_write;
  assign entry_retry = ph_tv & out_retry;
  assign retry_need_miss = out_need_miss;
  assign retry_need_writeback = out_need_writeback;

  // FILL
  assign fill_take = ph_tr & slot_fill;
  assign fill_done = ph_tv & slot_fill;

  // MISS ALLOCATION
  assign miss_alloc = ph_tv & (out_alloc | out_nonalloc_read);
  assign miss_alloc_line = slot_line;
  assign miss_alloc_way = out_victim_way;
  assign miss_alloc_partition = slot_partition;
  assign miss_alloc_victim_valid = out_victim_valid & out_alloc;
  assign miss_alloc_victim_owner = out_victim_owner;
  assign miss_alloc_write = slot_write;
  assign miss_alloc_entry = slot_write ? pipe_entry : {DEPTH{1'b0}};
  assign miss_alloc_port = slot_port;
  assign miss_alloc_id = slot_id;
  assign miss_alloc_nonalloc = out_nonalloc_read;

  // WRITE-BACK ALLOCATION
  assign writeback_alloc = ph_tv & (out_victim_writeback | out_nonalloc_write);
  assign writeback_alloc_line = out_nonalloc_write ? slot_line : {victim_tag, slot_line[5:0]};
  assign writeback_alloc_nonalloc = out_nonalloc_write;
  assign writeback_alloc_port = slot_port;
  assign writeback_alloc_id = slot_id;

  // LINE BUFFER
  // A hit is offered at TC, before its line arrives at TW, because the grant comes three edges later.
  assign slot_reserve = issue;
  assign slot_release = ph_tv & !slot_fill & !out_hit;
  assign offer_set = ph_tr & (slot_fill | (|way_hit));
  assign offer_port = slot_port;
  assign offer_id = slot_id;
  assign offer_single = slot_write;
  assign offer_error = slot_error;
  assign load_line = (ph_tr & slot_fill) | (ph_tv & out_hit);
  assign load_from_fill = ph_tr;
  assign load_merge = slot_write & !slot_error;

endmodule
