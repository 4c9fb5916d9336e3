diff -ruN a/rtl/core/dtf_core.sv b/rtl/core/dtf_core.sv
--- a/rtl/core/dtf_core.sv
+++ b/rtl/core/dtf_core.sv
@@ -43,6 +43,7 @@
   output logic [15:0]    cnt_quad_drop,
   output logic [15:0]    cnt_cand_drop,
   output logic [31:0]    cnt_fits,
+  output logic [4:0]     drop_seen,
   output logic [14:0]    crossing_number,
   output logic           load_partial,
   output logic [1:0]     bank_busy,
@@ -716,6 +717,23 @@
     .pending          (cand_pending)
   );
 
+  // Drop steps seen, for the sticky DROPPED flag of STATUS
+  // One register by each group of sources ORs every bit of the group's step amounts, so that the
+  // flag in the register block follows any step by exactly two cycles. Bit 0 takes the four hit
+  // loaders, bit 1 the strip loader, bit 2 the three doublet builders' group and list drops,
+  // bit 3 the dispatch's dropped quadruplets, bit 4 the candidate buffer's drops.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= '0;
+    end else begin
+      drop_seen[0] <= |hit_drop;
+      drop_seen[1] <= strip_drop;
+      drop_seen[2] <= |{group_drop, list_drop};
+      drop_seen[3] <= |quads_dropped;
+      drop_seen[4] <= |cand_drop_step;
+    end
+  end
+
   // counters
   for (genvar k = 0; k < 4; k++) begin : g_hit_drop
     sat_counter u_counter (
diff -ruN a/rtl/top/core_regs.sv b/rtl/top/core_regs.sv
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -51,6 +51,7 @@
   input  logic [15:0]   cnt_quad_drop,
   input  logic [15:0]   cnt_cand_drop,
   input  logic [31:0]   cnt_fits,
+  input  logic [4:0]    drop_seen,
   input  logic [14:0]   crossing_number,
   input  logic          load_partial,
   input  logic [1:0]    bank_busy,
@@ -81,6 +82,7 @@
   localparam int ISO_MAX     = 'h0F;
   localparam int DEADLINE    = 'h10;
   localparam int TILE_TARGET = 'h11;
+  localparam int REVISION    = 'h12;
   localparam int HIT_DROP0   = 'h14;
   localparam int HIT_DROP1   = 'h15;
   localparam int HIT_DROP2   = 'h16;
@@ -96,6 +98,7 @@
   localparam int OFFSETS     = 'h22;
 
   localparam logic [31:0] BLOCK_ID    = 32'h4454_4631;
+  localparam logic [31:0] REVISION_ID = 32'h0000_0101;
   localparam logic [5:0]  TILE_SELECT = 6'd63;
 
   logic          ahb_req_sync;
@@ -114,6 +117,9 @@
   logic          write_done;
   logic [31:0]   read_word;
   logic [31:0]   status_word;
+  logic          revision_select;
+  logic          status_clear;
+  logic          dropped;
 
   logic [15:0]   phi_win01;
   logic [15:0]   phi_win12;
@@ -264,8 +270,23 @@
     end
   end
 
+  // Sticky drop flag, STATUS[6]
+  // Any drop step seen sets it, also in the cycle of a clear. A write to STATUS with bit 6 set
+  // clears it; the other bits of STATUS are read-only.
+  assign status_clear = perform & write & select[STATUS] & wdata[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= (|drop_seen) | (dropped & !status_clear);
+    end
+  end
+
   // Read data
-  assign status_word = {26'd0, cand_pending, bist_status[2], bank_busy, load_partial, cfg_enable};
+  // REVISION has no select register of its own: it decodes the held address.
+  assign status_word     = {25'd0, dropped, cand_pending, bist_status[2], bank_busy, load_partial, cfg_enable};
+  assign revision_select = address == 10'(REVISION);
 
   always_comb begin
     read_word = ({32{select[ID]}}          & BLOCK_ID)
@@ -286,6 +307,7 @@
               | ({32{select[ISO_MAX]}}     & {16'd0, cfg_iso_max})
               | ({32{select[DEADLINE]}}    & {22'd0, cfg_deadline})
               | ({32{select[TILE_TARGET]}} & {28'd0, tile_target})
+              | ({32{revision_select}}     & REVISION_ID)
               | ({32{select[HIT_DROP0]}}   & {16'd0, cnt_hit_drop[15:0]})
               | ({32{select[HIT_DROP1]}}   & {16'd0, cnt_hit_drop[31:16]})
               | ({32{select[HIT_DROP2]}}   & {16'd0, cnt_hit_drop[47:32]})
diff -ruN a/rtl/top/dtf_top.sv b/rtl/top/dtf_top.sv
--- a/rtl/top/dtf_top.sv
+++ b/rtl/top/dtf_top.sv
@@ -122,6 +122,7 @@
   logic [15:0]   cnt_quad_drop;
   logic [15:0]   cnt_cand_drop;
   logic [31:0]   cnt_fits;
+  logic [4:0]    drop_seen;
   logic [14:0]   crossing_number;
   logic          load_partial;
   logic [1:0]    bank_busy;
@@ -183,6 +184,7 @@
     .cnt_quad_drop   (cnt_quad_drop),
     .cnt_cand_drop   (cnt_cand_drop),
     .cnt_fits        (cnt_fits),
+    .drop_seen       (drop_seen),
     .crossing_number (crossing_number),
     .load_partial    (load_partial),
     .bank_busy       (bank_busy),
@@ -502,6 +504,7 @@
     .cnt_quad_drop       (cnt_quad_drop),
     .cnt_cand_drop       (cnt_cand_drop),
     .cnt_fits            (cnt_fits),
+    .drop_seen           (drop_seen),
     .crossing_number     (crossing_number),
     .load_partial        (load_partial),
     .bank_busy           (bank_busy),
diff -ruN a/rtl/top/jtag_tap.sv b/rtl/top/jtag_tap.sv
--- a/rtl/top/jtag_tap.sv
+++ b/rtl/top/jtag_tap.sv
@@ -43,7 +43,7 @@
   localparam logic [3:0]  SCAN_MODE   = 4'b1000;
   localparam logic [3:0]  BIST_CTRL   = 4'b1001;
   localparam logic [3:0]  BIST_STATUS = 4'b1010;
-  localparam logic [31:0] ID_VALUE    = 32'h1047_1001;
+  localparam logic [31:0] ID_VALUE    = 32'h2047_1001;
 
   state_t        state;
   state_t        next_state;
