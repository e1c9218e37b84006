Kutchel-TC ECO revision, uplink precedence: made with git diff 4d4ed81 -- rtl/tc_scheduler.sv

diff --git a/rtl/tc_scheduler.sv b/rtl/tc_scheduler.sv
index a09aca4..9958d0a 100644
--- a/rtl/tc_scheduler.sv
+++ b/rtl/tc_scheduler.sv
@@ -220,8 +220,8 @@ module tc_scheduler
     end
   end
 
-  // match the n-th eligible port from the pointer (upper marks the ports
-  // at or above it) to the n-th free engine,
+  // match the n-th eligible port to the n-th free engine, uplinks first and
+  // each group from the pointer (upper marks the ports at or above it),
   // idle engines first: a second copy waits behind an engine's first, and
   // that one may be held by its MAC
   always_comb begin
@@ -229,7 +229,9 @@ module tc_scheduler
       logic [9:0] ahead;
       ahead = '0;
       for (int other = 0; other < PORTS; other++) begin
-        if (other != port) begin
+        if ((other >= FIRST_UPLINK) != (port >= FIRST_UPLINK)) begin
+          ahead[other] = eligible[other] & (other >= FIRST_UPLINK);
+        end else if (other != port) begin
           ahead[other] = eligible[other] & ((upper[other] & ~upper[port]) | ((upper[other] == upper[port]) & (other < port)));
         end
       end
