diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -96,7 +96,8 @@
       "+test=resets +case=resets",
       "+test=bist_ahb",
       "+test=bist_tap +sram_fault=u_doublet_list_12:200:63:0",
-      "+test=tap_regs"
+      "+test=tap_regs",
+      "+test=dropped"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/dtf_tb.sv b/tb/dtf_tb.sv
--- a/tb/dtf_tb.sv
+++ b/tb/dtf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h084;
 
   localparam logic [31:0] BLOCK_ID = 32'h4454_4631;
-  localparam logic [31:0] TAP_IDCODE = 32'h1047_1001;
+  localparam logic [31:0] TAP_IDCODE = 32'h2047_1001;
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
   localparam logic [3:0] IR_EXTEST = 4'b0000;
@@ -1583,7 +1583,7 @@
     reg_expect(REG_CROSSINGS, 32'h0, "CROSSINGS is read-only");
     reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS is read-only");
 
-    unmapped = '{12'h048, 12'h04C, 12'h078, 12'h07C, 12'h088, 12'h08C, 12'h0FC, 12'h1FC, 12'h200, 12'h400,
+    unmapped = '{12'h0F8, 12'h04C, 12'h078, 12'h07C, 12'h088, 12'h08C, 12'h0FC, 12'h1FC, 12'h200, 12'h400,
                  12'h800, 12'hFFC};
     foreach (unmapped[u]) begin
       reg_write(unmapped[u], 32'hFFFF_FFFF);
@@ -1662,11 +1662,495 @@
     check(data_out[31:0] === status, "TAP and AHB BIST_STATUS agree");
   endtask
 
+  // Run: dropped
+  localparam logic [11:0] REG_REVISION = 12'h048;
+  localparam logic [31:0] REVISION_ID = 32'h0000_0101;
+  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0040;
+  localparam int DROP_COUNTERS = 9;
+
+  function automatic logic [11:0] drop_counter(input int index);
+    return REG_HIT_DROP0 + 12'(4 * index);
+  endfunction
+
+  function automatic logic [63:0] hit_at(input int phi, input int z);
+    return {1'b0, 29'h0, 18'(z), 16'(phi)};
+  endfunction
+
+  task automatic expect_dropped(input logic level, input string when);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    check(status[6] === level, $sformatf("%s: STATUS 0x%08h, DROPPED %b expected", when, status, level));
+  endtask
+
+  task automatic clear_dropped();
+    reg_write(REG_STATUS, STATUS_DROPPED);
+    expect_dropped(1'b0, "DROPPED cleared by a write of bit 6");
+  endtask
+
+  // The named counter reads the count and every other one zero
+  task automatic expect_drop_counts(input int index, input logic [31:0] count, input string what);
+    logic [31:0] data;
+    int others;
+    others = 0;
+    for (int i = 0; i < DROP_COUNTERS; i++) begin
+      reg_read(drop_counter(i), data);
+      if (i == index) begin
+        check(data === count, $sformatf("%s: counter at 0x%03h reads %0d, expected %0d", what, drop_counter(i),
+                                        data, count));
+      end else if (data !== 32'h0) begin
+        others++;
+        check(1'b0, $sformatf("%s: counter at 0x%03h reads %0d", what, drop_counter(i), data));
+      end
+    end
+    check(others == 0, $sformatf("%s: no other drop counter moved", what));
+  endtask
+
+  task automatic clear_drop_counters();
+    for (int i = 0; i < DROP_COUNTERS; i++) begin
+      reg_write(drop_counter(i), 32'h0);
+    end
+  endtask
+
+  // Crossing built by the bench, words kept at layer * 1024 + n
+  logic [63:0] crossing_word [int];
+  int crossing_length [4];
+
+  function automatic void new_crossing();
+    crossing_word.delete();
+    for (int k = 0; k < 4; k++) begin
+      crossing_length[k] = 0;
+    end
+  endfunction
+
+  function automatic void add_hit(input int layer, input logic [63:0] word);
+    crossing_word[1024 * layer + crossing_length[layer]] = word;
+    crossing_length[layer]++;
+  endfunction
+
+  task automatic send_layer_words(input int layer);
+    for (int i = 0; i < crossing_length[layer]; i++) begin
+      send_hit_word(layer, crossing_word[1024 * layer + i], 1'b0);
+    end
+    send_hit_word(layer, MARKER_WORD, 1'b1);
+    end_hit_words(layer);
+  endtask
+
+  // Strip words of the bench pattern, or blank ones that veto no track
+  task automatic send_crossing(input int strip_words, input bit blank_strip = 1'b0);
+    fork
+      send_layer_words(0);
+      send_layer_words(1);
+      send_layer_words(2);
+      send_layer_words(3);
+      if (blank_strip) begin
+        for (int w = 0; w < strip_words; w++) begin
+          send_strip_word(32'h0, w == strip_words - 1);
+        end
+        end_strip_words();
+      end else begin
+        send_strip(strip_words);
+      end
+    join
+  endtask
+
+  // One source alone, then its counter cleared with the flag kept
+  task automatic drop_alone(input int index, input logic [31:0] count, input int strip_words, input string what,
+                            input bit blank_strip = 1'b0);
+    expect_dropped(1'b0, {what, ": before"});
+    send_crossing(strip_words, blank_strip);
+    drain(2000);
+    expect_drop_counts(index, count, what);
+    expect_dropped(1'b1, what);
+    reg_write(drop_counter(index), 32'h0);
+    reg_expect(drop_counter(index), 32'h0, {what, ": counter cleared"});
+    expect_dropped(1'b1, {what, ": held after the counter's clear"});
+    clear_dropped();
+  endtask
+
+  task automatic hit_and_strip_drops();
+    new_crossing();
+    for (int layer = 0; layer < 4; layer++) begin
+      new_crossing();
+      for (int i = 0; i < 129 + layer; i++) begin
+        add_hit(layer, hit_word(i));
+      end
+      drop_alone(layer, 32'(1 + layer), 1, $sformatf("HIT_DROP%0d", layer));
+    end
+    new_crossing();
+    drop_alone(4, 32'd1, 33, "STRIP_DROP");
+  endtask
+
+  // Six layer-0 hits in the window of one layer-1 hit, so GROUP_DROP steps by 2 at once
+  task automatic group_drop_by_two();
+    new_crossing();
+    for (int i = 0; i < 6; i++) begin
+      add_hit(0, hit_at(16'h4000 + 4 * i, 0));
+    end
+    add_hit(1, hit_at(16'h4010, 0));
+    add_hit(2, hit_at(16'h4010, 0));
+    add_hit(3, hit_at(16'h4010, 0));
+    drop_alone(5, 32'd2, 32, "GROUP_DROP by 2");
+  endtask
+
+  // Two layer-1 hits with two layer-0 partners each in 64 bins, apart in z. After 128 inner
+  // doublets every later layer-1 hit drops its pair, so LIST_DROP steps by 2 each time.
+  task automatic list_drop_by_two();
+    new_crossing();
+    for (int t = 0; t < 64; t++) begin
+      int z;
+      z = -126000 + 4000 * t;
+      add_hit(0, hit_at(512 * t + 220, z));
+      add_hit(0, hit_at(512 * t + 280, z));
+      add_hit(1, hit_at(512 * t + 240, z));
+      add_hit(1, hit_at(512 * t + 260, z + 10));
+    end
+    drop_alone(6, 32'd128, 32, "LIST_DROP by 2");
+  endtask
+
+  // Two tracks far apart with a DEADLINE of 8, both cut when the crossing drains
+  task automatic quad_drop_by_two();
+    new_crossing();
+    reg_write(REG_DEADLINE, 32'd8);
+    for (int k = 0; k < 4; k++) begin
+      add_hit(k, hit_at(16'h2000, 0));
+      add_hit(k, hit_at(16'hA000, 0));
+    end
+    drop_alone(7, 32'd2, 32, "QUAD_DROP by 2");
+    reg_write(REG_DEADLINE, reset_value(REG_DEADLINE));
+  endtask
+
+  // Ten straight tracks and a blank bitmap give ten results for the eight places of the
+  // candidate buffer. The last two arrive in one cycle, so CAND_DROP steps by 2 at once.
+  task automatic cand_drop_by_two();
+    new_crossing();
+    for (int t = 0; t < 10; t++) begin
+      for (int k = 0; k < 4; k++) begin
+        add_hit(k, hit_at(16'h0800 + 16'h1800 * t, 20000 * (t % 3) - 20000));
+      end
+    end
+    drop_alone(8, 32'd2, 32, "CAND_DROP by 2", 1'b1);
+  endtask
+
+  // Holds hit_valid on one layer until the given number of words is taken
+  task automatic stream_hits(input int layer, input int words);
+    int taken;
+    int waits;
+    taken = 0;
+    waits = 0;
+    @(negedge clk);
+    bench_hit_valid[layer] = 1'b1;
+    bench_hit_data[64*layer +: 64] = hit_word(7);
+    bench_hit_last[layer] = 1'b0;
+    while (taken < words && waits < 20000) begin
+      @(posedge clk);
+      if (hit_ready[layer]) begin
+        taken++;
+        waits = 0;
+      end else begin
+        waits++;
+      end
+    end
+    end_hit_words(layer);
+    check(taken == words, $sformatf("%0d of %0d hit words taken on layer %0d", taken, words, layer));
+  endtask
+
+  // Timing of the flag against the counter of the same step
+  //
+  // Layer 0 already holds 128 hits and the bitmap 32 words, so each further word steps HIT_DROP0
+  // or STRIP_DROP. We start an access on a falling edge of hclk, at the same phase of clk in
+  // every probe, and offer one word some clk cycles later, over a sweep of offsets. A
+  // counter takes its step one cycle after it and is cleared one cycle after the write, while
+  // the flag takes it two cycles after and is cleared in the write's own cycle. A STATUS read
+  // must therefore miss a step from one offset earlier than a counter read, and a STATUS clear
+  // must keep a step from three offsets earlier than a counter clear.
+  localparam int SWEEP_OFFSETS = 24;
+  localparam int COMMON_PHASE_WAITS = 2000;
+
+  typedef enum int {CLEAR_STATUS, CLEAR_COUNTER, READ_STATUS, READ_COUNTER} probe_t;
+
+  realtime clk_fall = -1.0;
+  longint sweep_phase_ps = -1;
+
+  always @(negedge clk) clk_fall = $realtime;
+
+  // The clocks are asynchronous, so a probe starts on a falling edge of hclk that lies as far
+  // after the last falling edge of clk as it did for the first probe. That phase recurs at the
+  // common period of the two clocks, and every probe then meets the request synchronizer alike
+  // whatever the ratio. The phase is read 1 ps after the hclk edge, once a clk edge at the same
+  // instant has been taken.
+  task automatic common_phase();
+    realtime hclk_fall;
+    longint phase_ps;
+    int waits;
+    waits = 0;
+    do begin
+      @(negedge hclk);
+      hclk_fall = $realtime;
+      #0.001;
+      phase_ps = longint'((hclk_fall - clk_fall) * 1000.0);
+      if (sweep_phase_ps < 0) begin
+        sweep_phase_ps = phase_ps;
+      end
+      waits++;
+    end while (phase_ps != sweep_phase_ps && waits < COMMON_PHASE_WAITS);
+    if (phase_ps != sweep_phase_ps) begin
+      check(1'b0, $sformatf("no falling edge of hclk %0d ps after one of clk in %0d hclk cycles", sweep_phase_ps,
+                            waits));
+    end
+  endtask
+
+  task automatic timing_probe(input probe_t kind, input bit strip, input int offset, output bit seen);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [11:0] address;
+    logic write;
+    logic [31:0] write_data;
+    logic [11:0] counter;
+    bit taken;
+    int outcome;
+    counter = strip ? REG_STRIP_DROP : REG_HIT_DROP0;
+    reg_write(REG_STATUS, STATUS_DROPPED);
+    reg_write(counter, 32'h0);
+    address = (kind == CLEAR_STATUS || kind == READ_STATUS) ? REG_STATUS : counter;
+    write = kind == CLEAR_STATUS || kind == CLEAR_COUNTER;
+    write_data = (kind == CLEAR_STATUS) ? STATUS_DROPPED : 32'h0;
+    common_phase();
+    fork
+      u_ahb.transfer(address, write, SIZE_WORD, write_data, 1'b1, data, outcome);
+      begin
+        repeat (offset) @(negedge clk);
+        bench_hit_valid[0] = !strip;
+        bench_hit_data[63:0] = hit_word(300);
+        bench_strip_valid = strip;
+        @(posedge clk);
+        taken = strip ? strip_ready : hit_ready[0];
+        @(negedge clk);
+        bench_hit_valid[0] = 1'b0;
+        bench_strip_valid = 1'b0;
+      end
+    join
+    check(outcome == AHB_OKAY && taken, $sformatf("probe %s at offset %0d: access %s, word taken %b",
+                                                  kind.name(), offset, outcome_name(outcome), taken));
+    repeat (4) @(posedge clk);
+    case (kind)
+      CLEAR_STATUS: begin
+        reg_read(REG_STATUS, status);
+        seen = status[6];
+      end
+      CLEAR_COUNTER: begin
+        reg_read(counter, data);
+        seen = data != 0;
+        reg_read(REG_STATUS, status);
+        check(status[6] === 1'b1, $sformatf("step at offset %0d of a counter clear sets DROPPED (count %0d)", offset,
+                                            data));
+      end
+      READ_STATUS: seen = data[6];
+      default: seen = data != 0;
+    endcase
+  endtask
+
+  // Offset at which the result changes, once over the sweep
+  task automatic timing_sweep(input probe_t kind, input bit strip, input bit first, output int edge_offset);
+    bit seen;
+    bit last;
+    int changes;
+    string values;
+    string source;
+    source = strip ? "by STRIP_DROP" : "by HIT_DROP0";
+    changes = 0;
+    edge_offset = -1;
+    values = "";
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      timing_probe(kind, strip, offset, seen);
+      values = {values, seen ? "1" : "0"};
+      if (offset == 0) begin
+        check(seen == first, $sformatf("%s sweep %s starts with %b", kind.name(), source, seen));
+      end else if (seen != last) begin
+        changes++;
+        edge_offset = offset;
+      end
+      last = seen;
+    end
+    check(changes == 1, $sformatf("%s sweep %s over offsets 0 to %0d: %s", kind.name(), source, SWEEP_OFFSETS - 1,
+                                  values));
+  endtask
+
+  task automatic flag_timing();
+    int clear_status;
+    int clear_counter;
+    int read_status;
+    int read_counter;
+    new_crossing();
+    fork
+      for (int i = 0; i < 128; i++) begin
+        send_hit_word(0, hit_word(i), 1'b0);
+      end
+      for (int w = 0; w < 32; w++) begin
+        send_strip_word(32'h0, 1'b0);
+      end
+    join
+    end_hit_words(0);
+    end_strip_words();
+    for (int strip = 0; strip < 2; strip++) begin
+      timing_sweep(CLEAR_STATUS, strip, 1'b0, clear_status);
+      timing_sweep(CLEAR_COUNTER, strip, 1'b0, clear_counter);
+      timing_sweep(READ_STATUS, strip, 1'b1, read_status);
+      timing_sweep(READ_COUNTER, strip, 1'b1, read_counter);
+      check(clear_counter - clear_status == 3,
+            $sformatf("first step kept: offset %0d by a STATUS clear, %0d by a counter clear", clear_status,
+                      clear_counter));
+      check(read_counter - read_status == 1,
+            $sformatf("first step missed: offset %0d by a STATUS read, %0d by a counter read", read_status,
+                      read_counter));
+    end
+  endtask
+
+  // Saturated counter, on layer 0 still open from the sweeps
+  task automatic saturated_counter();
+    reg_write(REG_HIT_DROP0, 32'h0);
+    stream_hits(0, 65535);
+    reg_expect(REG_HIT_DROP0, 32'h0000_FFFF, "HIT_DROP0 saturated");
+    clear_dropped();
+    stream_hits(0, 1);
+    reg_expect(REG_HIT_DROP0, 32'h0000_FFFF, "HIT_DROP0 stays saturated");
+    expect_dropped(1'b1, "a step of a saturated counter");
+    fork
+      begin
+        send_hit_word(0, MARKER_WORD, 1'b1);
+        end_hit_words(0);
+      end
+      send_layer(1, 0, 1'b1);
+      send_layer(2, 0, 1'b1);
+      send_layer(3, 0, 1'b1);
+      send_strip(1);
+    join
+    drain(2000);
+    clear_drop_counters();
+    clear_dropped();
+  endtask
+
+  // Writes to STATUS
+  task automatic status_writes();
+    logic [31:0] status_before;
+    logic [31:0] data;
+    new_crossing();
+    send_crossing(33);
+    drain(2000);
+    reg_read(REG_STATUS, status_before);
+    check(status_before === (STATUS_DROPPED | 32'h1), $sformatf("STATUS after a strip drop, enabled: 0x%08h",
+                                                        status_before));
+    reg_write(REG_STATUS, 32'h0);
+    reg_expect(REG_STATUS, status_before, "write of 0 to STATUS");
+    reg_write(REG_STATUS, ~STATUS_DROPPED);
+    reg_expect(REG_STATUS, status_before, "write to STATUS with every bit but 6");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    reg_expect(REG_STATUS, 32'h1, "write of all ones to STATUS");
+    reg_write(REG_STRIP_DROP, 32'h0);
+  endtask
+
+  task automatic set_by_strip_drop(input string when);
+    new_crossing();
+    send_crossing(33);
+    drain(2000);
+    expect_dropped(1'b1, when);
+  endtask
+
+  // Resets of each domain alone
+  task automatic dropped_resets();
+    logic [31:0] data;
+    logic [63:0] data_out;
+    int outcome;
+    int tries;
+    int taken;
+
+    set_by_strip_drop("before hresetn");
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    expect_dropped(1'b1, "hresetn alone keeps DROPPED");
+
+    u_jtag.pulse_trst(3);
+    expect_dropped(1'b1, "jtag_trst_n alone keeps DROPPED");
+    u_jtag.shift_dr(32, 64'h0, data_out);
+    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after jtag_trst_n: 0x%08h", data_out[31:0]));
+
+    // Core reset while hit words stream in, with a STATUS read as the first access after it
+    @(negedge clk);
+    bench_hit_valid[1] = 1'b1;
+    bench_hit_data[127:64] = hit_word(9);
+    taken = 0;
+    while (taken < 20) begin
+      @(posedge clk);
+      taken += int'(hit_ready[1]);
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    bench_hit_valid[1] = 1'b0;
+    repeat (120) @(negedge clk);
+    rst_n = 1'b1;
+    tries = 0;
+    do begin
+      bus_access(REG_STATUS, 1'b0, 32'h0, data, outcome);
+      tries++;
+    end while (outcome == AHB_ERROR && tries < 100);
+    check(outcome == AHB_OKAY && data === 32'h0,
+          $sformatf("core reset: first STATUS read answered after %0d accesses reads 0x%08h (%s)", tries, data,
+                    outcome_name(outcome)));
+    reg_write(REG_CTRL, 32'h1);
+  endtask
+
+  task automatic bist_sets_nothing();
+    logic [31:0] status;
+    reg_write(REG_BIST_CTRL, 32'h1);
+    open_bist_window(1'b1);
+    wait_bist_done_ahb(2000, status);
+    close_bist_window("BIST with DROPPED clear");
+    expect_dropped(1'b0, "after a BIST run");
+    expect_drop_counts(-1, 32'h0, "after a BIST run");
+  endtask
+
+  task automatic run_dropped();
+    logic [3:0] captured;
+    logic [63:0] data_out;
+
+    // Identification
+    u_jtag.shift_dr(32, 64'h0, data_out);
+    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after trst: 0x%08h", data_out[31:0]));
+    u_jtag.shift_ir(IR_BYPASS, captured);
+    u_jtag.reset_by_tms();
+    u_jtag.shift_dr(32, 64'h0, data_out);
+    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after Test-Logic-Reset: 0x%08h", data_out[31:0]));
+    reg_expect(REG_REVISION, REVISION_ID, "REVISION");
+    reg_write(REG_REVISION, 32'hFFFF_FFFF);
+    reg_expect(REG_REVISION, REVISION_ID, "REVISION is read-only");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after power-on");
+
+    bench_streams = 1'b1;
+    reg_write(REG_CTRL, 32'h1);
+    expect_all_ready(1'b1, 50, "enabled and idle");
+    bist_sets_nothing();
+
+    // Each source alone
+    hit_and_strip_drops();
+    group_drop_by_two();
+    list_drop_by_two();
+    quad_drop_by_two();
+    cand_drop_by_two();
+
+    status_writes();
+    flag_timing();
+    saturated_counter();
+    dropped_resets();
+  endtask
+
   // Watchdog
   function automatic realtime watchdog_ns(input string name);
     case (name)
       "bist_ahb", "bist_tap", "tap_regs": return 100.0e3;
       "resets": return 200.0e3;
+      "dropped": return 400.0e3;
       default: return 150.0e3;
     endcase
   endfunction
@@ -1712,6 +2196,7 @@
       "bist_ahb": run_bist_ahb();
       "bist_tap": run_bist_tap();
       "tap_regs": run_tap_regs();
+      "dropped": run_dropped();
       default: check(1'b0, $sformatf("unknown run '%s'", test_name));
     endcase
     finish_run();
