`timescale 1ns/1ps
// Testbench of the fitter tile on its own ports, played from tests/cases/tile_unit
module tile_unit_tb;

  localparam int STALL_LIMIT = 4000;

  // Clock
  real  clk_period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Tile
  logic        rst_n = 1'b0;
  logic        seed_valid = 1'b0;
  logic [35:0] seed_data = '0;
  wire         seed_credit;
  wire         res_valid;
  wire  [47:0] res_data;
  logic        cfg_valid = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic [2:0]  tile_id = '0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  dtf_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_credit (seed_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .tile_id     (tile_id),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Results and checks
  string       case_name = "";
  string       test_name = "";
  int          failures = 0;
  logic [47:0] expected [$];
  int          received = 0;
  int          lost = 0;
  int          credits_seen = 0;
  int          seeds_sent = 0;
  logic        monitor_on = 1'b0;
  logic        beat1_due = 1'b0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  task automatic finish_run();
    if (received + lost != expected.size()) begin
      fail($sformatf("%0d result beats received and %0d lost in resets, %0d expected", received, lost,
                     expected.size()));
    end
    if (test_name == "workload") begin
      report_rate();
    end
    $display("[%0.3f ns] %s: %0d result beats received, %0d lost in resets, %0d expected", $realtime,
             case_name, received, lost, expected.size());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", failures, case_name);
    end
    $finish;
  endtask

  // Every output is judged in every cycle once the first reset has acted. Beat 1 of a fit
  // must follow its beat 0 in the next cycle, and a credit may only free a buffer that a
  // seed has filled. The tile registers rst_n once, so its outputs must be low from the
  // second cycle of a reset on, and a beat 1 may be lost there.
  logic [1:0] rst_n_seen = 2'b11;
  logic       outputs_in_reset;

  assign outputs_in_reset = rst_n_seen == 2'b00;

  always @(posedge clk) begin
    rst_n_seen <= {rst_n_seen[0], rst_n};
  end

  always @(posedge clk) begin
    if (monitor_on && outputs_in_reset && (seed_credit !== 1'b0 || res_valid !== 1'b0)) begin
      fail("seed_credit or res_valid high during a reset");
    end
  end

  always @(posedge clk) begin
    if (monitor_on) begin
      if (seed_credit === 1'b1) begin
        credits_seen <= credits_seen + 1;
        if (credits_seen >= seeds_sent) begin
          fail("seed_credit with no seed outstanding");
        end
      end else if (seed_credit !== 1'b0) begin
        fail("seed_credit unknown");
      end

      if (res_valid === 1'b1) begin
        if (received + lost >= expected.size()) begin
          fail($sformatf("result beat %012h beyond the %0d expected", res_data, expected.size()));
        end else if (res_data !== expected[received + lost]) begin
          fail($sformatf("result beat %0d is %012h, expected %012h", received + lost, res_data,
                         expected[received + lost]));
        end
        received <= received + 1;
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (res_data !== '0) begin
        fail($sformatf("res_data is %012h while res_valid is low", res_data));
      end

      if (beat1_due && !outputs_in_reset && !(res_valid === 1'b1 && res_data[47] === 1'b0)) begin
        fail("beat 1 does not follow beat 0");
      end
      beat1_due <= res_valid === 1'b1 && res_data[47] === 1'b1;
    end
  end

  // Fit rate of the workload
  //
  // The workload keeps the tile at one fit every two cycles from its first result to its
  // last, so every beat 0 must follow the one before by exactly two cycles.
  localparam int SLOT_CYCLES = 360;

  longint cycle = 0;
  longint first_fit_cycle = 0;
  longint last_fit_cycle = 0;
  realtime first_fit_time = 0;
  realtime last_fit_time = 0;
  int      fits = 0;
  int      slow_fits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (monitor_on && res_valid === 1'b1 && res_data[47] === 1'b1) begin
      if (fits == 0) begin
        first_fit_cycle <= cycle;
        first_fit_time  <= $realtime;
      end else if (cycle - last_fit_cycle != 2) begin
        slow_fits <= slow_fits + 1;
      end
      last_fit_cycle <= cycle;
      last_fit_time  <= $realtime;
      fits           <= fits + 1;
    end
  end

  task automatic report_rate();
    longint span;
    span = last_fit_cycle - first_fit_cycle;
    if (fits < 2 || span <= 0) begin
      fail($sformatf("workload: %0d fits, too few to measure", fits));
      return;
    end
    if (slow_fits != 0) begin
      fail($sformatf("workload: %0d of %0d fits did not follow the one before by two cycles", slow_fits,
                     fits));
    end
    $display("FIGURE tile_fits_per_crossing %0d", (longint'(fits - 1) * SLOT_CYCLES) / span);
    $display("FIGURE cycles %0d", span);
    $display("FIGURE fits_start_ns %0d", $rtoi(first_fit_time));
    $display("FIGURE fits_end_ns %0d", $rtoi(last_fit_time) + 1);
  endtask

  // Idle values
  //
  // Inputs that no valid qualifies carry pseudo-random values, so that a register that
  // loads without its valid is seen. The workload holds them instead, as the top does,
  // so that its activity stays that of the fits. During a reset the valids are random too.
  // Every input changes on the falling edge, so that a netlist simulated without delays
  // samples it at the same rising edge as the RTL.
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;
  logic        in_reset = 1'b0;

  task automatic next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
  endtask

  task automatic cycle_idle();
    @(negedge clk);
    next_noise();
    seed_valid <= in_reset && noise[62];
    cfg_valid  <= in_reset && noise[63];
    if (test_name != "workload") begin
      seed_data <= noise[35:0];
      cfg_addr  <= noise[41:36];
      cfg_data  <= noise[57:42];
      scan_in   <= noise[61:58];
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle_idle();
  endtask

  // Stimulus steps
  //
  // The tile takes its first transfer one cycle after it samples rst_n high, so the step
  // after a reset may drive an access straight away. Result beats up to kept may have
  // been lost in the reset, and those that arrived must be the first of them.
  task automatic core_reset(input int cycles, input int kept);
    cycle_idle();
    rst_n <= 1'b0;
    in_reset = 1'b1;
    idle(cycles);
    monitor_on <= 1'b1;
    cycle_idle();
    rst_n <= 1'b1;
    in_reset = 1'b0;
    if (received + lost > kept) begin
      fail($sformatf("%0d result beats before a reset, %0d expected", received + lost, kept));
    end else begin
      lost = kept - received;
    end
    seeds_sent = credits_seen;
  endtask

  task automatic bus_cycle(input int gap, input logic [5:0] address, input logic [15:0] data);
    idle(gap);
    @(negedge clk);
    next_noise();
    seed_valid <= 1'b0;
    seed_data  <= noise[35:0];
    cfg_valid  <= 1'b1;
    cfg_addr   <= address;
    cfg_data   <= data;
  endtask

  task automatic seed_beat(input int gap, input logic [35:0] data);
    int waited;
    idle(gap);
    waited = 0;
    while (data[35] && seeds_sent - credits_seen >= 2) begin
      cycle_idle();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("no credit for the next seed");
        finish_run();
      end
    end
    @(negedge clk);
    next_noise();
    seed_valid <= 1'b1;
    seed_data  <= data;
    cfg_valid  <= 1'b0;
    cfg_addr   <= noise[41:36];
    cfg_data   <= noise[57:42];
    if (data[35]) begin
      seeds_sent++;
    end
  endtask

  task automatic drain(input int beats);
    int waited;
    waited = 0;
    while (received + lost < beats || credits_seen != seeds_sent) begin
      cycle_idle();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("drain: %0d of %0d result beats, %0d seeds without a credit", received + lost,
                       beats, seeds_sent - credits_seen));
        finish_run();
      end
    end
    idle(4);
  endtask

  // Case files
  function automatic string trimmed(input string line);
    while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
      line = line.substr(0, line.len() - 2);
    end
    return line;
  endfunction

  task automatic load_expected(input string path);
    int fd;
    string line;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      if ($sscanf(line, "E %h", data) != 1 || $isunknown(data)) begin
        fail({"cannot parse expect line: ", trimmed(line)});
        continue;
      end
      expected.push_back(data[47:0]);
    end
    $fclose(fd);
  endtask

  task automatic play(input string path);
    int fd;
    string line;
    int steps;
    int gap;
    int value;
    int kept;
    logic [63:0] address;
    logic [63:0] data;
    steps = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      steps++;
      case (line.getc(0))
        "I": begin
          if ($sscanf(line, "I %d", value) == 1 && value >= 0 && value < 8) begin
            tile_id = 3'(value);
          end else begin
            fail({"cannot parse stim line: ", trimmed(line)});
          end
        end
        "R": begin
          if ($sscanf(line, "R %d %d", value, kept) == 2 && value >= 8 && kept >= 0 && kept <= expected.size()) begin
            core_reset(value, kept);
          end else begin
            fail({"cannot parse stim line: ", trimmed(line)});
          end
        end
        "C": begin
          if ($sscanf(line, "C %d %h %h", gap, address, data) == 3 && !$isunknown({address, data})) begin
            bus_cycle(gap, address[5:0], data[15:0]);
          end else begin
            fail({"cannot parse stim line: ", trimmed(line)});
          end
        end
        "B": begin
          if ($sscanf(line, "B %d %h", gap, data) == 2 && !$isunknown(data)) begin
            seed_beat(gap, data[35:0]);
          end else begin
            fail({"cannot parse stim line: ", trimmed(line)});
          end
        end
        "D": begin
          if ($sscanf(line, "D %d", value) == 1) begin
            drain(value);
          end else begin
            fail({"cannot parse stim line: ", trimmed(line)});
          end
        end
        default: fail({"cannot parse stim line: ", trimmed(line)});
      endcase
    end
    $fclose(fd);
    if (steps == 0) begin
      fail({"no steps in ", path});
    end
  endtask

  // Watchdog
  initial begin
    #(400.0e3);
    fail("watchdog");
    finish_run();
  end

  // Run
  initial begin
    int flip;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    load_expected({"tests/cases/tile_unit/", case_name, "/expect.txt"});
    if (expected.size() == 0) begin
      fail("no expected result beats");
    end

    // A wrong expected beat, to see the bench fail
    if ($value$plusargs("flip_expected=%d", flip) && flip >= 0 && flip < expected.size()) begin
      expected[flip][0] = !expected[flip][0];
    end

    play({"tests/cases/tile_unit/", case_name, "/stim.txt"});
    drain(expected.size());
    finish_run();
  end

endmodule
