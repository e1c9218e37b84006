Kutchel-TC ECO revision, uplink precedence: the edge ports' registered eligibility masked while a stored uplink copy waits

diff --git a/rtl/tc_scheduler.sv b/rtl/tc_scheduler.sv
--- a/rtl/tc_scheduler.sv
+++ b/rtl/tc_scheduler.sv
@@ -81,6 +81,7 @@
   logic [PORTS-1:0]                         receiving;
   logic [PORTS-1:0]                         ready;
   logic                                     streaming;
+  logic                                     uplink_waiting;
   logic [PORTS-1:0][SLOTS-1:0]              candidate_next;
   logic [PORTS-1:0][SLOTS-1:0]              candidate;
   logic [PORTS-1:0][SLOT_W-1:0]             candidate_index_next;
@@ -161,6 +162,12 @@
   // into an empty port is taken at once, so cut-through grants lose no
   // cycle, and the registered choice is checked again before its grant.
   always_comb begin
+    // A stored uplink copy that waits for an engine holds the edge ports back,
+    // so that the next free engine takes it.
+    uplink_waiting = 1'b0;
+    for (int port = FIRST_UPLINK; port < PORTS; port++) begin
+      uplink_waiting = uplink_waiting | (eligible_q[port] & ~receiving_q[port] & ~granted[port] & port_state[port]);
+    end
     for (int port = 0; port < PORTS; port++) begin
       logic head_ended;
       logic head_overlong;
@@ -188,7 +195,7 @@
           candidate_index_next[port] = candidate_index_next[port] | SLOT_W'(slot);
         end
       end
-      ready[port] = eligible_q[port] & ~granted[port] & port_state[port]
+      ready[port] = eligible_q[port] & ((port >= FIRST_UPLINK) | ~uplink_waiting) & ~granted[port] & port_state[port]
                   & (|(candidate[port] & busy[port]))
                   & ~(|(candidate[port] & slot_ended[port] & slot_overlong[port]));
       receiving[port] = receiving_q[port] & ~(|(candidate[port] & slot_ended[port]));
