// Two-entry register slice of one AXI4 channel, registered on both sides.
module llc_axi_slice #(
  parameter WIDTH = 8,
  parameter CLEAR_LAST = 0                 // 1: bit 0 is the channel's last flag
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             write_pointer;
  reg             read_pointer;
  reg             valid0;
  reg             valid1;
  reg             ready_q;
  reg             valid_q;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  // FLAGS AND POINTERS
  // Ready and valid are flops of their own, apart from the pointers that also select every data bit. No path
  // runs from one side of the slice to the other, and the far side's valid or ready reaches only the flags,
  // the pointers and the entry enables.
  wire push = in_valid && ready_q;
  wire pop = valid_q && out_ready;

  wire write_pointer_next = write_pointer ^ push;
  wire read_pointer_next = read_pointer ^ pop;
  wire valid0_next = (push && !write_pointer) || (valid0 && !(pop && !read_pointer));
  wire valid1_next = (push && write_pointer) || (valid1 && !(pop && read_pointer));

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      ready_q <= 1'b1;
      valid_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      valid0 <= valid0_next;
      valid1 <= valid1_next;
      ready_q <= write_pointer_next ? !valid1_next : !valid0_next;
      valid_q <= read_pointer_next ? valid1_next : valid0_next;
    end
  end

  // ENTRIES
  // Reset clears the last flag alone, so that no last output is unknown after reset while the data stays
  // without a reset.
  always @(posedge clk) begin
    if (push && !write_pointer)
      entry0 <= in_data;
    if (push && write_pointer)
      entry1 <= in_data;
    if (!rst_n && (CLEAR_LAST != 0)) begin
      entry0[0] <= 1'b0;
      entry1[0] <= 1'b0;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;
  assign out_data = read_pointer ? entry1 : entry0;

endmodule
