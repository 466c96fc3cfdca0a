package llc_bench_scoreboard;

  import llc_ref_model_pkg::*;
  import llc_bench_pkg::*;

  // ACCEPTANCE
  function automatic void request_accepted(bench_request r);
    if (line_kind(r.line()) == KIND_ERROR)
      return;
    if (r.write)
      model.write_accepted(r.line(), r.port, r.serial, r.data, r.strobe, r.accept_cycle);
    else if (r.check_kind == CHECK_MODEL)
      model.read_accepted(r.line(), r.port, r.serial, r.accept_cycle);
  endfunction

  // COMPLETION
  function automatic string describe(bench_request r);
    return $sformatf("port %0d id %0d %s of line %h partition %0d (request %0d, taken at cycle %0d)",
                     r.port, r.id, r.write ? "write" : "read", r.addr, r.partition, r.serial, r.accept_cycle);
  endfunction

  function automatic void request_completed(bench_request r);
    string why;
    bit    error_line;
    error_line = line_kind(r.line()) == KIND_ERROR;

    if (r.expect_error == ERROR_NEVER && r.error_seen && !error_line)
      fail($sformatf("rsp_error on %s, which met no AXI4 error", describe(r)));
    if (r.expect_error == ERROR_ALWAYS && !r.error_seen)
      fail($sformatf("no rsp_error on %s, whose memory access was answered with an error", describe(r)));

    if (r.write) begin
      if (r.error_seen) begin
        axi_event_t e;
        e = '{default: 0};
        e.bank = line_bank(r.line());
        e.write = 1;
        e.line = r.line();
        e.data = r.data;
        e.strobe = r.strobe;
        write_errors.push_back(e);
      end
      if (!error_line)
        model.write_acked(r.line(), r.serial, r.error_seen, r.done_cycle);
      return;
    end

    if (error_line)
      return;
    if (r.check_kind == CHECK_MODEL) begin
      if (r.error_seen) begin
        model.read_dropped(r.line(), r.serial);
        return;
      end
      check_count++;
      if (!model.read_check(r.line(), r.port, r.serial, r.accept_cycle, r.first_response_cycle, r.read_data, why))
        fail($sformatf("read data of %s: %s; read %h", describe(r), why, r.read_data));
    end else if (r.check_kind == CHECK_EXPLICIT && !r.error_seen) begin
      bit matched;
      matched = 0;
      foreach (r.expect_data[i])
        if (r.expect_data[i] == r.read_data)
          matched = 1;
      check_count++;
      if (!matched)
        fail($sformatf("read data of %s is none of the %0d allowed values; read %h, first allowed %h",
                       describe(r), r.expect_data.size(), r.read_data,
                       r.expect_data.size() > 0 ? r.expect_data[0] : '0));
    end
  endfunction

  // A core reset abandons every request that was taken before it.
  function automatic void request_dropped(bench_request r);
    r.dropped = 1;
    r.done = 1;
  endfunction

  // GENERATED TRAFFIC
  function automatic bench_request workload_request(int port);
    bench_request r;
    int unsigned  bank;
    do begin
      if (bank_order_index[port] >= 8) begin
        for (int b = 0; b < 8; b++)
          bank_order[port][b] = b;
        for (int b = 7; b > 0; b--) begin
          int unsigned j;
          int unsigned t;
          j = random_below(b + 1);
          t = bank_order[port][b];
          bank_order[port][b] = bank_order[port][j];
          bank_order[port][j] = t;
        end
        bank_order_index[port] = 0;
      end
      bank = bank_order[port][bank_order_index[port]];
      bank_order_index[port]++;
    end while (!profile[port].banks[bank]);
    r = new();
    r.port = port;
    r.write = 0;
    r.addr = line_address(placed_lines[bank][random_below(placed_lines[bank].size())]);
    r.partition = random_range(profile[port].partition_low, profile[port].partition_high);
    if (profile[port].write_percent > 0 && chance(profile[port].write_percent)) begin
      r.write = 1;
      r.data = random_line_data();
      r.strobe = random_strobe(shared_region(2'(port)));
    end
    return r;
  endfunction

  function automatic bench_request random_request(int port);
    bench_request r;
    int unsigned  pick;
    line_t        line;
    bit           may_write;
    r = new();
    r.port = port;
    pick = random_below(100);
    if (pick < 55 && private_lines[port].size() > 0) begin
      line = private_lines[port][random_below(private_lines[port].size())];
      may_write = 1;
    end else if (pick < 80 && shared_lines.size() > 0) begin
      line = shared_lines[random_below(shared_lines.size())];
      may_write = 1;
    end else if (pick < 93) begin
      int other;
      other = random_below(4);
      if (private_lines[other].size() == 0)
        other = port;
      line = private_lines[other][random_below(private_lines[other].size())];
      may_write = other == port;
    end else if (error_lines.size() > 0) begin
      line = error_lines[random_below(error_lines.size())];
      may_write = 1;
      r.expect_error = ERROR_EITHER;
    end else begin
      line = private_lines[port][random_below(private_lines[port].size())];
      may_write = 1;
    end
    r.addr = line_address(line) | random_below(64);
    r.write = may_write && chance(profile[port].write_percent);
    r.partition = random_range(profile[port].partition_low, profile[port].partition_high);
    r.beat_gap_percent = profile[port].beat_gap_percent;
    if (r.write) begin
      r.data = random_line_data();
      case (line_kind(line))
        KIND_SHARED: r.strobe = random_strobe(shared_region(port));
        default:     r.strobe = random_strobe('1);
      endcase
    end else begin
      r.data = random_line_data();
      r.strobe = {random32(), random32()};
    end
    return r;
  endfunction

  function automatic bench_request generated_request(int port);
    case (profile[port].kind)
      TRAFFIC_WORKLOAD: return workload_request(port);
      TRAFFIC_RANDOM:   return random_request(port);
      default:          return null;
    endcase
  endfunction

endpackage
