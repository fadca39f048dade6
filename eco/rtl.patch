diff --git a/rtl/ahb_bridge.sv b/rtl/ahb_bridge.sv
index 2b21428..02befcd 100644
--- a/rtl/ahb_bridge.sv
+++ b/rtl/ahb_bridge.sv
@@ -2,6 +2,7 @@ module ahb_bridge (
   input  logic         hclk,
   input  logic         hresetn,
   input  logic         rst_n,
+  input  logic         core_rst_n,
   input  logic         ahb_hsel,
   input  logic [11:0]  ahb_haddr,
   input  logic [1:0]   ahb_htrans,
@@ -32,9 +33,11 @@ module ahb_bridge (
   } state_t;
 
   logic rst_q;
+  logic core_reset_q;
 
   always_ff @(posedge hclk) begin
     rst_q <= ~rst_n;
+    core_reset_q <= ~core_rst_n;
   end
 
   // core state seen from hclk
@@ -50,6 +53,12 @@ module ahb_bridge (
     .q   ({ack_sync, active_sync, irq_sync})
   );
 
+  // The bridge's own view of the core reset needs no core clock edge, so a
+  // transfer is ended even while core_clk is stopped.
+  logic core_ready;
+
+  assign core_ready = active_sync && !core_reset_q;
+
   // address phase, kept through reset so that a transfer accepted before
   // the bridge leaves reset is still performed
   logic transfer;
@@ -80,13 +89,13 @@ module ahb_bridge (
   end
 
   // A reset can drop xreq after the core has taken the request. Requests wait
-  // four more cycles after reset so that the core's answer to it is seen
+  // four cycles after either reset so that the core's answer to it is seen
   // before a new request is raised.
   logic [1:0] settle_count;
   logic settled;
 
   always_ff @(posedge hclk) begin
-    if (rst_q) begin
+    if (rst_q || !core_ready) begin
       settle_count <= '0;
       settled <= 1'b0;
     end else if (!settled) begin
@@ -103,7 +112,7 @@ module ahb_bridge (
 
   assign fresh = transfer && !transfer_started;
   assign word_size = transfer_size == 3'd2;
-  assign start = !rst_q && state == IDLE && fresh && word_size && active_sync && settled && !xreq && !ack_sync;
+  assign start = !rst_q && state == IDLE && fresh && word_size && core_ready && settled && !xreq && !ack_sync;
 
   always_ff @(posedge hclk) begin
     if (rst_q) begin
@@ -112,7 +121,7 @@ module ahb_bridge (
     end else begin
       case (state)
         IDLE: begin
-          if (fresh && (!word_size || !active_sync)) begin
+          if (fresh && (!word_size || !core_ready)) begin
             state <= ERROR;
             response_error <= 1'b1;
           end else if (start) begin
@@ -123,6 +132,9 @@ module ahb_bridge (
           if (ack_sync) begin
             state <= xerr ? ERROR : RESPOND;
             response_error <= xerr;
+          end else if (!core_ready) begin
+            state <= ERROR;
+            response_error <= 1'b1;
           end
         end
         ERROR: begin
@@ -148,7 +160,7 @@ module ahb_bridge (
       xreq <= 1'b0;
     end else if (start) begin
       xreq <= 1'b1;
-    end else if (ack_sync) begin
+    end else if (ack_sync || !core_ready) begin
       xreq <= 1'b0;
     end
   end
diff --git a/rtl/l2dl.sv b/rtl/l2dl.sv
index e76343b..b7f77ed 100644
--- a/rtl/l2dl.sv
+++ b/rtl/l2dl.sv
@@ -59,6 +59,7 @@ module l2dl
   // resets
   logic core_rst_sync_n;
   logic hclk_rst_sync_n;
+  logic core_rst_hclk_sync_n;
 
   reset_sync u_core_reset_sync (
     .clk       (core_clk),
@@ -74,6 +75,14 @@ module l2dl
     .rst_out_n (hclk_rst_sync_n)
   );
 
+  // the core reset as the bridge sees it, with or without core_clk
+  reset_sync u_core_reset_hclk_sync (
+    .clk       (hclk),
+    .rst_in_n  (core_rst_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (core_rst_hclk_sync_n)
+  );
+
   // configuration and events
   logic                              ctrl_enable;
   bearer_ctx_t [BEARERS-1:0]         bearer_ctx;
@@ -507,6 +516,7 @@ module l2dl
     .hclk          (hclk),
     .hresetn       (hresetn),
     .rst_n         (hclk_rst_sync_n),
+    .core_rst_n    (core_rst_hclk_sync_n),
     .ahb_hsel      (ahb_hsel),
     .ahb_haddr     (ahb_haddr),
     .ahb_htrans    (ahb_htrans),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index b79df03..62d173d 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -47,17 +47,20 @@ module regs
     .q   (request_sync)
   );
 
-  // The crossing stays quiet for eight cycles after reset. An answer given just
+  // The crossing stays quiet for 32 cycles after reset. An answer given just
   // before the reset may still be in the bridge's synchronizer, and the held
-  // answer words must not change until the bridge has taken it.
-  logic [2:0] settle_count;
+  // answer words must not change until the bridge has taken it. The bridge
+  // can also raise a request in the hclk cycle in which it sees the reset and
+  // withdraw it up to three hclk cycles after the fall, and such a request
+  // must be gone before the core answers again, down to 100 MHz of hclk.
+  logic [4:0] settle_count;
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
       settle_count <= '0;
       core_active <= 1'b0;
     end else if (!core_active) begin
-      settle_count <= settle_count + 3'd1;
+      settle_count <= settle_count + 5'd1;
       core_active <= &settle_count;
     end
   end
