--- a/rtl/dce.v
+++ b/rtl/dce.v
@@ -105,8 +105,8 @@
         .done_ack     (done_ack),
         .reset_token  (reset_token),
         .reset_token_ack (reset_token_ack),
-        .width_m1     (size_width_m1),
-        .height_m1    (size_height_m1)
+        .frame_width_m1  (size_width_m1),
+        .frame_height_m1 (size_height_m1)
     );
 
     assign apb_pready = pready_q & apb_reset_n;
--- a/rtl/dce_apb_regs.v
+++ b/rtl/dce_apb_regs.v
@@ -19,8 +19,8 @@
     output reg         done_ack,
     input  wire        reset_token,
     output reg         reset_token_ack,
-    output reg  [7:0]  width_m1,
-    output reg  [11:0] height_m1
+    output reg  [7:0]  frame_width_m1,
+    output reg  [11:0] frame_height_m1
 );
 
     localparam [9:0] ADDR_CTRL       = 10'h000;
@@ -41,6 +41,8 @@
         .sync_out ({reset_token_sync, start_ack_sync, done_req_sync, core_reset_sync_n})
     );
 
+    reg [7:0]  width_m1;
+    reg [11:0] height_m1;
     reg busy;
     reg pending;
     reg irq_done;
@@ -145,6 +147,16 @@
         end
     end
 
+    // The core copies SIZE from here when it takes the request, which it can still
+    // do in the first core_clk cycles of an APB reset. The copy is therefore loaded
+    // only by a start write decided out of reset, and an APB reset leaves it alone.
+    always @(posedge clk) begin
+        if (rst_n & start_write) begin
+            frame_width_m1 <= width_m1;
+            frame_height_m1 <= height_m1;
+        end
+    end
+
     // start and done handshakes
     always @(posedge clk) begin
         if (!rst_n) begin
--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -116,6 +116,10 @@
 
   always @(posedge apb_clk) apb_edge_time = $realtime;
 
+  real core_edge_time = 0.0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
   // random numbers
 
   int unsigned random_state = 32'h1234_5678;
@@ -142,6 +146,19 @@
     $finish;
   endfunction
 
+  // Inside a sweep point a stream mismatch is noted and ends the point, so
+  // that one run lists every point that fails.
+
+  bit point_open = 0;
+  string point_miss = "";
+
+  function automatic void miss(string message);
+    if (!point_open)
+      fail(message);
+    else if (point_miss == "")
+      point_miss = $sformatf("%s at %0.3f ns", message, $realtime);
+  endfunction
+
   // vectors
 
   logic [31:0] size_mem [MAX_FRAMES];
@@ -230,12 +247,16 @@
 
   longint last_progress = 0;
   longint end_cycle = 0;
+  real end_time = 0.0;
   longint pixel_cycle = 0;
   longint interval_sum = 0;
   int interval_count = 0;
   int feat_stalled = 0;
   bit core_took_start = 0;
 
+  // a start that an APB reset may drop gets no beat before a ready shows it taken
+  int hold_slot = -1;
+
   // register model of the APB side
 
   logic [31:0] size_shadow = 0;
@@ -587,9 +608,9 @@
 
   function automatic bit same_frame(int slot, string stream);
     if (slot >= started)
-      fail({stream, " beat accepted with no frame started"});
+      miss({stream, " beat accepted with no frame started"});
     else if (slot != psum_slot)
-      fail({stream, " beat of a frame accepted before the previous frame ended"});
+      miss({stream, " beat of a frame accepted before the previous frame ended"});
     return slot < started;
   endfunction
 
@@ -604,7 +625,7 @@
     pixels = pixels_of(feat_slot);
     row = feat_pos / width;
     if (row >= 5 && received(offs_slot, offs_pos, feat_slot, pixels) < width * (row - 4))
-      fail($sformatf("feature row %0d accepted before output row %0d was complete", row, row - 5));
+      miss($sformatf("feature row %0d accepted before output row %0d was complete", row, row - 5));
     last_progress = cycle;
     feat_pos++;
     if (feat_pos == pixels) begin
@@ -628,9 +649,9 @@
     row = offs_pos / width;
     needed = width * ((row + 3 < height - 1 ? row + 3 : height - 1) + 1);
     if (received(feat_slot, feat_pos, offs_slot, pixels) < needed)
-      fail($sformatf("offsets of output row %0d accepted before feature row %0d was complete", row, needed / width - 1));
+      miss($sformatf("offsets of output row %0d accepted before feature row %0d was complete", row, needed / width - 1));
     if (offs_pos - psum_pos / 4 >= OFFSET_LEAD)
-      fail($sformatf("offset stream %0d pixels ahead of the partial sums", offs_pos - psum_pos / 4 + 1));
+      miss($sformatf("offset stream %0d pixels ahead of the partial sums", offs_pos - psum_pos / 4 + 1));
     last_progress = cycle;
     offs_pos++;
     if (offs_pos == pixels) begin
@@ -646,7 +667,7 @@
       return;
     pixels = pixels_of(wgt_slot);
     if (wgt_pos >= 32 * (received(offs_slot, offs_pos, wgt_slot, pixels) + 1))
-      fail($sformatf("weight beat %0d of pixel %0d accepted before the previous pixel's offsets", wgt_pos % 32, wgt_pos / 32));
+      miss($sformatf("weight beat %0d of pixel %0d accepted before the previous pixel's offsets", wgt_pos % 32, wgt_pos / 32));
     last_progress = cycle;
     wgt_pos++;
     if (wgt_pos == 32 * pixels) begin
@@ -667,6 +688,7 @@
       done_count++;
     end
     end_cycle = cycle;
+    end_time = $realtime;
     psum_slot++;
     psum_pos = 0;
   endfunction
@@ -681,9 +703,9 @@
     // beat k needs the weight beats of output group k
     if (received(offs_slot, offs_pos, psum_slot, pixels) <= pixel
         || received(wgt_slot, wgt_pos, psum_slot, 32 * pixels) < 32 * pixel + 8 * (psum_pos % 4 + 1))
-      fail($sformatf("partial-sum beat %0d of pixel %0d before its offsets and weights", psum_pos % 4, pixel));
+      miss($sformatf("partial-sum beat %0d of pixel %0d before its offsets and weights", psum_pos % 4, pixel));
     if (psum_data !== expected)
-      fail($sformatf("frame %0d pixel (%0d, %0d) beat %0d: psum_data 0x%032h, expected 0x%032h",
+      miss($sformatf("frame %0d pixel (%0d, %0d) beat %0d: psum_data 0x%032h, expected 0x%032h",
                      frame, pixel % width, pixel / width, psum_pos % 4, psum_data, expected));
     last_progress = cycle;
     psum_pos++;
@@ -704,7 +726,7 @@
   // none is offered for a request that the reset cancels
 
   function automatic bit offer(int slot, int pos, int limit, int rate);
-    if (!core_rst_n || open_hold || (limit >= 0 && pos >= limit))
+    if (!core_rst_n || open_hold || slot == hold_slot || (limit >= 0 && pos >= limit))
       return 0;
     if (slot >= started && !(slot == started && pos == 0 && pending_frame >= 0))
       return 0;
@@ -780,9 +802,9 @@
     bit last;
     if (checks_on && core_rst_n) begin
       if (held && held_epoch == reset_epoch && (!psum_valid || psum_data !== held_data))
-        fail("partial-sum beat changed or withdrawn before it was taken");
+        miss("partial-sum beat changed or withdrawn before it was taken");
       if (psum_valid && psum_slot >= started)
-        fail("psum_valid high with no partial sum due");
+        miss("psum_valid high with no partial sum due");
       else if (psum_valid && psum_ready)
         psum_taken();
     end
@@ -808,7 +830,7 @@
       if (!core_rst_n && $realtime > core_reset_asserted && (any_ready || psum_valid))
         fail("stream ready or psum_valid high during the core reset");
       if (core_rst_n && quiet && (any_ready || psum_valid))
-        fail($sformatf("stream handshake output high outside a frame (ready %b%b%b, psum_valid %b)",
+        miss($sformatf("stream handshake output high outside a frame (ready %b%b%b, psum_valid %b)",
                        feat_ready, offs_ready, wgt_ready, psum_valid));
       if (start_time >= 0.0) begin
         if (any_ready)
@@ -827,6 +849,8 @@
       open_active = $realtime;
     if (any_ready)
       open_hold = 0;
+    if (hold_slot >= 0 && psum_slot == hold_slot && core_rst_n && any_ready)
+      hold_slot = -1;
   end
 
   always @(posedge apb_clk) begin : open_irq_monitor
@@ -1588,6 +1612,243 @@
     end
   endtask
 
+  // A start that an APB reset drops leaves the order of frames, and the
+  // stream pointers still wait at its first beat.
+
+  function automatic void request_dropped(int slot);
+    if (feat_slot != slot || offs_slot != slot || wgt_slot != slot || psum_slot != slot
+        || feat_pos != 0 || offs_pos != 0 || wgt_pos != 0 || psum_pos != 0)
+      fail("bench error: a dropped start has beats");
+    for (int i = slot; i + 1 < started; i++) begin
+      slot_frame[i] = slot_frame[i + 1];
+      slot_reported[i] = slot_reported[i + 1];
+    end
+    started--;
+  endfunction
+
+  task automatic joint_reset();
+    @(negedge core_clk);
+    core_reset_apply(-1);
+    apb_reset_now();
+    #10.0;
+    core_reset_release();
+    #2.3;
+    apb_reset_release();
+    hold_slot = -1;
+    done_flight = 0;
+    #(2.0 * CORE_RESET_LIMIT);
+    apb_cycles(2);
+  endtask
+
+  task automatic wait_last_beat(int slot);
+    longint limit = cycle + 400 * pixels_of(slot) + 400;
+    while (!(psum_valid && psum_slot == slot && psum_pos == 4 * pixels_of(slot) - 1)) begin
+      @(posedge core_clk);
+      if (cycle > limit)
+        fail("last partial-sum beat did not arrive");
+    end
+  endtask
+
+  // The held start's own frame runs out, or stops short when the core took
+  // it with another size. Beats are counted once the streams are still.
+
+  task automatic wait_held(int slot, output string beats);
+    int pixels = pixels_of(slot);
+    longint limit = cycle + 200 * pixels + 1000;
+    while (psum_slot <= slot && point_miss == "" && cycle < limit)
+      @(posedge core_clk);
+    while (psum_slot <= slot && cycle - last_progress < 100 && cycle < limit)
+      @(posedge core_clk);
+    beats = $sformatf("%0d/%0d/%0d/%0d", received(feat_slot, feat_pos, slot, pixels),
+                      received(offs_slot, offs_pos, slot, pixels), received(wgt_slot, wgt_pos, slot, 32 * pixels),
+                      received(psum_slot, psum_pos, slot, 4 * pixels));
+    if (psum_slot <= slot)
+      miss($sformatf("%0d x %0d frame stopped after %s beats", frame_width[slot_frame[slot]],
+                     frame_height[slot_frame[slot]], beats));
+  endtask
+
+  int size_points = 0;
+  int size_taken = 0;
+  string size_misses [$];
+
+  // Frame A runs with its last partial-sum beat held, and an APB reset leaves
+  // it without a done. A start of frame B is then held behind it. A second APB
+  // reset begins offset ns after the core_clk edge that takes A's last beat,
+  // and the next apb_clk edge comes gap ns after that. With write set, a CTRL
+  // write with START is in its setup phase when the pulse begins.
+
+  task automatic size_point(int frame_a, int frame_b, real offset, real width, real gap, real tolerance,
+                            bit write, int follow);
+    int slot_a;
+    int slot_b;
+    int tries = 0;
+    real pulse_edge;
+    real beat_edge;
+    real pulse;
+    bit taken;
+    string beats = "no";
+    string flight = "";
+    string outcome = "not taken";
+    string verdict = "pass";
+    string label;
+
+    joint_reset();
+    point_miss = "";
+    psum_stall_last = 1;
+
+    // frame A, last beat held
+    slot_a = started;
+    apb_write(SIZE, size_mem[frame_a]);
+    next_frame = frame_a;
+    apb_write(CTRL, 32'h1);
+    wait_last_beat(slot_a);
+
+    // first APB reset, frame A goes on without a done
+    apb_reset_assert();
+    #25.0;
+    apb_reset_release();
+    apb_cycles(3);
+
+    // frame B held behind frame A
+    slot_b = started;
+    hold_slot = slot_b;
+    start(frame_b, 1);
+    apb_cycles(2);
+
+    // last beat and pulse placed against an apb_clk edge two cycles on,
+    // which is also the end of the setup phase of a write issued now
+    do begin
+      @(posedge apb_clk);
+      pulse_edge = $realtime + 2.0 * APB_PERIOD;
+      beat_edge = pulse_edge - gap - offset;
+      beat_edge = core_edge_time + period_ns * $floor((beat_edge - core_edge_time) / period_ns + 0.5);
+      tries++;
+      if (tries > 2000)
+        fail("bench error: no core_clk edge found for the last beat");
+    end while (pulse_edge - beat_edge - offset - gap > tolerance || pulse_edge - beat_edge - offset - gap < -tolerance);
+    pulse = beat_edge + offset;
+
+    fork
+      begin
+        if (write) begin
+          next_frame = frame_a;
+          apb_write(CTRL, 32'h1, 5 + int'(width / APB_PERIOD));
+        end
+      end
+      begin
+        while ($realtime < beat_edge - period_ns - 0.01)
+          @(posedge core_clk);
+        psum_stall_last = 0;
+      end
+      begin
+        #(pulse - $realtime);
+        if (write && !(apb_psel && !apb_penable))
+          fail("bench error: APB reset outside the setup phase of the CTRL write");
+        apb_reset_now();
+        #(width - 0.01);
+        apb_reset_release();
+
+        // a start written across the pulse is decided at the third edge, so a
+        // ready before it is the held start's
+        apb_cycles(3);
+        taken = hold_slot < 0;
+        if (!taken) begin
+          hold_slot = -1;
+          request_dropped(slot_b);
+        end
+      end
+    join
+    if (end_time < beat_edge - 0.01 || end_time > beat_edge + 0.01)
+      fail($sformatf("bench error: last beat of frame A at %0.3f ns, planned at %0.3f ns", end_time, beat_edge));
+
+    // held start runs as written, or not at all, and without a done
+    if (taken)
+      wait_held(slot_b, beats);
+    if (point_miss == "") begin
+      apb_write(IRQ_ENABLE, 32'h1);
+      apb_cycles(8);
+      apb_check(STATUS);
+      apb_check(IRQ_STATUS);
+    end
+
+    // start written across the pulse, then one more
+    if (point_miss == "" && write)
+      finish_frame(1);
+    if (point_miss == "")
+      run_frame(follow);
+
+    size_points++;
+    if (write)
+      flight = ", write in flight";
+    if (taken) begin
+      size_taken++;
+      outcome = "taken";
+    end
+    if (point_miss != "")
+      verdict = {"FAIL: ", point_miss};
+    label = $sformatf("pulse of %0.1f ns at %0.1f ns from the last beat, apb_clk edge %0.3f ns after its start%s",
+                      width, offset, pulse_edge - pulse, flight);
+    $display("apb_reset_size %0d: %s, %s, %s beats, %s", size_points, label, outcome, beats, verdict);
+    if (point_miss != "")
+      size_misses.push_back({label, ": ", point_miss});
+  endtask
+
+  task automatic test_apb_reset_size();
+    real widths [3] = '{MIN_PULSE, 2.9, 8.6};
+    real fractions [3] = '{0.5, 0.2, 0.8};
+    int frame_a = -1;
+    int frame_b = -1;
+    int index = 0;
+    real offset;
+    real window;
+    real gap;
+    real tolerance;
+
+    load_cases("frames");
+    for (int frame = 0; frame < frame_count; frame++) begin
+      if (size_mem[frame] == 32'h0000_0000)
+        frame_a = frame;
+      if (size_mem[frame] == 32'h0003_0005)
+        frame_b = frame;
+    end
+    if (frame_a < 0 || frame_b < 0)
+      fail("bench error: no 1 x 1 or 6 x 4 frame in the frames set");
+    scramble = 1;
+    rates(100, 100, 100, 100);
+    point_open = 1;
+
+    // Offsets from 1.4 ns before the last beat to 0.9 ns after it, every
+    // 0.1 ns at the shortest pulse and every 0.3 ns at the longer ones. Most
+    // points put the apb_clk edge between the pulse and the core_clk edge
+    // after the last beat, where the APB side has reset SIZE while the core
+    // can still take the start. Every fourth puts it later.
+    foreach (widths[w])
+      for (int step = -14; step <= 9; step += (w == 0 ? 1 : 3)) begin
+        offset = 0.1 * step;
+        window = period_ns - offset;
+        if (index % 4 == 3) begin
+          gap = window + 0.3 + 0.4 * (index / 4 % 3);
+          if (gap > 3.6)
+            gap = 3.6;
+          tolerance = 0.05;
+        end else begin
+          gap = window * fractions[index % 3];
+          tolerance = gap < window - gap ? gap : window - gap;
+          tolerance = tolerance > 0.055 ? 0.05 : tolerance - 0.005;
+        end
+        size_point(frame_a, frame_b, offset, widths[w], gap, tolerance, index % 2, index % 4 == 1 ? frame_b : frame_a);
+        index++;
+      end
+    point_open = 0;
+    joint_reset();
+
+    $display("apb_reset_size: %0d points, %0d taken, %0d failed", size_points, size_taken, size_misses.size());
+    foreach (size_misses[i])
+      $display("apb_reset_size failed: %s", size_misses[i]);
+    if (size_misses.size() > 0)
+      fail($sformatf("apb_reset_size: %0d of %0d points failed", size_misses.size(), size_points));
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [11:0] unmapped [14] = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h040, 12'h080,
@@ -2217,7 +2478,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9e37_79b9 ^ seed;
-    if (!(test inside {"workload", "idle", "idle_started", "random", "edges", "frames", "core_reset", "apb_reset", "registers", "skew", "abort", "reset_sweep"}))
+    if (!(test inside {"workload", "idle", "idle_started", "random", "edges", "frames", "core_reset", "apb_reset", "registers", "skew", "abort", "reset_sweep", "apb_reset_size"}))
       fail("unknown test");
 
     fork
@@ -2306,6 +2567,15 @@
       test_apb_release();
       test_done_reset();
       test_reset_token();
+      test_apb_reset_size();
+      conclude();
+    end
+  end
+
+  initial begin
+    wait (go);
+    if (test == "apb_reset_size") begin
+      test_apb_reset_size();
       conclude();
     end
   end
