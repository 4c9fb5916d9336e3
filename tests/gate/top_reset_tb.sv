`timescale 1ns/1ps
// Four-state check of the engine's outputs from reset on, with every data input unknown while its
// valid is low
module top_reset_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [31:0] BLOCK_ID = 32'h4454_4631;
  localparam logic [31:0] TAP_IDCODE = 32'h1047_1001;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // Design
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  wire jtag_trst_n;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire jtag_tdo_en;

  wire [3:0] hit_ready;
  wire strip_ready;
  wire cand_valid;
  wire [127:0] cand_data;
  wire [35:0] scan_out;

  dtf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (1'b0),
    .hit0_ready    (hit_ready[0]),
    .hit0_data     (64'hx),
    .hit0_last     (1'bx),
    .hit1_valid    (1'b0),
    .hit1_ready    (hit_ready[1]),
    .hit1_data     (64'hx),
    .hit1_last     (1'bx),
    .hit2_valid    (1'b0),
    .hit2_ready    (hit_ready[2]),
    .hit2_data     (64'hx),
    .hit2_last     (1'bx),
    .hit3_valid    (1'b0),
    .hit3_ready    (hit_ready[3]),
    .hit3_data     (64'hx),
    .hit3_last     (1'bx),
    .strip_valid   (1'b0),
    .strip_ready   (strip_ready),
    .strip_data    (32'hx),
    .strip_last    (1'bx),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b1),
    .cand_data     (cand_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'hx),
    .ahb_hready    (ahb_hreadyout),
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
    .scan_in       (36'hx),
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

  // Arming
  // Each output is checked from a few edges of its own clock into its domain's reset: the core
  // reset passes a synchronizer, a stretch register and the port registers, the fabric reset a
  // synchronizer, and the TAP resets asynchronously.
  logic core_armed = 1'b0;
  logic fabric_armed = 1'b0;
  logic tap_armed = 1'b0;
  logic read_phase = 1'b0;

  initial begin
    repeat (8) @(posedge clk);
    core_armed = rst_n === 1'b0;
  end

  initial begin
    repeat (4) @(posedge hclk);
    fabric_armed = hresetn === 1'b0;
  end

  initial begin
    @(posedge tck);
    tap_armed = jtag_trst_n === 1'b0;
  end

  // Control outputs, then data buses while their valid is high. The scan outputs carry the last
  // flop of each chain and are data in shift only, where scan_en is their valid.
  unknown_monitor #(.WIDTH(1), .NAME("hit0_ready")) u_hit0_ready (~clk, core_armed, 1'b1, hit_ready[0]);
  unknown_monitor #(.WIDTH(1), .NAME("hit1_ready")) u_hit1_ready (~clk, core_armed, 1'b1, hit_ready[1]);
  unknown_monitor #(.WIDTH(1), .NAME("hit2_ready")) u_hit2_ready (~clk, core_armed, 1'b1, hit_ready[2]);
  unknown_monitor #(.WIDTH(1), .NAME("hit3_ready")) u_hit3_ready (~clk, core_armed, 1'b1, hit_ready[3]);
  unknown_monitor #(.WIDTH(1), .NAME("strip_ready")) u_strip_ready (~clk, core_armed, 1'b1, strip_ready);
  unknown_monitor #(.WIDTH(1), .NAME("cand_valid")) u_cand_valid (~clk, core_armed, 1'b1, cand_valid);
  unknown_monitor #(.WIDTH(1), .NAME("ahb_hreadyout")) u_hreadyout (~hclk, fabric_armed, 1'b1, ahb_hreadyout);
  unknown_monitor #(.WIDTH(1), .NAME("ahb_hresp")) u_hresp (~hclk, fabric_armed, 1'b1, ahb_hresp);
  unknown_monitor #(.WIDTH(1), .NAME("jtag_tdo_en")) u_tdo_en (tck, tap_armed, 1'b1, jtag_tdo_en);

  unknown_monitor #(.WIDTH(128), .NAME("cand_data"), .VALID("cand_valid")) u_cand_data (
    ~clk, core_armed, cand_valid, cand_data);
  unknown_monitor #(.WIDTH(32), .NAME("ahb_hrdata"), .VALID("read ends")) u_hrdata (
    ~hclk, fabric_armed, read_phase & ahb_hreadyout, ahb_hrdata);
  unknown_monitor #(.WIDTH(1), .NAME("jtag_tdo"), .VALID("jtag_tdo_en")) u_tdo (tck, tap_armed, jtag_tdo_en, jtag_tdo);
  unknown_monitor #(.WIDTH(36), .NAME("scan_out"), .VALID("scan_en")) u_scan_out (~clk, core_armed, scan_en, scan_out);

  // One read with the address and control unknown outside the address phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    #0.1;
    read_phase = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    data = ahb_hrdata;
    error = ahb_hresp;
    #0.1;
    read_phase = 1'b0;
  endtask

  // Power-on reset of all three domains, then idle, one register read and one IDCODE scan
  int failures = 0;

  initial begin
    logic [31:0] data;
    logic error;
    logic [63:0] data_out;
    fork
      begin
        u_jtag.pulse_trst(3);
        u_jtag.reset_by_tms();
      end
      repeat (40) @(negedge clk);
    join
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (!(core_armed && fabric_armed && tap_armed)) begin
      failures++;
      $display("RESET X FAIL: checks not armed during the resets (core %b, fabric %b, TAP %b)", core_armed,
               fabric_armed, tap_armed);
    end
    repeat (400) @(negedge clk);

    ahb_read(REG_ID, data, error);
    if (error !== 1'b0 || data !== BLOCK_ID) begin
      failures++;
      $display("RESET X FAIL: ID reads 0x%08h with hresp %b", data, error);
    end
    u_jtag.shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== TAP_IDCODE) begin
      failures++;
      $display("RESET X FAIL: IDCODE reads 0x%08h", data_out[31:0]);
    end
    repeat (100) @(negedge clk);

    $display("output           valid         samples  unknown  first unknown");
    u_hit0_ready.report(failures);
    u_hit1_ready.report(failures);
    u_hit2_ready.report(failures);
    u_hit3_ready.report(failures);
    u_strip_ready.report(failures);
    u_cand_valid.report(failures);
    u_hreadyout.report(failures);
    u_hresp.report(failures);
    u_tdo_en.report(failures);
    u_cand_data.report(failures);
    u_hrdata.report(failures);
    u_tdo.report(failures);
    u_scan_out.report(failures);
    if (u_jtag.errors != 0) begin
      failures++;
      $display("RESET X FAIL: %0d jtag_tdo_en faults seen by the TAP follower", u_jtag.errors);
    end
    if (failures == 0) begin
      $display("RESET X PASS: dtf_top, no control output unknown from reset on");
    end else begin
      $error("RESET X FAIL: dtf_top, %0d failures", failures);
    end
    $finish;
  end

endmodule
