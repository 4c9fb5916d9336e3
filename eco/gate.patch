diff -ruN a/tests/gate/top_reset_tb.sv b/tests/gate/top_reset_tb.sv
--- a/tests/gate/top_reset_tb.sv
+++ b/tests/gate/top_reset_tb.sv
@@ -6,8 +6,9 @@
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [11:0] REG_ID = 12'h000;
+  localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [31:0] BLOCK_ID = 32'h4454_4631;
-  localparam logic [31:0] TAP_IDCODE = 32'h1047_1001;
+  localparam logic [31:0] TAP_IDCODE = 32'h2047_1001;
 
   // Clocks
   logic clk = 1'b0;
@@ -146,6 +147,11 @@
   unknown_monitor #(.WIDTH(1), .NAME("ahb_hresp")) u_hresp (~hclk, fabric_armed, 1'b1, ahb_hresp);
   unknown_monitor #(.WIDTH(1), .NAME("jtag_tdo_en")) u_tdo_en (tck, tap_armed, 1'b1, jtag_tdo_en);
 
+  // Sticky DROPPED flag of STATUS
+  // The run names the flag's register, u_regs.dropped in the RTL and the spare flop's eco1_dropped
+  // net (its complement) in the netlist, and the bench does not build without it.
+  unknown_monitor #(.WIDTH(1), .NAME("DROPPED")) u_dropped (~clk, core_armed, 1'b1, `DROPPED_FLAG);
+
   unknown_monitor #(.WIDTH(128), .NAME("cand_data"), .VALID("cand_valid")) u_cand_data (
     ~clk, core_armed, cand_valid, cand_data);
   unknown_monitor #(.WIDTH(32), .NAME("ahb_hrdata"), .VALID("read ends")) u_hrdata (
@@ -216,6 +222,11 @@
       failures++;
       $display("RESET X FAIL: ID reads 0x%08h with hresp %b", data, error);
     end
+    ahb_read(REG_STATUS, data, error);
+    if (error !== 1'b0 || data[6] !== 1'b0) begin
+      failures++;
+      $display("RESET X FAIL: STATUS reads 0x%08h with hresp %b, DROPPED must be clear", data, error);
+    end
     u_jtag.shift_dr(32, 64'h0, data_out);
     if (data_out[31:0] !== TAP_IDCODE) begin
       failures++;
@@ -233,6 +244,7 @@
     u_hreadyout.report(failures);
     u_hresp.report(failures);
     u_tdo_en.report(failures);
+    u_dropped.report(failures);
     u_cand_data.report(failures);
     u_hrdata.report(failures);
     u_tdo.report(failures);
