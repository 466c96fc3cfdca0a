// One 64 KB bank of the last-level cache with its own AXI4 master port.
module llc_bank #(
  parameter REQ_QUEUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   bank_index,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         req_valid,
  input  wire         req_write,
  input  wire         req_last,
  input  wire [1:0]   req_port,
  input  wire [5:0]   req_id,
  input  wire [3:0]   req_partition,
  input  wire [30:0]  req_addr,
  input  wire [15:0]  req_way_mask,
  input  wire [10:0]  req_quota,
  input  wire [127:0] req_data,
  input  wire [15:0]  req_strobe,
  output wire         req_credit,

  output wire [1:0]   rsp_offer_valid,
  output wire [3:0]   rsp_offer_port,
  output wire [1:0]   rsp_offer_single,
  output wire         rsp_offer_older,
  input  wire         rsp_grant_valid,
  input  wire         rsp_grant_slot,
  output wire         rsp_valid,
  output wire [1:0]   rsp_port,
  output wire [5:0]   rsp_id,
  output wire [127:0] rsp_data,
  output wire         rsp_last,
  output wire         rsp_write,
  output wire         rsp_error,
  output wire         wb_error,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [127:0] axi_wdata,
  output wire [15:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [127:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast
);

  localparam DEPTH = REQ_QUEUE_DEPTH;

  // PIN REGISTERS
  // The bank resets from its own copy of rst_n, one edge after the top, so that no reset load sits on the
  // pin. The bank index is static but still crosses a register, because the AXI4 addresses leave from the pins.
  reg       pin_rst_n;
  reg [2:0] pin_bank_index;

  always @(posedge clk) begin
    pin_rst_n <= rst_n;
    pin_bank_index <= bank_index;
  end

  // REQUEST QUEUE
  wire             clear_done;
  wire [3:0]       miss_busy;
  wire [123:0]     miss_line;
  wire [1:0]       writeback_busy;
  wire [61:0]      writeback_line;
  wire             miss_has_free;
  wire             writeback_has_free;
  wire             queue_valid;
  wire [DEPTH-1:0] queue_select;
  wire [30:0]      queue_line;
  wire             queue_write;
  wire [3:0]       queue_partition;
  wire [15:0]      queue_way_mask;
  wire [10:0]      queue_quota;
  wire [1:0]       queue_port;
  wire [5:0]       queue_id;
  wire [DEPTH-1:0] pipe_entry;
  wire             entry_free;
  wire             entry_retry;
  wire             entry_wait_fill;
  wire             retry_need_miss;
  wire             retry_need_writeback;
  wire [511:0]     entry_data;
  wire [63:0]      entry_strobe;

  llc_req_queue #(
    .DEPTH (DEPTH)
  ) u_req_queue (
    .clk                  (clk),
    .rst_n                (pin_rst_n),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_last             (req_last),
    .req_port             (req_port),
    .req_id               (req_id),
    .req_partition        (req_partition),
    .req_addr             (req_addr),
    .req_way_mask         (req_way_mask),
    .req_quota            (req_quota),
    .req_data             (req_data),
    .req_strobe           (req_strobe),
    .req_credit           (req_credit),
    .clear_done           (clear_done),
    .miss_busy            (miss_busy),
    .miss_line            (miss_line),
    .writeback_busy       (writeback_busy),
    .writeback_line       (writeback_line),
    .miss_has_free        (miss_has_free),
    .writeback_has_free   (writeback_has_free),
    .issue_valid          (queue_valid),
    .issue_select         (queue_select),
    .issue_line           (queue_line),
    .issue_write          (queue_write),
    .issue_partition      (queue_partition),
    .issue_way_mask       (queue_way_mask),
    .issue_quota          (queue_quota),
    .issue_port           (queue_port),
    .issue_id             (queue_id),
    .pipe_entry           (pipe_entry),
    .entry_free           (entry_free),
    .entry_retry          (entry_retry),
    .entry_wait_fill      (entry_wait_fill),
    .retry_need_miss      (retry_need_miss),
    .retry_need_writeback (retry_need_writeback),
    .entry_data           (entry_data),
    .entry_strobe         (entry_strobe)
  );

  // TAG PIPELINE
  wire             fill_ready;
  wire [1:0]       fill_index;
  wire [30:0]      fill_line;
  wire [3:0]       fill_way;
  wire [3:0]       fill_partition;
  wire             fill_write;
  wire [DEPTH-1:0] fill_entry;
  wire [1:0]       fill_port;
  wire [5:0]       fill_id;
  wire             fill_nonalloc;
  wire             fill_error;
  wire             fill_victim_valid;
  wire [3:0]       fill_victim_owner;
  wire [511:0]     fill_data;
  wire             fill_take;
  wire             fill_done;
  wire             victim_capture;
  wire [5:0]       victim_set;
  wire [3:0]       victim_partition;
  wire [15:0]      victim_way_mask;
  wire [10:0]      victim_quota;
  wire [3:0]       victim_release_owner;
  wire [15:0]      row_valid;
  wire [15:0]      row_dirty;
  wire [63:0]      row_owner;
  wire [15:0]      row_nru;
  wire             victim_found;
  wire [15:0]      victim_select;
  wire [3:0]       victim_way;
  wire             victim_valid;
  wire             victim_dirty;
  wire [3:0]       victim_owner;
  wire             victim_commit;
  wire             victim_release;
  wire [1:0]       victim_release_index;
  wire             victim_release_error;
  wire             victim_release_valid;
  wire [1:0]       miss_alloc_index;
  wire             miss_alloc;
  wire [30:0]      miss_alloc_line;
  wire [3:0]       miss_alloc_way;
  wire [3:0]       miss_alloc_partition;
  wire             miss_alloc_victim_valid;
  wire [3:0]       miss_alloc_victim_owner;
  wire             miss_alloc_write;
  wire [DEPTH-1:0] miss_alloc_entry;
  wire [1:0]       miss_alloc_port;
  wire [5:0]       miss_alloc_id;
  wire             miss_alloc_nonalloc;
  wire             writeback_alloc;
  wire [30:0]      writeback_alloc_line;
  wire             writeback_alloc_nonalloc;
  wire [1:0]       writeback_alloc_port;
  wire [5:0]       writeback_alloc_id;
  wire             slot_available;
  wire             slot_pick;
  wire             slot_reserve;
  wire             pipe_slot;
  wire             slot_release;
  wire             offer_set;
  wire [1:0]       offer_port;
  wire [5:0]       offer_id;
  wire             offer_single;
  wire             offer_error;
  wire             load_line;
  wire             load_from_fill;
  wire             load_merge;
  wire [511:0]     slot_line;
  wire             tag_access0;
  wire             tag_access1;
  wire             tag_write0;
  wire             tag_write1;
  wire [5:0]       tag_set;
  wire [255:0]     tag_write_data0;
  wire [255:0]     tag_write_data1;
  wire [255:0]     tag_read0;
  wire [255:0]     tag_read1;
  wire             nru_access;
  wire             nru_write;
  wire [5:0]       nru_set;
  wire [15:0]      nru_write_data;
  wire [15:0]      nru_read;
  wire             data_access;
  wire             data_write;
  wire [1:0]       data_group;
  wire [7:0]       data_address;
  wire [511:0]     data_read;

  llc_tag_pipe #(
    .DEPTH (DEPTH)
  ) u_tag_pipe (
    .clk                      (clk),
    .rst_n                    (pin_rst_n),
    .clear_done               (clear_done),
    .queue_valid              (queue_valid),
    .queue_select             (queue_select),
    .queue_line               (queue_line),
    .queue_write              (queue_write),
    .queue_partition          (queue_partition),
    .queue_way_mask           (queue_way_mask),
    .queue_quota              (queue_quota),
    .queue_port               (queue_port),
    .queue_id                 (queue_id),
    .pipe_entry               (pipe_entry),
    .entry_free               (entry_free),
    .entry_retry              (entry_retry),
    .entry_wait_fill          (entry_wait_fill),
    .retry_need_miss          (retry_need_miss),
    .retry_need_writeback     (retry_need_writeback),
    .fill_ready               (fill_ready),
    .fill_index               (fill_index),
    .fill_line                (fill_line),
    .fill_way                 (fill_way),
    .fill_partition           (fill_partition),
    .fill_write               (fill_write),
    .fill_entry               (fill_entry),
    .fill_port                (fill_port),
    .fill_id                  (fill_id),
    .fill_nonalloc            (fill_nonalloc),
    .fill_error               (fill_error),
    .fill_victim_valid        (fill_victim_valid),
    .fill_victim_owner        (fill_victim_owner),
    .fill_take                (fill_take),
    .fill_done                (fill_done),
    .victim_capture           (victim_capture),
    .victim_set               (victim_set),
    .victim_partition         (victim_partition),
    .victim_way_mask          (victim_way_mask),
    .victim_quota             (victim_quota),
    .victim_release_owner     (victim_release_owner),
    .row_valid                (row_valid),
    .row_dirty                (row_dirty),
    .row_owner                (row_owner),
    .row_nru                  (row_nru),
    .victim_found             (victim_found),
    .victim_select            (victim_select),
    .victim_way               (victim_way),
    .victim_valid             (victim_valid),
    .victim_dirty             (victim_dirty),
    .victim_owner             (victim_owner),
    .victim_commit            (victim_commit),
    .victim_release           (victim_release),
    .victim_release_index     (victim_release_index),
    .victim_release_error     (victim_release_error),
    .victim_release_valid     (victim_release_valid),
    .miss_has_free            (miss_has_free),
    .miss_alloc               (miss_alloc),
    .miss_alloc_line          (miss_alloc_line),
    .miss_alloc_way           (miss_alloc_way),
    .miss_alloc_partition     (miss_alloc_partition),
    .miss_alloc_victim_valid  (miss_alloc_victim_valid),
    .miss_alloc_victim_owner  (miss_alloc_victim_owner),
    .miss_alloc_write         (miss_alloc_write),
    .miss_alloc_entry         (miss_alloc_entry),
    .miss_alloc_port          (miss_alloc_port),
    .miss_alloc_id            (miss_alloc_id),
    .miss_alloc_nonalloc      (miss_alloc_nonalloc),
    .writeback_has_free       (writeback_has_free),
    .writeback_alloc          (writeback_alloc),
    .writeback_alloc_line     (writeback_alloc_line),
    .writeback_alloc_nonalloc (writeback_alloc_nonalloc),
    .writeback_alloc_port     (writeback_alloc_port),
    .writeback_alloc_id       (writeback_alloc_id),
    .slot_available           (slot_available),
    .slot_pick                (slot_pick),
    .slot_reserve             (slot_reserve),
    .pipe_slot                (pipe_slot),
    .slot_release             (slot_release),
    .offer_set                (offer_set),
    .offer_port               (offer_port),
    .offer_id                 (offer_id),
    .offer_single             (offer_single),
    .offer_error              (offer_error),
    .load_line                (load_line),
    .load_from_fill           (load_from_fill),
    .load_merge               (load_merge),
    .tag_access0              (tag_access0),
    .tag_access1              (tag_access1),
    .tag_write0               (tag_write0),
    .tag_write1               (tag_write1),
    .tag_set                  (tag_set),
    .tag_write_data0          (tag_write_data0),
    .tag_write_data1          (tag_write_data1),
    .tag_read0                (tag_read0),
    .tag_read1                (tag_read1),
    .nru_access               (nru_access),
    .nru_write                (nru_write),
    .nru_set                  (nru_set),
    .nru_write_data           (nru_write_data),
    .nru_read                 (nru_read),
    .data_access              (data_access),
    .data_write               (data_write),
    .data_group               (data_group),
    .data_address             (data_address)
  );

  // VICTIM SELECTOR
  llc_victim_select u_victim_select (
    .clk                  (clk),
    .rst_n                (pin_rst_n),
    .capture              (victim_capture),
    .set                  (victim_set),
    .partition            (victim_partition),
    .way_mask             (victim_way_mask),
    .quota                (victim_quota),
    .release_owner        (victim_release_owner),
    .row_valid            (row_valid),
    .row_dirty            (row_dirty),
    .row_owner            (row_owner),
    .row_nru              (row_nru),
    .victim_found         (victim_found),
    .victim_select        (victim_select),
    .victim_way           (victim_way),
    .victim_valid         (victim_valid),
    .victim_dirty         (victim_dirty),
    .victim_owner         (victim_owner),
    .commit               (victim_commit),
    .commit_index         (miss_alloc_index),
    .fill_release         (victim_release),
    .release_index        (victim_release_index),
    .release_error        (victim_release_error),
    .release_victim_valid (victim_release_valid)
  );

  // MISS UNIT
  wire         ar_request;
  wire [30:0]  ar_line;
  wire         ar_accept;
  wire         r_taken;
  wire [127:0] r_data;
  wire         r_error;
  wire         r_ready;

  llc_miss_unit #(
    .DEPTH (DEPTH)
  ) u_miss_unit (
    .clk                (clk),
    .rst_n              (pin_rst_n),
    .alloc              (miss_alloc),
    .alloc_line         (miss_alloc_line),
    .alloc_way          (miss_alloc_way),
    .alloc_partition    (miss_alloc_partition),
    .alloc_victim_valid (miss_alloc_victim_valid),
    .alloc_victim_owner (miss_alloc_victim_owner),
    .alloc_write        (miss_alloc_write),
    .alloc_entry        (miss_alloc_entry),
    .alloc_port         (miss_alloc_port),
    .alloc_id           (miss_alloc_id),
    .alloc_nonalloc     (miss_alloc_nonalloc),
    .has_free           (miss_has_free),
    .alloc_index        (miss_alloc_index),
    .busy               (miss_busy),
    .busy_line          (miss_line),
    .ar_request         (ar_request),
    .ar_line            (ar_line),
    .ar_accept          (ar_accept),
    .r_taken            (r_taken),
    .r_data             (r_data),
    .r_error            (r_error),
    .r_ready            (r_ready),
    .fill_ready         (fill_ready),
    .fill_index         (fill_index),
    .fill_line          (fill_line),
    .fill_way           (fill_way),
    .fill_partition     (fill_partition),
    .fill_write         (fill_write),
    .fill_entry         (fill_entry),
    .fill_port          (fill_port),
    .fill_id            (fill_id),
    .fill_nonalloc      (fill_nonalloc),
    .fill_error         (fill_error),
    .fill_victim_valid  (fill_victim_valid),
    .fill_victim_owner  (fill_victim_owner),
    .fill_data          (fill_data),
    .fill_take          (fill_take),
    .fill_done          (fill_done)
  );

  // WRITE-BACK
  wire         aw_request;
  wire [30:0]  aw_line;
  wire         aw_accept;
  wire         w_request;
  wire [127:0] w_data;
  wire [15:0]  w_strobe;
  wire         w_last;
  wire         w_accept;
  wire         b_taken;
  wire         b_error;
  wire         ack_request;
  wire [1:0]   ack_port;
  wire [5:0]   ack_id;
  wire         ack_error;
  wire         ack_accept;

  llc_writeback u_writeback (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .alloc          (writeback_alloc),
    .alloc_line     (writeback_alloc_line),
    .alloc_nonalloc (writeback_alloc_nonalloc),
    .alloc_port     (writeback_alloc_port),
    .alloc_id       (writeback_alloc_id),
    .queue_data     (entry_data),
    .queue_strobe   (entry_strobe),
    .victim_data    (data_read),
    .has_free       (writeback_has_free),
    .busy           (writeback_busy),
    .busy_line      (writeback_line),
    .aw_request     (aw_request),
    .aw_line        (aw_line),
    .aw_accept      (aw_accept),
    .w_request      (w_request),
    .w_data         (w_data),
    .w_strobe       (w_strobe),
    .w_last         (w_last),
    .w_accept       (w_accept),
    .b_taken        (b_taken),
    .b_error        (b_error),
    .ack_request    (ack_request),
    .ack_port       (ack_port),
    .ack_id         (ack_id),
    .ack_error      (ack_error),
    .ack_accept     (ack_accept),
    .wb_error       (wb_error)
  );

  // LINE BUFFER
  llc_line_buffer u_line_buffer (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .slot_available   (slot_available),
    .slot_pick        (slot_pick),
    .reserve          (slot_reserve),
    .pipe_slot        (pipe_slot),
    .release_slot     (slot_release),
    .offer_set        (offer_set),
    .offer_port       (offer_port),
    .offer_id         (offer_id),
    .offer_single     (offer_single),
    .offer_error      (offer_error),
    .load_line        (load_line),
    .load_from_fill   (load_from_fill),
    .load_merge       (load_merge),
    .data_read        (data_read),
    .fill_data        (fill_data),
    .merge_data       (entry_data),
    .merge_strobe     (entry_strobe),
    .slot_line        (slot_line),
    .ack_request      (ack_request),
    .ack_port         (ack_port),
    .ack_id           (ack_id),
    .ack_error        (ack_error),
    .ack_accept       (ack_accept),
    .rsp_offer_valid  (rsp_offer_valid),
    .rsp_offer_port   (rsp_offer_port),
    .rsp_offer_single (rsp_offer_single),
    .rsp_offer_older  (rsp_offer_older),
    .rsp_grant_valid  (rsp_grant_valid),
    .rsp_grant_slot   (rsp_grant_slot),
    .rsp_valid        (rsp_valid),
    .rsp_port         (rsp_port),
    .rsp_id           (rsp_id),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last),
    .rsp_write        (rsp_write),
    .rsp_error        (rsp_error)
  );

  // AXI4 MASTER
  llc_axi_master u_axi_master (
    .clk         (clk),
    .rst_n       (pin_rst_n),
    .bank_index  (pin_bank_index),
    .ar_request  (ar_request),
    .ar_line     (ar_line),
    .ar_accept   (ar_accept),
    .aw_request  (aw_request),
    .aw_line     (aw_line),
    .aw_accept   (aw_accept),
    .w_request   (w_request),
    .w_data      (w_data),
    .w_strobe    (w_strobe),
    .w_last      (w_last),
    .w_accept    (w_accept),
    .b_taken     (b_taken),
    .b_error     (b_error),
    .r_taken     (r_taken),
    .r_data      (r_data),
    .r_error     (r_error),
    .r_ready     (r_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // SRAM WRAPPERS
  llc_sram_tag u_sram_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (tag_access0),
    .write      (tag_write0),
    .set        (tag_set),
    .write_data (tag_write_data0),
    .read_data  (tag_read0)
  );

  llc_sram_tag u_sram_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (tag_access1),
    .write      (tag_write1),
    .set        (tag_set),
    .write_data (tag_write_data1),
    .read_data  (tag_read1)
  );

  llc_sram_nru u_sram_nru (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (nru_access),
    .write      (nru_write),
    .set        (nru_set),
    .write_data (nru_write_data),
    .read_data  (nru_read)
  );

  llc_sram_data u_sram_data (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (data_access),
    .write        (data_write),
    .group_select (data_group),
    .address      (data_address),
    .write_data   (slot_line),
    .read_data    (data_read)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = 8'd0;

  wire unused_scan = &{1'b0, scan_in};

endmodule
