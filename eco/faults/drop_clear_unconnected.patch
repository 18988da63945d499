deliberate test bug: the clear of OWN_DROP is tied low at stub_ingest, so a
write to OWN_DROP is answered OKAY but leaves the counter as it was.
Apply to a scratch copy of the repository with patch -p1; never commit it applied.

--- a/rtl/mtf_refit.sv
+++ b/rtl/mtf_refit.sv
@@ -104,7 +104,7 @@
     .own_wr_stub     (own_wr_stub),
     .slot_clear_en   (slot_clear_en),
     .slot_clear_slot (slot_clear_slot),
-    .own_drop_clear  (own_drop_clear),
+    .own_drop_clear  (1'b0),
     .own_drop_count  (own_drop_count),
     .crossings_count (crossings_count)
   );
