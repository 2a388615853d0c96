Release 1.1 change to the RTL of release 1.0: the event counters COUNT[0] to COUNT[11] stop at
0xFFFF_FFFF and hold there instead of wrapping (interface specification, Registers). Applied with
patch -p1 to a copy of the sources; rtl/ stays as released.

--- a/rtl/srob_csr.sv
+++ b/rtl/srob_csr.sv
@@ -206,6 +206,15 @@
   assign error_clear_now = error_clear_seen && !error_clear_seen_last;
 
   // COUNTERS
+  // A counter stops at all ones and holds there. The all-ones detect gates the counter's enable,
+  // so the increment itself is unchanged, and a clear wins over the stop as it wins over an event.
+  logic [COUNTERS-1:0] count_full;
+  always_comb begin
+    for (int n = 0; n < COUNTERS; n++) begin
+      count_full[n] = &count[n];
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       for (int n = 0; n < COUNTERS; n++) begin
@@ -215,7 +224,7 @@
       for (int n = 0; n < COUNTERS; n++) begin
         if (clear_now) begin
           count[n] <= '0;
-        end else if (!freeze && count_event[n]) begin
+        end else if (!freeze && count_event[n] && !count_full[n]) begin
           count[n] <= count[n] + 32'd1;
         end
       end
