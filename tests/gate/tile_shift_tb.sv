`timescale 1ns/1ps
// Scan shift through the four chains of the fitter tile's netlist
module tile_shift_tb;

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire seed_credit;
  wire res_valid;
  wire [47:0] res_data;

  dtf_tile dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .seed_valid  (1'b0),
    .seed_data   (36'h0),
    .seed_credit (seed_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cfg_valid   (1'b0),
    .cfg_addr    (6'h0),
    .cfg_data    (16'h0),
    .tile_id     (3'd0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_checker #(
    .WIDTH (4)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    u_checker.run(PERIOD);
    u_checker.finish_run("dtf_tile");
  end

endmodule
