`timescale 1ns/1ps
// Self-checking top-level testbench of the engine, one run for each +test=NAME
module dtf_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CROSSINGS = 12'h00C;
  localparam logic [11:0] REG_PHI_WIN01 = 12'h010;
  localparam logic [11:0] REG_CHI2_MAX = 12'h030;
  localparam logic [11:0] REG_ISO_MAX = 12'h03C;
  localparam logic [11:0] REG_DEADLINE = 12'h040;
  localparam logic [11:0] REG_TILE_TARGET = 12'h044;
  localparam logic [11:0] REG_TILE_CFG = 12'h100;
  localparam logic [11:0] REG_HIT_DROP0 = 12'h050;
  localparam logic [11:0] REG_STRIP_DROP = 12'h060;
  localparam logic [11:0] REG_QUAD_DROP = 12'h06C;
  localparam logic [11:0] REG_FITS = 12'h074;
  localparam logic [11:0] REG_BIST_CTRL = 12'h080;
  localparam logic [11:0] REG_BIST_STATUS = 12'h084;

  localparam logic [31:0] BLOCK_ID = 32'h4454_4631;
  localparam logic [31:0] TAP_IDCODE = 32'h2047_1001;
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
  logic bench_streams = 1'b0;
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
    .cand_valid          (cand_valid && !bench_streams),
    .cand_ready          (player_cand_ready),
    .cand_data           (cand_data)
  );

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
  // Every stream ready and cand_valid must be low at every clock edge at which rst_n is low,
  // because the core reset is asserted asynchronously, and from the fourth edge of a core reset
  // for at least eight edges, which a one-cycle rst_n pulse must also give. The power-on reset
  // is judged only from its fourth edge, since the outputs start unknown.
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
  logic [127:0] bench_candidates [$];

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

    if ((armed && !rst_n) || (reset_age >= 4 && (!rst_n || reset_age <= 11))) begin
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
        if (bench_streams) begin
          bench_candidates.push_back(cand_data);
        end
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

  // Run: tilecfg, tile selects and seed buffers
  //
  // One seed of two inner and four outer neighbors gives eight fits. With CHI2_MAX, ISO_MAX and an
  // empty bitmap that let every fit through, each fit leaves as a candidate, so the candidates of a
  // crossing show every hit slot and every register of the tile that fitted it. Seeds go to the
  // tiles in turn, so eight such crossings visit every tile once, whatever tile comes first, and
  // 64 visit each tile's two seed buffers several times.
  localparam int TILE_REGISTERS = 23;

  function automatic logic [15:0] tile_value(input int index, input bit changed);
    logic [15:0] base [TILE_REGISTERS];
    base = '{16'd14193, 16'd7644, 16'd985, 16'(-6438), 16'(-1229), 16'(-432), 16'd379, 16'd1282,
             16'd14193, 16'd7644, 16'd985, 16'(-6438), 16'(-4914), 16'(-1727), 16'd1514, 16'd5127,
             16'(-17476), 16'd0, 16'd15420, 16'd25920, 16'd35968, 16'd48768, 16'd64000};
    if (!changed) begin
      return base[index];
    end
    if (index < 16) begin
      return base[index] + 16'd64;
    end
    return (index < 19) ? base[index] + 16'd2048 : base[index] ^ 16'h8000;
  endfunction

  // Every register of the targeted tiles; target 8 is all tiles
  task automatic write_tile(input int target, input bit changed);
    reg_write(REG_TILE_TARGET, 32'(target));
    for (int r = 0; r < TILE_REGISTERS; r++) begin
      reg_write(REG_TILE_CFG + 12'(4 * r), {16'h0, tile_value(r, changed)});
    end
  endtask

  task automatic send_track_layer(input int layer, input int hits, input int phi, input int step, input int z);
    for (int i = 0; i < hits; i++) begin
      send_hit_word(layer, {1'b0, 29'h0, 18'(z + 10 * i), 16'(phi + step * i)}, 1'b0);
    end
    send_hit_word(layer, MARKER_WORD, 1'b1);
    end_hit_words(layer);
  endtask

  task automatic send_tile_crossing();
    fork
      send_track_layer(0, 2, 16000, 20, 300);
      send_track_layer(1, 1, 16100, 0, 450);
      send_track_layer(2, 1, 16220, 0, 620);
      send_track_layer(3, 4, 16350, 10, 800);
      begin
        send_strip_word(32'h0, 1'b1);
        end_strip_words();
      end
    join
  endtask

  // Candidates of each crossing, sorted, with the crossing number cleared
  task automatic play_tile_crossings(input int count, output string signatures [$]);
    logic [31:0] first;
    logic [127:0] words [$];
    string signature;
    reg_read(REG_CROSSINGS, first);
    bench_candidates.delete();
    for (int c = 0; c < count; c++) begin
      send_tile_crossing();
    end
    drain(2000);
    signatures.delete();
    for (int c = 0; c < count; c++) begin
      words.delete();
      foreach (bench_candidates[i]) begin
        if (bench_candidates[i][127:113] == 15'(first + 32'(c))) begin
          words.push_back({15'h0, bench_candidates[i][112:0]});
        end
      end
      words.sort();
      signature = $sformatf("%0d", words.size());
      foreach (words[i]) begin
        signature = {signature, $sformatf(" %032h", words[i])};
      end
      signatures.push_back(signature);
    end
  endtask

  task automatic tile_selects();
    string base [$];
    string changed [$];
    string single [$];
    string signatures [$];
    int fitted_changed;
    int fitted_base;
    core_reset_pulse();
    bench_streams = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CHI2_MAX, 32'd511);
    reg_write(REG_ISO_MAX, 32'hFFFF);

    // Both settings on every tile, and each register alone set to the other one's value
    write_tile(8, 1'b1);
    play_tile_crossings(1, changed);
    for (int r = 0; r < TILE_REGISTERS; r++) begin
      reg_write(REG_TILE_CFG + 12'(4 * r), {16'h0, tile_value(r, 1'b0)});
      play_tile_crossings(1, single);
      check(single[0] != changed[0], $sformatf("tile register %0d alone set back changes the candidates", r));
      reg_write(REG_TILE_CFG + 12'(4 * r), {16'h0, tile_value(r, 1'b1)});
    end
    write_tile(8, 1'b0);
    play_tile_crossings(1, base);
    if (verbose) begin
      $display("[%0.3f ns] candidates with the changed setting: %s", $realtime, changed[0]);
      $display("[%0.3f ns] candidates with the reset setting: %s", $realtime, base[0]);
    end
    for (int r = 0; r < TILE_REGISTERS; r++) begin
      reg_write(REG_TILE_CFG + 12'(4 * r), {16'h0, tile_value(r, 1'b1)});
      play_tile_crossings(1, single);
      check(single[0] != base[0], $sformatf("tile register %0d alone changed changes the candidates", r));
      reg_write(REG_TILE_CFG + 12'(4 * r), {16'h0, tile_value(r, 1'b0)});
    end
    check(base[0].substr(0, 1) == "8 " && changed[0].substr(0, 1) == "8 ",
          $sformatf("every fit leaves as a candidate (%s, %s)", base[0].substr(0, 1), changed[0].substr(0, 1)));

    // One tile changed at a time. The last write of every register goes to another tile, which
    // a tile that takes writes not meant for it would copy.
    for (int t = 0; t < 8; t++) begin
      write_tile(t, 1'b1);
      write_tile((t + 7) % 8, 1'b0);
      play_tile_crossings(8, signatures);
      fitted_changed = 0;
      fitted_base = 0;
      foreach (signatures[i]) begin
        if (signatures[i] == changed[0]) begin
          fitted_changed++;
        end else if (signatures[i] == base[0]) begin
          fitted_base++;
        end
      end
      check(fitted_changed == 1 && fitted_base == 7,
            $sformatf("tile %0d changed alone: %0d crossings fitted as changed, %0d as before, %0d otherwise",
                      t, fitted_changed, fitted_base, 8 - fitted_changed - fitted_base));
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

    unmapped = '{12'h0F8, 12'h04C, 12'h078, 12'h07C, 12'h088, 12'h08C, 12'h0FC, 12'h1FC, 12'h200, 12'h400,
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

  // Run: dropped
  localparam logic [11:0] REG_REVISION = 12'h048;
  localparam logic [31:0] REVISION_ID = 32'h0000_0102;
  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0040;
  localparam int DROP_COUNTERS = 9;

  function automatic logic [11:0] drop_counter(input int index);
    return REG_HIT_DROP0 + 12'(4 * index);
  endfunction

  function automatic logic [63:0] hit_at(input int phi, input int z);
    return {1'b0, 29'h0, 18'(z), 16'(phi)};
  endfunction

  task automatic expect_dropped(input logic level, input string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    check(status[6] === level, $sformatf("%s: STATUS 0x%08h, DROPPED %b expected", when, status, level));
  endtask

  task automatic clear_dropped();
    reg_write(REG_STATUS, STATUS_DROPPED);
    expect_dropped(1'b0, "DROPPED cleared by a write of bit 6");
  endtask

  // The named counter reads the count and every other one zero
  task automatic expect_drop_counts(input int index, input logic [31:0] count, input string what);
    logic [31:0] data;
    int others;
    others = 0;
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      reg_read(drop_counter(i), data);
      if (i == index) begin
        check(data === count, $sformatf("%s: counter at 0x%03h reads %0d, expected %0d", what, drop_counter(i),
                                        data, count));
      end else if (data !== 32'h0) begin
        others++;
        check(1'b0, $sformatf("%s: counter at 0x%03h reads %0d", what, drop_counter(i), data));
      end
    end
    check(others == 0, $sformatf("%s: no other drop counter moved", what));
  endtask

  task automatic clear_drop_counters();
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      reg_write(drop_counter(i), 32'h0);
    end
  endtask

  // Crossing built by the bench, words kept at layer * 1024 + n
  logic [63:0] crossing_word [int];
  int crossing_length [4];

  function automatic void new_crossing();
    crossing_word.delete();
    for (int k = 0; k < 4; k++) begin
      crossing_length[k] = 0;
    end
  endfunction

  function automatic void add_hit(input int layer, input logic [63:0] word);
    crossing_word[1024 * layer + crossing_length[layer]] = word;
    crossing_length[layer]++;
  endfunction

  task automatic send_layer_words(input int layer);
    for (int i = 0; i < crossing_length[layer]; i++) begin
      send_hit_word(layer, crossing_word[1024 * layer + i], 1'b0);
    end
    send_hit_word(layer, MARKER_WORD, 1'b1);
    end_hit_words(layer);
  endtask

  // Strip words of the bench pattern, or blank ones that veto no track
  task automatic send_crossing(input int strip_words, input bit blank_strip = 1'b0);
    fork
      send_layer_words(0);
      send_layer_words(1);
      send_layer_words(2);
      send_layer_words(3);
      if (blank_strip) begin
        for (int w = 0; w < strip_words; w++) begin
          send_strip_word(32'h0, w == strip_words - 1);
        end
        end_strip_words();
      end else begin
        send_strip(strip_words);
      end
    join
  endtask

  // One source alone, then its counter cleared with the flag kept
  task automatic drop_alone(input int index, input logic [31:0] count, input int strip_words, input string what,
                            input bit blank_strip = 1'b0);
    expect_dropped(1'b0, {what, ": before"});
    send_crossing(strip_words, blank_strip);
    drain(2000);
    expect_drop_counts(index, count, what);
    expect_dropped(1'b1, what);
    reg_write(drop_counter(index), 32'h0);
    reg_expect(drop_counter(index), 32'h0, {what, ": counter cleared"});
    expect_dropped(1'b1, {what, ": held after the counter's clear"});
    clear_dropped();
  endtask

  task automatic hit_and_strip_drops();
    new_crossing();
    for (int layer = 0; layer < 4; layer++) begin
      new_crossing();
      for (int i = 0; i < 129 + layer; i++) begin
        add_hit(layer, hit_word(i));
      end
      drop_alone(layer, 32'(1 + layer), 1, $sformatf("HIT_DROP%0d", layer));
    end
    new_crossing();
    drop_alone(4, 32'd1, 33, "STRIP_DROP");
  endtask

  // Six layer-0 hits in the window of one layer-1 hit, so GROUP_DROP steps by 2 at once
  task automatic group_drop_by_two();
    new_crossing();
    for (int i = 0; i < 6; i++) begin
      add_hit(0, hit_at(16'h4000 + 4 * i, 0));
    end
    add_hit(1, hit_at(16'h4010, 0));
    add_hit(2, hit_at(16'h4010, 0));
    add_hit(3, hit_at(16'h4010, 0));
    drop_alone(5, 32'd2, 32, "GROUP_DROP by 2");
  endtask

  // Two layer-1 hits with two layer-0 partners each in 64 bins, apart in z. After 128 inner
  // doublets every later layer-1 hit drops its pair, so LIST_DROP steps by 2 each time.
  task automatic list_drop_by_two();
    new_crossing();
    for (int t = 0; t < 64; t++) begin
      int z;
      z = -126000 + 4000 * t;
      add_hit(0, hit_at(512 * t + 220, z));
      add_hit(0, hit_at(512 * t + 280, z));
      add_hit(1, hit_at(512 * t + 240, z));
      add_hit(1, hit_at(512 * t + 260, z + 10));
    end
    drop_alone(6, 32'd128, 32, "LIST_DROP by 2");
  endtask

  // Two tracks far apart with a DEADLINE of 8, both cut when the crossing drains
  task automatic quad_drop_by_two();
    new_crossing();
    reg_write(REG_DEADLINE, 32'd8);
    for (int k = 0; k < 4; k++) begin
      add_hit(k, hit_at(16'h2000, 0));
      add_hit(k, hit_at(16'hA000, 0));
    end
    drop_alone(7, 32'd2, 32, "QUAD_DROP by 2");
    reg_write(REG_DEADLINE, reset_value(REG_DEADLINE));
  endtask

  // Ten straight tracks and a blank bitmap give ten results for the eight places of the
  // candidate buffer. The last two arrive in one cycle, so CAND_DROP steps by 2 at once.
  task automatic cand_drop_by_two();
    new_crossing();
    for (int t = 0; t < 10; t++) begin
      for (int k = 0; k < 4; k++) begin
        add_hit(k, hit_at(16'h0800 + 16'h1800 * t, 20000 * (t % 3) - 20000));
      end
    end
    drop_alone(8, 32'd2, 32, "CAND_DROP by 2", 1'b1);
  endtask

  // Holds hit_valid on one layer until the given number of words is taken
  task automatic stream_hits(input int layer, input int words);
    int taken;
    int waits;
    taken = 0;
    waits = 0;
    @(negedge clk);
    bench_hit_valid[layer] = 1'b1;
    bench_hit_data[64*layer +: 64] = hit_word(7);
    bench_hit_last[layer] = 1'b0;
    while (taken < words && waits < 20000) begin
      @(posedge clk);
      if (hit_ready[layer]) begin
        taken++;
        waits = 0;
      end else begin
        waits++;
      end
    end
    end_hit_words(layer);
    check(taken == words, $sformatf("%0d of %0d hit words taken on layer %0d", taken, words, layer));
  endtask

  // Timing of the flag against the counter of the same step
  //
  // Layer 0 already holds 128 hits and the bitmap 32 words, so each further word steps HIT_DROP0
  // or STRIP_DROP. We start an access on a falling edge of hclk, at the same phase of clk in
  // every probe, and offer one word some clk cycles later, over a sweep of offsets. A
  // counter takes its step one cycle after it and is cleared one cycle after the write, while
  // the flag takes it two cycles after and is cleared in the write's own cycle. A STATUS read
  // must therefore miss a step from one offset earlier than a counter read, and a STATUS clear
  // must keep a step from three offsets earlier than a counter clear.
  localparam int SWEEP_OFFSETS = 24;
  localparam int COMMON_PHASE_WAITS = 2000;

  typedef enum int {CLEAR_STATUS, CLEAR_COUNTER, READ_STATUS, READ_COUNTER} probe_t;

  realtime clk_fall = -1.0;
  longint sweep_phase_ps = -1;

  always @(negedge clk) clk_fall = $realtime;

  // The clocks are asynchronous, so a probe starts on a falling edge of hclk that lies as far
  // after the last falling edge of clk as it did for the first probe. That phase recurs at the
  // common period of the two clocks, and every probe then meets the request synchronizer alike
  // whatever the ratio. The phase is read 1 ps after the hclk edge, once a clk edge at the same
  // instant has been taken.
  task automatic common_phase();
    realtime hclk_fall;
    longint phase_ps;
    int waits;
    waits = 0;
    do begin
      @(negedge hclk);
      hclk_fall = $realtime;
      #0.001;
      phase_ps = longint'((hclk_fall - clk_fall) * 1000.0);
      if (sweep_phase_ps < 0) begin
        sweep_phase_ps = phase_ps;
      end
      waits++;
    end while (phase_ps != sweep_phase_ps && waits < COMMON_PHASE_WAITS);
    if (phase_ps != sweep_phase_ps) begin
      check(1'b0, $sformatf("no falling edge of hclk %0d ps after one of clk in %0d hclk cycles", sweep_phase_ps,
                            waits));
    end
  endtask

  task automatic timing_probe(input probe_t kind, input bit strip, input int offset, output bit seen);
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] address;
    logic write;
    logic [31:0] write_data;
    logic [11:0] counter;
    bit taken;
    int outcome;
    counter = strip ? REG_STRIP_DROP : REG_HIT_DROP0;
    reg_write(REG_STATUS, STATUS_DROPPED);
    reg_write(counter, 32'h0);
    address = (kind == CLEAR_STATUS || kind == READ_STATUS) ? REG_STATUS : counter;
    write = kind == CLEAR_STATUS || kind == CLEAR_COUNTER;
    write_data = (kind == CLEAR_STATUS) ? STATUS_DROPPED : 32'h0;
    common_phase();
    fork
      u_ahb.transfer(address, write, SIZE_WORD, write_data, 1'b1, data, outcome);
      begin
        repeat (offset) @(negedge clk);
        bench_hit_valid[0] = !strip;
        bench_hit_data[63:0] = hit_word(300);
        bench_strip_valid = strip;
        @(posedge clk);
        taken = strip ? strip_ready : hit_ready[0];
        @(negedge clk);
        bench_hit_valid[0] = 1'b0;
        bench_strip_valid = 1'b0;
      end
    join
    check(outcome == AHB_OKAY && taken, $sformatf("probe %s at offset %0d: access %s, word taken %b",
                                                  kind.name(), offset, outcome_name(outcome), taken));
    repeat (4) @(posedge clk);
    case (kind)
      CLEAR_STATUS: begin
        reg_read(REG_STATUS, status);
        seen = status[6];
      end
      CLEAR_COUNTER: begin
        reg_read(counter, data);
        seen = data != 0;
        reg_read(REG_STATUS, status);
        check(status[6] === 1'b1, $sformatf("step at offset %0d of a counter clear sets DROPPED (count %0d)", offset,
                                            data));
      end
      READ_STATUS: seen = data[6];
      default: seen = data != 0;
    endcase
  endtask

  // Offset at which the result changes, once over the sweep
  task automatic timing_sweep(input probe_t kind, input bit strip, input bit first, output int edge_offset);
    bit seen;
    bit last;
    int changes;
    string values;
    string source;
    source = strip ? "by STRIP_DROP" : "by HIT_DROP0";
    changes = 0;
    edge_offset = -1;
    values = "";
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      timing_probe(kind, strip, offset, seen);
      values = {values, seen ? "1" : "0"};
      if (offset == 0) begin
        check(seen == first, $sformatf("%s sweep %s starts with %b", kind.name(), source, seen));
      end else if (seen != last) begin
        changes++;
        edge_offset = offset;
      end
      last = seen;
    end
    check(changes == 1, $sformatf("%s sweep %s over offsets 0 to %0d: %s", kind.name(), source, SWEEP_OFFSETS - 1,
                                  values));
  endtask

  task automatic flag_timing();
    int clear_status;
    int clear_counter;
    int read_status;
    int read_counter;
    new_crossing();
    fork
      for (int i = 0; i < 128; i++) begin
        send_hit_word(0, hit_word(i), 1'b0);
      end
      for (int w = 0; w < 32; w++) begin
        send_strip_word(32'h0, 1'b0);
      end
    join
    end_hit_words(0);
    end_strip_words();
    for (int strip = 0; strip < 2; strip++) begin
      timing_sweep(CLEAR_STATUS, strip, 1'b0, clear_status);
      timing_sweep(CLEAR_COUNTER, strip, 1'b0, clear_counter);
      timing_sweep(READ_STATUS, strip, 1'b1, read_status);
      timing_sweep(READ_COUNTER, strip, 1'b1, read_counter);
      check(clear_counter - clear_status == 3,
            $sformatf("first step kept: offset %0d by a STATUS clear, %0d by a counter clear", clear_status,
                      clear_counter));
      check(read_counter - read_status == 1,
            $sformatf("first step missed: offset %0d by a STATUS read, %0d by a counter read", read_status,
                      read_counter));
    end
  endtask

  // Saturated counter, on layer 0 still open from the sweeps
  task automatic saturated_counter();
    reg_write(REG_HIT_DROP0, 32'h0);
    stream_hits(0, 65535);
    reg_expect(REG_HIT_DROP0, 32'h0000_FFFF, "HIT_DROP0 saturated");
    clear_dropped();
    stream_hits(0, 1);
    reg_expect(REG_HIT_DROP0, 32'h0000_FFFF, "HIT_DROP0 stays saturated");
    expect_dropped(1'b1, "a step of a saturated counter");
    fork
      begin
        send_hit_word(0, MARKER_WORD, 1'b1);
        end_hit_words(0);
      end
      send_layer(1, 0, 1'b1);
      send_layer(2, 0, 1'b1);
      send_layer(3, 0, 1'b1);
      send_strip(1);
    join
    drain(2000);
    clear_drop_counters();
    clear_dropped();
  endtask

  // Writes to STATUS
  task automatic status_writes();
    logic [31:0] status_before;
    logic [31:0] data;
    new_crossing();
    send_crossing(33);
    drain(2000);
    reg_read(REG_STATUS, status_before);
    check(status_before === (STATUS_DROPPED | 32'h1), $sformatf("STATUS after a strip drop, enabled: 0x%08h",
                                                        status_before));
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, status_before, "write of 0 to STATUS");
    reg_write(REG_STATUS, ~STATUS_DROPPED);
    reg_expect(REG_STATUS, status_before, "write to STATUS with every bit but 6");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, "write of all ones to STATUS");
    reg_write(REG_STRIP_DROP, 32'h0);
  endtask

  task automatic set_by_strip_drop(input string when);
    new_crossing();
    send_crossing(33);
    drain(2000);
    expect_dropped(1'b1, when);
  endtask

  // Resets of each domain alone
  task automatic dropped_resets();
    logic [31:0] data;
    logic [63:0] data_out;
    int outcome;
    int tries;
    int taken;

    set_by_strip_drop("before hresetn");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    expect_dropped(1'b1, "hresetn alone keeps DROPPED");

    u_jtag.pulse_trst(3);
    expect_dropped(1'b1, "jtag_trst_n alone keeps DROPPED");
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after jtag_trst_n: 0x%08h", data_out[31:0]));

    // Core reset while hit words stream in, with a STATUS read as the first access after it
    @(negedge clk);
    bench_hit_valid[1] = 1'b1;
    bench_hit_data[127:64] = hit_word(9);
    taken = 0;
    while (taken < 20) begin
      @(posedge clk);
      taken += int'(hit_ready[1]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    bench_hit_valid[1] = 1'b0;
    repeat (120) @(negedge clk);
    rst_n = 1'b1;
    tries = 0;
    do begin
      bus_access(REG_STATUS, 1'b0, 32'h0, data, outcome);
      tries++;
    end while (outcome == AHB_ERROR && tries < 100);
    check(outcome == AHB_OKAY && data === 32'h0,
          $sformatf("core reset: first STATUS read answered after %0d accesses reads 0x%08h (%s)", tries, data,
                    outcome_name(outcome)));
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic bist_sets_nothing();
    logic [31:0] status;
    reg_write(REG_BIST_CTRL, 32'h1);
    open_bist_window(1'b1);
    wait_bist_done_ahb(2000, status);
    close_bist_window("BIST with DROPPED clear");
    expect_dropped(1'b0, "after a BIST run");
    expect_drop_counts(-1, 32'h0, "after a BIST run");
  endtask

  task automatic run_dropped();
    logic [3:0] captured;
    logic [63:0] data_out;

    // Identification
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after trst: 0x%08h", data_out[31:0]));
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] === TAP_IDCODE, $sformatf("IDCODE after Test-Logic-Reset: 0x%08h", data_out[31:0]));
    reg_expect(REG_REVISION, REVISION_ID, "REVISION");
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    reg_expect(REG_REVISION, REVISION_ID, "REVISION is read-only");
    reg_expect(REG_STATUS, 32'h0, "STATUS after power-on");

    bench_streams = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    expect_all_ready(1'b1, 50, "enabled and idle");
    bist_sets_nothing();

    // Each source alone
    hit_and_strip_drops();
    group_drop_by_two();
    list_drop_by_two();
    quad_drop_by_two();
    cand_drop_by_two();

    status_writes();
    flag_timing();
    saturated_counter();
    dropped_resets();
  endtask

  // Returns the bench and every reset to their power-on state, so that each run named in +test
  // starts as it would alone
  task automatic restart_bench();
    @(negedge clk);
    armed = 1'b0;
    bench_streams = 1'b0;
    bench_hit_valid = '0;
    bench_hit_data = '0;
    bench_hit_last = '0;
    bench_strip_valid = 1'b0;
    bench_strip_data = '0;
    bench_strip_last = 1'b0;
    bench_cand_ready = 1'b1;
    bench_candidates.delete();
    ready_fall_cycle = -1;
    ready_rise_cycle = -1;
    power_on();
  endtask

  // Run: in_flight
  //
  // An access meets a core reset that falls 0 to 25 ns after its address phase and stays low
  // for ten clk cycles. The reset reaches the bus side through a synchronizer, so an access
  // that ends less than four hclk cycles after the fall may have been answered before it and
  // end OKAY, a read with its register. An access still waiting then must end with ERROR.
  localparam int FLIGHT_POINTS = 80;
  localparam int FLIGHT_STEP_PS = 312;
  localparam realtime FLIGHT_GRACE_NS = 10.0;

  realtime hclk_rise = 0.0;
  always @(posedge hclk) hclk_rise = $realtime;

  task automatic access_meets_reset(input logic [11:0] address, input logic write, input logic [31:0] value,
                                    input int fall_ps, output int outcome, output logic [31:0] data,
                                    output realtime after_fall);
    realtime fall;
    realtime ended;
    @(negedge hclk);
    fork
      begin
        u_ahb.transfer(address, write, SIZE_WORD, value, 1'b1, data, outcome);
        ended = hclk_rise;
      end
      begin
        @(posedge hclk);
        #(fall_ps / 1000.0);
        rst_n = 1'b0;
        fall = $realtime;
        #(10.0 * clk_period_ns);
        rst_n = 1'b1;
      end
    join
    after_fall = ended - fall;
  endtask

  task automatic access_sweep(input logic [11:0] address, input logic write, input logic [31:0] expected,
                              input string name);
    logic [31:0] data;
    int outcome;
    int fall_ps;
    realtime after;
    bit ok;
    int before_fall;
    int okay_after;
    int errors;
    int wrong;
    before_fall = 0;
    okay_after = 0;
    errors = 0;
    wrong = 0;
    for (int point = 0; point < FLIGHT_POINTS; point++) begin
      fall_ps = point * FLIGHT_STEP_PS;
      access_meets_reset(address, write, expected + 32'(write ? point : 0), fall_ps, outcome, data, after);
      if (outcome == AHB_OKAY && after < 0.0) begin
        before_fall++;
        ok = write || data === expected;
      end else if (outcome == AHB_OKAY) begin
        okay_after++;
        ok = (write || data === expected) && after < FLIGHT_GRACE_NS;
      end else begin
        errors++;
        ok = outcome == AHB_ERROR && after >= 0.0;
      end
      wrong += int'(!ok);
      if (!ok || verbose) begin
        check(ok, $sformatf("%s, rst_n falling %0d ps after the address phase: %s with 0x%08h, %0.3f ns %s",
                            name, fall_ps, outcome_name(outcome), data, after, "after the fall"));
      end
      wait_core_answers(100, "core reset in flight");
      if (write) begin
        reg_read(address, data);
        if (data !== reset_value(address)) begin
          check(1'b0, $sformatf("%s, rst_n falling %0d ps after the address phase: 0x%08h after the reset", name,
                                fall_ps, data));
        end
      end
    end
    check(wrong == 0, $sformatf("%s, rst_n falling 0 to %0d ps after the address phase: %0d %s, %0d OKAY and %0d %s",
                                name, fall_ps, before_fall, "ended before the fall", okay_after, errors,
                                $sformatf("ERROR after it, %0d wrong", wrong)));
  endtask

  // A TAP capture of BIST_STATUS reads a status word at most ten tck cycles old. A refused
  // start sets the word to 0x8, and a core reset returns it to 0. From Run-Test/Idle the
  // capture comes at the third rising edge of tck of the scan.
  localparam int TAP_POINTS = 16;
  localparam realtime TAP_AGE_NS = 200.0;
  localparam logic [31:0] BIST_REFUSED = 32'h0000_0008;

  task automatic tap_status_capture(output logic [31:0] status, output realtime captured_at);
    logic [63:0] data_out;
    fork
      u_jtag.shift_dr(32, 64'h0, data_out);
      begin
        @(negedge tck);
        repeat (3) @(posedge tck);
        captured_at = $realtime;
      end
    join
    status = data_out[31:0];
  endtask

  task automatic tap_status_across_reset();
    logic [3:0] captured;
    logic [31:0] status;
    realtime captured_at;
    realtime fall;
    realtime lead;
    realtime age;
    bit ok;
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    for (int point = 0; point < TAP_POINTS; point++) begin
      bench_streams = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      send_layer(2, 1, 1'b0);
      reg_write(REG_BIST_CTRL, 32'h1);
      reg_expect(REG_BIST_STATUS, BIST_REFUSED, "start refused while partly loaded");
      #(TAP_AGE_NS);
      tap_status_capture(status, captured_at);
      check(status === BIST_REFUSED, $sformatf("TAP BIST_STATUS after a refused start: 0x%08h", status));

      // Reset from 80 ns before the scan starts to 250 ns after
      lead = 80.0 - 22.0 * point;
      fork
        begin
          if (lead < 0.0) begin
            #(-lead);
          end
          tap_status_capture(status, captured_at);
        end
        begin
          if (lead > 0.0) begin
            #(lead);
          end
          @(negedge clk);
          rst_n = 1'b0;
          fall = $realtime;
          repeat (10) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      age = captured_at - fall;
      if (age < 0.0) begin
        ok = status === BIST_REFUSED;
      end else if (age <= TAP_AGE_NS) begin
        ok = status === BIST_REFUSED || status === 32'h0;
      end else begin
        ok = status === 32'h0;
      end
      check(ok, $sformatf("TAP capture %0.3f ns after rst_n fell reads 0x%08h", age, status));
      wait_core_answers(100, "core reset under a TAP capture");
      reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
    end
  endtask

  task automatic run_in_flight();
    access_sweep(REG_REVISION, 1'b0, REVISION_ID, "read of REVISION");
    access_sweep(REG_ID, 1'b0, BLOCK_ID, "read of ID");
    access_sweep(REG_PHI_WIN01, 1'b1, 32'h0000_0120, "write of PHI_WIN01");
    tap_status_across_reset();
  endtask

  // Run: status_pending
  //
  // One hit a layer gives one seed of one quadruplet, and with a blank bitmap its fit leaves as
  // a candidate. From the first word until the candidate has left, the crossing is loaded, in
  // flight or pending, so STATUS bits 1 to 5 must never all read 0 and a BIST start must be
  // refused. Each pass starts its accesses a few cycles later than the one before.
  localparam int PENDING_PASSES = 4;
  localparam int PENDING_LIMIT = 4000;

  longint first_word_cycle = -1;
  longint candidate_cycle = -1;
  bit track_watched = 1'b0;

  task automatic send_track_word(input int layer);
    send_hit_word(layer, hit_word(0), 1'b1);
    end_hit_words(layer);
  endtask

  task automatic send_track_crossing();
    fork
      send_track_word(0);
      send_track_word(1);
      send_track_word(2);
      send_track_word(3);
      begin
        for (int w = 0; w < 32; w++) begin
          send_strip_word(32'h0, w == 31);
        end
        end_strip_words();
      end
    join
  endtask

  // First word taken and candidate out, in core cycles
  task automatic watch_track_crossing();
    int waits;
    first_word_cycle = -1;
    candidate_cycle = -1;
    track_watched = 1'b0;
    waits = 0;
    while (candidate_cycle < 0 && waits < PENDING_LIMIT) begin
      @(posedge clk);
      waits++;
      if (first_word_cycle < 0 && ((hit_valid & hit_ready) != 4'h0 || (strip_valid && strip_ready))) begin
        first_word_cycle = cycle;
      end
      if (cand_valid && cand_ready) begin
        candidate_cycle = cycle;
      end
    end
    track_watched = 1'b1;
    check(first_word_cycle >= 0 && candidate_cycle > first_word_cycle,
          $sformatf("track crossing: candidate out %0d cycles after the first word",
                    candidate_cycle - first_word_cycle));
  endtask

  task automatic start_track_crossing();
    core_reset_pulse();
    bench_streams = 1'b1;
    bench_candidates.delete();
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic end_track_crossing(input string when);
    drain(2000);
    reg_expect(REG_FITS, 32'd1, {when, ": fits"});
    check(bench_candidates.size() == 1, $sformatf("%s: %0d candidates", when, bench_candidates.size()));
  endtask

  task automatic status_until_candidate(input int delay);
    logic [31:0] status;
    logic [31:0] idle_status;
    longint started;
    longint idle_from;
    longint idle_to;
    int judged;
    int idle;
    judged = 0;
    idle = 0;
    start_track_crossing();
    fork
      send_track_crossing();
      watch_track_crossing();
      begin
        repeat (delay) @(posedge clk);
        while (!track_watched) begin
          started = cycle;
          reg_read(REG_STATUS, status);
          if (first_word_cycle >= 0 && started >= first_word_cycle && candidate_cycle < 0) begin
            judged++;
            if ((status & STATUS_BUSY_BITS) == 0) begin
              if (idle == 0) begin
                idle_from = started - first_word_cycle;
                idle_to = cycle - first_word_cycle;
                idle_status = status;
              end
              idle++;
            end
          end
        end
      end
    join
    if (idle > 0) begin
      check(1'b0, $sformatf("STATUS read from cycle %0d to %0d after the first word reads 0x%08h, candidate at %0d",
                            idle_from, idle_to, idle_status, candidate_cycle - first_word_cycle));
    end
    check(idle == 0 && judged > 0,
          $sformatf("reads delayed %0d cycles: %0d of %0d STATUS reads before the candidate %s", delay, idle, judged,
                    "show no busy or pending bit"));
    end_track_crossing($sformatf("STATUS reads delayed %0d cycles", delay));
  endtask

  // A start is judged before its write ends, so every write that ended before the candidate
  // left was judged while the crossing was pending. The read after it shows the outcome.
  task automatic bist_until_candidate(input int delay);
    logic [31:0] status;
    longint started;
    longint written;
    int judged;
    bit accepted;
    judged = 0;
    accepted = 1'b0;
    start_track_crossing();
    fork
      send_track_crossing();
      watch_track_crossing();
      begin
        wait (first_word_cycle >= 0 || track_watched);
        repeat (delay) @(posedge clk);
        while (!track_watched && !accepted) begin
          started = cycle;
          reg_write(REG_BIST_CTRL, 32'h1);
          written = cycle;
          reg_read(REG_BIST_STATUS, status);
          if (candidate_cycle < 0 || written < candidate_cycle) begin
            judged++;
            if (status[3:2] !== 2'b10) begin
              accepted = 1'b1;
              check(1'b0, $sformatf("BIST start from cycle %0d to %0d after the first word, candidate pending: %s",
                                    started - first_word_cycle, written - first_word_cycle,
                                    bist_fields(status)));
            end
          end
        end
      end
    join
    check(!accepted && judged > 0,
          $sformatf("starts delayed %0d cycles: %0d BIST starts before the candidate left, %0d accepted", delay,
                    judged, int'(accepted)));
    end_track_crossing($sformatf("BIST starts delayed %0d cycles", delay));
  endtask

  task automatic run_status_pending();
    for (int pass = 0; pass < PENDING_PASSES; pass++) begin
      status_until_candidate(4 * pass);
    end
    for (int pass = 0; pass < PENDING_PASSES; pass++) begin
      bist_until_candidate(7 * pass);
    end
  endtask

  // Run: bank_budget
  //
  // Four full crossings of 90 seeds of 4x4, every layer one word a cycle from one cycle with the
  // bitmap alongside, after a core reset each time. For each, the first seed must start below
  // one DEADLINE and the last below another, and the reset DEADLINE must keep every seed with a
  // number of idle cycles spread over each layer's words, or cut the stated quadruplets. The
  // figures are those of Engine specification, Bank budget.
  localparam int BUDGET_FITS = 1440;

  logic [31:0] budget_strip [$];
  logic [127:0] budget_expected [$];
  int budget_emitted_min;
  int budget_emitted_max;

  task automatic read_budget_case(input string name);
    int file;
    string line;
    int layer;
    int gap;
    int last;
    int index;
    int pool;
    logic [63:0] word;
    logic [127:0] candidate;
    new_crossing();
    budget_strip.delete();
    budget_expected.delete();
    budget_emitted_min = -1;
    budget_emitted_max = -1;
    file = $fopen({"tests/cases/", name, "/stim.txt"}, "r");
    check(file != 0, {"tests/cases/", name, "/stim.txt opened"});
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.getc(0) == "H" && $sscanf(line, "H %d %d %d %h", layer, gap, last, word) == 4) begin
        add_hit(layer, word);
      end else if (line.getc(0) == "S" && $sscanf(line, "S %d %d %h", gap, last, word) == 3) begin
        budget_strip.push_back(word[31:0]);
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    file = $fopen({"tests/cases/", name, "/expect.txt"}, "r");
    check(file != 0, {"tests/cases/", name, "/expect.txt opened"});
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.getc(0) == "C" && $sscanf(line, "C %h", candidate) == 1) begin
        budget_expected.push_back(candidate);
      end else if (line.getc(0) == "E" && $sscanf(line, "E %d %d %d %d", index, pool, budget_emitted_min,
                                                   budget_emitted_max) == 4) begin
        check(pool > 0, $sformatf("%s: pool of %0d candidates", name, pool));
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    check(crossing_length[0] == 128 && crossing_length[1] == 128 && crossing_length[2] == 128 &&
              crossing_length[3] == 128 && budget_strip.size() == 32 && budget_emitted_min >= 0,
          $sformatf("%s: %0d %0d %0d %0d hit words, %0d strip words, %0d to %0d candidates", name,
                    crossing_length[0], crossing_length[1], crossing_length[2], crossing_length[3],
                    budget_strip.size(), budget_emitted_min, budget_emitted_max));
  endtask

  // One word a cycle, last with the last one, and idle cycles spread evenly over the words
  task automatic send_budget_layer(input int layer, input int idle, output int stalls);
    int waits;
    stalls = 0;
    for (int i = 0; i < crossing_length[layer]; i++) begin
      if (i > 0 && (i * idle) / (crossing_length[layer] - 1) != ((i - 1) * idle) / (crossing_length[layer] - 1)) begin
        end_hit_words(layer);
      end
      @(negedge clk);
      bench_hit_valid[layer] = 1'b1;
      bench_hit_data[64*layer +: 64] = crossing_word[1024 * layer + i];
      bench_hit_last[layer] = i == crossing_length[layer] - 1;
      waits = 0;
      do begin
        @(posedge clk);
        waits++;
      end while (!hit_ready[layer] && waits < 20000);
      stalls += waits - 1;
    end
    end_hit_words(layer);
  endtask

  task automatic budget_run(input string name, input int deadline, input int idle,
                            output logic [31:0] fits, output logic [31:0] quad_drop);
    int stalls [4];
    string when;
    logic [127:0] got [$];
    logic [127:0] want [$];
    bit same;
    when = (deadline >= 0) ? $sformatf("%s, DEADLINE %0d", name, deadline)
                           : $sformatf("%s, reset DEADLINE, %0d idle cycles a layer", name, idle);
    core_reset_pulse();
    bench_streams = 1'b1;
    bench_candidates.delete();
    configure(name);
    if (deadline >= 0) begin
      reg_write(REG_DEADLINE, 32'(deadline));
    end
    fork
      send_budget_layer(0, idle, stalls[0]);
      send_budget_layer(1, idle, stalls[1]);
      send_budget_layer(2, idle, stalls[2]);
      send_budget_layer(3, idle, stalls[3]);
      begin
        foreach (budget_strip[w]) begin
          send_strip_word(budget_strip[w], w == budget_strip.size() - 1);
        end
        end_strip_words();
      end
    join
    check(stalls[0] + stalls[1] + stalls[2] + stalls[3] == 0,
          $sformatf("%s: hit words taken as offered (%0d %0d %0d %0d stalled cycles)", when, stalls[0], stalls[1],
                    stalls[2], stalls[3]));
    drain(5000);
    reg_read(REG_FITS, fits);
    reg_read(REG_QUAD_DROP, quad_drop);
    check(fits + quad_drop == BUDGET_FITS,
          $sformatf("%s: %0d fits and %0d quadruplets cut of %0d", when, fits, quad_drop, BUDGET_FITS));

    // With every seed fitted, the candidates are the model's, or come from its pool where the
    // candidate buffer drops the rest
    if (fits == BUDGET_FITS) begin
      foreach (bench_candidates[i]) begin
        got.push_back({15'h0, bench_candidates[i][112:0]});
      end
      foreach (budget_expected[i]) begin
        want.push_back({15'h0, budget_expected[i][112:0]});
      end
      if (budget_emitted_min == want.size()) begin
        got.sort();
        want.sort();
        same = got.size() == want.size();
        foreach (got[i]) begin
          same = same && got[i] == want[i];
        end
        check(same, $sformatf("%s: %0d candidates, the model's %0d", when, got.size(), want.size()));
      end else begin
        same = got.size() >= budget_emitted_min && got.size() <= budget_emitted_max;
        foreach (got[i]) begin
          bit found;
          found = 1'b0;
          foreach (want[j]) begin
            found = found || got[i] == want[j];
          end
          same = same && found;
        end
        check(same, $sformatf("%s: %0d candidates from the model's pool of %0d, %0d to %0d expected", when,
                              got.size(), want.size(), budget_emitted_min, budget_emitted_max));
      end
    end
  endtask

  task automatic budget_case(input string name, input int first_deadline, input int all_deadline,
                            input int idle, input int cut);
    logic [31:0] fits;
    logic [31:0] quad_drop;
    read_budget_case(name);

    // first seed
    budget_run(name, first_deadline, 0, fits, quad_drop);
    check(fits >= 32'd16, $sformatf("%s, DEADLINE %0d: %0d fits, at least one seed of 16 expected", name,
                                    first_deadline, fits));

    // every seed
    budget_run(name, all_deadline, 0, fits, quad_drop);
    check(fits == BUDGET_FITS && quad_drop == 0,
          $sformatf("%s, DEADLINE %0d: %0d fits, QUAD_DROP %0d", name, all_deadline, fits, quad_drop));

    // idle cycles at the reset deadline
    budget_run(name, -1, idle, fits, quad_drop);
    check(fits == 32'(BUDGET_FITS - cut) && quad_drop == 32'(cut),
          $sformatf("%s, reset DEADLINE, %0d idle cycles a layer: %0d fits, QUAD_DROP %0d, %0d expected", name,
                    idle, fits, quad_drop, cut));
  endtask

  task automatic run_bank_budget();
    budget_case("budget", 287, 643, 61, 0);
    budget_case("budget_groups", 307, 663, 41, 0);
    budget_case("budget_squares", 316, 672, 32, 0);
    budget_case("budget_crowded", 356, 712, 0, 32);
  endtask

  // Runs of later cases: chained_passes, last_seed, short_bitmaps and list_limit
  //
  // Each plays its cases from an idle engine, after a core reset when the player has played
  // before. Every wait is bounded, so a crossing that never ends fails with the STATUS it left.
  int case_errors_from = 0;

  task automatic begin_case(input string name);
    bench_streams = 1'b0;
    if (u_player.running) begin
      core_reset_pulse();
    end
    configure(name);
    case_errors_from = player_errors;
    u_player.play_next(name);
    start_player();
  endtask

  task automatic wait_case_within(input string name, input int limit, output bit played);
    logic [31:0] status;
    int waits;
    waits = 0;
    while (player_done !== 1'b1 && waits < limit) begin
      @(posedge clk);
      waits++;
    end
    played = player_done === 1'b1;
    if (played) begin
      check(1'b1, $sformatf("case %s played in %0d cycles, %0d crossings sent", name, waits,
                            player_crossings_sent));
    end else begin
      reg_read(REG_STATUS, status);
      check(1'b0, $sformatf("case %s not played in %0d cycles: %0d of %0d crossings sent, STATUS 0x%08h",
                            name, limit, player_crossings_sent, u_player.crossing_count, status));
    end
  endtask

  // STATUS bits 1 to 5 must read 0 in two reads in a row, with no candidate offered
  task automatic wait_idle_within(input int limit, input string what, output bit idle);
    logic [31:0] status;
    longint from;
    int quiet;
    from = cycle;
    quiet = 0;
    while (quiet < 2 && cycle - from < limit) begin
      reg_read(REG_STATUS, status);
      quiet = ((status & STATUS_BUSY_BITS) == 0 && !cand_valid) ? quiet + 1 : 0;
    end
    idle = quiet == 2;
    if (idle) begin
      check(1'b1, $sformatf("%s: STATUS 0x%08h, bits 1 to 5 clear after %0d cycles", what, status,
                            cycle - from));
    end else begin
      check(1'b0, $sformatf("%s: STATUS 0x%08h, bits 1 to 5 still set after %0d cycles", what, status,
                            cycle - from));
    end
  endtask

  function automatic string counter_name(input logic [11:0] offset);
    case (offset)
      12'h050, 12'h054, 12'h058, 12'h05C: return $sformatf("HIT_DROP%0d", (offset - 12'h050) / 4);
      12'h060: return "STRIP_DROP";
      12'h064: return "GROUP_DROP";
      12'h068: return "LIST_DROP";
      12'h06C: return "QUAD_DROP";
      12'h070: return "CAND_DROP";
      12'h074: return "FITS";
      default: return $sformatf("0x%03h", offset);
    endcase
  endfunction

  task automatic close_case(input string name);
    logic [31:0] value;
    bit ok;
    check(player_errors == case_errors_from,
          $sformatf("case %s: player reports %0d mismatches", name, player_errors - case_errors_from));
    read_pairs({"tests/cases/", name, "/counters.txt"}, ok);
    for (int i = 0; i < pair_offset.size(); i++) begin
      reg_read(pair_offset[i], value);
      check(value === pair_value[i], $sformatf("case %s: %s reads %0d, expected %0d", name,
                                               counter_name(pair_offset[i]), value, pair_value[i]));
    end
    reg_expect(REG_CROSSINGS, 32'(player_crossings_sent), {name, ": next crossing number"});
  endtask

  // First cycle and count of the transfers on each stream, hit layers 0 to 3 and strip
  bit transfer_watch = 1'b0;
  longint first_transfer [5];
  longint last_transfer [5];
  int transfers [5];

  always @(posedge clk) begin
    logic [4:0] taken;
    taken = {strip_valid && strip_ready, hit_valid & hit_ready};
    if (transfer_watch) begin
      for (int s = 0; s < 5; s++) begin
        if (taken[s]) begin
          if (transfers[s] == 0) begin
            first_transfer[s] = cycle;
          end
          last_transfer[s] = cycle;
          transfers[s]++;
        end
      end
    end
  end

  // The first pair's words must go in one a cycle on every stream from one cycle, crossing 1
  // right behind crossing 0, for its second pass to start in the cycle after the first ends.
  task automatic run_chained_passes();
    bit played;
    bit idle;
    bit steady;
    int waits;
    for (int s = 0; s < 5; s++) begin
      transfers[s] = 0;
    end
    transfer_watch = 1'b1;
    begin_case("chained_passes");
    waits = 0;
    while (fewest_crossings() < 2 && waits < 2000) begin
      @(posedge clk);
      waits++;
    end
    transfer_watch = 1'b0;
    steady = fewest_crossings() >= 2;
    for (int s = 0; s < 5; s++) begin
      steady &= first_transfer[s] == first_transfer[0];
      steady &= last_transfer[s] - first_transfer[s] + 1 == transfers[s];
    end
    check(steady, $sformatf("chained_passes: first pair taken one word a cycle from cycle %0d (%0d %0d %0d %0d %0d)",
                            first_transfer[0], transfers[0], transfers[1], transfers[2], transfers[3],
                            transfers[4]));
    wait_idle_within(4000, "chained_passes: crossings 0 and 1 finished", idle);
    wait_case_within("chained_passes", 12000, played);
    if (!played) begin
      return;
    end
    wait_idle_within(4000, "chained_passes: every crossing finished", idle);
    close_case("chained_passes");
  endtask

  task automatic run_last_seed();
    bit played;
    bit idle;
    begin_case("last_seed");
    wait_case_within("last_seed", 30000, played);
    if (!played) begin
      return;
    end
    wait_idle_within(4000, "last_seed: every crossing finished", idle);
    close_case("last_seed");
  endtask

  task automatic play_bitmap_case(input string name);
    bit played;
    bit idle;
    begin_case(name);
    wait_case_within(name, 30000, played);
    if (played) begin
      wait_idle_within(4000, {name, ": every crossing finished"}, idle);
      close_case(name);
    end
  endtask

  task automatic run_list_limit();
    bit played;
    bit idle;
    begin_case("list_limit");
    wait_case_within("list_limit", 30000, played);
    if (!played) begin
      return;
    end
    wait_idle_within(4000, "list_limit: every crossing finished", idle);
    close_case("list_limit");
  endtask

  // The same crossings with STRIP_MAX 7 and 0, so that each strip-hit mask is seen in the
  // candidate word and in the veto
  task automatic run_short_bitmaps();
    play_bitmap_case("short_bitmaps");
    play_bitmap_case("short_bitmaps_veto");
  endtask

  // Watchdog
  function automatic realtime watchdog_ns(input string name);
    case (name)
      "bist_ahb", "bist_tap", "tap_regs": return 100.0e3;
      "resets": return 200.0e3;
      "dropped": return 400.0e3;
      "in_flight": return 100.0e3;
      "status_pending": return 50.0e3;
      "bank_budget": return 100.0e3;
      default: return 150.0e3;
    endcase
  endfunction

  // One simulation may play several runs in turn, named in +test and separated by commas
  typedef string name_list_t [$];

  function automatic name_list_t run_names(input string list);
    name_list_t names;
    string name;
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    names.push_back(name);
    return names;
  endfunction

  initial begin
    string list;
    name_list_t names;
    realtime limit;
    if (!$value$plusargs("test=%s", list)) begin
      list = "";
    end
    names = run_names(list);
    limit = 0.0;
    foreach (names[i]) begin
      limit += watchdog_ns(names[i]);
    end
    #(limit);
    $display("BENCH FAIL: watchdog at %0.3f ns in %s", $realtime, test_name);
    $finish;
  end

  // Run selection
  task automatic run_test();
    case (test_name)
      "workload": begin
        check(case_name != "", "+case given");
        run_case(case_name, 1'b1);
      end
      "single_quads", "empty_overfull", "bitmaps", "cand_stall", "random": begin
        check(case_name != "", "+case given");
        run_case(case_name, 1'b0);
      end
      "tilecfg": begin
        check(case_name != "", "+case given");
        run_case(case_name, 1'b0);
        tile_selects();
      end
      "resets": begin
        check(case_name != "", "+case given");
        run_resets();
      end
      "bist_ahb": run_bist_ahb();
      "bist_tap": run_bist_tap();
      "tap_regs": run_tap_regs();
      "dropped": run_dropped();
      "in_flight": run_in_flight();
      "status_pending": run_status_pending();
      "bank_budget": run_bank_budget();
      "chained_passes": run_chained_passes();
      "last_seed": run_last_seed();
      "short_bitmaps": run_short_bitmaps();
      "list_limit": run_list_limit();
      default: check(1'b0, $sformatf("unknown run '%s'", test_name));
    endcase
  endtask

  initial begin
    string list;
    name_list_t names;
    if (!$value$plusargs("test=%s", list)) begin
      list = "";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    names = run_names(list);
    foreach (names[i]) begin
      if (i == 0) begin
        power_on();
      end else begin
        restart_bench();
      end
      test_name = names[i];
      $display("[%0.3f ns] run %s, case %s, clk period %0.3f ns", $realtime, test_name, case_name, clk_period_ns);
      run_test();
    end
    test_name = list;
    finish_run();
  end

endmodule
