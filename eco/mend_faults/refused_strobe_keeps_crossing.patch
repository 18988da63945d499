deliberate test bug: a refused neighbor strobe leaves the open neighbor crossing
open, so the words after it are written into the neighbor banks.
--- a/rtl/xchg_rx.sv
+++ b/rtl/xchg_rx.sv
@@ -65,9 +65,7 @@
   assign taken_now = taken_q && !own_start;
   assign accept = strobe_q && running && (xing_timer <= ACCEPT_LAST) && !taken_now;
 
-  // Every neighbor strobe ends the open crossing, and an accepted one opens
-  // the next.
-  assign crossing_open = accept || (!strobe_q && remaining_q != 5'd0);
+  assign crossing_open = accept || (remaining_q != 5'd0);
   assign write_slot = accept ? xing_slot : slot_q;
 
   always_ff @(posedge clk) begin
@@ -79,8 +77,6 @@
       taken_q <= taken_now || accept;
       if (accept) begin
         remaining_q <= OPEN_CYCLES;
-      end else if (strobe_q) begin
-        remaining_q <= '0;
       end else if (remaining_q != 5'd0) begin
         remaining_q <= remaining_q - 5'd1;
       end
