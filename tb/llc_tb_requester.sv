`timescale 1ns/1ps

module llc_tb_requester (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [39:0]  req_addr,
  output logic [3:0]   req_partition,
  output logic [5:0]   req_id,
  output logic [127:0] req_data,
  output logic [15:0]  req_strobe,
  output logic         req_last,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_id,
  input  logic [127:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_write,
  input  logic         rsp_error
);

  import llc_ref_model_pkg::*;
  import llc_bench_pkg::*;
  import llc_bench_scoreboard::*;

  bench_request by_id [64];
  bit           id_busy [64];
  bench_request current;                          // being presented
  int           beat;
  bench_request answering;                        // response being received
  int           answer_beat;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_partition = '0;
    req_id = '0;
    req_data = '0;
    req_strobe = '0;
    req_last = 0;
    current = null;
    answering = null;
    beat = 0;
    answer_beat = 0;
    for (int i = 0; i < 64; i++) begin
      by_id[i] = null;
      id_busy[i] = 0;
    end
  end

  function automatic int free_id();
    int start;
    start = random_below(64);
    for (int i = 0; i < 64; i++)
      if (!id_busy[(start + i) % 64])
        return (start + i) % 64;
    return -1;
  endfunction

  function automatic void release_id(bench_request r);
    by_id[r.id] = null;
    id_busy[r.id] = 0;
    outstanding[port]--;
  endfunction

  // RESET
  // Requests taken before the reset get no response, a write cut short included. A first beat that is still
  // waiting stays on the lines and is taken after the reset.
  function automatic void core_reset();
    for (int i = 0; i < 64; i++)
      if (by_id[i] != null) begin
        request_dropped(by_id[i]);
        release_id(by_id[i]);
      end
    answering = null;
    if (current != null && beat > 0)
      current = null;
  endfunction

  // RESPONSES
  function automatic void response_beat();
    if (answering == null) begin
      if (by_id[rsp_id] == null) begin
        fail($sformatf("port %0d: response beat for id %0d, which has no request outstanding", port, rsp_id));
        return;
      end
      if (!by_id[rsp_id].accepted) begin
        fail($sformatf("port %0d: response beat for id %0d, which has no request outstanding", port, rsp_id));
        return;
      end
      answering = by_id[rsp_id];
      answer_beat = 0;
      answering.first_response_cycle = cycle;
      answering.error_seen = rsp_error;
      if (rsp_write !== answering.write)
        fail($sformatf("port %0d id %0d: rsp_write %b on the response to a %s", port, rsp_id, rsp_write,
                       answering.write ? "write" : "read"));
    end else begin
      if (rsp_id !== answering.id || rsp_write !== answering.write || rsp_error !== answering.error_seen)
        fail($sformatf("port %0d: beat %0d of the response to id %0d changed id, write or error (id %0d write %b error %b)",
                       port, answer_beat, answering.id, rsp_id, rsp_write, rsp_error));
    end
    if (!answering.write)
      answering.read_data[128*answer_beat +: 128] = rsp_data;
    if (answering.write ? rsp_last !== 1'b1 : rsp_last !== (answer_beat == 3))
      fail($sformatf("port %0d id %0d: rsp_last %b on beat %0d of a %s response", port, answering.id, rsp_last,
                     answer_beat, answering.write ? "write" : "read"));
    beats_received[port]++;
    last_progress_cycle = cycle;
    if (answering.write || answer_beat == 3 || rsp_last) begin
      answering.done_cycle = cycle;
      answering.done = 1;
      responses_received[port]++;
      responses_of_bank[answering.addr[8:6]]++;
      release_id(answering);
      request_completed(answering);
      answering = null;
    end else
      answer_beat++;
  endfunction

  // PRESENTATION
  function automatic void present();
    bench_request next;
    int           id;
    if (current == null) begin
      next = null;
      if (port_queue[port].size() > 0) begin
        if (port_queue[port][0].gap_before > 0) begin
          port_queue[port][0].gap_before--;
          return;
        end
        id = free_id();
        if (id < 0)
          return;
        next = port_queue[port].pop_front();
      end else if (profile[port].kind != TRAFFIC_OFF && outstanding[port] < profile[port].max_outstanding
                   && chance(profile[port].issue_percent)) begin
        id = free_id();
        if (id < 0)
          return;
        next = generated_request(port);
      end
      if (next == null)
        return;
      next.id = id;
      next.port = port;
      next.presented = 1;
      id_busy[id] = 1;
      outstanding[port]++;
      current = next;
      beat = 0;
    end else if (beat > 0 && chance(current.beat_gap_percent)) begin
      req_valid <= 0;
      return;
    end
    req_valid <= 1;
    req_write <= current.write;
    req_addr <= beat == 0 ? current.addr : {random32(), random32()};
    req_partition <= beat == 0 ? current.partition : 4'(random32());
    req_id <= beat == 0 ? current.id : 6'(random32());
    req_data <= current.data[128*beat +: 128];
    req_strobe <= current.strobe[16*beat +: 16];
    req_last <= !current.write || beat == 3;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!(!req_ready))
        fail($sformatf("port %0d: req_ready high while rst_n is low", port));
      if (!(!rsp_valid))
        fail($sformatf("port %0d: rsp_valid high while rst_n is low", port));
      core_reset();
      if (current == null)
        req_valid <= 0;
    end else begin
      if (req_valid) begin
        cycles_presenting[port]++;
        if (!req_ready)
          cycles_refused[port]++;
      end
      if (req_valid && req_ready) begin
        last_progress_cycle = cycle;
        if (beat == 0) begin
          current.accepted = 1;
          current.accept_cycle = cycle;
          by_id[current.id] = current;
          requests_taken++;
          request_accepted(current);
        end
        if (!current.write || beat == 3) begin
          current = null;
          beat = 0;
          req_valid <= 0;
        end else
          beat++;
      end
      if (rsp_valid === 1'b1)
        response_beat();
      else if (rsp_valid !== 1'b0 && requests_taken > 0)
        fail($sformatf("port %0d: rsp_valid is %b", port, rsp_valid));
      else if (answering != null) begin
        fail($sformatf("port %0d: the four beats of the read response to id %0d are not on consecutive cycles",
                       port, answering.id));
        answering = null;
      end
      if (!(req_valid && !req_ready))
        present();
    end
    presenting_beat[port] = current != null ? beat : -1;
    answering_beat[port] = answering != null ? answer_beat : -1;
  end

endmodule
