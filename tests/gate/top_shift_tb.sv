`timescale 1ns/1ps
// Scan shift through all 36 chains of the engine's netlist, the tiles' netlists in place
module top_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;

  // clk and hclk run in phase in shift, and stay low while the TAP is set up
  logic clk = 1'b0;
  logic clock_on = 1'b0;
  logic tck = 1'b0;

  always #(PERIOD / 2.0) clk = clock_on ? ~clk : 1'b0;
  always #10.0 tck = ~tck;

  logic scan_en = 1'b0;
  wire [35:0] scan_in;
  wire [35:0] scan_out;

  wire jtag_trst_n;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire jtag_tdo_en;

  wire [3:0] hit_ready;
  wire strip_ready;
  wire cand_valid;
  wire [127:0] cand_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  dtf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hit0_valid    (1'b0),
    .hit0_ready    (hit_ready[0]),
    .hit0_data     (64'h0),
    .hit0_last     (1'b0),
    .hit1_valid    (1'b0),
    .hit1_ready    (hit_ready[1]),
    .hit1_data     (64'h0),
    .hit1_last     (1'b0),
    .hit2_valid    (1'b0),
    .hit2_ready    (hit_ready[2]),
    .hit2_data     (64'h0),
    .hit2_last     (1'b0),
    .hit3_valid    (1'b0),
    .hit3_ready    (hit_ready[3]),
    .hit3_data     (64'h0),
    .hit3_last     (1'b0),
    .strip_valid   (1'b0),
    .strip_ready   (strip_ready),
    .strip_data    (32'h0),
    .strip_last    (1'b0),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b0),
    .cand_data     (cand_data),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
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

  jtag_master u_jtag (
    .tck    (tck),
    .trst_n (jtag_trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo),
    .tdo_en (jtag_tdo_en)
  );

  scan_shift_checker #(
    .WIDTH (36)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // test_mode is set by the TAP's SCAN_MODE instruction and read back before the shift, and
  // +no_scan_mode leaves it clear. Five TMS-high cycles follow jtag_trst_n, because the TAP's reset
  // synchronizer holds it in Test-Logic-Reset for two TCK edges after the reset is released.
  initial begin
    logic [3:0] captured;
    logic [63:0] data_out;
    u_jtag.pulse_trst(3);
    u_jtag.reset_by_tms();
    if (!$test$plusargs("no_scan_mode")) begin
      u_jtag.shift_ir(IR_SCAN_MODE, captured);
      u_jtag.shift_dr(1, 64'h1, data_out);
      u_jtag.shift_dr(1, 64'h1, data_out);
      if (data_out[0] !== 1'b1 || u_jtag.errors != 0) begin
        u_checker.fail($sformatf("SCAN_MODE reads back %b, %0d TAP faults", data_out[0], u_jtag.errors));
      end
    end
    scan_en = 1'b1;
    #(PERIOD);
    clock_on = 1'b1;
    u_checker.run(PERIOD);
    u_checker.finish_run("dtf_top with eight dtf_tile");
  end

endmodule
