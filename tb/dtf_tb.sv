`timescale 1ns/1ps
// Self-checking top-level testbench of the engine, one run for each +test=NAME
module dtf_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CROSSINGS = 12'h00C;
  localparam logic [11:0] REG_PHI_WIN01 = 12'h010;
  localparam logic [11:0] REG_DEADLINE = 12'h040;
  localparam logic [11:0] REG_HIT_DROP0 = 12'h050;
  localparam logic [11:0] REG_STRIP_DROP = 12'h060;
  localparam logic [11:0] REG_QUAD_DROP = 12'h06C;
  localparam logic [11:0] REG_FITS = 12'h074;
  localparam logic [11:0] REG_BIST_CTRL = 12'h080;
  localparam logic [11:0] REG_BIST_STATUS = 12'h084;

  localparam logic [31:0] BLOCK_ID = 32'h4454_4631;
  localparam logic [31:0] TAP_IDCODE = 32'h1047_1001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam longint BIST_CYCLES = 6400;
  localparam int STATUS_BUSY_BITS = 32'h3E;

  // Clocks
  real clk_period_ns = 1.25;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Design and its ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0] hit_valid;
  wire [3:0] hit_ready;
  logic [255:0] hit_data;
  logic [3:0] hit_last;
  logic strip_valid;
  wire strip_ready;
  logic [31:0] strip_data;
  logic strip_last;
  wire cand_valid;
  logic cand_ready;
  wire [127:0] cand_data;

  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_bus_held;
  wire ahb_hready;

  // One slave on the bus, except where the bench plays another that holds ahb_hready low
  assign ahb_hready = ahb_hreadyout && !ahb_bus_held;

  wire jtag_trst_n;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire jtag_tdo_en;

  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  dtf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit0_ready    (hit_ready[0]),
    .hit0_data     (hit_data[63:0]),
    .hit0_last     (hit_last[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_ready    (hit_ready[1]),
    .hit1_data     (hit_data[127:64]),
    .hit1_last     (hit_last[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_ready    (hit_ready[2]),
    .hit2_data     (hit_data[191:128]),
    .hit2_last     (hit_last[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_ready    (hit_ready[3]),
    .hit3_data     (hit_data[255:192]),
    .hit3_last     (hit_last[3]),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .strip_data    (strip_data),
    .strip_last    (strip_last),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .jtag_tck      (tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_en   (jtag_tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .bus_held  (ahb_bus_held)
  );

  jtag_master u_jtag (
    .tck    (tck),
    .trst_n (jtag_trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo),
    .tdo_en (jtag_tdo_en)
  );

  // Case player and the bench's own stream drivers
  logic player_start = 1'b0;
  wire player_done;
  wire [31:0] player_errors;
  wire [31:0] player_crossings_sent;
  wire [31:0] player_steady_stall_cycles;
  wire [3:0] player_hit_valid;
  wire [255:0] player_hit_data;
  wire [3:0] player_hit_last;
  wire player_strip_valid;
  wire [31:0] player_strip_data;
  wire player_strip_last;
  wire player_cand_ready;

  case_player u_player (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (player_start),
    .done                (player_done),
    .errors              (player_errors),
    .crossings_sent      (player_crossings_sent),
    .steady_stall_cycles (player_steady_stall_cycles),
    .hit_valid           (player_hit_valid),
    .hit_ready           (hit_ready),
    .hit_data            (player_hit_data),
    .hit_last            (player_hit_last),
    .strip_valid         (player_strip_valid),
    .strip_ready         (strip_ready),
    .strip_data          (player_strip_data),
    .strip_last          (player_strip_last),
    .cand_valid          (cand_valid),
    .cand_ready          (player_cand_ready),
    .cand_data           (cand_data)
  );

  logic bench_streams = 1'b0;
  logic [3:0] bench_hit_valid = '0;
  logic [255:0] bench_hit_data = '0;
  logic [3:0] bench_hit_last = '0;
  logic bench_strip_valid = 1'b0;
  logic [31:0] bench_strip_data = '0;
  logic bench_strip_last = 1'b0;
  logic bench_cand_ready = 1'b1;

  assign hit_valid = bench_streams ? bench_hit_valid : player_hit_valid;
  assign hit_data = bench_streams ? bench_hit_data : player_hit_data;
  assign hit_last = bench_streams ? bench_hit_last : player_hit_last;
  assign strip_valid = bench_streams ? bench_strip_valid : player_strip_valid;
  assign strip_data = bench_streams ? bench_strip_data : player_strip_data;
  assign strip_last = bench_streams ? bench_strip_last : player_strip_last;
  assign cand_ready = bench_streams ? bench_cand_ready : player_cand_ready;

  // Check bookkeeping
  int failures = 0;
  int checks = 0;
  string test_name = "";
  string case_name = "";

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("[%0.3f ns] ok: %s", $realtime, what);
    end else begin
      failures++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  task automatic finish_run();
    int total;
    total = failures + u_ahb.errors + u_jtag.errors;
    $display("[%0.3f ns] %s: %0d checks, %0d candidates, %0d AHB protocol faults, %0d tdo_en faults in %0d",
             $realtime, test_name, checks, candidates_seen, u_ahb.errors, u_jtag.errors, u_jtag.enable_checks);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", total, test_name);
    end
    $finish;
  endtask

  // Port monitors
  //
  // Every stream ready and cand_valid must be low from the fourth clock edge of a core reset
  // for at least eight edges and for as long as rst_n stays low. We allow three edges for the
  // reset to pass its synchronizer and reach the port registers.
  int reset_age = 1000;
  logic rst_n_before = 1'b1;
  logic armed = 1'b0;
  int hit_crossings [4] = '{0, 0, 0, 0};
  int strip_crossings = 0;
  int candidates_seen = 0;
  int last_candidate_crossing = 0;
  logic candidate_held = 1'b0;
  logic [127:0] held_candidate = '0;
  int monitor_faults = 0;

  function automatic int fewest_crossings();
    int least;
    least = strip_crossings;
    for (int k = 0; k < 4; k++) begin
      if (hit_crossings[k] < least) begin
        least = hit_crossings[k];
      end
    end
    return least;
  endfunction

  task automatic monitor_fail(input string what);
    monitor_faults++;
    failures++;
    if (monitor_faults <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  bit verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    int crossing;

    if (!rst_n && rst_n_before) begin
      reset_age = 1;
    end else if (reset_age < 1000) begin
      reset_age = reset_age + 1;
    end
    rst_n_before = rst_n;

    if (reset_age >= 4 && (!rst_n || reset_age <= 11)) begin
      if (hit_ready !== 4'b0000 || strip_ready !== 1'b0 || cand_valid !== 1'b0) begin
        monitor_fail($sformatf("core reset edge %0d: hit_ready %b strip_ready %b cand_valid %b",
                               reset_age, hit_ready, strip_ready, cand_valid));
      end
    end

    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        hit_crossings[k] = 0;
      end
      strip_crossings = 0;
      last_candidate_crossing = 0;
      candidate_held = 1'b0;
    end else if (armed) begin
      if (candidate_held && reset_age >= 20) begin
        if (!cand_valid || cand_data !== held_candidate) begin
          monitor_fail("an offered candidate changed or was withdrawn before cand_ready took it");
        end
      end
      if (cand_valid && cand_ready) begin
        candidates_seen++;
        crossing = int'(cand_data[127:113]);
        if (verbose) begin
          $display("[%0.3f ns] candidate %032h", $realtime, cand_data);
        end
        if (crossing < last_candidate_crossing) begin
          monitor_fail($sformatf("candidate of crossing %0d after one of crossing %0d", crossing,
                                 last_candidate_crossing));
        end
        if (crossing >= fewest_crossings()) begin
          monitor_fail($sformatf("candidate of crossing %0d before that crossing was loaded", crossing));
        end
        last_candidate_crossing = crossing;
      end
      candidate_held = cand_valid && !cand_ready;
      held_candidate = cand_data;
      for (int k = 0; k < 4; k++) begin
        if (hit_valid[k] && hit_ready[k] && hit_last[k]) begin
          hit_crossings[k]++;
        end
      end
      if (strip_valid && strip_ready && strip_last) begin
        strip_crossings++;
      end
      if (verbose && strip_valid && strip_ready && strip_last) begin
        $display("[%0.3f ns] bitmap of crossing %0d loaded, hit crossings %0d %0d %0d %0d", $realtime,
                 strip_crossings - 1, hit_crossings[0], hit_crossings[1], hit_crossings[2], hit_crossings[3]);
      end
    end
  end

  // Ready outputs during BIST, and how long all of them stay low
  logic bist_window = 1'b0;
  realtime ready_high_at [$];
  logic any_ready_before = 1'b0;
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;

  always @(posedge clk) begin
    logic any_ready;
    any_ready = (hit_ready != 4'b0000) || strip_ready;
    if (armed && bist_window && any_ready && ready_high_at.size() < 10000) begin
      ready_high_at.push_back($realtime);
    end
    if (armed && any_ready_before && !any_ready) begin
      ready_fall_cycle = cycle;
    end
    if (armed && !any_ready_before && any_ready) begin
      ready_rise_cycle = cycle;
    end
    any_ready_before = any_ready;
  end

  // Register access
  function automatic logic [31:0] reset_value(input logic [11:0] offset);
    case (offset)
      12'h000: return BLOCK_ID;
      12'h010, 12'h014, 12'h018: return 32'd1024;
      12'h01C, 12'h020, 12'h024: return 32'h07FF_F800;
      12'h028: return 32'd2;
      12'h02C: return 32'd256;
      12'h030: return 32'd64;
      12'h034: return 32'd8191;
      12'h03C: return 32'd256;
      12'h040: return 32'd704;
      12'h044: return 32'd8;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [11:0] offset);
    case (offset)
      12'h004: return 32'h0000_0001;
      12'h010, 12'h014, 12'h018: return 32'h0000_FFFF;
      12'h01C, 12'h020, 12'h024: return 32'hFFFF_FFFF;
      12'h028: return 32'h0000_000F;
      12'h02C: return 32'h0000_0FFF;
      12'h030: return 32'h0000_01FF;
      12'h034: return 32'h0000_1FFF;
      12'h038: return 32'h0000_0007;
      12'h03C: return 32'h0000_FFFF;
      12'h040: return 32'h0000_03FF;
      12'h044: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // Every readable register but STATUS, whose reset content the register table leaves open
  function automatic logic [11:0] readable_register(input int index);
    logic [11:0] list [28];
    list = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
             12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h050,
             12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074,
             12'h084};
    return list[index];
  endfunction

  localparam int READABLE_REGISTERS = 28;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "abandoned";
      default: return "no response";
    endcase
  endfunction

  task automatic bus_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read_data, output int outcome);
    u_ahb.transfer(address, write, SIZE_WORD, data, 1'b0, read_data, outcome);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int outcome;
    bus_access(address, 1'b1, data, unused, outcome);
    if (outcome != AHB_OKAY) begin
      check(1'b0, $sformatf("write of 0x%08h to 0x%03h ended with %s", data, address, outcome_name(outcome)));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int outcome;
    bus_access(address, 1'b0, 32'h0, data, outcome);
    if (outcome != AHB_OKAY) begin
      check(1'b0, $sformatf("read of 0x%03h ended with %s", address, outcome_name(outcome)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                                       expected));
  endtask

  task automatic expect_reset_values(input string when);
    for (int i = 0; i < READABLE_REGISTERS; i++) begin
      reg_expect(readable_register(i), reset_value(readable_register(i)), when);
    end
  endtask

  // Waits until the core answers again after its reset, with ERROR until then
  task automatic wait_core_answers(input int attempts, input string when);
    logic [31:0] data;
    int outcome;
    int tries;
    tries = 0;
    do begin
      bus_access(REG_ID, 1'b0, 32'h0, data, outcome);
      tries++;
    end while (outcome == AHB_ERROR && tries < attempts);
    check(outcome == AHB_OKAY && data == BLOCK_ID,
          $sformatf("%s: the core answers after %0d accesses (ID 0x%08h, %s)", when, tries, data,
                    outcome_name(outcome)));
  endtask

  // Case files
  logic [11:0] pair_offset [$];
  logic [31:0] pair_value [$];

  function automatic bit parse_hex(input string token, input int max_digits, output logic [31:0] value);
    int digits;
    value = '0;
    digits = 0;
    if (token.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < token.len(); i++) begin
      byte c;
      c = token[i];
      if (c == "_") begin
        continue;
      end
      if (c >= "0" && c <= "9") begin
        value = {value[27:0], c[3:0]};
      end else if ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")) begin
        value = {value[27:0], c[3:0] + 4'd9};
      end else begin
        return 1'b0;
      end
      digits++;
    end
    return digits > 0 && digits <= max_digits;
  endfunction

  // Reads lines of "OFFSET VALUE" in hex and skips blank lines and lines starting with #
  task automatic read_pairs(input string path, output bit ok);
    int file;
    int line_number;
    string line;
    string tokens [$];
    string token;
    logic [31:0] offset;
    logic [31:0] value;
    pair_offset.delete();
    pair_value.delete();
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    ok = 1'b1;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      tokens.delete();
      token = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
          if (token.len() > 0) begin
            tokens.push_back(token);
          end
          token = "";
        end else begin
          token = {token, string'(line[i])};
        end
      end
      if (token.len() > 0) begin
        tokens.push_back(token);
      end
      if (tokens.size() == 0 || tokens[0][0] == "#") begin
        continue;
      end
      if (tokens.size() != 2 || !parse_hex(tokens[0], 3, offset) || !parse_hex(tokens[1], 8, value)) begin
        check(1'b0, $sformatf("%s line %0d cannot be parsed: %s", path, line_number,
                              line.substr(0, line.len() - 2)));
        ok = 1'b0;
        continue;
      end
      pair_offset.push_back(offset[11:0]);
      pair_value.push_back(value);
    end
    $fclose(file);
    check(ok, $sformatf("%s: %0d entries read", path, pair_offset.size()));
  endtask

  logic [11:0] config_offset [$];
  logic [31:0] config_value [$];

  task automatic configure(input string name);
    bit ok;
    read_pairs({"tests/cases/", name, "/config.txt"}, ok);
    config_offset = pair_offset;
    config_value = pair_value;
    for (int i = 0; i < config_offset.size(); i++) begin
      reg_write(config_offset[i], config_value[i]);
    end
  endtask

  // The core keeps its configuration: read back the registers that config.txt set
  task automatic expect_configuration(input string when);
    logic [31:0] data;
    int compared;
    compared = 0;
    for (int i = 0; i < config_offset.size(); i++) begin
      logic [31:0] mask;
      mask = writable_bits(config_offset[i]);
      if (mask != 0) begin
        reg_read(config_offset[i], data);
        compared++;
        if (data !== (config_value[i] & mask)) begin
          check(1'b0, $sformatf("%s: 0x%03h reads 0x%08h, configured 0x%08h", when, config_offset[i], data,
                                config_value[i] & mask));
        end
      end
    end
    check(1'b1, $sformatf("%s: %0d configured registers read back", when, compared));
  endtask

  task automatic compare_counters(input string name);
    bit ok;
    read_pairs({"tests/cases/", name, "/counters.txt"}, ok);
    for (int i = 0; i < pair_offset.size(); i++) begin
      reg_expect(pair_offset[i], pair_value[i], {name, " counter"});
    end
  endtask

  // Player control
  task automatic start_player();
    @(negedge clk);
    player_start = 1'b1;
    @(negedge clk);
    player_start = 1'b0;
  endtask

  task automatic wait_player_done();
    while (player_done !== 1'b1) begin
      @(posedge clk);
    end
    check(1'b1, $sformatf("case %s played, %0d crossings sent", case_name, player_crossings_sent));
  endtask

  // Polls STATUS until no crossing is loaded or in flight, no BIST runs and no candidate waits
  task automatic drain(input int polls);
    logic [31:0] status;
    int tries;
    int quiet;
    tries = 0;
    quiet = 0;
    while (quiet < 2 && tries < polls) begin
      reg_read(REG_STATUS, status);
      tries++;
      quiet = ((status & STATUS_BUSY_BITS) == 0 && !cand_valid) ? quiet + 1 : 0;
    end
    check(quiet == 2, $sformatf("engine drained after %0d STATUS reads (STATUS 0x%08h)", tries, status));
  endtask

  // Bench-driven streams, changed on the falling edge of clk
  task automatic send_hit_word(input int layer, input logic [63:0] word, input logic last);
    int waits;
    @(negedge clk);
    bench_hit_valid[layer] = 1'b1;
    bench_hit_data[64*layer +: 64] = word;
    bench_hit_last[layer] = last;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (!hit_ready[layer] && waits < 20000);
    if (!hit_ready[layer]) begin
      check(1'b0, $sformatf("hit%0d_ready never rose", layer));
    end
  endtask

  task automatic end_hit_words(input int layer);
    @(negedge clk);
    bench_hit_valid[layer] = 1'b0;
    bench_hit_last[layer] = 1'b0;
  endtask

  function automatic logic [63:0] hit_word(input int index);
    return {1'b0, 29'h0, 18'(index), 16'(16'h4000 + 64 * index)};
  endfunction

  localparam logic [63:0] MARKER_WORD = {1'b1, 63'h0};

  // Sends hits with ascending phi and, when closing, a marker word with last
  task automatic send_layer(input int layer, input int hits, input bit closing);
    for (int i = 0; i < hits; i++) begin
      send_hit_word(layer, hit_word(i), 1'b0);
    end
    if (closing) begin
      send_hit_word(layer, MARKER_WORD, 1'b1);
    end
    end_hit_words(layer);
  endtask

  task automatic send_strip_word(input logic [31:0] word, input logic last);
    int waits;
    @(negedge clk);
    bench_strip_valid = 1'b1;
    bench_strip_data = word;
    bench_strip_last = last;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (!strip_ready && waits < 20000);
    if (!strip_ready) begin
      check(1'b0, "strip_ready never rose");
    end
  endtask

  task automatic end_strip_words();
    @(negedge clk);
    bench_strip_valid = 1'b0;
    bench_strip_last = 1'b0;
  endtask

  task automatic send_strip(input int words);
    for (int w = 0; w < words; w++) begin
      send_strip_word(32'h0101_0101 << (w % 8), w == words - 1);
    end
    end_strip_words();
  endtask

  task automatic expect_all_ready(input logic level, input int limit, input string when);
    int waits;
    waits = 0;
    while (!(hit_ready === {4{level}} && strip_ready === level) && waits < limit) begin
      @(posedge clk);
      waits++;
    end
    check(hit_ready === {4{level}} && strip_ready === level,
          $sformatf("%s: hit_ready %b strip_ready %b after %0d cycles", when, hit_ready, strip_ready, waits));
  endtask

  // Start-up with every reset asserted
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      u_jtag.pulse_trst(3);
      repeat (40) @(negedge clk);
    join
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    armed = 1'b1;
  endtask

  // STATUS[5] is judged only when one candidate stayed offered and untaken for the whole read
  task automatic status_while_candidate_waits();
    logic [31:0] status;
    logic [127:0] waiting;
    bit steady;
    bit reading;
    int tries;
    tries = 0;
    while (player_done !== 1'b1 && tries < 20) begin
      @(posedge clk);
      if (cand_valid && !cand_ready) begin
        waiting = cand_data;
        steady = 1'b1;
        reading = 1'b1;
        fork
          begin
            reg_read(REG_STATUS, status);
            reading = 1'b0;
          end
          while (reading) begin
            @(posedge clk);
            if (!cand_valid || cand_ready || cand_data !== waiting) begin
              steady = 1'b0;
            end
          end
        join
        tries++;
        if (steady) begin
          check(status[5] === 1'b1, $sformatf("STATUS 0x%08h while a candidate waits for cand_ready", status));
          break;
        end
      end
    end
  endtask

  // Runs that play a case
  task automatic run_case(input string name, input bit workload);
    logic [31:0] fits;
    logic [31:0] quad_drop;
    longint started;
    configure(name);
    reg_write(REG_CTRL, 32'h1);
    started = cycle;
    start_player();
    fork
      wait_player_done();
      status_while_candidate_waits();
    join
    drain(5000);
    check(player_errors == 0, $sformatf("case %s: player reports %0d mismatches", name, player_errors));
    check(player_crossings_sent > 0, $sformatf("case %s sent %0d crossings", name, player_crossings_sent));
    compare_counters(name);
    reg_expect(REG_CROSSINGS, 32'(player_crossings_sent), {name, ": next crossing number"});
    if (workload) begin
      check(player_steady_stall_cycles == 0,
            $sformatf("no hit-stream back-pressure in steady state (%0d stalled cycles)",
                      player_steady_stall_cycles));
      reg_read(REG_QUAD_DROP, quad_drop);
      check(quad_drop == 0, $sformatf("QUAD_DROP is %0d", quad_drop));
      reg_read(REG_FITS, fits);
      if (player_crossings_sent > 0) begin
        $display("FIGURE fits_per_crossing %0d", fits / player_crossings_sent);
      end
      $display("FIGURE cycles %0d", cycle - started);
    end
  endtask

  // Memory BIST helpers
  function automatic string bist_fields(input logic [31:0] status);
    return $sformatf("done %b pass %b running %b refused %b mask 0x%04h first ID %0d address %0d element %0d",
                     status[0], status[1], status[2], status[3], status[16:4], status[20:17], status[28:21],
                     status[31:29]);
  endfunction

  realtime window_from = -1.0;
  realtime first_running_poll = -1.0;
  realtime last_running_poll = -1.0;

  task automatic wait_bist_done_ahb(input int polls, output logic [31:0] status);
    int tries;
    realtime poll_start;
    tries = 0;
    do begin
      poll_start = $realtime;
      reg_read(REG_BIST_STATUS, status);
      if (status[2]) begin
        note_running(poll_start);
      end
      tries++;
    end while (!status[0] && tries < polls);
    check(status[0] === 1'b1 && status[2] === 1'b0,
          $sformatf("BIST ends (%0d AHB polls): %s", tries, bist_fields(status)));
  endtask

  task automatic wait_bist_done_tap(input int polls, output logic [31:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    int tries;
    realtime poll_start;
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    tries = 0;
    do begin
      poll_start = $realtime;
      u_jtag.shift_dr(32, 64'h0, data_out);
      status = data_out[31:0];
      if (status[2]) begin
        note_running(poll_start);
      end
      tries++;
    end while (!status[0] && tries < polls);
    check(status[0] === 1'b1 && status[2] === 1'b0,
          $sformatf("BIST ends (%0d TAP polls): %s", tries, bist_fields(status)));
  endtask

  // A poll that saw the run going ended after the start was accepted, and the run was still
  // going when the poll began.
  task automatic note_running(input realtime poll_start);
    if (first_running_poll < 0.0) begin
      first_running_poll = $realtime;
    end
    last_running_poll = poll_start;
  endtask

  // An AHB start is accepted before its write completes, so the window opens there. A TAP
  // start gives no such point, and its window opens with the first poll that sees the run.
  task automatic open_bist_window(input bit from_now);
    window_from = from_now ? $realtime : -1.0;
    first_running_poll = -1.0;
    last_running_poll = -1.0;
    ready_high_at.delete();
    bist_window = 1'b1;
  endtask

  task automatic close_bist_window(input string when);
    realtime from;
    int highs;
    bist_window = 1'b0;
    from = (window_from >= 0.0) ? window_from : first_running_poll;
    highs = 0;
    foreach (ready_high_at[i]) begin
      if (ready_high_at[i] >= from && ready_high_at[i] <= last_running_poll) begin
        highs++;
      end
    end
    check(last_running_poll >= 0.0, $sformatf("%s: BIST seen running", when));
    check(highs == 0, $sformatf("%s: ready outputs low while BIST runs (%0.3f to %0.3f ns, %0d cycles high)",
                                when, from, last_running_poll, highs));
  endtask

  task automatic check_bist_length(input string when);
    longint length;
    for (int waits = 0; waits < 50 && ready_rise_cycle <= ready_fall_cycle; waits++) begin
      @(posedge clk);
    end
    length = ready_rise_cycle - ready_fall_cycle;
    check(ready_fall_cycle >= 0 && ready_rise_cycle > ready_fall_cycle && length >= BIST_CYCLES &&
              length <= BIST_CYCLES + BIST_CYCLES / 20,
          $sformatf("%s: ready outputs low for %0d cycles around one BIST run of %0d", when, length, BIST_CYCLES));
  endtask

  // Run: resets
  task automatic fabric_reset_during_access();
    logic [31:0] data;
    int outcome;
    int first_outcome;
    int waits;
    fork
      bus_access(REG_CROSSINGS, 1'b0, 32'h0, data, outcome);
      begin
        waits = 0;
        do begin
          @(posedge hclk);
          waits++;
        end while (!(u_ahb.busy && ahb_htrans == 2'b00 && !ahb_hreadyout) && waits < 1000);
        check(!ahb_hreadyout, "fabric reset: an access waits in its data phase");
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        check(ahb_hreadyout === 1'b1, "fabric reset: ahb_hreadyout high while hresetn is low");
        @(negedge hclk);
      end
    join
    check(outcome == AHB_ABORTED,
          $sformatf("fabric reset: the waiting access was abandoned (%s)", outcome_name(outcome)));

    // First access in the first cycle after hresetn rises
    hresetn = 1'b1;
    u_ahb.transfer(REG_ID, 1'b0, SIZE_WORD, 32'h0, 1'b1, data, first_outcome);
    check(first_outcome == AHB_OKAY && data == BLOCK_ID,
          $sformatf("fabric reset: first access after it reads ID 0x%08h with %s", data,
                    outcome_name(first_outcome)));
    reg_expect(REG_CTRL, 32'h1, "fabric reset: core keeps CTRL");
    expect_configuration("fabric reset");
  endtask

  task automatic tap_reset_during_operation();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic sampled;
    u_jtag.shift_ir(IR_SCAN_MODE, captured);
    u_jtag.shift_dr(1, 64'h1, data_out);
    u_jtag.shift_dr(1, 64'h1, data_out);
    check(data_out[0] === 1'b1, "TAP reset: test_mode set by SCAN_MODE");

    // Into Shift-IR and two bits of BYPASS, then trst
    u_jtag.move(1'b1);
    u_jtag.move(1'b1);
    u_jtag.move(1'b0);
    u_jtag.move(1'b0);
    u_jtag.step(1'b0, 1'b1, sampled);
    u_jtag.step(1'b0, 1'b1, sampled);
    u_jtag.pulse_trst(2);

    u_jtag.shift_dr(40, 64'h00A5, data_out);
    check(data_out[31:0] === TAP_IDCODE && data_out[39:32] === 8'hA5,
          $sformatf("TAP reset: IDCODE selected again (0x%08h)", data_out[31:0]));
    u_jtag.shift_ir(IR_SCAN_MODE, captured);
    u_jtag.shift_dr(1, 64'h0, data_out);
    check(data_out[0] === 1'b0, "TAP reset: test_mode cleared");
  endtask

  task automatic wait_mid_crossing(input int layer, input int limit);
    int waits;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (!(hit_valid[layer] && hit_ready[layer] && !hit_last[layer]) && waits < limit);
    check(waits < limit, $sformatf("hit words flowing on layer %0d", layer));
  endtask

  task automatic wait_strip_crossings(input int count, input int limit);
    int waits;
    waits = 0;
    while (strip_crossings < count && waits < limit) begin
      @(posedge clk);
      waits++;
    end
    check(strip_crossings >= count, $sformatf("%0d crossings loaded since the last core reset", strip_crossings));
  endtask

  task automatic core_reset_long();
    logic [31:0] data;
    int outcome;
    int faults_before;
    faults_before = monitor_faults;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    bus_access(REG_PHI_WIN01, 1'b1, 32'h0000_0123, data, outcome);
    check(outcome == AHB_ERROR, $sformatf("core reset: write during it ends with %s", outcome_name(outcome)));
    bus_access(REG_ID, 1'b0, 32'h0, data, outcome);
    check(outcome == AHB_ERROR, $sformatf("core reset: read during it ends with %s", outcome_name(outcome)));
    repeat (120) @(negedge clk);
    check(monitor_faults == faults_before, "core reset: stream ready and cand_valid low while rst_n is low");

    // The first access after rst_n rises may still meet the stretched core reset and end with
    // ERROR, or else it must return the right data.
    rst_n = 1'b1;
    u_ahb.transfer(REG_ID, 1'b0, SIZE_WORD, 32'h0, 1'b1, data, outcome);
    check(outcome == AHB_ERROR || (outcome == AHB_OKAY && data == BLOCK_ID),
          $sformatf("core reset: first access after it ends with %s (0x%08h)", outcome_name(outcome), data));
    wait_core_answers(100, "core reset");
    expect_reset_values("after core reset");
    reg_expect(REG_STATUS, 32'h0, "after core reset");
  endtask

  task automatic core_reset_pulse();
    logic [31:0] data;
    int outcome;
    int faults_before;
    faults_before = monitor_faults;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      u_ahb.transfer(REG_ID, 1'b0, SIZE_WORD, 32'h0, 1'b1, data, outcome);
      begin
        repeat (12) @(posedge clk);
        check(monitor_faults == faults_before, "rst_n pulse: stream ready and cand_valid low for eight cycles");
      end
    join
    check(outcome == AHB_ERROR || (outcome == AHB_OKAY && data == BLOCK_ID),
          $sformatf("rst_n pulse: first access after it ends with %s (0x%08h)", outcome_name(outcome), data));
    wait_core_answers(100, "rst_n pulse");
    reg_expect(REG_CTRL, 32'h0, "rst_n pulse resets CTRL");
    reg_expect(REG_CROSSINGS, 32'h0, "rst_n pulse restarts the crossing number");
    reg_expect(REG_PHI_WIN01, reset_value(REG_PHI_WIN01), "rst_n pulse resets PHI_WIN01");
  endtask

  // A register write meets a one-cycle core reset at several points of its crossing into the
  // core. It may end either way, but the reset must leave the register at its reset value.
  task automatic ahb_write_around_core_reset();
    logic [31:0] data;
    int outcome;
    for (int delay = 0; delay < 16; delay++) begin
      fork
        bus_access(REG_PHI_WIN01, 1'b1, 32'h0000_0120 + 32'(delay), data, outcome);
        begin
          do begin
            @(posedge hclk);
          end while (!(u_ahb.busy && ahb_htrans == 2'b00));
          repeat (delay) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      check(outcome == AHB_OKAY || outcome == AHB_ERROR,
            $sformatf("write with a core reset %0d cycles into it ends with %s", delay, outcome_name(outcome)));
      wait_core_answers(100, "short core reset");
      reg_expect(REG_PHI_WIN01, reset_value(REG_PHI_WIN01), "no write from an access older than the reset");
    end
  endtask

  // A BIST request from the TAP meets a one-cycle core reset at several offsets after Update-DR.
  // Every request is raised before the reset, so none may start a run after it, and the TAP
  // must see its request end.
  task automatic tap_request_around_core_reset();
    realtime offsets [10];
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [31:0] status;
    int polls;
    offsets = '{20.5, 21.7, 22.9, 24.1, 26.0, 30.0, 35.0, 45.0, 60.0, 80.0};
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    foreach (offsets[i]) begin
      fork
        u_jtag.shift_dr(1, 64'h1, data_out);
        begin
          @(u_jtag.update_dr_entered);
          #(offsets[i]);
          @(negedge clk);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      polls = 0;
      do begin
        u_jtag.shift_dr(1, 64'h0, data_out);
        polls++;
      end while (data_out[0] !== 1'b0 && polls < 20);
      check(data_out[0] === 1'b0,
            $sformatf("TAP request with core reset %0.1f ns after Update-DR ends after %0d scans", offsets[i],
                      polls));
      wait_core_answers(100, "short core reset");
      for (int k = 0; k < 3; k++) begin
        reg_read(REG_BIST_STATUS, status);
        check(status === 32'h0, $sformatf("no BIST from a request older than the reset: %s", bist_fields(status)));
        repeat (100) @(posedge clk);
      end
    end

    // The TAP still starts a run afterwards
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    u_jtag.shift_dr(1, 64'h1, data_out);
    wait_bist_done_tap(400, status);
    check(status[1] === 1'b1 && status[16:4] === 13'h0, $sformatf("TAP start after the resets: %s",
                                                                 bist_fields(status)));
  endtask

  // One hit on every layer at phi 0x4000 and z 0 gives one doublet a pair, one seed and one fit.
  // With the reset coefficients the fit predicts bin 64 on every strip layer, and strip layer 0
  // is filled around it, so the result is vetoed and the case player sees no candidate.
  task automatic send_quad_crossing();
    fork
      send_layer(0, 1, 1'b1);
      send_layer(1, 1, 1'b1);
      send_layer(2, 1, 1'b1);
      send_layer(3, 1, 1'b1);
      begin
        send_strip_word(32'h0, 1'b0);
        send_strip_word(32'hFFFF_FFFF, 1'b0);
        send_strip_word(32'hFFFF_FFFF, 1'b1);
        end_strip_words();
      end
    join
  endtask

  // One-cycle core resets with up to three crossings in flight, the next one partly loaded and
  // the pulse up to 222 cycles later, so that it meets every stage of the pipeline. Each is
  // followed by three crossings of one fit.
  task automatic resets_in_bench_traffic();
    int in_flight;
    int delay;
    bench_streams = 1'b1;
    for (int round = 0; round < 7; round++) begin
      in_flight = round % 4;
      delay = 37 * round;
      reg_write(REG_CTRL, 32'h1);
      for (int k = 0; k < in_flight; k++) begin
        send_quad_crossing();
      end
      send_layer(1, 1, 1'b0);
      repeat (delay) @(posedge clk);
      core_reset_pulse();
      reg_write(REG_CTRL, 32'h1);
      for (int k = 0; k < 3; k++) begin
        send_quad_crossing();
      end
      drain(2000);
      reg_expect(REG_CROSSINGS, 32'd3, $sformatf("reset %0d cycles after %0d crossings: crossings after it",
                                                 delay, in_flight));
      reg_expect(REG_FITS, 32'd3, $sformatf("reset %0d cycles after %0d crossings: fits after it", delay,
                                            in_flight));
      reg_expect(REG_QUAD_DROP, 32'd0, $sformatf("reset %0d cycles after %0d crossings: quadruplets cut",
                                                 delay, in_flight));
    end
  endtask

  // A deadline shorter than any sweep cuts every seed, so no fit is made and QUAD_DROP counts
  // the quadruplet of each crossing. It is above 1, which the first hit word reaches alone.
  task automatic deadline_cut();
    reg_write(REG_DEADLINE, 32'd8);
    reg_write(REG_QUAD_DROP, 32'h0);
    reg_write(REG_FITS, 32'h0);
    for (int k = 0; k < 2; k++) begin
      send_quad_crossing();
    end
    drain(2000);
    reg_expect(REG_QUAD_DROP, 32'd2, "DEADLINE of 8: quadruplets cut");
    reg_expect(REG_FITS, 32'd0, "DEADLINE of 8: fits");
    reg_write(REG_DEADLINE, reset_value(REG_DEADLINE));
  endtask

  task automatic run_resets();
    int sent_before;
    configure(case_name);
    reg_write(REG_CTRL, 32'h1);
    start_player();

    wait_strip_crossings(1, 20000);
    fabric_reset_during_access();

    wait_mid_crossing(0, 20000);
    core_reset_long();
    configure(case_name);
    reg_write(REG_CTRL, 32'h1);

    wait_strip_crossings(1, 20000);
    wait_mid_crossing(1, 20000);
    core_reset_pulse();
    sent_before = player_crossings_sent;
    configure(case_name);
    reg_write(REG_CTRL, 32'h1);

    tap_reset_during_operation();

    wait_player_done();
    drain(5000);
    check(player_crossings_sent > sent_before && strip_crossings > 0,
          $sformatf("traffic recovers after the rst_n pulse (%0d crossings)", strip_crossings));
    check(player_errors == 0, $sformatf("case %s: player reports %0d mismatches", case_name, player_errors));
    compare_counters(case_name);

    ahb_write_around_core_reset();
    tap_request_around_core_reset();
    resets_in_bench_traffic();
    deadline_cut();
  endtask

  // Run: bist_ahb
  task automatic run_bist_ahb();
    logic [31:0] status;
    logic [31:0] data;
    bench_streams = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    expect_all_ready(1'b1, 50, "enabled and idle");

    // Refused while a crossing is partly loaded
    send_layer(2, 1, 1'b0);
    reg_read(REG_STATUS, data);
    check(data === 32'h7, $sformatf("STATUS with crossing 0 partly loaded in bank a: 0x%08h", data));
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_BIST_STATUS, status);
    check(status[3:0] === 4'b1000, $sformatf("start refused while partly loaded: %s", bist_fields(status)));
    check(hit_ready[0] && hit_ready[1] && hit_ready[3] && strip_ready,
          $sformatf("refused start leaves the streams open (hit_ready %b strip_ready %b)", hit_ready,
                    strip_ready));

    fork
      send_layer(0, 0, 1'b1);
      send_layer(1, 0, 1'b1);
      send_layer(2, 0, 1'b1);
      send_layer(3, 0, 1'b1);
      send_strip(1);
    join
    drain(2000);
    reg_expect(REG_CROSSINGS, 32'h1, "one crossing loaded");

    // Accepted start
    reg_write(REG_BIST_CTRL, 32'h1);
    open_bist_window(1'b1);
    reg_read(REG_BIST_STATUS, status);
    check(status[3:0] === 4'b0100, $sformatf("start accepted: %s", bist_fields(status)));
    reg_read(REG_STATUS, data);
    check(data[4] === 1'b1, $sformatf("STATUS shows BIST running (0x%08h)", data));
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_BIST_STATUS, status);
    check(status[3:0] === 4'b1100, $sformatf("second start refused while running: %s", bist_fields(status)));

    wait_bist_done_ahb(2000, status);
    close_bist_window("AHB start");
    check(status[16:0] === 17'h0000B, $sformatf("all memories pass: %s", bist_fields(status)));
    expect_all_ready(1'b1, 50, "ready outputs restored after BIST");
    check_bist_length("AHB start");

    send_layer(0, 1, 1'b0);
    reg_read(REG_STATUS, data);
    check(data === 32'hB, $sformatf("STATUS with crossing 1 partly loaded in bank b: 0x%08h", data));
    fork
      send_layer(0, 0, 1'b1);
      send_layer(1, 0, 1'b1);
      send_layer(2, 0, 1'b1);
      send_layer(3, 0, 1'b1);
      send_strip(1);
    join
    drain(2000);
    reg_expect(REG_CROSSINGS, 32'h2, "crossings load again after BIST");
  endtask

  // Run: bist_tap
  task automatic run_bist_tap();
    string fault;
    string fields [$];
    string field;
    string memory;
    int memory_id;
    int fault_address;
    int stuck_value;
    int fault_element;
    logic [31:0] number;
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [63:0] pending_out;

    if (!$value$plusargs("sram_fault=%s", fault)) begin
      check(1'b0, "bist_tap needs +sram_fault=NAME:ADDR:BIT[:VALUE]");
      return;
    end
    fields.delete();
    field = "";
    for (int i = 0; i < fault.len(); i++) begin
      if (fault[i] == ":") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(fault[i])};
      end
    end
    fields.push_back(field);
    memory = fields[0];
    fault_address = (fields.size() >= 3) ? fields[1].atoi() : -1;
    stuck_value = (fields.size() >= 4) ? fields[3].atoi() : 1;

    // A bit stuck at 1 first fails the r0 of element 1, one stuck at 0 the r1 of element 2
    fault_element = (stuck_value != 0) ? 1 : 2;
    case (memory)
      "u_hit_table_L0a": memory_id = 0;
      "u_hit_table_L0b": memory_id = 1;
      "u_hit_table_L1a": memory_id = 2;
      "u_hit_table_L1b": memory_id = 3;
      "u_hit_table_L2a": memory_id = 4;
      "u_hit_table_L2b": memory_id = 5;
      "u_hit_table_L3a": memory_id = 6;
      "u_hit_table_L3b": memory_id = 7;
      "u_doublet_list_01": memory_id = 8;
      "u_doublet_list_12": memory_id = 9;
      "u_doublet_list_23": memory_id = 10;
      "u_neighbor_list_in": memory_id = 11;
      "u_neighbor_list_out": memory_id = 12;
      default: memory_id = -1;
    endcase
    check(memory_id >= 0 && fault_address >= 0, $sformatf("fault %s is memory %0d, address %0d", fault, memory_id,
                                                          fault_address));
    reg_write(REG_CTRL, 32'h1);
    expect_all_ready(1'b1, 50, "enabled and idle");

    // Start and status through the TAP
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    open_bist_window(1'b0);
    u_jtag.shift_dr_pair(1, 64'h1, 64'h0, data_out, pending_out);
    check(pending_out[0] === 1'b1, "BIST_CTRL captures 1 while the request is pending");
    wait_bist_done_tap(400, status);
    close_bist_window("TAP start");
    number = 32'h1 << (4 + memory_id);
    check(status[1] === 1'b0 && status[3] === 1'b0 && status[16:4] === number[16:4],
          $sformatf("TAP status names memory %0d alone: %s", memory_id, bist_fields(status)));
    check(int'(status[20:17]) == memory_id && int'(status[28:21]) == fault_address,
          $sformatf("first failure at memory %0d address %0d: %s", memory_id, fault_address, bist_fields(status)));
    check(int'(status[31:29]) == fault_element, $sformatf("first failure in march element %0d", fault_element));
    reg_read(REG_BIST_STATUS, data);
    check(data === status, $sformatf("AHB BIST_STATUS 0x%08h equals the TAP's 0x%08h", data, status));
    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    u_jtag.shift_dr(1, 64'h0, data_out);
    check(data_out[0] === 1'b0, "no TAP BIST request pending");
    check_bist_length("TAP start");

    // Starts from both ports together give one run
    fork
      u_jtag.shift_dr(1, 64'h1, data_out);
      begin
        @(u_jtag.update_dr_entered);
        reg_write(REG_BIST_CTRL, 32'h1);
      end
    join
    open_bist_window(1'b1);
    wait_bist_done_ahb(2000, data);
    close_bist_window("TAP and AHB start");
    check_bist_length("TAP and AHB start");
    repeat (4) begin
      repeat (200) @(posedge clk);
      reg_read(REG_BIST_STATUS, data);
      check(data[2:0] === 3'b001 && data[16:4] === status[16:4] && data[31:17] === status[31:17],
            $sformatf("one run for both starts: %s", bist_fields(data)));
    end
  endtask

  // Run: tap_regs
  task automatic bypass_check(input logic [3:0] code, input string name);
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [15:0] pattern;
    pattern = 16'hB38D;
    u_jtag.shift_ir(code, captured);
    check(captured === 4'b0001, $sformatf("IR capture 0001 while loading %s (%b)", name, captured));
    u_jtag.shift_dr(17, {47'h0, 1'b1, pattern}, data_out);
    check(data_out[0] === 1'b0 && data_out[16:1] === pattern,
          $sformatf("%s acts as a one-bit bypass (0x%05h)", name, data_out[16:0]));
  endtask

  task automatic run_tap_regs();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [31:0] data;
    logic [31:0] status;
    int outcome;
    logic [11:0] unmapped [12];
    logic [31:0] patterns [4];

    // TAP
    u_jtag.shift_dr(40, 64'h5C, data_out);
    check(data_out[31:0] === TAP_IDCODE && data_out[39:32] === 8'h5C,
          $sformatf("IDCODE after trst: 0x%08h, then TDI after 32 bits", data_out[31:0]));
    bypass_check(IR_BYPASS, "BYPASS");
    bypass_check(IR_EXTEST, "EXTEST");
    bypass_check(IR_SAMPLE, "SAMPLE/PRELOAD");
    bypass_check(4'b0110, "unused code 0110");
    bypass_check(4'b1011, "unused code 1011");
    u_jtag.shift_ir(IR_IDCODE, captured);
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE instruction: 0x%08h", data_out[31:0]));
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === TAP_IDCODE,
          $sformatf("IDCODE after Test-Logic-Reset by TMS: 0x%08h", data_out[31:0]));

    u_jtag.shift_ir(IR_SCAN_MODE, captured);
    u_jtag.shift_dr(1, 64'h1, data_out);
    check(data_out[0] === 1'b0, "test_mode reads 0 after trst");
    u_jtag.shift_dr(1, 64'h0, data_out);
    check(data_out[0] === 1'b1, "test_mode reads 1 after SCAN_MODE wrote 1");
    u_jtag.shift_dr(1, 64'h0, data_out);
    check(data_out[0] === 1'b0, "test_mode reads 0 after SCAN_MODE wrote 0");

    u_jtag.shift_ir(IR_BIST_CTRL, captured);
    u_jtag.shift_dr(1, 64'h0, data_out);
    check(data_out[0] === 1'b0, "BIST_CTRL reads 0 with no request");
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === 32'h0, $sformatf("TAP BIST_STATUS after reset: 0x%08h", data_out[31:0]));

    // Register reset values and access rules
    expect_reset_values("reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS when idle and disabled");

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int i = 0; i < READABLE_REGISTERS; i++) begin
      logic [11:0] offset;
      offset = readable_register(i);
      if (writable_bits(offset) != 0) begin
        foreach (patterns[p]) begin
          reg_write(offset, patterns[p]);
          reg_expect(offset, patterns[p] & writable_bits(offset), "read back");
        end
        reg_write(offset, reset_value(offset));
      end
    end
    foreach (patterns[p]) begin
      reg_write(REG_ID, patterns[p]);
      reg_write(REG_STATUS, patterns[p]);
      reg_write(REG_CROSSINGS, patterns[p]);
      reg_write(REG_BIST_STATUS, patterns[p]);
    end
    reg_expect(REG_ID, BLOCK_ID, "ID is read-only");
    reg_expect(REG_STATUS, 32'h0, "STATUS is read-only");
    reg_expect(REG_CROSSINGS, 32'h0, "CROSSINGS is read-only");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS is read-only");

    unmapped = '{12'h048, 12'h04C, 12'h078, 12'h07C, 12'h088, 12'h08C, 12'h0FC, 12'h1FC, 12'h200, 12'h400,
                 12'h800, 12'hFFC};
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], 32'hFFFF_FFFF);
      reg_expect(unmapped[u], 32'h0, "unmapped offset");
    end
    expect_reset_values("after writes to unmapped offsets");

    // Transfers the slave must ignore
    u_ahb.transfer_as(REG_CTRL, 1'b1, SIZE_WORD, 2'b10, 1'b0, 32'h1, 1'b0, data, outcome);
    check(outcome == AHB_OKAY, $sformatf("write with ahb_hsel low ends with %s", outcome_name(outcome)));
    u_ahb.transfer_as(REG_CTRL, 1'b1, SIZE_WORD, 2'b00, 1'b1, 32'h1, 1'b0, data, outcome);
    check(outcome == AHB_OKAY, $sformatf("IDLE transfer ends with %s", outcome_name(outcome)));
    u_ahb.transfer_as(REG_CTRL, 1'b1, SIZE_WORD, 2'b01, 1'b1, 32'h1, 1'b0, data, outcome);
    check(outcome == AHB_OKAY, $sformatf("BUSY transfer ends with %s", outcome_name(outcome)));
    u_ahb.withdrawn_write(REG_CTRL, 3);
    reg_expect(REG_CTRL, 32'h0, "CTRL unchanged by unselected, IDLE, BUSY and withdrawn writes");

    // Only word transfers
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_ahb.transfer(REG_ID, 1'b0, 3'(size), 32'h0, 1'b0, data, outcome);
        check(outcome == AHB_ERROR, $sformatf("read with hsize %0d ends with %s", size, outcome_name(outcome)));
        u_ahb.transfer(REG_CTRL, 1'b1, 3'(size), 32'h1, 1'b0, data, outcome);
        check(outcome == AHB_ERROR, $sformatf("write with hsize %0d ends with %s", size, outcome_name(outcome)));
      end
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL unchanged by non-word writes");

    // Streams stay closed while ENABLE is 0
    bench_streams = 1'b1;
    @(negedge clk);
    bench_hit_valid = 4'hF;
    bench_hit_data = {4{MARKER_WORD}};
    bench_strip_valid = 1'b1;
    repeat (60) begin
      @(posedge clk);
      if (hit_ready !== 4'h0 || strip_ready !== 1'b0) begin
        check(1'b0, $sformatf("ready with ENABLE 0: hit_ready %b strip_ready %b", hit_ready, strip_ready));
        break;
      end
    end
    @(negedge clk);
    bench_hit_valid = 4'h0;
    bench_hit_data = '0;
    bench_strip_valid = 1'b0;
    check(1'b1, "streams closed while ENABLE is 0");
    reg_expect(REG_CROSSINGS, 32'h0, "nothing loaded while ENABLE is 0");

    // Drop counters count and clear on write
    reg_write(REG_CTRL, 32'h1);
    expect_all_ready(1'b1, 50, "enabled and idle");
    fork
      send_layer(0, 130, 1'b1);
      send_layer(1, 0, 1'b1);
      send_layer(2, 0, 1'b1);
      send_layer(3, 0, 1'b1);
      send_strip(33);
    join
    drain(2000);
    reg_expect(REG_CROSSINGS, 32'h1, "one crossing loaded");
    reg_expect(REG_HIT_DROP0, 32'd2, "hits beyond 128 on layer 0");
    reg_expect(REG_HIT_DROP0 + 12'h4, 32'd0, "HIT_DROP1");
    reg_expect(REG_STRIP_DROP, 32'd1, "strip words beyond 32");
    reg_expect(REG_FITS, 32'd0, "FITS with no doublets");
    reg_write(REG_HIT_DROP0, 32'h1234_5678);
    reg_expect(REG_HIT_DROP0, 32'd0, "HIT_DROP0 cleared by a write");
    reg_expect(REG_STRIP_DROP, 32'd1, "STRIP_DROP kept");
    reg_write(REG_STRIP_DROP, 32'h0);
    reg_expect(REG_STRIP_DROP, 32'd0, "STRIP_DROP cleared by a write");
    reg_write(REG_CTRL, 32'h0);
    expect_all_ready(1'b0, 50, "ENABLE cleared");

    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    u_jtag.shift_dr(32, 64'h0, data_out);
    reg_read(REG_BIST_STATUS, status);
    check(data_out[31:0] === status, "TAP and AHB BIST_STATUS agree");
  endtask

  // Watchdog
  function automatic realtime watchdog_ns(input string name);
    case (name)
      "bist_ahb", "bist_tap", "tap_regs": return 100.0e3;
      "resets": return 200.0e3;
      default: return 150.0e3;
    endcase
  endfunction

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "";
    end
    #(watchdog_ns(name));
    $display("BENCH FAIL: watchdog at %0.3f ns in %s", $realtime, test_name);
    $finish;
  end

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    power_on();
    $display("[%0.3f ns] run %s, case %s, clk period %0.3f ns", $realtime, test_name, case_name, clk_period_ns);
    case (test_name)
      "workload": begin
        check(case_name != "", "+case given");
        run_case(case_name, 1'b1);
      end
      "single_quads", "empty_overfull", "bitmaps", "cand_stall", "random", "tilecfg": begin
        check(case_name != "", "+case given");
        run_case(case_name, 1'b0);
      end
      "resets": begin
        check(case_name != "", "+case given");
        run_resets();
      end
      "bist_ahb": run_bist_ahb();
      "bist_tap": run_bist_tap();
      "tap_regs": run_tap_regs();
      default: check(1'b0, $sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
