--- a/rtl/dce.v
+++ b/rtl/dce.v
@@ -80,6 +80,8 @@
     wire        start_ack;
     wire        done_req;
     wire        done_ack;
+    wire        reset_token;
+    wire        reset_token_ack;
     wire [7:0]  size_width_m1;
     wire [11:0] size_height_m1;
     wire        pready_q;
@@ -101,6 +103,8 @@
         .start_ack    (start_ack),
         .done_req     (done_req),
         .done_ack     (done_ack),
+        .reset_token  (reset_token),
+        .reset_token_ack (reset_token_ack),
         .width_m1     (size_width_m1),
         .height_m1    (size_height_m1)
     );
@@ -224,6 +228,8 @@
         .start_ack          (start_ack),
         .done_req           (done_req),
         .done_ack           (done_ack),
+        .reset_token        (reset_token),
+        .reset_token_ack    (reset_token_ack),
         .size_width_m1      (size_width_m1),
         .size_height_m1     (size_height_m1),
         .feat_push          (feat_push),
--- a/rtl/dce_apb_regs.v
+++ b/rtl/dce_apb_regs.v
@@ -17,6 +17,8 @@
     input  wire        start_ack,
     input  wire        done_req,
     output reg         done_ack,
+    input  wire        reset_token,
+    output reg         reset_token_ack,
     output reg  [7:0]  width_m1,
     output reg  [11:0] height_m1
 );
@@ -28,18 +30,17 @@
     localparam [9:0] ADDR_IRQ_ENABLE = 10'h004;
 
     // crossings from the core domain
+    wire reset_token_sync;
     wire start_ack_sync;
     wire done_req_sync;
     wire core_reset_sync_n;
 
-    dce_sync #(.WIDTH(3)) u_sync (
+    dce_sync #(.WIDTH(4)) u_sync (
         .clk      (clk),
-        .async_in ({start_ack, done_req, core_reset_n}),
-        .sync_out ({start_ack_sync, done_req_sync, core_reset_sync_n})
+        .async_in ({reset_token, start_ack, done_req, core_reset_n}),
+        .sync_out ({reset_token_sync, start_ack_sync, done_req_sync, core_reset_sync_n})
     );
 
-    wire core_down = ~core_reset_sync_n;
-
     reg busy;
     reg pending;
     reg irq_done;
@@ -49,6 +50,11 @@
     reg core_down_seen;
     reg done_armed;
 
+    // A core reset is known here by the core's token. The pin synchronizer holds a
+    // reset once seen, and the acknowledgement, until the pin is released.
+    wire core_in_reset = ~core_reset_sync_n;
+    wire core_down = (reset_token_sync ^ reset_token_ack) | (core_down_seen & core_in_reset);
+
     // access decode at the end of the setup phase
     wire [9:0] word = paddr[11:2];
     wire setup = psel & ~pready;
@@ -146,11 +152,17 @@
             pending <= 1'b0;
             start_req <= 1'b0;
             done_ack <= 1'b0;
-            core_down_seen <= 1'b0;
+            core_down_seen <= core_in_reset;
             done_armed <= 1'b0;
+            reset_token_ack <= 1'b0;
         end else begin
             core_down_seen <= core_down;
 
+            // acknowledged one cycle after the cancel, once the pin is released
+            if (core_down & core_down_seen & ~core_in_reset) begin
+                reset_token_ack <= reset_token_sync;
+            end
+
             // a done request left over from before this reset is never taken
             if (!done_req_sync) begin
                 done_armed <= 1'b1;
@@ -172,7 +184,7 @@
                 if (start_req & start_ack_sync) begin
                     start_req <= 1'b0;
                     pending <= 1'b0;
-                end else if (pending & ~core_down & ~start_ack_sync) begin
+                end else if (pending & ~core_down & ~core_down_seen & ~start_ack_sync) begin
                     start_req <= 1'b1;
                 end
 
--- a/rtl/dce_seq.v
+++ b/rtl/dce_seq.v
@@ -10,6 +10,8 @@
     output reg         start_ack,
     output reg         done_req,
     input  wire        done_ack,
+    output reg         reset_token,
+    input  wire        reset_token_ack,
     input  wire [7:0]  size_width_m1,
     input  wire [11:0] size_height_m1,
 
@@ -76,17 +78,19 @@
     localparam [2:0] MODE_DRAIN   = 3'd4;
 
     // crossings from the apb domain
+    wire reset_token_ack_sync;
     wire start_req_sync;
     wire done_ack_sync;
     wire apb_reset_sync_n;
 
-    dce_sync #(.WIDTH(3)) u_sync (
+    dce_sync #(.WIDTH(4)) u_sync (
         .clk      (clk),
-        .async_in ({start_req, done_ack, apb_reset_n}),
-        .sync_out ({start_req_sync, done_ack_sync, apb_reset_sync_n})
+        .async_in ({reset_token_ack, start_req, done_ack, apb_reset_n}),
+        .sync_out ({reset_token_ack_sync, start_req_sync, done_ack_sync, apb_reset_sync_n})
     );
 
     wire apb_down = ~apb_reset_sync_n;
+    wire arm_blocked = start_req_sync | (reset_token ^ reset_token_ack_sync);
 
     // frame state
     reg        running;
@@ -245,10 +249,11 @@
             width_m1 <= 8'd0;
             height_m1 <= 12'd0;
         end else begin
-            // a request still high from before a reset is never taken
+            // A request still high from before a reset is never taken, nor one that
+            // reaches the core before the APB side has acknowledged the reset.
             if (apb_down) begin
                 armed <= 1'b0;
-            end else if (!start_req_sync) begin
+            end else if (!arm_blocked) begin
                 armed <= 1'b1;
             end
 
@@ -290,6 +295,14 @@
         end
     end
 
+    // The token changes only in reset, to differ from the acknowledgement, so
+    // that the APB side sees every core reset. A joint reset sets it to 0.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            reset_token <= ~apb_down & ~reset_token_ack_sync;
+        end
+    end
+
     // row, pixel and step sequence
     always @(posedge clk) begin
         if (!rst_n) begin
