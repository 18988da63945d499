diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 0fe3d9e..01b5227 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -42,6 +42,11 @@ module axi_regs #(
   input  logic [63:0] tbl_rdata,
   // Status from the core
   input  logic        running,
+  // Clears of the drop counters, each high for the axi_clk cycle in which
+  // a write to its register executes
+  output logic        seed_drop_clear,
+  output logic        own_drop_clear,
+  output logic        nbr_drop_clear,
   input  logic [15:0] seed_drop_count,
   input  logic [15:0] own_drop_count,
   input  logic [15:0] nbr_drop_count,
@@ -53,6 +58,10 @@ module axi_regs #(
   localparam logic [31:0] ID_VALUE = 32'h4D544631;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
+  // The block's revision in STATUS[11:8]: 0 up to release 1.2, 1 from
+  // release 1.3. The layout builds each bit from a spare gate whose value
+  // input a via or wire sets, so that a later metal-only change can set it.
+  localparam logic [3:0]  REVISION = 4'd1;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -74,6 +83,8 @@ module axi_regs #(
   logic        access_strobes_full;
 
   logic        register_space;
+  logic        drop_register;
+  logic        drop_write;
   logic        table_space;
   logic        high_half;
   logic        core_access;
@@ -99,10 +110,21 @@ module axi_regs #(
   assign high_half = access_address[2];
   assign core_access = table_space && (access_write ? (access_strobes_full && high_half) : 1'b1);
 
+  // SEED_DROP, OWN_DROP and NBR_DROP take a write as a clear of the counter.
+  // The clear is high for the one axi_clk cycle in EXECUTE, which spans two
+  // clk edges, and the counter is empty after the second; data and strobes
+  // are ignored.
+  assign drop_register = register_space && ((access_address[4:2] == 3'd2) || (access_address[4:2] == 3'd3)
+                                            || (access_address[4:2] == 3'd4));
+  assign drop_write = (state == EXECUTE) && access_write && drop_register;
+  assign seed_drop_clear = drop_write && (access_address[4:2] == 3'd2);
+  assign own_drop_clear = drop_write && (access_address[4:2] == 3'd3);
+  assign nbr_drop_clear = drop_write && (access_address[4:2] == 3'd4);
+
   always_comb begin
     case (access_address[4:2])
       3'd0:    register_value = ID_VALUE;
-      3'd1:    register_value = {24'd0, 4'(LANES), 3'd0, running};
+      3'd1:    register_value = {20'd0, REVISION, 4'(LANES), 3'd0, running};
       3'd2:    register_value = {16'd0, seed_drop_count};
       3'd3:    register_value = {16'd0, own_drop_count};
       3'd4:    register_value = {16'd0, nbr_drop_count};
@@ -186,7 +208,7 @@ module axi_regs #(
             end
           end else if (access_write) begin
             s_axi_bvalid <= 1'b1;
-            s_axi_bresp <= (table_space && access_strobes_full) ? OKAY : SLVERR;
+            s_axi_bresp <= ((table_space && access_strobes_full) || drop_register) ? OKAY : SLVERR;
             state <= RESPOND;
           end else begin
             s_axi_rvalid <= 1'b1;
diff --git a/rtl/mtf_refit.sv b/rtl/mtf_refit.sv
index 9af3c6d..f0ac803 100644
--- a/rtl/mtf_refit.sv
+++ b/rtl/mtf_refit.sv
@@ -80,6 +80,10 @@ module mtf_refit #(
   logic [3:0]        slot_clear_slot;
   logic [15:0]       own_drop_count;
   logic [15:0]       crossings_count;
+  // Clears of the drop counters, decoded on axi_clk by the AXI4-Lite slave
+  logic              own_drop_clear;
+  logic              nbr_drop_clear;
+  logic              seed_drop_clear;
 
   stub_ingest u_stub_ingest (
     .clk             (clk),
@@ -100,6 +104,7 @@ module mtf_refit #(
     .own_wr_stub     (own_wr_stub),
     .slot_clear_en   (slot_clear_en),
     .slot_clear_slot (slot_clear_slot),
+    .own_drop_clear  (own_drop_clear),
     .own_drop_count  (own_drop_count),
     .crossings_count (crossings_count)
   );
@@ -128,6 +133,7 @@ module mtf_refit #(
     .nbr_wr_addr    (nbr_wr_addr),
     .nbr_wr_high    (nbr_wr_high),
     .nbr_wr_stub    (nbr_wr_stub),
+    .nbr_drop_clear (nbr_drop_clear),
     .nbr_drop_count (nbr_drop_count)
   );
 
@@ -446,6 +452,7 @@ module mtf_refit #(
     .seed_quality    (seed_quality),
     .seed_rank       (seed_rank),
     .seed_slot       (seed_slot),
+    .seed_drop_clear (seed_drop_clear),
     .seed_drop_count (seed_drop_count)
   );
 
@@ -579,6 +586,9 @@ module mtf_refit #(
     .tbl_ack         (tbl_ack),
     .tbl_rdata       (tbl_rdata),
     .running         (running),
+    .seed_drop_clear (seed_drop_clear),
+    .own_drop_clear  (own_drop_clear),
+    .nbr_drop_clear  (nbr_drop_clear),
     .seed_drop_count (seed_drop_count),
     .own_drop_count  (own_drop_count),
     .nbr_drop_count  (nbr_drop_count),
diff --git a/rtl/saturating_counter.sv b/rtl/saturating_counter.sv
index f30ddab..b4fd17d 100644
--- a/rtl/saturating_counter.sv
+++ b/rtl/saturating_counter.sv
@@ -8,6 +8,7 @@ module saturating_counter #(
   input  logic                  clk,
   input  logic                  core_resetn,
   input  logic                  scan_en,
+  input  logic                  clear,
   input  logic [STEP_WIDTH-1:0] step,
   output logic [15:0]           count
 );
@@ -16,7 +17,9 @@ module saturating_counter #(
   logic        count_clk;
   logic [16:0] sum;
 
-  assign count_load = (|step) || !core_resetn;
+  // A clear, decoded on axi_clk, empties the counter like a core reset: its
+  // clock gate must open for it as well as for a step.
+  assign count_load = (|step) || !core_resetn || clear;
 
   clock_gate u_count_gate (
     .clk         (clk),
@@ -28,7 +31,7 @@ module saturating_counter #(
   assign sum = {1'b0, count} + {{(17 - STEP_WIDTH){1'b0}}, step};
 
   always_ff @(posedge count_clk) begin
-    if (!core_resetn) begin
+    if (!core_resetn || clear) begin
       count <= '0;
     end else if (sum[16]) begin
       count <= '1;
diff --git a/rtl/seed_sched.sv b/rtl/seed_sched.sv
index 23d5f2b..225379f 100644
--- a/rtl/seed_sched.sv
+++ b/rtl/seed_sched.sv
@@ -28,6 +28,7 @@ module seed_sched #(
   output logic [3:0]       seed_quality,
   output logic [4:0]       seed_rank,
   output logic [3:0]       seed_slot,
+  input  logic             seed_drop_clear,
   output logic [15:0]      seed_drop_count
 );
 
@@ -371,6 +372,7 @@ module seed_sched #(
     .clk         (clk),
     .core_resetn (core_resetn),
     .scan_en     (scan_en),
+    .clear       (seed_drop_clear),
     .step        (drop_step_q),
     .count       (seed_drop_count)
   );
diff --git a/rtl/stub_ingest.sv b/rtl/stub_ingest.sv
index c29f685..ab1b58d 100644
--- a/rtl/stub_ingest.sv
+++ b/rtl/stub_ingest.sv
@@ -21,6 +21,7 @@ module stub_ingest (
   output logic [3:0][31:0]  own_wr_stub,
   output logic              slot_clear_en,
   output logic [3:0]        slot_clear_slot,
+  input  logic              own_drop_clear,
   output logic [15:0]       own_drop_count,
   output logic [15:0]       crossings_count
 );
@@ -135,6 +136,7 @@ module stub_ingest (
     .wr_addr        (own_wr_addr),
     .wr_high        (own_wr_high),
     .wr_stub        (own_wr_stub),
+    .drop_clear     (own_drop_clear),
     .drop_count     (own_drop_count)
   );
 
diff --git a/rtl/stub_writer.sv b/rtl/stub_writer.sv
index 365db99..124f08f 100644
--- a/rtl/stub_writer.sv
+++ b/rtl/stub_writer.sv
@@ -18,6 +18,7 @@ module stub_writer (
   output logic [3:0][6:0]  wr_addr,
   output logic [3:0]       wr_high,
   output logic [3:0][31:0] wr_stub,
+  input  logic             drop_clear,
   output logic [15:0]      drop_count
 );
 
@@ -111,6 +112,7 @@ module stub_writer (
     .clk         (clk),
     .core_resetn (core_resetn),
     .scan_en     (scan_en),
+    .clear       (drop_clear),
     .step        (reject_sum),
     .count       (drop_count)
   );
diff --git a/rtl/xchg_rx.sv b/rtl/xchg_rx.sv
index 4dd2ce2..072787d 100644
--- a/rtl/xchg_rx.sv
+++ b/rtl/xchg_rx.sv
@@ -16,6 +16,7 @@ module xchg_rx (
   output logic [3:0][6:0]   nbr_wr_addr,
   output logic [3:0]        nbr_wr_high,
   output logic [3:0][31:0]  nbr_wr_stub,
+  input  logic              nbr_drop_clear,
   output logic [15:0]       nbr_drop_count
 );
 
@@ -100,6 +101,7 @@ module xchg_rx (
     .wr_addr        (nbr_wr_addr),
     .wr_high        (nbr_wr_high),
     .wr_stub        (nbr_wr_stub),
+    .drop_clear     (nbr_drop_clear),
     .drop_count     (nbr_drop_count)
   );
 
