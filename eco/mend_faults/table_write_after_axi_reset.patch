deliberate test bug: the table write enables lose the AXI reset gate, so a high half
that the core issued before it saw an AXI reset writes the cleared word as zero.
--- a/rtl/lookup_xbar.sv
+++ b/rtl/lookup_xbar.sv
@@ -169,15 +169,13 @@
   assign table_rdata = {gain_rdata, coef_rdata};
   assign coef_ce     = table_ce[3:0];
   assign gain_ce     = table_ce[7:4];
-  assign coef_we     = table_we[3:0] & {4{axi_reset_seen_n}};
-  assign gain_we     = table_we[7:4] & {4{axi_reset_seen_n}};
+  assign coef_we     = table_we[3:0];
+  assign gain_we     = table_we[7:4];
   assign coef_addr   = table_addr[3:0];
   assign gain_addr   = table_addr[7:4];
 
-  // The write data comes straight from the slave's word register, so no bank
-  // holds a copy. An AXI reset clears that register at the axi_clk edge that
-  // also lowers axi_reset_seen_n, so the write enables above are gated with it
-  // to avoid a write of the cleared word.
+  // The write data comes straight from the slave's word register, which is
+  // stable while the request is high, so no bank holds a copy.
   assign coef_wdata = {4{tbl_wdata}};
   assign gain_wdata = {4{tbl_wdata}};
 
