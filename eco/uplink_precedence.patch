Kutchel-TC ECO revision, uplink precedence: the edge ports' registered eligibility masked while a stored uplink copy waits, the wait term registered from the next state of the registers it reads

diff --git a/rtl/kutchel_tc.sv b/rtl/kutchel_tc.sv
index 009fe34..9c554ba 100644
--- a/rtl/kutchel_tc.sv
+++ b/rtl/kutchel_tc.sv
@@ -528,6 +528,7 @@ module kutchel_tc
     .clk               (clk),
     .rst_n             (rst_int_n),
     .port_state        (port_state_q),
+    .port_state_next   (port_state),
     .alloc_new         (alloc_new),
     .alloc_cut         (alloc_cut),
     .slot_ended        (slot_ended),
diff --git a/rtl/tc_scheduler.sv b/rtl/tc_scheduler.sv
index a09aca4..346547b 100644
--- a/rtl/tc_scheduler.sv
+++ b/rtl/tc_scheduler.sv
@@ -5,6 +5,7 @@ module tc_scheduler
   input  logic                                    clk,
   input  logic                                    rst_n,
   input  logic [PORTS-1:0]                        port_state,
+  input  logic [PORTS-1:0]                        port_state_next,
   input  logic [PORTS-1:0][SLOTS-1:0]             alloc_new,
   input  logic [PORTS-1:0][SLOTS-1:0]             alloc_cut,
   input  logic [PORTS-1:0][SLOTS-1:0]             slot_ended,
@@ -81,6 +82,8 @@ module tc_scheduler
   logic [PORTS-1:0]                         receiving;
   logic [PORTS-1:0]                         ready;
   logic                                     streaming;
+  logic                                     uplink_waiting;
+  logic [PORTS-1:0]                         granted_next;
   logic [PORTS-1:0][SLOTS-1:0]              candidate_next;
   logic [PORTS-1:0][SLOTS-1:0]              candidate;
   logic [PORTS-1:0][SLOT_W-1:0]             candidate_index_next;
@@ -188,7 +191,7 @@ module tc_scheduler
           candidate_index_next[port] = candidate_index_next[port] | SLOT_W'(slot);
         end
       end
-      ready[port] = eligible_q[port] & ~granted[port] & port_state[port]
+      ready[port] = eligible_q[port] & ((port >= FIRST_UPLINK) | ~uplink_waiting) & ~granted[port] & port_state[port]
                   & (|(candidate[port] & busy[port]))
                   & ~(|(candidate[port] & slot_ended[port] & slot_overlong[port]));
       receiving[port] = receiving_q[port] & ~(|(candidate[port] & slot_ended[port]));
@@ -206,6 +209,26 @@ module tc_scheduler
     end
   end
 
+  // A stored uplink copy that waits for an engine holds the edge ports back, so that the next
+  // free engine takes it: registered eligible, not receiving, not granted, port up. The term is
+  // registered from the next state of the registers that it reads, which all load in every cycle
+  // on this clock and reset with it, so it equals the same term of their outputs in every cycle,
+  // and the grant logic sees it straight from a register.
+  always_comb begin
+    for (int port = 0; port < PORTS; port++) begin
+      granted_next[port] = (granted[port] & ~(done_here[port] | withdraw_here[port])) | (|match[port]);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      uplink_waiting <= 1'b0;
+    end else begin
+      uplink_waiting <= |(eligible_next[PORTS-1:FIRST_UPLINK] & ~receiving_next[PORTS-1:FIRST_UPLINK]
+                          & ~granted_next[PORTS-1:FIRST_UPLINK] & port_state_next[PORTS-1:FIRST_UPLINK]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       eligible_q <= '0;
