// Per-bank request arbiters with credits and the partition table lookup.
module llc_req_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [431:0]  config_table,

  input  wire [31:0]   head_valid,
  input  wire [31:0]   head_write,
  input  wire [31:0]   head_last,
  input  wire [991:0]  head_line,
  input  wire [127:0]  head_partition,
  input  wire [191:0]  head_id,
  input  wire [511:0]  beat_data,
  input  wire [63:0]   beat_strobe,
  output wire [31:0]   head_taken,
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

  localparam HEADER = 43;                  // write, last, id, partition, line
  localparam BODY = 144;                   // data and strobes of the request register

  // BANK ARBITERS
  // A bank returns its first credits once it has cleared its sets after reset. The ports stay closed until
  // every bank has done so.
  wire [7:0] cleared;

  genvar b;
  genvar p;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      reg  [3:0] lock;                     // port whose write holds this bank, one-hot
      reg  [3:0] above_last;               // ports after the last one granted
      reg  [3:0] credit;
      reg        credit_return;            // registered at the west end, as every bank output is
      reg        credited;                 // the bank has ended its clear

      wire [3:0]        request;
      wire [3:0]        write;
      wire [3:0]        last;
      wire [HEADER-1:0] header [0:3];
      wire [3:0]        eligible;
      wire [3:0]        masked;
      wire [3:0]        pool;
      wire [3:0]        start;
      wire [3:0]        pick;
      wire              can_start;

      for (p = 0; p < 4; p = p + 1) begin : g_port
        assign request[p] = head_valid[8*p+b];
        assign write[p] = head_write[8*p+b];
        assign last[p] = head_last[8*p+b];
        assign header[p] = {head_write[8*p+b], head_last[8*p+b], head_id[48*p+6*b +: 6],
                            head_partition[32*p+4*b +: 4], head_line[248*p+31*b +: 31]};
        assign head_taken[8*p+b] = pick[p];
      end

      assign can_start = (lock == 4'd0) && (credit != 4'd0);
      assign eligible = can_start ? request : 4'd0;
      assign masked = eligible & above_last;
      assign pool = (masked != 4'd0) ? masked : eligible;
      assign start = pool & (~pool + 4'd1);
      assign pick = start | (request & lock);
      assign cleared[b] = credited;

      always @(posedge clk) begin
        if (!rst_n) begin
          lock <= 4'd0;
          above_last <= 4'd0;
          credit <= 4'd0;
          credit_return <= 1'b0;
          credited <= 1'b0;
        end else begin
          lock <= (lock & ~pick) | (pick & write & ~last);
          if (start != 4'd0)
            above_last <= ~(start | (start - 4'd1));
          credit <= credit + {3'd0, credit_return} - {3'd0, start != 4'd0};
          credit_return <= bank_credit[b];
          if (credit_return)
            credited <= 1'b1;
        end
      end

      // Partition lookup
      // The mask and quota are read after the grant, so a request carries the table in force in the cycle of
      // its grant however long it waited in a holding register.
      reg [HEADER-1:0] selected_header;
      reg [BODY-1:0]   selected_body;
      integer          i;

      always @(*) begin
        selected_header = {HEADER{1'b0}};
        selected_body = {BODY{1'b0}};
        for (i = 0; i < 4; i = i + 1) begin
          selected_header = selected_header | ({HEADER{pick[i]}} & header[i]);
          selected_body = selected_body | ({BODY{pick[i]}} & {beat_data[128*i +: 128], beat_strobe[16*i +: 16]});
        end
      end

      wire [3:0]  partition = selected_header[34:31];
      wire [15:0] way_mask = config_table[16*partition +: 16];
      wire [10:0] quota = config_table[256 + 11*partition +: 11];

      // Bank pin register
      reg              valid_q;
      reg [1:0]        port_q;
      reg [HEADER-1:0] header_q;
      reg [15:0]       way_mask_q;
      reg [10:0]       quota_q;
      reg [BODY-1:0]   body_q;

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= (pick != 4'd0);
        port_q <= {pick[3] || pick[2], pick[3] || pick[1]};
        header_q <= selected_header;
        way_mask_q <= way_mask;
        quota_q <= quota;
        body_q <= selected_body;
      end

      assign bank_valid[b] = valid_q;
      assign bank_port[2*b +: 2] = port_q;
      assign {bank_write[b], bank_last[b], bank_id[6*b +: 6], bank_partition[4*b +: 4], bank_addr[31*b +: 31]}
        = header_q;
      assign bank_way_mask[16*b +: 16] = way_mask_q;
      assign bank_quota[11*b +: 11] = quota_q;
      assign {bank_data[128*b +: 128], bank_strobe[16*b +: 16]} = body_q;
    end
  endgenerate

  assign banks_ready = (cleared == 8'hFF);

endmodule
