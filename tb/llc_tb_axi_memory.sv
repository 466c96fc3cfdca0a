`timescale 1ns/1ps

module llc_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import llc_ref_model_pkg::*;
  import llc_bench_pkg::*;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] EXOKAY = 2'b01;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam int PORT_GATE_EDGE = 3;                // clk edge after rst_n rises that opens the readies

  typedef struct {
    line_t      line;
    longint     address_cycle;
    longint     ready_cycle;
    bit         started;
    line_data_t data;
    bit [7:0]   response;                         // two bits a beat
  } read_job_t;

  typedef struct {
    line_t  line;
    longint address_cycle;
  } write_address_t;

  typedef struct {
    line_data_t   data;
    line_strobe_t strobe;
  } write_burst_t;

  typedef struct {
    line_t        line;
    longint       address_cycle;
    longint       ready_cycle;
    bit [1:0]     response;
    line_data_t   data;
    line_strobe_t strobe;
  } write_job_t;

  read_job_t      reads [$];
  write_address_t write_addresses [$];
  write_burst_t   write_bursts [$];
  write_job_t     write_jobs [$];
  int unsigned    lines_in_flight [line_t];
  line_data_t     w_data;
  line_strobe_t   w_strobe;
  int             w_beat;
  int             r_beat;
  logic           rvalid_q;
  logic           bvalid_q;
  bit             ar_waiting;
  bit             aw_waiting;
  bit             w_waiting;
  logic [39:0]    ar_held_addr;
  logic [39:0]    aw_held_addr;
  logic [144:0]   w_held;
  int unsigned    bursts_taken;
  int unsigned    rready_low_run;

  assign rvalid = rvalid_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign rid = 4'd0;
  assign bid = 4'd0;

  initial begin
    rvalid_q = 0;
    bvalid_q = 0;
    arready = 0;
    awready = 0;
    wready = 0;
    rdata = '0;
    rresp = OKAY;
    rlast = 0;
    bresp = OKAY;
    clear();
  end

  function automatic void clear();
    reads = {};
    write_addresses = {};
    write_bursts = {};
    write_jobs = {};
    lines_in_flight.delete();
    w_beat = 0;
    r_beat = 0;
    w_data = '0;
    w_strobe = '0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    bursts_taken = 0;
    rready_low_run = 0;
  endfunction

  function automatic string where();
    return $sformatf("axi%0d", bank);
  endfunction

  // ADDRESS CHECKS
  function automatic void check_address(string channel, logic [39:0] addr, logic [3:0] id, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
    if (!(id === 4'd0))
      fail($sformatf("%s: %sid %0d, expected 0", where(), channel, id));
    if (!(len === 8'd3 && size === 3'd4 && burst === 2'd1))
      fail($sformatf("%s: %s burst len %0d size %0d burst %0d, expected 3, 4, 1", where(), channel, len, size, burst));
    if (!(cache === 4'b0011 && prot === 3'b000))
      fail($sformatf("%s: %scache %b %sprot %b", where(), channel, cache, channel, prot));
    if (!(addr[5:0] === 6'd0 && addr[8:6] === bank))
      fail($sformatf("%s: %saddr %h is not a line of this bank", where(), channel, addr));
  endfunction

  function automatic void claim_line(line_t line, string channel);
    if (lines_in_flight.exists(line) && lines_in_flight[line] > 0)
      fail($sformatf("%s: %s to line %h while another transaction to that line is outstanding",
                     where(), channel, line_address(line)));
    lines_in_flight[line] = 1;
  endfunction

  function automatic int unsigned latency(int unsigned low, int unsigned high);
    return random_range(low, high);
  endfunction

  function automatic bit [1:0] error_code();
    return chance(50) ? SLVERR : DECERR;
  endfunction

  // READS
  function automatic void start_read(int index);
    int error_beat;
    reads[index].started = 1;
    reads[index].data = model.memory_read(reads[index].line);
    reads[index].response = '0;
    error_beat = random_below(4);
    if (forced_r_response.exists(reads[index].line)) begin
      if (forced_r_beat.exists(reads[index].line)) begin
        error_beat = forced_r_beat[reads[index].line];
        forced_r_beat.delete(reads[index].line);
      end
      reads[index].response[2*error_beat +: 2] = forced_r_response[reads[index].line];
      forced_r_response.delete(reads[index].line);
    end else if (line_kind(reads[index].line) == KIND_ERROR && chance(slave[bank].error_percent)) begin
      reads[index].response[2*error_beat +: 2] = error_code();
      if (chance(30))
        reads[index].response = {4{reads[index].response[2*error_beat +: 2]}};
    end
    for (int k = 0; k < 4; k++)
      if (reads[index].response[2*k +: 2] == OKAY && chance(slave[bank].exokay_percent))
        reads[index].response[2*k +: 2] = EXOKAY;
  endfunction

  function automatic void finish_read();
    axi_event_t e;
    read_job_t  job;
    job = reads.pop_front();
    lines_in_flight[job.line] = 0;
    e.bank = bank;
    e.write = 0;
    e.line = job.line;
    e.data = job.data;
    e.strobe = '1;
    e.response = OKAY;
    for (int k = 0; k < 4; k++)
      if (job.response[2*k +: 2] == SLVERR || job.response[2*k +: 2] == DECERR)
        e.response = job.response[2*k +: 2];
    e.address_cycle = job.address_cycle;
    e.end_cycle = cycle;
    axi_log.push_back(e);
    bursts_taken++;
  endfunction

  // WRITES
  function automatic void pair_writes();
    while (write_addresses.size() > 0 && write_bursts.size() > 0) begin
      write_address_t a;
      write_burst_t   d;
      write_job_t     job;
      a = write_addresses.pop_front();
      d = write_bursts.pop_front();
      job.line = a.line;
      job.address_cycle = a.address_cycle;
      job.data = d.data;
      job.strobe = d.strobe;
      job.response = OKAY;
      if (forced_b_response.exists(a.line)) begin
        job.response = forced_b_response[a.line];
        forced_b_response.delete(a.line);
      end else if (line_kind(a.line) == KIND_ERROR && chance(slave[bank].error_percent))
        job.response = error_code();
      else if (chance(slave[bank].exokay_percent))
        job.response = EXOKAY;
      if (job.response == OKAY || job.response == EXOKAY)
        model.memory_write(a.line, d.data, d.strobe);
      job.ready_cycle = cycle + latency(slave[bank].write_latency_low, slave[bank].write_latency_high);
      write_jobs.push_back(job);
    end
  endfunction

  function automatic void finish_write();
    axi_event_t e;
    write_job_t job;
    job = write_jobs.pop_front();
    lines_in_flight[job.line] = 0;
    e.bank = bank;
    e.write = 1;
    e.line = job.line;
    e.data = job.data;
    e.strobe = job.strobe;
    e.response = job.response;
    e.address_cycle = job.address_cycle;
    e.end_cycle = cycle;
    axi_log.push_back(e);
    if (job.response == SLVERR || job.response == DECERR) begin
      b_error_time[bank] = $realtime;
      if (apb_reset_n === 1'b1)
        b_errors.push_back(e);
    end
  endfunction

  function automatic int unsigned writes_outstanding();
    return write_addresses.size() + write_jobs.size();
  endfunction

  always @(posedge clk) begin
    bit r_taken;
    bit b_taken;
    if (!rst_n) begin
      if (checks_armed) begin
        if (!(!arvalid && !awvalid && !wvalid))
          fail($sformatf("%s: a valid is high while rst_n is low", where()));
        if (!(!rready && !bready))
          fail($sformatf("%s: rready or bready is high while rst_n is low", where()));
      end
      clear();
      rvalid_q <= 0;
      bvalid_q <= 0;
      arready <= 1;
      awready <= 1;
      wready <= 1;
    end else begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rvalid_q || bvalid_q
          || reads.size() > 0 || writes_outstanding() > 0 || write_bursts.size() > 0 || w_beat > 0)
        axi_last_activity = cycle;
      if (checks_armed && requests_taken == 0)
        if (!(arvalid === 1'b0 && awvalid === 1'b0 && wvalid === 1'b0))
          fail($sformatf("%s: a valid is high before any request was taken since reset", where()));
      if (checks_armed && cycle < core_release_cycle + PORT_GATE_EDGE)
        if (!(rready === 1'b0 && bready === 1'b0))
          fail($sformatf("%s: rready %b bready %b at the %0d. edge after rst_n rose, before the port gate released",
                          where(), rready, bready, cycle - core_release_cycle + 1));
      if (checks_armed && cycle >= core_release_cycle + PORT_GATE_EDGE)
        if (!(bready === 1'b1))
          fail($sformatf("%s: bready is %b while the core is out of reset", where(), bready));

      // READ ADDRESS
      if (ar_waiting)
        if (!(arvalid === 1'b1 && araddr === ar_held_addr))
          fail($sformatf("%s: arvalid or araddr changed before arready", where()));
      ar_waiting = arvalid === 1'b1 && !arready;
      ar_held_addr = araddr;
      if (arvalid === 1'b1 && arready) begin
        read_job_t job;
        check_address("ar", araddr, arid, arlen, arsize, arburst, arcache, arprot);
        job.line = araddr[39:6];
        job.address_cycle = cycle;
        job.ready_cycle = cycle + latency(slave[bank].read_latency_low, slave[bank].read_latency_high);
        job.started = 0;
        claim_line(job.line, "AR");
        ar_cycle[job.line] = cycle;
        reads.push_back(job);
        if (!(reads.size() <= 4))
          fail($sformatf("%s: %0d reads outstanding, at most 4", where(), reads.size()));
        last_progress_cycle = cycle;
      end

      // WRITE ADDRESS
      if (aw_waiting)
        if (!(awvalid === 1'b1 && awaddr === aw_held_addr))
          fail($sformatf("%s: awvalid or awaddr changed before awready", where()));
      aw_waiting = awvalid === 1'b1 && !awready;
      aw_held_addr = awaddr;
      if (awvalid === 1'b1 && awready) begin
        write_address_t a;
        check_address("aw", awaddr, awid, awlen, awsize, awburst, awcache, awprot);
        a.line = awaddr[39:6];
        a.address_cycle = cycle;
        claim_line(a.line, "AW");
        aw_cycle[a.line] = cycle;
        write_addresses.push_back(a);
        if (!(writes_outstanding() <= 2))
          fail($sformatf("%s: %0d writes outstanding, at most 2", where(),
                                                     writes_outstanding()));
        last_progress_cycle = cycle;
      end

      // WRITE DATA
      if (w_waiting)
        if (!(wvalid === 1'b1 && {wdata, wstrb, wlast} === w_held))
          fail($sformatf("%s: wvalid or the W beat changed before wready", where()));
      w_waiting = wvalid === 1'b1 && !wready;
      w_held = {wdata, wstrb, wlast};
      if (wvalid === 1'b1 && wready) begin
        w_data[128*w_beat +: 128] = wdata;
        w_strobe[16*w_beat +: 16] = wstrb;
        if (!(wlast === (w_beat == 3)))
          fail($sformatf("%s: wlast %b on W beat %0d", where(), wlast, w_beat));
        if (w_beat == 3) begin
          write_burst_t d;
          d.data = w_data;
          d.strobe = w_strobe;
          write_bursts.push_back(d);
          w_beat = 0;
        end else
          w_beat++;
        if (!(write_bursts.size() <= 2))
          fail($sformatf("%s: %0d W bursts ahead of their AW", where(),
                                                    write_bursts.size()));
      end
      pair_writes();

      // WRITE RESPONSE
      b_taken = bvalid_q && bready === 1'b1;
      if (b_taken) begin
        finish_write();
        last_progress_cycle = cycle;
      end
      if (!bvalid_q || b_taken) begin
        if (write_jobs.size() > 0 && write_jobs[0].ready_cycle <= cycle && !slave[bank].hold_writes
            && !chance(slave[bank].b_gap_percent)) begin
          bvalid_q <= 1;
          bresp <= write_jobs[0].response;
        end else begin
          bvalid_q <= 0;
          bresp <= 2'(random32());
        end
      end

      // READ DATA
      r_taken = rvalid_q && rready === 1'b1;
      if (r_taken) begin
        last_progress_cycle = cycle;
        if (r_beat == 3) begin
          finish_read();
          r_beat = 0;
        end else
          r_beat++;
      end
      if (checks_armed && cycle >= core_release_cycle + PORT_GATE_EDGE && rready === 1'b0) begin
        if (!(bursts_taken > 0))
          fail($sformatf("%s: rready low before any whole burst was taken since reset", where()));
        if (rvalid_q)
          rready_low_run++;
        if (rready_low_run == 200)
          fail($sformatf("%s: rready held low for 200 cycles against a waiting R beat", where()));
      end else
        rready_low_run = 0;
      if (!rvalid_q || r_taken) begin
        if (reads.size() > 0 && reads[0].ready_cycle <= cycle && !slave[bank].hold_reads
            && !chance(slave[bank].r_gap_percent)) begin
          bit [1:0] response;
          if (!reads[0].started)
            start_read(0);
          response = reads[0].response[2*r_beat +: 2];
          rvalid_q <= 1;
          rresp <= response;
          rlast <= r_beat == 3;
          rdata <= (response == SLVERR || response == DECERR) ? ~reads[0].data[128*r_beat +: 128]
                                                              : reads[0].data[128*r_beat +: 128];
        end else begin
          rvalid_q <= 0;
          rdata <= {4{random32()}};
          rresp <= 2'(random32());
          rlast <= 1'(random32());
        end
      end

      w_beat_now[bank] = w_beat;
      r_beat_now[bank] = r_beat;
      axi_outstanding[bank] = reads.size() + writes_outstanding() + write_bursts.size() + (w_beat > 0);

      arready <= chance(slave[bank].ar_ready_percent);
      awready <= chance(slave[bank].aw_ready_percent);
      wready <= chance(slave[bank].w_ready_percent);
    end
  end

endmodule
