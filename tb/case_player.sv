// Stream player and candidate checker for the cases in tests/cases
module case_player (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output int           errors,
  output int           crossings_sent,
  output int           steady_stall_cycles,
  output logic [3:0]   hit_valid,
  input  logic [3:0]   hit_ready,
  output logic [255:0] hit_data,
  output logic [3:0]   hit_last,
  output logic         strip_valid,
  input  logic         strip_ready,
  output logic [31:0]  strip_data,
  output logic         strip_last,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data
);

  localparam int STREAMS = 5;
  localparam int STRIP = 4;
  localparam int STEADY_CROSSING = 2;
  localparam int STRIDE = 1 << 20;

  // Case contents
  string       case_name;
  string       case_dir;
  // Words of stream s are kept at key s * STRIDE + n. We avoid arrays of queues, because
  // a simulator build here lost some pushes to them.
  logic [63:0] word_data [int];
  int          word_gap [int];
  bit          word_last [int];
  int          word_crossing [int];
  int          word_count [STREAMS];
  int          crossing_begin [int];
  longint      crossing_offset [$];
  int          expect_min [$];
  int          expect_max [$];
  int          expect_first [$];
  int          expect_count [$];
  logic [127:0] expect_pool [$];
  bit          pool_used [$];
  bit          ready_value [$];
  int          ready_cycles [$];
  int          crossing_count;

  // Playing state
  bit          running;
  longint      cycle;
  longint      time_base;
  int          pointer [STREAMS];
  int          gap_left [STREAMS];
  bit          offered [STREAMS];
  int          started_count;
  int          sent_count;
  int          number_base;
  int          pending [$];
  int          received [$];
  bit          in_reset;
  bit          streams_empty;
  longint      idle_cycles;
  longint      drain_limit;
  int          ready_segment;
  int          ready_left;
  bit          cand_held;
  logic [127:0] cand_held_data;
  int          checked;
  logic [3:0]  hit_offered;
  logic        strip_offered;
  bit          named;
  int          carried_errors;

  // Valid falls as soon as the core reset asserts, so no word can transfer into it
  assign hit_valid = hit_offered & {4{rst_n}};
  assign strip_valid = strip_offered & rst_n;

  // File reading

  function automatic int key(int s, int n);
    return s * STRIDE + n;
  endfunction

  function automatic void add_word(int s, logic [63:0] data, int gap, bit last);
    word_data[key(s, word_count[s])] = data;
    word_gap[key(s, word_count[s])] = gap;
    word_last[key(s, word_count[s])] = last;
    word_crossing[key(s, word_count[s])] = crossing_count - 1;
    word_count[s]++;
  endfunction

  function automatic int open_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", case_name, "/", name}, "r");
    if (fd == 0) begin
      $error("case_player: cannot open %s/%s/%s", case_dir, case_name, name);
      errors++;
    end
    return fd;
  endfunction

  function automatic void parse_error(string name, string line);
    while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
      line = line.substr(0, line.len() - 2);
    $error("case_player: %s: cannot parse line \"%s\"", name, line);
    errors++;
  endfunction

  task automatic load_stimulus();
    int fd;
    string line;
    int fields;
    int layer;
    int gap;
    int last;
    int index;
    int offset;
    int value;
    int cycles;
    int first;
    int after;
    int crossing_total;
    int ready_total;
    logic [63:0] data;

    crossing_total = -1;
    ready_total = -1;
    fd = open_file("stim.txt");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      case (line.getc(0))
        "H": begin
          fields = $sscanf(line, "H %d %d %d %h", layer, gap, last, data);
          if (fields != 4 || $isunknown(data) || layer < 0 || layer > 3 || crossing_count == 0) begin
            parse_error("stim.txt", line);
            continue;
          end
          add_word(layer, data, gap, last != 0);
        end
        "S": begin
          fields = $sscanf(line, "S %d %d %h", gap, last, data);
          if (fields != 3 || $isunknown(data) || crossing_count == 0) begin
            parse_error("stim.txt", line);
            continue;
          end
          add_word(STRIP, {32'd0, data[31:0]}, gap, last != 0);
        end
        "X": begin
          fields = $sscanf(line, "X %d %d", index, offset);
          if (fields != 2 || index != crossing_count) begin
            parse_error("stim.txt", line);
            continue;
          end
          crossing_offset.push_back(longint'(offset));
          for (int s = 0; s < STREAMS; s++) crossing_begin[key(s, crossing_count)] = word_count[s];
          crossing_count++;
        end
        "R": begin
          fields = $sscanf(line, "R %d %d", value, cycles);
          if (fields != 2) begin
            parse_error("stim.txt", line);
            continue;
          end
          ready_value.push_back(value != 0);
          ready_cycles.push_back(cycles);
        end
        "r": begin
          if ($sscanf(line, "ready %d", ready_total) != 1) parse_error("stim.txt", line);
        end
        "c": begin
          if ($sscanf(line, "crossings %d", crossing_total) != 1) parse_error("stim.txt", line);
        end
        default: parse_error("stim.txt", line);
      endcase
    end
    $fclose(fd);
    if (crossing_total != crossing_count || ready_total != ready_value.size()) begin
      $error("case_player: stim.txt is cut short");
      errors++;
    end

    // Every crossing must end with last on every stream
    for (int s = 0; s < STREAMS; s++) begin
      crossing_begin[key(s, crossing_count)] = word_count[s];
      for (int k = 0; k < crossing_count; k++) begin
        first = crossing_begin[key(s, k)];
        after = crossing_begin[key(s, k + 1)];
        if (after == first || !word_last[key(s, after - 1)]) begin
          $error("case_player: crossing %0d of stream %0d does not end with last", k, s);
          errors++;
        end
      end
    end
  endtask

  task automatic load_expectation();
    int fd;
    string line;
    int fields;
    int index;
    int pool;
    int low;
    int high;
    int crossing_total;
    logic [127:0] data;

    crossing_total = -1;
    fd = open_file("expect.txt");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      case (line.getc(0))
        "E": begin
          fields = $sscanf(line, "E %d %d %d %d", index, pool, low, high);
          if (fields != 4 || index != expect_min.size()) begin
            parse_error("expect.txt", line);
            continue;
          end
          expect_min.push_back(low);
          expect_max.push_back(high);
          expect_first.push_back(expect_pool.size());
          expect_count.push_back(pool);
        end
        "C": begin
          fields = $sscanf(line, "C %h", data);
          if (fields != 1 || $isunknown(data) || expect_min.size() == 0) begin
            parse_error("expect.txt", line);
            continue;
          end
          expect_pool.push_back(data);
          pool_used.push_back(1'b0);
        end
        "c": begin
          if ($sscanf(line, "crossings %d", crossing_total) != 1) parse_error("expect.txt", line);
        end
        default: parse_error("expect.txt", line);
      endcase
    end
    $fclose(fd);
    if (expect_min.size() != crossing_count || crossing_total != crossing_count) begin
      $error("case_player: expect.txt has %0d crossings, stim.txt %0d", expect_min.size(),
             crossing_count);
      errors++;
    end
    for (int k = 0; k < expect_min.size(); k++) begin
      if (k + 1 < expect_first.size() ? expect_first[k + 1] - expect_first[k] != expect_count[k]
                                      : expect_pool.size() - expect_first[k] != expect_count[k]) begin
        $error("case_player: crossing %0d of expect.txt lists the wrong number of candidates", k);
        errors++;
      end
    end
  endtask

  // Candidate checking

  function automatic logic [14:0] crossing_number(int index);
    return 15'(index - number_base);
  endfunction

  function automatic void finish_crossing(int index);
    int got;
    got = received[index];
    if (got < expect_min[index]) begin
      $error("case_player: crossing %0d candidates %0d, expected %0d", index, got, expect_min[index]);
      errors++;
      for (int n = expect_first[index]; n < expect_first[index] + expect_count[index]; n++)
        if (!pool_used[n]) $display("case_player:   missing %032h", expect_pool[n]);
    end else begin
      $display("case_player: crossing %0d candidates %0d ok", index, got);
    end
  endfunction

  function automatic void accept_candidate(logic [127:0] data);
    int position;
    int index;
    bit found;
    position = -1;
    foreach (pending[p])
      if (position < 0 && crossing_number(pending[p]) == data[127:113]) position = p;
    if (position < 0) begin
      $error("case_player: unexpected candidate %032h (crossing number %0d)", data, data[127:113]);
      errors++;
      return;
    end

    // Candidates leave crossing by crossing, so earlier crossings are over
    for (int p = 0; p < position; p++) finish_crossing(pending[p]);
    for (int p = 0; p < position; p++) void'(pending.pop_front());

    index = pending[0];
    found = 0;
    for (int n = expect_first[index]; n < expect_first[index] + expect_count[index]; n++) begin
      if (!found && !pool_used[n] && expect_pool[n][112:0] == data[112:0]) begin
        pool_used[n] = 1'b1;
        found = 1;
      end
    end
    if (!found) begin
      $error("case_player: crossing %0d candidate %032h matches none expected", index, data);
      errors++;
    end else if (received[index] == expect_max[index]) begin
      $error("case_player: crossing %0d sent more than %0d candidates", index, expect_max[index]);
      errors++;
    end else begin
      received[index]++;
    end
    checked++;
  endfunction

  function automatic void report();
    $display("case_player: case %s done after %0d cycles, %0d crossings sent, %0d candidates, %0d errors, %0d %s",
             case_name, cycle, crossings_sent, checked, errors, steady_stall_cycles, "steady stall cycles");
  endfunction

  function automatic bit crossings_complete();
    foreach (pending[p])
      if (received[pending[p]] < expect_max[pending[p]]) return 1'b0;
    return 1'b1;
  endfunction

  // Streams

  function automatic int current_crossing(int s);
    return pointer[s] < word_count[s] ? word_crossing[key(s, pointer[s])] : crossing_count;
  endfunction

  function automatic void restart_streams(int index);
    for (int s = 0; s < STREAMS; s++) begin
      pointer[s] = crossing_begin[key(s, index)];
      gap_left[s] = pointer[s] < word_count[s] ? word_gap[key(s, pointer[s])] : 0;
      offered[s] = 1'b0;
    end
    started_count = index;
    sent_count = index;
    number_base = index;
    time_base = index < crossing_count ? cycle - crossing_offset[index] : cycle;
  endfunction

  function automatic void advance_stream(int s, bit ready);
    int crossing;
    if (offered[s] && ready) begin
      pointer[s]++;
      offered[s] = 1'b0;
      if (pointer[s] < word_count[s]) gap_left[s] = word_gap[key(s, pointer[s])];
    end
    if (offered[s] || pointer[s] >= word_count[s]) return;
    crossing = word_crossing[key(s, pointer[s])];
    if (cycle < crossing_offset[crossing] + time_base) return;
    if (gap_left[s] > 0) begin
      gap_left[s]--;
      return;
    end
    offered[s] = 1'b1;
    if (crossing == started_count) begin
      pending.push_back(crossing);
      started_count++;
    end
  endfunction

  // Another case after the one played, named by the bench. The next start loads it in place of
  // +case. Mismatches found so far stay in errors, and only new ones at loading stop the case.
  function automatic void play_next(string name);
    word_data.delete();
    word_gap.delete();
    word_last.delete();
    word_crossing.delete();
    for (int s = 0; s < STREAMS; s++) word_count[s] = 0;
    crossing_begin.delete();
    crossing_offset.delete();
    expect_min.delete();
    expect_max.delete();
    expect_first.delete();
    expect_count.delete();
    expect_pool.delete();
    pool_used.delete();
    ready_value.delete();
    ready_cycles.delete();
    crossing_count = 0;
    pending.delete();
    received.delete();
    crossings_sent = 0;
    steady_stall_cycles = 0;
    checked = 0;
    cand_held = 1'b0;
    in_reset = 1'b0;
    running = 1'b0;
    done = 1'b0;
    case_name = name;
    named = 1'b1;
    carried_errors = errors;
  endfunction

  function automatic bit next_ready();
    while (ready_segment < ready_value.size() && ready_left == 0) begin
      ready_segment++;
      if (ready_segment < ready_value.size()) ready_left = ready_cycles[ready_segment];
    end
    if (ready_segment >= ready_value.size()) return 1'b1;
    ready_left--;
    return ready_value[ready_segment];
  endfunction

  initial begin
    done = 1'b0;
    errors = 0;
    crossings_sent = 0;
    steady_stall_cycles = 0;
    hit_offered = '0;
    hit_data = '0;
    hit_last = '0;
    strip_offered = 1'b0;
    strip_data = '0;
    strip_last = 1'b0;
    cand_ready = 1'b1;
    running = 1'b0;
    in_reset = 1'b0;
    cand_held = 1'b0;
    checked = 0;
    named = 1'b0;
    carried_errors = 0;
    for (int s = 0; s < STREAMS; s++) word_count[s] = 0;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("drain_limit=%d", drain_limit)) drain_limit = 20000;
  end

  always @(posedge clk) begin
    if (start && !running) begin
      if (!named && !$value$plusargs("case=%s", case_name)) begin
        $error("case_player: start without +case=NAME");
        errors++;
        done <= 1'b1;
      end else begin
        load_stimulus();
        load_expectation();
        for (int k = 0; k < crossing_count; k++) received.push_back(0);
        cycle = 0;
        ready_segment = -1;
        ready_left = 0;
        restart_streams(0);
        streams_empty = 1'b0;
        idle_cycles = 0;
        running = errors == carried_errors;
        if (!running) done <= 1'b1;
        $display("case_player: case %s, %0d crossings", case_name, crossing_count);
      end
    end else if (running) begin
      cycle++;

      if (!rst_n) begin
        // Every crossing in flight dies with the core. We resume all five streams at the
        // first crossing not yet begun, whose number is then 0.
        if (!in_reset) begin
          foreach (pending[p]) begin
            if (received[pending[p]] >= expect_max[pending[p]]) finish_crossing(pending[p]);
            else $display("case_player: crossing %0d abandoned by the core reset", pending[p]);
          end
          pending.delete();
          in_reset = 1'b1;
          for (int s = 0; s < STREAMS; s++) offered[s] = 1'b0;
        end
        cand_held = 1'b0;
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          restart_streams(started_count);
          streams_empty = 1'b0;
          idle_cycles = 0;
        end

        // Candidates
        if ($isunknown({cand_valid, hit_ready, strip_ready})) begin
          $error("case_player: unknown valid or ready from the engine");
          errors++;
        end
        if (cand_held && (!cand_valid || cand_data !== cand_held_data)) begin
          $error("case_player: candidate %032h changed or withdrawn before it was taken",
                 cand_held_data);
          errors++;
        end
        if (cand_valid && cand_ready) begin
          accept_candidate(cand_data);
          idle_cycles = 0;
        end
        cand_held = cand_valid && !cand_ready;
        cand_held_data = cand_data;

        // Streams
        for (int s = 0; s < 4; s++) begin
          if (offered[s] && !hit_ready[s] && current_crossing(s) >= STEADY_CROSSING) begin
            steady_stall_cycles++;
            break;
          end
        end
        for (int s = 0; s < STREAMS; s++) advance_stream(s, s == STRIP ? strip_ready : hit_ready[s]);
        while (sent_count < crossing_count) begin
          bit complete;
          complete = 1'b1;
          for (int s = 0; s < STREAMS; s++)
            if (current_crossing(s) <= sent_count) complete = 1'b0;
          if (!complete) break;
          sent_count++;
          crossings_sent++;
        end

        // End of the case
        if (!done) begin
          if (sent_count == crossing_count) begin
            if (!streams_empty) idle_cycles = 0;
            streams_empty = 1'b1;
          end
          if (streams_empty && crossings_complete()) begin
            foreach (pending[p]) finish_crossing(pending[p]);
            pending.delete();
            done <= 1'b1;
            report();
          end else if (streams_empty && idle_cycles >= drain_limit) begin
            $error("case_player: no candidate for %0d cycles after the last crossing", idle_cycles);
            errors++;
            foreach (pending[p]) finish_crossing(pending[p]);
            pending.delete();
            done <= 1'b1;
            report();
          end
          idle_cycles++;
        end
      end

      cand_ready <= next_ready();
    end

    for (int s = 0; s < 4; s++) begin
      hit_offered[s] <= running && rst_n && !in_reset && offered[s];
      hit_data[64 * s +: 64] <= offered[s] ? word_data[key(s, pointer[s])] : 64'd0;
      hit_last[s] <= offered[s] ? word_last[key(s, pointer[s])] : 1'b0;
    end
    strip_offered <= running && rst_n && !in_reset && offered[STRIP];
    strip_data <= offered[STRIP] ? word_data[key(STRIP, pointer[STRIP])][31:0] : 32'd0;
    strip_last <= offered[STRIP] ? word_last[key(STRIP, pointer[STRIP])] : 1'b0;
  end

endmodule
