diff --git a/design.json b/design.json
index 3bdbb09..a855b11 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/signed_divider.sv",
     "rtl/vertex_fit.sv",
     "rtl/pair_unit.sv",
+    "rtl/revision_id.sv",
     "rtl/axi_regs.sv",
     "rtl/mtf_refit.sv"
   ],
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 01b5227..da966cd 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -58,9 +58,9 @@ module axi_regs #(
   localparam logic [31:0] ID_VALUE = 32'h4D544631;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
-  // The block's revision in STATUS[11:8]: 0 up to release 1.2, 1 from
-  // release 1.3. The layout builds each bit from a spare gate whose value
-  // input a via or wire sets, so that a later metal-only change can set it.
+  // The block's revision in STATUS[11:8]. A metal-only change can step it
+  // by reconnecting the tie cells of its bits, and then sets this value to
+  // match.
   localparam logic [3:0]  REVISION = 4'd1;
 
   typedef enum logic [2:0] {
@@ -82,6 +82,7 @@ module axi_regs #(
   logic [31:0] access_data;
   logic        access_strobes_full;
 
+  logic [3:0]  revision;
   logic        register_space;
   logic        drop_register;
   logic        drop_write;
@@ -101,6 +102,16 @@ module axi_regs #(
   logic        rdata_clk;
   logic [31:0] rdata_next;
 
+  // ==========================================================================
+  // Revision
+  // ==========================================================================
+
+  revision_id #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // ==========================================================================
   // Decode of the accepted access
   // ==========================================================================
@@ -124,7 +135,7 @@ module axi_regs #(
   always_comb begin
     case (access_address[4:2])
       3'd0:    register_value = ID_VALUE;
-      3'd1:    register_value = {20'd0, REVISION, 4'(LANES), 3'd0, running};
+      3'd1:    register_value = {20'd0, revision, 4'(LANES), 3'd0, running};
       3'd2:    register_value = {16'd0, seed_drop_count};
       3'd3:    register_value = {16'd0, own_drop_count};
       3'd4:    register_value = {16'd0, nbr_drop_count};
diff --git a/rtl/revision_id.sv b/rtl/revision_id.sv
new file mode 100644
index 0000000..af00d8b
--- /dev/null
+++ b/rtl/revision_id.sv
@@ -0,0 +1,29 @@
+// ============================================================================
+// revision_id.sv: revision bits set by metal connections
+// ============================================================================
+
+module revision_id #(
+  parameter logic [3:0] VALUE = 4'd0
+) (
+  output logic [3:0] revision
+);
+
+  // Each bit has a tie-high and a tie-low cell, and VALUE picks the one that
+  // drives it. A metal-only change steps the revision by moving a bit's net
+  // to the other cell, so the unused cell stays in the netlist and layout.
+  for (genvar index = 0; index < 4; index++) begin : gen_bit
+    logic high;
+    logic low;
+
+    TIEHIx1_ASAP7_75t_L u_high (
+      .H (high)
+    );
+
+    TIELOx1_ASAP7_75t_L u_low (
+      .L (low)
+    );
+
+    assign revision[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
