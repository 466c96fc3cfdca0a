// One-cycle victim choice under way mask, line quota and fill reservations.
module llc_victim_select (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        capture,
  input  wire [5:0]  set,
  input  wire [3:0]  partition,
  input  wire [15:0] way_mask,
  input  wire [10:0] quota,
  input  wire [3:0]  release_owner,

  input  wire [15:0] row_valid,
  input  wire [15:0] row_dirty,
  input  wire [63:0] row_owner,
  input  wire [15:0] row_nru,

  output wire        victim_found,
  output wire [15:0] victim_select,
  output wire [3:0]  victim_way,
  output wire        victim_valid,
  output wire        victim_dirty,
  output wire [3:0]  victim_owner,

  input  wire        commit,
  input  wire [1:0]  commit_index,

  input  wire        fill_release,
  input  wire [1:0]  release_index,
  input  wire        release_error,
  input  wire        release_victim_valid
);

  // STATE
  reg [10:0] count [0:15];
  reg [3:0]  reserved_valid;
  reg [5:0]  reserved_set [0:3];
  reg [3:0]  reserved_way [0:3];

  // CAPTURE AT TC
  // Count, quota and reservations are stable for the whole slot, so they are read one cycle early.
  reg [15:0] reserved_ways;
  reg        below_quota;
  reg [10:0] count_partition;
  reg [10:0] count_owner;
  reg [15:0] set_reservations;
  integer    j;

  always @* begin
    set_reservations = 16'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (reserved_valid[j] && (reserved_set[j] == set))
        set_reservations = set_reservations | (16'd1 << reserved_way[j]);
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      reserved_ways <= set_reservations;
      below_quota <= (count[partition] < quota);
      count_partition <= count[partition];
      count_owner <= count[release_owner];
    end
  end

  // CHOICE AT TV
  wire [15:0] owner_match;
  wire [15:0] candidates;
  wire [15:0] pool;
  wire [15:0] invalid_pool;
  wire [15:0] unused_pool;
  wire [15:0] first_invalid;
  wire [15:0] first_unused;
  wire [15:0] first_any;
  reg  [3:0]  way_index;
  reg  [3:0]  owner_select;
  integer     w;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : way
      assign owner_match[g] = (row_owner[4*g +: 4] == partition);
    end
  endgenerate

  assign candidates = way_mask & ~reserved_ways;
  assign pool = below_quota ? candidates : (candidates & row_valid & owner_match);
  assign invalid_pool = pool & ~row_valid;
  assign unused_pool = pool & ~row_nru;
  assign first_invalid = invalid_pool & ~(invalid_pool - 16'd1);
  assign first_unused = unused_pool & ~(unused_pool - 16'd1);
  assign first_any = pool & ~(pool - 16'd1);

  assign victim_found = |pool;
  assign victim_select = (|invalid_pool) ? first_invalid : ((|unused_pool) ? first_unused : first_any);

  always @* begin
    way_index = 4'd0;
    owner_select = 4'd0;
    for (w = 0; w < 16; w = w + 1) begin
      way_index = way_index | ({4{victim_select[w]}} & w[3:0]);
      owner_select = owner_select | ({4{victim_select[w]}} & row_owner[4*w +: 4]);
    end
  end

  assign victim_way = way_index;
  assign victim_valid = |(victim_select & row_valid);
  assign victim_dirty = |(victim_select & row_valid & row_dirty);
  assign victim_owner = owner_select;

  // RESERVATIONS
  wire [3:0] commit_select;
  wire [3:0] release_select;
  integer    r;
  integer    k;

  assign commit_select = 4'd1 << commit_index;
  assign release_select = 4'd1 << release_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved_valid <= 4'd0;
    end else begin
      for (r = 0; r < 4; r = r + 1) begin
        if (commit && commit_select[r])
          reserved_valid[r] <= 1'b1;
        else if (fill_release && release_select[r])
          reserved_valid[r] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (commit && commit_select[k]) begin
        reserved_set[k] <= set;
        reserved_way[k] <= way_index;
      end
    end
  end

  // LINE COUNTS
  // A fill that completes returns the evicted owner's line, and an errored fill also returns its own.
  wire        same_owner;
  wire        partition_write;
  wire        owner_write;
  wire [10:0] partition_value;
  wire [10:0] owner_value;
  wire [15:0] partition_select;
  wire [15:0] owner_write_select;
  integer     p;

  assign same_owner = release_victim_valid & (release_owner == partition);
  assign partition_write = commit | (fill_release & (same_owner | release_error));
  assign owner_write = fill_release & release_victim_valid & !same_owner;
  assign partition_value = commit ? (count_partition + 11'd1)
                                  : (count_partition - 11'd1 - {10'd0, same_owner & release_error});
  assign owner_value = count_owner - 11'd1;
  assign partition_select = 16'd1 << partition;
  assign owner_write_select = 16'd1 << release_owner;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (p = 0; p < 16; p = p + 1)
        count[p] <= 11'd0;
    end else begin
      for (p = 0; p < 16; p = p + 1) begin
        if (partition_write && partition_select[p])
          count[p] <= partition_value;
        else if (owner_write && owner_write_select[p])
          count[p] <= owner_value;
      end
    end
  end

endmodule
