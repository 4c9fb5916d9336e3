`timescale 1ns/1ps
// Unit testbench of the fitter tile on its own ports, played from tests/cases/tile_unit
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
  int          failures = 0;
  logic [47:0] expected [$];
  int          received = 0;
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
    if (received != expected.size()) begin
      fail($sformatf("%0d result beats received, %0d expected", received, expected.size()));
    end
    $display("[%0.3f ns] %s: %0d seeds, %0d of %0d result beats", $realtime, case_name, seeds_sent,
             received, expected.size());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", failures, case_name);
    end
    $finish;
  endtask

  // Every output is judged in every cycle once the first reset has acted. Beat 1 of a fit
  // must follow its beat 0 in the next cycle, and a credit may only free a buffer that a
  // seed has filled.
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
        if (received >= expected.size()) begin
          fail($sformatf("result beat %012h beyond the %0d expected", res_data, expected.size()));
        end else if (res_data !== expected[received]) begin
          fail($sformatf("result beat %0d is %012h, expected %012h", received, res_data, expected[received]));
        end
        received <= received + 1;
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (res_data !== '0) begin
        fail($sformatf("res_data is %012h while res_valid is low", res_data));
      end

      if (beat1_due && !(res_valid === 1'b1 && res_data[47] === 1'b0)) begin
        fail("beat 1 does not follow beat 0");
      end
      beat1_due <= res_valid === 1'b1 && res_data[47] === 1'b1;
    end
  end

  // Idle values
  //
  // Inputs that no valid qualifies carry pseudo-random values, so that a register that
  // loads without its valid is seen.
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  task automatic next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
  endtask

  task automatic cycle_idle();
    @(posedge clk);
    next_noise();
    seed_valid <= 1'b0;
    seed_data  <= noise[35:0];
    cfg_valid  <= 1'b0;
    cfg_addr   <= noise[41:36];
    cfg_data   <= noise[57:42];
    scan_in    <= noise[61:58];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle_idle();
  endtask

  // Stimulus steps
  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    idle(cycles);
    monitor_on <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    seeds_sent = credits_seen;
    idle(3);
  endtask

  task automatic bus_cycle(input int gap, input logic [5:0] address, input logic [15:0] data);
    idle(gap);
    @(posedge clk);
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
    @(posedge clk);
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
    while (received < beats || credits_seen != seeds_sent) begin
      cycle_idle();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("drain: %0d of %0d result beats, %0d seeds without a credit", received, beats,
                       seeds_sent - credits_seen));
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
          if ($sscanf(line, "R %d", value) == 1 && value >= 8) begin
            core_reset(value);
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
