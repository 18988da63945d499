--- a/rtl/lookup_xbar.sv
+++ b/rtl/lookup_xbar.sv
@@ -169,13 +169,15 @@
   assign table_rdata = {gain_rdata, coef_rdata};
   assign coef_ce     = table_ce[3:0];
   assign gain_ce     = table_ce[7:4];
-  assign coef_we     = table_we[3:0];
-  assign gain_we     = table_we[7:4];
+  assign coef_we     = table_we[3:0] & {4{axi_reset_seen_n}};
+  assign gain_we     = table_we[7:4] & {4{axi_reset_seen_n}};
   assign coef_addr   = table_addr[3:0];
   assign gain_addr   = table_addr[7:4];
 
-  // The write data comes straight from the slave's word register, which is
-  // stable while the request is high, so no bank holds a copy.
+  // The write data comes straight from the slave's word register, so no bank
+  // holds a copy. An AXI reset clears that register at the axi_clk edge that
+  // also lowers axi_reset_seen_n, so the write enables above are gated with it
+  // to avoid a write of the cleared word.
   assign coef_wdata = {4{tbl_wdata}};
   assign gain_wdata = {4{tbl_wdata}};
 
--- a/rtl/xchg_rx.sv
+++ b/rtl/xchg_rx.sv
@@ -65,7 +65,9 @@
   assign taken_now = taken_q && !own_start;
   assign accept = strobe_q && running && (xing_timer <= ACCEPT_LAST) && !taken_now;
 
-  assign crossing_open = accept || (remaining_q != 5'd0);
+  // Every neighbor strobe ends the open crossing, and an accepted one opens
+  // the next.
+  assign crossing_open = accept || (!strobe_q && remaining_q != 5'd0);
   assign write_slot = accept ? xing_slot : slot_q;
 
   always_ff @(posedge clk) begin
@@ -77,6 +79,8 @@
       taken_q <= taken_now || accept;
       if (accept) begin
         remaining_q <= OPEN_CYCLES;
+      end else if (strobe_q) begin
+        remaining_q <= '0;
       end else if (remaining_q != 5'd0) begin
         remaining_q <= remaining_q - 5'd1;
       end
