Kutchel-TC ECO revision, late copy: a copy's late flag registered beside its residence logic, which sets status bit 3 and irq one cycle after the residence test

diff --git a/rtl/kutchel_tc.sv b/rtl/kutchel_tc.sv
index ac4d2d8..1065456 100644
--- a/rtl/kutchel_tc.sv
+++ b/rtl/kutchel_tc.sv
@@ -237,6 +237,7 @@ module kutchel_tc
   logic [ENGINES-1:0][PORT_W-1:0]           status_port;
   logic [ENGINES-1:0][SLOT_W-1:0]           status_slot;
   slot_status_t [ENGINES-1:0]               status;
+  logic [ENGINES-1:0]                       late_copy;
 
   // engines through the transmit crossbar to the transmit ports
   logic [ENGINES-1:0]                       engine_valid;
@@ -418,7 +419,7 @@ module kutchel_tc
     .copy_dropped   (copy_dropped),
     .frame_dropped  (frame_dropped),
     .frame_overlong (frame_overlong),
-    .late_copy      (1'b0),
+    .late_copy      (|late_copy),
     .copy_cut       (copy_cut),
     .cfg            (cfg),
     .irq            (irq)
@@ -612,7 +613,8 @@ module kutchel_tc
       .tx_eop        (engine_eop[engine]),
       .tx_be         (engine_be[engine]),
       .tx_fill       (engine_fill),
-      .tx_start      (engine_start)
+      .tx_start      (engine_start),
+      .late_copy     (late_copy[engine])
     );
   end
 
diff --git a/rtl/tc_copy_engine.sv b/rtl/tc_copy_engine.sv
index c7deb54..48296e9 100644
--- a/rtl/tc_copy_engine.sv
+++ b/rtl/tc_copy_engine.sv
@@ -54,7 +54,10 @@ module tc_copy_engine
   output logic                     tx_eop,
   output logic [3:0]               tx_be,
   input  logic [PORTS-1:0][2:0]    tx_fill,
-  input  logic [PORTS-1:0]         tx_start
+  input  logic [PORTS-1:0]         tx_start,
+
+  // status
+  output logic                     late_copy
 );
 
   // words a transmit port holds; the first corrected word depends on this bound
@@ -70,6 +73,8 @@ module tc_copy_engine
   localparam logic [3:0] READ_LEAD = 4'd3;
   // words left to send when a second copy is taken, enough to read its first words in time
   localparam logic [5:0] NEXT_ROOM = 6'd12;
+  // a residence of 2^36 units (about 1.05 ms) or more is late
+  localparam int LATE_BIT = 36;
 
   // rewrite positions of a copy
   typedef struct packed {
@@ -598,6 +603,21 @@ module tc_copy_engine
     end
   end
 
+  // Test the sum that the freeze loads, not the residence register, which still holds the
+  // previous cycle's time when the acceptance comes back, and register the result beside the
+  // residence logic, so that the status register and irq take it one cycle later. The register
+  // runs on the free clock: it is a pulse one cycle long, also when the engine's clock stops.
+  logic late_now;
+  assign late_now = head.valid & (index != 6'd0) & port_start & (|residence_now[TIME_W-1:LATE_BIT]);
+
+  always_ff @(posedge clk or negedge rst_int_n) begin
+    if (!rst_int_n) begin
+      late_copy <= 1'b0;
+    end else begin
+      late_copy <= late_now;
+    end
+  end
+
   always_comb begin
     logic [3:0] queued;
     cancel_head = head.valid & (head.aborted | (head.overlong & (index == 6'd0)));
