// Per-bank request arbiters with credits and the partition table lookup.
module llc_req_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [431:0]  config_table,

  input  wire [3:0]    beat_valid,
  input  wire [3:0]    beat_write,
  input  wire [3:0]    beat_last,
  input  wire [135:0]  beat_line,
  input  wire [15:0]   beat_partition,
  input  wire [23:0]   beat_id,
  input  wire [511:0]  beat_data,
  input  wire [63:0]   beat_strobe,
  output wire [3:0]    beat_taken,
  output wire          banks_ready,

  input  wire [7:0]    bank_credit,
  output wire [7:0]    bank_valid,
  output wire [7:0]    bank_write,
  output wire [7:0]    bank_last,
  output wire [15:0]   bank_port,
  output wire [47:0]   bank_id,
  output wire [31:0]   bank_partition,
  output wire [247:0]  bank_addr,
  output wire [127:0]  bank_way_mask,
  output wire [87:0]   bank_quota,
  output wire [1023:0] bank_data,
  output wire [127:0]  bank_strobe
);

  localparam PAYLOAD = 214;

  // PARTITION LOOKUP
  // Each port looks up its own partition, so the mask and quota that a beat carries are those of the table in
  // force in the cycle of its grant.
  wire [PAYLOAD-1:0] payload [0:3];
  wire [2:0]         target [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      wire [3:0]  partition = beat_partition[4*p +: 4];
      wire [15:0] way_mask = config_table[16*partition +: 16];
      wire [10:0] quota = config_table[256 + 11*partition +: 11];

      assign target[p] = beat_line[34*p +: 3];
      assign payload[p] = {beat_write[p], beat_last[p], beat_id[6*p +: 6], partition, beat_line[34*p+3 +: 31],
                           way_mask, quota, beat_data[128*p +: 128], beat_strobe[16*p +: 16]};
    end
  endgenerate

  // BANK ARBITERS
  // A bank returns its first credits once it has cleared its sets after reset. The ports stay closed until
  // every bank has done so.
  wire [3:0] taken [0:7];
  wire [7:0] cleared;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam [2:0] INDEX = b;

      reg  [3:0] lock;                     // port whose write holds this bank, one-hot
      reg  [3:0] above_last;               // ports after the last one granted
      reg  [3:0] credit;
      reg        credit_return;              // registered at the west end, as every bank output is
      reg        credited;                   // the bank has ended its clear

      wire [3:0] request;
      wire [3:0] eligible;
      wire [3:0] masked;
      wire [3:0] pool;
      wire [3:0] start;
      wire [3:0] pick;
      wire       can_start;

      assign request[0] = beat_valid[0] && (target[0] == INDEX);
      assign request[1] = beat_valid[1] && (target[1] == INDEX);
      assign request[2] = beat_valid[2] && (target[2] == INDEX);
      assign request[3] = beat_valid[3] && (target[3] == INDEX);

      assign can_start = (lock == 4'd0) && (credit != 4'd0);
      assign eligible = can_start ? request : 4'd0;
      assign masked = eligible & above_last;
      assign pool = (masked != 4'd0) ? masked : eligible;
      assign start = pool & (~pool + 4'd1);
      assign pick = start | (request & lock);
      assign taken[b] = pick;
      assign cleared[b] = credited;

      always @(posedge clk) begin
        if (!rst_n) begin
          lock <= 4'd0;
          above_last <= 4'd0;
          credit <= 4'd0;
          credit_return <= 1'b0;
          credited <= 1'b0;
        end else begin
          lock <= (lock & ~pick) | (pick & beat_write & ~beat_last);
          if (start != 4'd0)
            above_last <= ~(start | (start - 4'd1));
          credit <= credit + {3'd0, credit_return} - {3'd0, start != 4'd0};
          credit_return <= bank_credit[b];
          if (credit_return)
            credited <= 1'b1;
        end
      end

      // Bank pin register
      reg               valid_q;
      reg [1:0]         port_q;
      reg [PAYLOAD-1:0] payload_q;
      reg [PAYLOAD-1:0] selected;
      integer           i;

      always @(*) begin
        selected = {PAYLOAD{1'b0}};
        for (i = 0; i < 4; i = i + 1)
          selected = selected | ({PAYLOAD{pick[i]}} & payload[i]);
      end

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= (pick != 4'd0);
        port_q <= {pick[3] || pick[2], pick[3] || pick[1]};
        payload_q <= selected;
      end

      assign bank_valid[b] = valid_q;
      assign bank_port[2*b +: 2] = port_q;
      assign {bank_write[b], bank_last[b], bank_id[6*b +: 6], bank_partition[4*b +: 4], bank_addr[31*b +: 31],
              bank_way_mask[16*b +: 16], bank_quota[11*b +: 11], bank_data[128*b +: 128], bank_strobe[16*b +: 16]}
        = payload_q;
    end
  endgenerate

  assign banks_ready = (cleared == 8'hFF);
  assign beat_taken = taken[0] | taken[1] | taken[2] | taken[3] | taken[4] | taken[5] | taken[6] | taken[7];

endmodule
