deliberate test bug: the vertex counter never increments, so VERTICES holds 0
from the core reset on instead of counting the words on vtx_valid.
Apply to a scratch copy of the repository with patch -p1; never commit it applied.

--- a/rtl/mtf_refit.sv
+++ b/rtl/mtf_refit.sv
@@ -538,7 +538,7 @@
     if (!core_resetn) begin
       vertices_count <= '0;
     end else if (vtx_valid) begin
-      vertices_count <= vertices_count + 16'd1;
+      vertices_count <= vertices_count;
     end
   end
 
