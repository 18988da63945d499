diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index b843446..0fe3d9e 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -46,7 +46,8 @@ module axi_regs #(
   input  logic [15:0] own_drop_count,
   input  logic [15:0] nbr_drop_count,
   input  logic [15:0] crossings_count,
-  input  logic [15:0] tracks_count
+  input  logic [15:0] tracks_count,
+  input  logic [15:0] vertices_count
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D544631;
@@ -107,7 +108,7 @@ module axi_regs #(
       3'd4:    register_value = {16'd0, nbr_drop_count};
       3'd5:    register_value = {16'd0, crossings_count};
       3'd6:    register_value = {16'd0, tracks_count};
-      default: register_value = 32'd0;
+      3'd7:    register_value = {16'd0, vertices_count};
     endcase
   end
 
diff --git a/rtl/mtf_refit.sv b/rtl/mtf_refit.sv
index cf3a717..9af3c6d 100644
--- a/rtl/mtf_refit.sv
+++ b/rtl/mtf_refit.sv
@@ -528,6 +528,20 @@ module mtf_refit #(
     .vtx_data    (vtx_data)
   );
 
+  // --------------------------------------------------------------------------
+  // Vertex counter
+  // --------------------------------------------------------------------------
+
+  logic [15:0]       vertices_count;
+
+  always_ff @(posedge clk) begin
+    if (!core_resetn) begin
+      vertices_count <= '0;
+    end else if (vtx_valid) begin
+      vertices_count <= vertices_count + 16'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // AXI4-Lite slave
   // --------------------------------------------------------------------------
@@ -569,7 +583,8 @@ module mtf_refit #(
     .own_drop_count  (own_drop_count),
     .nbr_drop_count  (nbr_drop_count),
     .crossings_count (crossings_count),
-    .tracks_count    (tracks_count)
+    .tracks_count    (tracks_count),
+    .vertices_count  (vertices_count)
   );
 
 endmodule
