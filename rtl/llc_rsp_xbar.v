// Response allocator at the west end of the spine and the port response multiplexers.
module llc_rsp_xbar (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [15:0]   offer_valid,
  input  wire [31:0]   offer_port,
  input  wire [15:0]   offer_single,
  input  wire [7:0]    offer_older,
  output reg  [7:0]    grant_valid,
  output reg  [7:0]    grant_slot,

  input  wire [7:0]    bank_rsp_valid,
  input  wire [47:0]   bank_rsp_id,
  input  wire [1023:0] bank_rsp_data,
  input  wire [7:0]    bank_rsp_last,
  input  wire [7:0]    bank_rsp_write,
  input  wire [7:0]    bank_rsp_error,

  output wire [3:0]    next_rsp_valid,
  output wire [23:0]   next_rsp_id,
  output wire [511:0]  next_rsp_data,
  output wire [3:0]    next_rsp_last,
  output wire [3:0]    next_rsp_write,
  output wire [3:0]    next_rsp_error
);

  localparam BEAT = 138;

  function [7:0] lowest;
    input [7:0] bits;
    integer     i;
    begin
      for (i = 0; i < 8; i = i + 1)
        lowest[i] = bits[i] && ((bits & ((8'd1 << i) - 8'd1)) == 8'd0);
    end
  endfunction

  function [7:0] round_robin;
    input [7:0] request;
    input [7:0] above;
    begin
      round_robin = ((request & above) != 8'd0) ? lowest(request & above) : lowest(request);
    end
  endfunction

  // OFFERS AT THE WEST END
  reg [15:0] offer_valid_q;
  reg [31:0] offer_port_q;
  reg [15:0] offer_single_q;
  reg [7:0]  offer_older_q;

  always @(posedge clk) begin
    if (!rst_n)
      offer_valid_q <= 16'd0;
    else
      offer_valid_q <= offer_valid;
    offer_port_q <= offer_port;
    offer_single_q <= offer_single;
    offer_older_q <= offer_older;
  end

  // BUSY BANKS AND PORTS
  // A grant of four beats keeps its bank and port out of the next three decisions, one of a single beat out
  // of none, so a port can take a line in every cycle. A port's count loads before the length of its
  // response is known, and the registered single flag cancels it one cycle later. Banks do the same.
  reg [15:0] bank_count;
  reg [7:0]  bank_single_q;
  reg [7:0]  port_count;
  reg [15:0] granted_before;               // slots granted two edges ago
  reg [31:0] port_grant_q;                 // bank granted to each port at the last edge, one-hot
  reg [3:0]  port_single_q;
  reg [31:0] above_last;                   // banks after the last one each port took

  reg [7:0]  bank_busy;
  reg [3:0]  port_busy;
  integer    m;
  integer    b;
  integer    s;
  integer    p;

  always @(*) begin
    for (m = 0; m < 8; m = m + 1)
      bank_busy[m] = (bank_count[2*m +: 2] != 2'd0) && !bank_single_q[m];
    for (m = 0; m < 4; m = m + 1)
      port_busy[m] = (port_count[2*m +: 2] != 2'd0) && !port_single_q[m];
  end

  // MATCHING
  // Each free bank proposes its older line whose port is free, else its other line. Each port accepts one
  // proposal round-robin. A bank left out then proposes its other line to a port that received no proposal,
  // which leaves no free bank and free port with a waiting line unmatched.
  reg [15:0] granted_last;
  reg [15:0] eligible;
  reg [7:0]  propose_valid;
  reg [7:0]  propose_slot;
  reg [15:0] propose_port;
  reg [7:0]  alternate_valid;
  reg [15:0] alternate_port;
  reg [31:0] request1;
  reg [31:0] request2;
  reg [31:0] accept1;
  reg [31:0] accept2;
  reg [31:0] accept;
  reg [3:0]  matched1;
  reg [7:0]  accepted1;
  reg [7:0]  bank_grant;
  reg [7:0]  bank_slot;
  reg [7:0]  bank_single;
  reg [31:0] pair_single;
  reg [3:0]  port_grant;
  reg [3:0]  port_single;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      granted_last[2*b] = grant_valid[b] && !grant_slot[b];
      granted_last[2*b+1] = grant_valid[b] && grant_slot[b];
      for (s = 0; s < 2; s = s + 1)
        eligible[2*b+s] = offer_valid_q[2*b+s] && !granted_last[2*b+s] && !granted_before[2*b+s] && !bank_busy[b]
                          && !port_busy[offer_port_q[4*b+2*s +: 2]];
      propose_valid[b] = eligible[2*b] || eligible[2*b+1];
      propose_slot[b] = eligible[2*b+offer_older_q[b]] ? offer_older_q[b] : !offer_older_q[b];
      propose_port[2*b +: 2] = offer_port_q[4*b+2*propose_slot[b] +: 2];
      alternate_port[2*b +: 2] = offer_port_q[4*b+2*(!offer_older_q[b]) +: 2];
    end

    for (p = 0; p < 4; p = p + 1) begin
      for (b = 0; b < 8; b = b + 1)
        request1[8*p+b] = propose_valid[b] && (propose_port[2*b +: 2] == p[1:0]);
      accept1[8*p +: 8] = round_robin(request1[8*p +: 8], above_last[8*p +: 8]);
      matched1[p] = (request1[8*p +: 8] != 8'd0);
    end

    for (b = 0; b < 8; b = b + 1) begin
      accepted1[b] = accept1[b] || accept1[8+b] || accept1[16+b] || accept1[24+b];
      alternate_valid[b] = eligible[2*b] && eligible[2*b+1] && !accepted1[b];
    end

    for (p = 0; p < 4; p = p + 1) begin
      for (b = 0; b < 8; b = b + 1)
        request2[8*p+b] = alternate_valid[b] && (alternate_port[2*b +: 2] == p[1:0]) && !matched1[p];
      accept2[8*p +: 8] = round_robin(request2[8*p +: 8], above_last[8*p +: 8]);
    end

    accept = accept1 | accept2;

    for (b = 0; b < 8; b = b + 1) begin
      bank_grant[b] = accept[b] || accept[8+b] || accept[16+b] || accept[24+b];
      bank_slot[b] = accepted1[b] ? propose_slot[b] : !offer_older_q[b];
      bank_single[b] = offer_single_q[2*b+bank_slot[b]];
    end

    // A port that received a proposal is always granted, and the slot that it takes from a bank is known
    // before the matching ends
    for (p = 0; p < 4; p = p + 1) begin
      for (b = 0; b < 8; b = b + 1)
        pair_single[8*p+b] = (propose_port[2*b +: 2] == p[1:0]) ? offer_single_q[2*b+propose_slot[b]]
                                                                  : offer_single_q[2*b+!offer_older_q[b]];
      port_grant[p] = matched1[p] || (request2[8*p +: 8] != 8'd0);
      port_single[p] = ((accept[8*p +: 8] & pair_single[8*p +: 8]) != 8'd0);
    end
  end

  // GRANT REGISTERS
  // The grant leaves for the bank pin with no logic after the register, because the bank selects beat 0
  // with it in the same cycle.
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 8'd0;
      grant_slot <= 8'd0;
      granted_before <= 16'd0;
      port_grant_q <= 32'd0;
      port_single_q <= 4'd0;
      bank_single_q <= 8'd0;
      bank_count <= 16'd0;
      port_count <= 8'd0;
      above_last <= 32'd0;
    end else begin
      grant_valid <= bank_grant;
      grant_slot <= bank_slot;
      granted_before <= granted_last;
      port_grant_q <= accept;
      port_single_q <= port_single;
      bank_single_q <= bank_grant & bank_single;
      for (k = 0; k < 8; k = k + 1) begin
        if (bank_grant[k])
          bank_count[2*k +: 2] <= 2'd3;
        else if (bank_single_q[k])
          bank_count[2*k +: 2] <= 2'd0;
        else if (bank_count[2*k +: 2] != 2'd0)
          bank_count[2*k +: 2] <= bank_count[2*k +: 2] - 2'd1;
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (port_grant[k])
          port_count[2*k +: 2] <= 2'd3;
        else if (port_single_q[k])
          port_count[2*k +: 2] <= 2'd0;
        else if (port_count[2*k +: 2] != 2'd0)
          port_count[2*k +: 2] <= port_count[2*k +: 2] - 2'd1;
        if (port_grant_q[8*k +: 8] != 8'd0)
          above_last[8*k +: 8] <= ~(port_grant_q[8*k +: 8] | (port_grant_q[8*k +: 8] - 8'd1));
      end
    end
  end

  // ROUTES
  // A port's route names the bank whose response register holds its beat, from the edge after the grant
  // for as many beats as the response has.
  reg [31:0] route;
  reg [7:0]  route_count;
  integer    r;

  always @(posedge clk) begin
    if (!rst_n) begin
      route <= 32'd0;
      route_count <= 8'd0;
    end else begin
      for (r = 0; r < 4; r = r + 1) begin
        if (port_grant_q[8*r +: 8] != 8'd0) begin
          route[8*r +: 8] <= port_grant_q[8*r +: 8];
          route_count[2*r +: 2] <= port_single_q[r] ? 2'd0 : 2'd3;
        end else if (route_count[2*r +: 2] != 2'd0) begin
          route_count[2*r +: 2] <= route_count[2*r +: 2] - 2'd1;
        end else begin
          route[8*r +: 8] <= 8'd0;
        end
      end
    end
  end

  // PORT MULTIPLEXERS
  reg [BEAT-1:0] beat [0:7];
  reg [BEAT-1:0] selected [0:3];
  integer        i;
  integer        j;

  always @(*) begin
    for (j = 0; j < 8; j = j + 1)
      beat[j] = {bank_rsp_valid[j], bank_rsp_id[6*j +: 6], bank_rsp_last[j], bank_rsp_write[j], bank_rsp_error[j],
                 bank_rsp_data[128*j +: 128]};
    for (i = 0; i < 4; i = i + 1) begin
      selected[i] = {BEAT{1'b0}};
      for (j = 0; j < 8; j = j + 1)
        selected[i] = selected[i] | ({BEAT{route[8*i+j]}} & beat[j]);
    end
  end

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_port
      assign {next_rsp_valid[n], next_rsp_id[6*n +: 6], next_rsp_last[n], next_rsp_write[n], next_rsp_error[n],
              next_rsp_data[128*n +: 128]} = selected[n];
    end
  endgenerate

endmodule
