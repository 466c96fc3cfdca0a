package llc_ref_model_pkg;

  typedef bit [33:0]  line_t;                     // addr[39:6]: tag, set, bank
  typedef bit [511:0] line_data_t;
  typedef bit [63:0]  line_strobe_t;

  function automatic bit [2:0] line_bank(line_t line);
    return line[2:0];
  endfunction

  function automatic bit [5:0] line_set(line_t line);
    return line[8:3];
  endfunction

  function automatic bit [24:0] line_tag(line_t line);
    return line[33:9];
  endfunction

  function automatic line_t make_line(bit [24:0] tag, bit [5:0] set, bit [2:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic line_data_t merge_line(line_data_t old_data, line_data_t new_data, line_strobe_t strobe);
    line_data_t result;
    result = old_data;
    for (int i = 0; i < 64; i++)
      if (strobe[i])
        result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  function automatic line_data_t strobe_bits(line_strobe_t strobe);
    line_data_t bits;
    for (int i = 0; i < 64; i++)
      bits[8*i +: 8] = {8{strobe[i]}};
    return bits;
  endfunction

  // WRITES AND READS WAITING TO SETTLE ON ONE LINE
  typedef struct {
    int unsigned  serial;
    bit [1:0]     port;
    line_data_t   data;
    line_strobe_t strobe;
    longint       accept_cycle;
    longint       ack_cycle;                      // -1 until acknowledged
  } pending_write_t;

  typedef struct {
    int unsigned serial;
    bit [1:0]    port;
    longint      accept_cycle;
  } pending_read_t;

  class line_history;
    line_data_t     base;                         // every settled write applied
    pending_write_t writes[$];                    // in acceptance order
    pending_read_t  reads[$];
    bit             ambiguous;                    // two ports wrote one byte concurrently
  endclass

  // Outcome of one access in a bank whose state is known exactly.
  typedef struct {
    bit        hit;
    bit        allocate;
    int        way;
    bit        victim_valid;
    bit        victim_dirty;
    line_t     victim_line;
    bit [3:0]  victim_owner;
  } outcome_t;

  class llc_ref_model;

    // MEMORY BEHIND THE BANKS
    line_data_t memory [line_t];

    function line_data_t initial_line(line_t line);
      line_data_t data;
      bit [31:0]  seed;
      seed = line[31:0] ^ {line[33:32], 30'h0};
      for (int w = 0; w < 16; w++) begin
        seed = seed * 32'h9E37_79B1 + 32'h7F4A_7C15 + w;
        data[32*w +: 32] = seed ^ (seed >> 15);
      end
      return data;
    endfunction

    function line_data_t memory_read(line_t line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function void memory_write(line_t line, line_data_t data, line_strobe_t strobe);
      memory[line] = merge_line(memory_read(line), data, strobe);
    endfunction

    // VISIBLE LINE CONTENTS
    line_history lines [line_t];
    int unsigned overlap_count;

    function line_history history(line_t line);
      if (!lines.exists(line)) begin
        lines[line] = new();
        lines[line].base = memory_read(line);
        lines[line].ambiguous = 0;
      end
      return lines[line];
    endfunction

    function void write_accepted(line_t line, bit [1:0] port, int unsigned serial,
                                 line_data_t data, line_strobe_t strobe, longint cycle);
      line_history h;
      pending_write_t w;
      h = history(line);
      foreach (h.writes[i])
        if (h.writes[i].port != port && (h.writes[i].strobe & strobe) != 0) begin
          h.ambiguous = 1;
          overlap_count++;
        end
      w.serial = serial;
      w.port = port;
      w.data = data;
      w.strobe = strobe;
      w.accept_cycle = cycle;
      w.ack_cycle = -1;
      h.writes.push_back(w);
    endfunction

    // An acknowledgment with an error means that the write was dropped.
    function void write_acked(line_t line, int unsigned serial, bit error, longint cycle);
      line_history h;
      if (!lines.exists(line))
        return;
      h = lines[line];
      foreach (h.writes[i])
        if (h.writes[i].serial == serial) begin
          if (error)
            h.writes.delete(i);
          else
            h.writes[i].ack_cycle = cycle;
          break;
        end
      settle(line);
    endfunction

    function void read_accepted(line_t line, bit [1:0] port, int unsigned serial, longint cycle);
      line_history h;
      pending_read_t r;
      h = history(line);
      r.serial = serial;
      r.port = port;
      r.accept_cycle = cycle;
      h.reads.push_back(r);
    endfunction

    function void read_dropped(line_t line, int unsigned serial);
      line_history h;
      if (!lines.exists(line))
        return;
      h = lines[line];
      foreach (h.reads[i])
        if (h.reads[i].serial == serial) begin
          h.reads.delete(i);
          break;
        end
      settle(line);
    endfunction

    // Writes of one port to one line take effect in acceptance order, so the writes of port q that a read sees
    // are a prefix of q's list. Its length lies between the writes acknowledged before the read was taken and
    // the writes taken before the read's first beat. Pending writes of different ports never share a byte.
    function bit read_check(line_t line, bit [1:0] port, int unsigned serial, longint accept_cycle,
                            longint first_beat_cycle, line_data_t data, output string why);
      line_history  h;
      line_data_t   value;
      line_data_t   bits;
      line_strobe_t port_strobe;
      int           lowest;
      int           highest;
      bit           found;
      bit           ok;
      why = "";
      ok = 1;
      h = history(line);
      if (h.ambiguous) begin
        why = "line left ambiguous by overlapping writes of two ports";
        read_dropped(line, serial);
        return 1;
      end
      port_strobe = '0;
      foreach (h.writes[i])
        port_strobe |= h.writes[i].strobe;
      bits = strobe_bits(port_strobe);
      if (((data ^ h.base) & ~bits) != 0) begin
        ok = 0;
        why = $sformatf("bytes %h differ from the settled line %h", byte_difference(data, h.base, ~port_strobe), h.base);
      end
      for (int q = 0; q < 4 && ok; q++) begin
        pending_write_t own[$];
        own = {};
        foreach (h.writes[i])
          if (h.writes[i].port == q)
            own.push_back(h.writes[i]);
        if (own.size() == 0)
          continue;
        port_strobe = '0;
        foreach (own[i])
          port_strobe |= own[i].strobe;
        bits = strobe_bits(port_strobe);
        lowest = 0;
        highest = 0;
        foreach (own[i]) begin
          if (q == port) begin
            if (own[i].accept_cycle < accept_cycle)
              lowest = i + 1;
          end else if (own[i].ack_cycle >= 0 && own[i].ack_cycle < accept_cycle)
            lowest = i + 1;
          if ((q == port) ? own[i].accept_cycle < accept_cycle : own[i].accept_cycle < first_beat_cycle)
            highest = i + 1;
        end
        if (highest < lowest)
          highest = lowest;
        value = h.base;
        found = 0;
        for (int k = 0; k <= highest; k++) begin
          if (k > 0)
            value = merge_line(value, own[k-1].data, own[k-1].strobe);
          if (k >= lowest && ((value ^ data) & bits) == 0) begin
            found = 1;
            break;
          end
        end
        if (!found) begin
          ok = 0;
          why = $sformatf("bytes written by port %0d match none of its versions %0d to %0d", q, lowest, highest);
        end
      end
      read_dropped(line, serial);
      return ok;
    endfunction

    function line_strobe_t byte_difference(line_data_t a, line_data_t b, line_strobe_t mask);
      line_strobe_t result;
      for (int i = 0; i < 64; i++)
        result[i] = mask[i] && (a[8*i +: 8] != b[8*i +: 8]);
      return result;
    endfunction

    // Fold acknowledged writes into the base once every waiting read of the line must see them.
    function void settle(line_t line);
      line_history h;
      bit blocked [4];
      bit fold;
      int i;
      h = lines[line];
      blocked = '{0, 0, 0, 0};
      i = 0;
      while (i < h.writes.size()) begin
        fold = !blocked[h.writes[i].port] && h.writes[i].ack_cycle >= 0 && !h.ambiguous;
        foreach (h.reads[r])
          if (h.reads[r].port == h.writes[i].port ? h.reads[r].accept_cycle <= h.writes[i].accept_cycle
                                                  : h.reads[r].accept_cycle <= h.writes[i].ack_cycle)
            fold = 0;
        if (fold) begin
          h.base = merge_line(h.base, h.writes[i].data, h.writes[i].strobe);
          h.writes.delete(i);
        end else begin
          blocked[h.writes[i].port] = 1;
          i++;
        end
      end
    endfunction

    function bit line_settled(line_t line);
      if (!lines.exists(line))
        return 1;
      return lines[line].writes.size() == 0 && !lines[line].ambiguous;
    endfunction

    // The visible value of a line with nothing pending.
    function line_data_t visible(line_t line);
      if (!lines.exists(line))
        return memory_read(line);
      return lines[line].base;
    endfunction

    // After two ports wrote one byte concurrently, the bench reads the line back, checks it against the
    // allowed orders and settles it here.
    function void set_visible(line_t line, line_data_t data);
      line_history h;
      h = history(line);
      h.base = data;
      h.writes = {};
      h.ambiguous = 0;
    endfunction

    // A write-back that ended in an error leaves memory as it was.
    function void forget_line(line_t line);
      lines.delete(line);
    endfunction

    // CACHE STATE, EXACT WHILE ACCESSES ARE SERIALIZED
    bit [24:0] way_tag   [8][64][16];
    bit        way_valid [8][64][16];
    bit        way_dirty [8][64][16];
    bit [3:0]  way_owner [8][64][16];
    bit        way_nru   [8][64][16];
    int        owned     [8][16];
    bit [15:0] table_mask  [16];
    bit [10:0] table_quota [16];

    function new();
      for (int p = 0; p < 16; p++) begin
        table_mask[p] = 16'hFFFF;
        table_quota[p] = 11'd1024;
      end
      cache_reset();
    endfunction

    // The core reset clears valid and NRU, loses dirty lines and leaves memory alone.
    function void cache_reset();
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 64; s++)
          for (int w = 0; w < 16; w++) begin
            way_valid[b][s][w] = 0;
            way_dirty[b][s][w] = 0;
            way_nru[b][s][w] = 0;
          end
        for (int p = 0; p < 16; p++)
          owned[b][p] = 0;
      end
      lines.delete();
    endfunction

    function void set_table(bit [15:0] mask [16], bit [10:0] quota [16]);
      table_mask = mask;
      table_quota = quota;
    endfunction

    function int find_way(line_t line);
      bit [2:0] b;
      bit [5:0] s;
      b = line_bank(line);
      s = line_set(line);
      for (int w = 0; w < 16; w++)
        if (way_valid[b][s][w] && way_tag[b][s][w] == line_tag(line))
          return w;
      return -1;
    endfunction

    function outcome_t predict(line_t line, bit [3:0] partition);
      outcome_t  result;
      bit [2:0]  b;
      bit [5:0]  s;
      bit [15:0] candidates;
      bit        at_quota;
      b = line_bank(line);
      s = line_set(line);
      result = '{default: 0};
      result.way = find_way(line);
      if (result.way >= 0) begin
        result.hit = 1;
        return result;
      end
      at_quota = owned[b][partition] >= table_quota[partition];
      candidates = table_mask[partition];
      if (at_quota)
        for (int w = 0; w < 16; w++)
          if (!way_valid[b][s][w] || way_owner[b][s][w] != partition)
            candidates[w] = 0;
      result.way = -1;
      for (int w = 0; w < 16 && result.way < 0; w++)
        if (candidates[w] && !way_valid[b][s][w])
          result.way = w;
      for (int w = 0; w < 16 && result.way < 0; w++)
        if (candidates[w] && !way_nru[b][s][w])
          result.way = w;
      for (int w = 0; w < 16 && result.way < 0; w++)
        if (candidates[w])
          result.way = w;
      if (result.way < 0)
        return result;
      result.allocate = 1;
      result.victim_valid = way_valid[b][s][result.way];
      result.victim_dirty = way_valid[b][s][result.way] && way_dirty[b][s][result.way];
      result.victim_line = make_line(way_tag[b][s][result.way], s, b);
      result.victim_owner = way_owner[b][s][result.way];
      return result;
    endfunction

    function void touch(bit [2:0] b, bit [5:0] s, int way);
      bit all_set;
      way_nru[b][s][way] = 1;
      all_set = 1;
      for (int w = 0; w < 16; w++)
        all_set &= way_nru[b][s][w];
      if (all_set)
        for (int w = 0; w < 16; w++)
          way_nru[b][s][w] = (w == way);
    endfunction

    // Apply an access whose outcome came from predict, once its response has been seen.
    function void apply(line_t line, bit [3:0] partition, bit write, outcome_t outcome, bit fill_error);
      bit [2:0] b;
      bit [5:0] s;
      b = line_bank(line);
      s = line_set(line);
      if (outcome.hit) begin
        touch(b, s, outcome.way);
        if (write)
          way_dirty[b][s][outcome.way] = 1;
        return;
      end
      if (!outcome.allocate)
        return;
      if (outcome.victim_valid)
        owned[b][outcome.victim_owner]--;
      if (!fill_error)
        touch(b, s, outcome.way);
      way_valid[b][s][outcome.way] = !fill_error;
      way_tag[b][s][outcome.way] = line_tag(line);
      way_dirty[b][s][outcome.way] = write;
      way_owner[b][s][outcome.way] = partition;
      if (!fill_error)
        owned[b][partition]++;
    endfunction

  endclass

endpackage
