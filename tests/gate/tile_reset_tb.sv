`timescale 1ns/1ps
// Four-state check of the fitter tile's outputs from reset on, with seed and configuration data
// unknown while their valid is low
module tile_reset_tb;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  wire seed_credit;
  wire res_valid;
  wire [47:0] res_data;
  wire [3:0] scan_out;

  dtf_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .seed_valid  (1'b0),
    .seed_data   (36'hx),
    .seed_credit (seed_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cfg_valid   (1'b0),
    .cfg_addr    (6'hx),
    .cfg_data    (16'hx),
    .tile_id     (3'd5),
    .scan_en     (scan_en),
    .scan_in     (4'hx),
    .scan_out    (scan_out)
  );

  // The tile registers rst_n once at its pin before its own flops see it
  logic armed = 1'b0;

  initial begin
    repeat (4) @(posedge clk);
    armed = rst_n === 1'b0;
  end

  unknown_monitor #(.WIDTH(1), .NAME("seed_credit")) u_seed_credit (~clk, armed, 1'b1, seed_credit);
  unknown_monitor #(.WIDTH(1), .NAME("res_valid")) u_res_valid (~clk, armed, 1'b1, res_valid);
  unknown_monitor #(.WIDTH(48), .NAME("res_data"), .VALID("res_valid")) u_res_data (~clk, armed, res_valid, res_data);
  unknown_monitor #(.WIDTH(4), .NAME("scan_out"), .VALID("scan_en")) u_scan_out (~clk, armed, scan_en, scan_out);

  int failures = 0;

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    if (!armed) begin
      failures++;
      $display("RESET X FAIL: check not armed during the reset");
    end
    repeat (300) @(negedge clk);

    $display("output           valid         samples  unknown  first unknown");
    u_seed_credit.report(failures);
    u_res_valid.report(failures);
    u_res_data.report(failures);
    u_scan_out.report(failures);
    if (failures == 0) begin
      $display("RESET X PASS: dtf_tile, no control output unknown from reset on");
    end else begin
      $error("RESET X FAIL: dtf_tile, %0d failures", failures);
    end
    $finish;
  end

endmodule
