`timescale 1ns/1ps
// Scan shift driver and checker: applies the vectors in +vectors=DIR and compares every chain output
module scan_shift_checker #(
  parameter int WIDTH = 4,
  parameter int MAX_CYCLES = 32768
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  logic [WIDTH-1:0] inputs [MAX_CYCLES];
  logic [WIDTH-1:0] expected [MAX_CYCLES];

  int cycles;
  int chain_count;
  int chain_in [WIDTH];
  int chain_out [WIDTH];
  int chain_flops [WIDTH];
  int chain_inverting [WIDTH];
  int chain_latches [WIDTH];
  string chain_source [WIDTH];
  int compared [WIDTH];
  int mismatches [WIDTH];
  int first_mismatch [WIDTH];
  int failures = 0;

  initial scan_in = '0;

  task automatic fail(input string what);
    failures++;
    $display("SHIFT FAIL: %s", what);
  endtask

  // Chain table and vectors
  task automatic load(output bit ok);
    string folder;
    string source;
    int file;
    int width;
    int count;
    int chain;
    ok = 1'b0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      fail("no +vectors=DIR");
      return;
    end
    file = $fopen({folder, "/chains.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/chains.txt", folder));
      return;
    end
    count = $fscanf(file, "width %d cycles %d\n", width, cycles);
    if (count != 2 || width != WIDTH || cycles <= 0 || cycles > MAX_CYCLES) begin
      fail($sformatf("%s/chains.txt: header gives width %0d and %0d cycles, the bench has %0d bits and room for %0d",
                     folder, width, cycles, WIDTH, MAX_CYCLES));
      $fclose(file);
      return;
    end
    chain_count = 0;
    while (chain_count < WIDTH) begin
      count = $fscanf(file, "chain %d in %d out %d flops %d inverting %d latches %d from %s\n", chain,
                      chain_in[chain_count], chain_out[chain_count], chain_flops[chain_count],
                      chain_inverting[chain_count], chain_latches[chain_count], source);
      if (count != 7) begin
        break;
      end
      chain_source[chain_count] = source;
      chain_count++;
    end
    $fclose(file);
    if (chain_count != WIDTH) begin
      fail($sformatf("%s/chains.txt lists %0d chains, the bench has %0d scan outputs", folder, chain_count, WIDTH));
      return;
    end
    $readmemb({folder, "/in.mem"}, inputs, 0, cycles - 1);
    $readmemb({folder, "/expect.mem"}, expected, 0, cycles - 1);
    if ($isunknown(inputs[0]) || $isunknown(inputs[cycles - 1])) begin
      fail($sformatf("%s/in.mem does not hold %0d rows of %0d bits", folder, cycles, WIDTH));
      return;
    end
    ok = 1'b1;
  endtask

  // Shift
  // A bit driven before rising edge t reaches the last flop of an L-flop chain at edge t+L-1, so it
  // is seen at scan_out before edge t+L, also through a tile's negative-level lockup latch. We
  // drive at the falling edge and compare 1 ns before the rising one.
  task automatic run(input realtime period);
    bit ok;
    load(ok);
    if (!ok) begin
      return;
    end
    for (int c = 0; c < WIDTH; c++) begin
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = inputs[cycle];
      #(period / 2.0 - 1.0);
      for (int c = 0; c < WIDTH; c++) begin
        int bit_out;
        bit_out = chain_out[c];
        if (expected[cycle][bit_out] !== 1'bx) begin
          compared[c]++;
          if (scan_out[bit_out] !== expected[cycle][bit_out]) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
              $display("[%0.3f ns] chain %0d: scan_out[%0d] is %b in shift cycle %0d, expected %b", $realtime,
                       chain_in[c], bit_out, scan_out[bit_out], cycle, expected[cycle][bit_out]);
            end
          end
        end
      end
    end

    // Per-chain result
    $display("chain  out  flops  latches  inverting  compared  mismatches  first  from");
    for (int c = 0; c < WIDTH; c++) begin
      $display("%5d %4d %6d %8d %10s %9d %11d %6d  %s", chain_in[c], chain_out[c], chain_flops[c],
               chain_latches[c], chain_inverting[c] ? "yes" : "no", compared[c], mismatches[c], first_mismatch[c],
               chain_source[c]);
      if (compared[c] < chain_flops[c]) begin
        fail($sformatf("chain %0d: %0d bits compared, fewer than its %0d flops", chain_in[c], compared[c],
                       chain_flops[c]));
      end
      if (mismatches[c] != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits differ, first in shift cycle %0d", chain_in[c], mismatches[c],
                       compared[c], first_mismatch[c]));
      end
    end
  endtask

  task automatic finish_run(input string what);
    if (failures == 0) begin
      $display("SHIFT PASS: %s, %0d chains, %0d shift cycles", what, WIDTH, cycles);
    end else begin
      $error("SHIFT FAIL: %s, %0d failures", what, failures);
    end
    $finish;
  endtask

endmodule
