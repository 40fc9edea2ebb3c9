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
--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -4,7 +4,7 @@
 
   localparam int MAX_FRAMES = 64;
   localparam int MAX_PIXELS = 2048;
-  localparam int MAX_SLOTS = 256;
+  localparam int MAX_SLOTS = 1024;
 
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
@@ -19,6 +19,8 @@
 
   localparam real APB_PERIOD = 5.0;
 
+  localparam real MIN_PULSE = 1.3;
+
   // output pixels that the offset stream may lead the partial sums by
   localparam int OFFSET_LEAD = 8;
 
@@ -252,15 +254,29 @@
   real core_reset_asserted = -1000.0;
   real core_reset_released = -1000.0;
   real apb_reset_asserted = -1000.0;
+  real apb_reset_released = -1000.0;
   real start_time = -1.0;
   int done_count = 0;
   int race_dones = 0;
   int race_aborts = 0;
 
+  // start whose outcome a core reset decides, judged at the ports
+
+  bit open_case = 0;
+  int open_slot = 0;
+  real open_write = -1.0;
+  real open_active = -1.0;
+  real open_cleared = -1.0;
+  real open_irq = -1.0;
+  bit open_taken = 0;
+  bit open_hold = 0;
+  string open_miss = "";
+
   // A state of 2 means that the value may still change until the deadline.
   // After the deadline it must have settled. DONE and ABORT take a state of 3
   // when a core reset meets a done in flight: one of the two is set, and the
-  // first IRQ_STATUS read after race_deadline tells which.
+  // first IRQ_STATUS read after race_deadline tells which. They take a state
+  // of 4 for an open start, whose outcome the test reads from the ports.
   // abort_edge is the apb_clk edge at which the APB side first sees the
   // current core reset, when a test has calibrated it, else negative.
 
@@ -282,9 +298,14 @@
     return abort_state;
   endfunction
 
+  // An APB reset alone may be seen as a core reset for two cycles, when the
+  // core's token is 1, so CORE_RESET is not judged right after it.
+
   function automatic int core_reset_now();
     if (!core_rst_n)
       return ($realtime - core_reset_asserted >= CORE_RESET_LIMIT) ? 1 : 2;
+    if ($realtime - apb_reset_released < CORE_RESET_LIMIT)
+      return 2;
     return ($realtime - core_reset_released >= CORE_RESET_LIMIT) ? 0 : 2;
   endfunction
 
@@ -321,6 +342,18 @@
     busy_state = 1;
   endfunction
 
+  function automatic void open_requested();
+    open_write = $realtime;
+    busy_state = 2;
+    busy_deadline = $realtime + 1.0e6;
+    done_state = 4;
+    abort_state = 4;
+  endfunction
+
+  function automatic void open_note(string text);
+    open_miss = open_miss == "" ? text : {open_miss, "; ", text};
+  endfunction
+
   // expected response of one APB transfer, at the edge that ends its setup phase
 
   function automatic void predict(bit write, logic [11:0] address, logic [31:0] data,
@@ -339,7 +372,10 @@
           if (busy == 2)
             fail("bench error: CTRL written while BUSY may still change");
           error = busy[0];
-          if (busy == 0 && data[0]) begin
+          if (busy == 0 && data[0] && open_case) begin
+            frame_requested();
+            open_requested();
+          end else if (busy == 0 && data[0]) begin
             if (abort_edge < 0.0 && $realtime - core_reset_asserted < CORE_RESET_LIMIT)
               fail("bench error: start written while the APB side may not yet see the core reset");
             frame_requested();
@@ -439,6 +475,7 @@
   logic [31:0] apb_request_data = 0;
   int apb_request_waits = 0;
   logic [31:0] apb_response = 0;
+  real apb_decided = 0.0;
 
   always begin : apb_master
     logic [31:0] expected;
@@ -457,6 +494,7 @@
 
     @(posedge apb_clk);
     predict(apb_request_write, apb_request_address, apb_request_data, expected, mask, error);
+    apb_decided = $realtime;
     #1.0;
     apb_penable = 1;
 
@@ -662,8 +700,11 @@
 
   // sources
 
+  // after a core reset an open start's beats wait for a ready, so that
+  // none is offered for a request that the reset cancels
+
   function automatic bit offer(int slot, int pos, int limit, int rate);
-    if (!core_rst_n || (limit >= 0 && pos >= limit))
+    if (!core_rst_n || open_hold || (limit >= 0 && pos >= limit))
       return 0;
     if (slot >= started && !(slot == started && pos == 0 && pending_frame >= 0))
       return 0;
@@ -782,6 +823,16 @@
       core_took_start = 1;
     if (quiet || !core_rst_n)
       last_progress = cycle;
+    if (open_case && core_rst_n && (any_ready || psum_valid))
+      open_active = $realtime;
+    if (any_ready)
+      open_hold = 0;
+  end
+
+  always @(posedge apb_clk) begin : open_irq_monitor
+    #0.1;
+    if (open_case && open_irq < 0.0 && apb_irq)
+      open_irq = apb_edge_time;
   end
 
   // resets
@@ -870,6 +921,7 @@
 
   task automatic core_reset_apply(int pending);
     int busy = busy_now();
+    bit open_lost = open_case && psum_slot == open_slot;
     core_rst_n = 0;
     core_reset_asserted = $realtime;
     reset_epoch++;
@@ -878,7 +930,17 @@
     wgt_valid = 0;
     streams_restart();
     pending_frame = pending;
-    if (busy == 1)
+    if (open_case) begin
+      if (open_lost) begin
+        feat_slot = open_slot;
+        offs_slot = open_slot;
+        wgt_slot = open_slot;
+        psum_slot = open_slot;
+      end
+      if (open_active >= 0.0)
+        open_taken = 1;
+      open_hold = 1;
+    end else if (busy == 1)
       request_cancelled();
     else if (busy == 2 && done_flight) begin
       done_flight = 0;
@@ -897,6 +959,8 @@
   endtask
 
   task automatic core_reset_release();
+    if ($realtime - core_reset_asserted < MIN_PULSE - 0.001)
+      fail($sformatf("bench error: core reset pulse of %0.3f ns", $realtime - core_reset_asserted));
     core_rst_n = 1;
     core_reset_released = $realtime;
     abort_edge = -1.0;
@@ -910,7 +974,7 @@
 
   task automatic apb_reset_assert();
     @(negedge apb_clk);
-    #(0.1 * between(1, 20));
+    #(0.1 * between(1, 15));
     apb_reset_now();
   endtask
 
@@ -933,7 +997,10 @@
   endtask
 
   task automatic apb_reset_release();
+    if ($realtime - apb_reset_asserted < MIN_PULSE - 0.001)
+      fail($sformatf("bench error: APB reset pulse of %0.3f ns", $realtime - apb_reset_asserted));
     apb_rst_n = 1;
+    apb_reset_released = $realtime;
   endtask
 
   // The release is synchronized at the first two apb_clk edges after it, so
@@ -1287,12 +1354,12 @@
     wait_idle();
     run_frame(6);
 
-    // a pulse of 1 ns is still seen by the APB side
+    // the shortest pulse allowed is still seen by the APB side
     random_rates();
     start(7);
     wait_partial_sums(4 * 7);
     psum_hold = 1;
-    core_reset_pulse(1.0, 4);
+    core_reset_pulse(MIN_PULSE, 4);
     psum_hold = 0;
     wait_idle();
     apb_check(IRQ_STATUS);
@@ -1411,7 +1478,7 @@
 
   task automatic test_done_reset();
     real delays [12] = '{0.2, 1.5, 2.8, 4.1, 5.4, 6.7, 8.0, 9.3, 10.6, 11.9, 13.2, 14.5};
-    real widths [6] = '{0.3, 0.9, 1.7, 3.1, 7.5, 42.0};
+    real widths [6] = '{1.3, 1.9, 2.6, 3.1, 7.5, 42.0};
     rates(100, 100, 100, 100);
     apb_write(IRQ_ENABLE, 32'h1);
     foreach (delays[i]) begin
@@ -1433,6 +1500,94 @@
     end
   endtask
 
+  // STATUS read after an APB reset alone, with its setup phase in the given
+  // apb_clk cycle counted from the first one out of reset
+
+  task automatic apb_reset_read_status(int setup_cycle, output logic [31:0] data, input bit held = 0);
+    @(posedge apb_clk);
+    #0.6;
+    if (!held)
+      apb_reset_now();
+    #(MIN_PULSE + 0.2);
+    apb_reset_release();
+    repeat (setup_cycle) @(posedge apb_clk);
+    apb_read(STATUS, data);
+  endtask
+
+  // Joint reset, APB pin released first and core_rst_n a whole number of
+  // core_clk cycles later at the given phase. The token is then 1 only if the
+  // core was still in reset when it saw the APB reset end, and an APB reset
+  // alone reads it back as CORE_RESET in the first cycle.
+
+  task automatic joint_reset_token(int cycles, real phase, output bit token);
+    logic [31:0] data;
+    @(negedge core_clk);
+    core_reset_apply(-1);
+    apb_reset_now();
+    #6.0;
+    @(posedge core_clk);
+    #0.3;
+    apb_reset_release();
+    repeat (cycles) @(posedge core_clk);
+    #(phase);
+    core_reset_release();
+    apb_cycles(12);
+    apb_reset_read_status(1, data);
+    token = data[1];
+  endtask
+
+  task automatic test_reset_token();
+    bit early [7];
+    bit late [7];
+    bit token;
+    real phases [2] = '{0.1, period_ns - 0.15};
+    logic [31:0] data;
+
+    // release early and late in the same core_clk cycle, same token expected
+    for (int cycles = 1; cycles <= 6; cycles++) begin
+      joint_reset_token(cycles, phases[0], early[cycles]);
+      joint_reset_token(cycles, phases[1], late[cycles]);
+      if (early[cycles] != late[cycles])
+        fail($sformatf("token %b for core_rst_n released %0.2f ns after core_clk edge %0d from the APB release, %b for %0.2f ns",
+                       early[cycles], phases[0], cycles, late[cycles], phases[1]));
+      if (cycles > 1 && early[cycles - 1] && !early[cycles])
+        fail($sformatf("token 0 for core_rst_n released at core_clk edge %0d after the APB release, 1 at edge %0d",
+                       cycles, cycles - 1));
+    end
+    if (early[1] || !early[6])
+      fail($sformatf("token %b and %b for core_rst_n released 1 and 6 core_clk cycles after the APB release",
+                     early[1], early[6]));
+
+    // token at 1, CORE_RESET in the first two cycles only
+    for (int setup_cycle = 1; setup_cycle <= 3; setup_cycle++) begin
+      apb_reset_read_status(setup_cycle, data);
+      if (data[1] != (setup_cycle <= 2))
+        fail($sformatf("STATUS.CORE_RESET %b in cycle %0d after an APB reset alone with the token at 1",
+                       data[1], setup_cycle));
+    end
+
+    // A core reset alone with the acknowledgement at 0 sets the token to 1.
+    // apb_rst_n falls one core_clk cycle before core_rst_n rises, which leaves
+    // the core in reset for three cycles after both pins, so the token is 0.
+    foreach (phases[i]) begin
+      joint_reset_token(1, 0.1, token);
+      @(negedge core_clk);
+      core_reset_apply(-1);
+      #6.0;
+      @(posedge core_clk);
+      #0.3;
+      apb_reset_now();
+      @(posedge core_clk);
+      #(phases[i]);
+      core_reset_release();
+      apb_cycles(12);
+      apb_reset_read_status(1, data, 1);
+      if (data[1])
+        fail($sformatf("token 1 with core_rst_n released %0.2f ns after the first core_clk edge of the APB reset",
+                       phases[i]));
+    end
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [11:0] unmapped [14] = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h040, 12'h080,
@@ -1645,10 +1800,8 @@
     wait_idle();
     apb_check(IRQ_STATUS);
 
-    // short core resets released early in the last core_clk cycle before the
-    // apb_clk edge after the start write, where the request starts to cross.
-    // A pulse that ends in an earlier cycle lets the core take the request
-    // that the APB side then cancels, so it is left out here.
+    // short core resets asserted in the last core_clk cycle before the
+    // apb_clk edge after the start write, where the request starts to cross
     for (int width = 1; width <= 4; width++) begin
       apb_write(IRQ_STATUS, 32'h2);
       next_frame = 1;
@@ -1657,7 +1810,7 @@
         begin
           wait (apb_psel && !apb_penable);
           @(posedge apb_clk);
-          core_reset_in_cycle_before($realtime + APB_PERIOD, 0.1 * width, 1);
+          core_reset_in_cycle_before($realtime + APB_PERIOD, MIN_PULSE + 0.3 * (width - 1), 1);
         end
       join
       core_cycles(60);
@@ -1821,6 +1974,229 @@
     apb_check(IRQ_STATUS);
   endtask
 
+  // An open start ends in exactly one of DONE and ABORT. DONE needs the
+  // whole frame after the last core reset and none before it, ABORT no ready
+  // and no partial sum after that reset. BUSY clears at the edge that sets
+  // the outcome, one apb_clk edge before apb_irq rises with both enables set.
+
+  int sweep_frame = 0;
+  int sweep_cases = 0;
+  int sweep_dones = 0;
+  int sweep_aborts = 0;
+  string sweep_misses [$];
+
+  task automatic open_begin();
+    open_case = 1;
+    open_slot = started;
+    open_write = -1.0;
+    open_active = -1.0;
+    open_cleared = -1.0;
+    open_irq = -1.0;
+    open_taken = 0;
+    open_miss = "";
+    next_frame = sweep_frame;
+  endtask
+
+  function automatic void sweep_report();
+    $display("reset_sweep: %0d cases, %0d failed", sweep_cases, sweep_misses.size());
+    foreach (sweep_misses[i])
+      $display("reset_sweep failed: %s", sweep_misses[i]);
+    if (sweep_misses.size() > 0)
+      fail($sformatf("reset_sweep: %0d of %0d cases failed", sweep_misses.size(), sweep_cases));
+  endfunction
+
+  task automatic open_outcome(string label);
+    logic [31:0] status;
+    logic [31:0] outcome;
+    logic [31:0] later;
+    real busy_seen = -1.0;
+    int polls = 0;
+
+    if (open_write < 0.0)
+      fail({"bench error: no start written in case ", label});
+
+    // BUSY polled until it clears
+    do begin
+      apb_read(STATUS, status);
+      if (status[0])
+        busy_seen = apb_decided;
+      polls++;
+    end while (status[0] && polls < 40);
+    if (status[0]) begin
+      sweep_misses.push_back({label, ": BUSY did not clear"});
+      sweep_report();
+    end
+    open_cleared = apb_decided;
+    if (psum_slot == open_slot && open_active > core_reset_released)
+      open_note("BUSY read 0 while the frame runs");
+
+    apb_read(IRQ_STATUS, outcome);
+    case (outcome[1:0])
+      2'b01: begin
+        sweep_dones++;
+        if (psum_slot == open_slot)
+          open_note("DONE without the frame");
+        if (open_taken)
+          open_note("DONE for a frame that the core reset aborted");
+      end
+      2'b10: begin
+        sweep_aborts++;
+        if (open_active > core_reset_released)
+          open_note("ABORT with a stream ready or partial sum after the core reset");
+      end
+      default:
+        open_note($sformatf("IRQ_STATUS 0x%0h when BUSY cleared", outcome));
+    endcase
+    if (open_irq < 0.0)
+      open_note("apb_irq did not rise");
+    else if (busy_seen > open_irq - APB_PERIOD + 0.5 || open_cleared < open_irq - 0.5)
+      open_note($sformatf("BUSY read 1 at %0.1f ns and 0 at %0.1f ns, apb_irq rose at %0.1f ns",
+                          busy_seen, open_cleared, open_irq));
+
+    // a frame taken anyway runs out, one never taken is dropped
+    if (psum_slot == open_slot && open_active > core_reset_released)
+      wait_frames();
+    apb_cycles(8);
+    if (open_active > open_cleared)
+      open_note("stream ready or partial sum after BUSY read 0");
+    if (psum_slot == open_slot)
+      streams_restart();
+    apb_read(IRQ_STATUS, later);
+    if (later[1:0] != outcome[1:0])
+      open_note($sformatf("IRQ_STATUS went from 0x%0h to 0x%0h", outcome[1:0], later[1:0]));
+
+    open_case = 0;
+    open_hold = 0;
+    done_flight = 0;
+    apb_write(IRQ_STATUS, 32'h3);
+    sweep_cases++;
+    if (open_miss != "")
+      sweep_misses.push_back({label, ": ", open_miss});
+  endtask
+
+  task automatic sweep_settle();
+    real since = $realtime - core_reset_released;
+    if (since < 2.0 * CORE_RESET_LIMIT)
+      #(2.0 * CORE_RESET_LIMIT - since);
+    wait_idle();
+  endtask
+
+  // The write takes effect five apb_clk edges after the aligning edge, and
+  // the pulse is placed against that edge, so it may begin before the write.
+
+  task automatic sweep_case(real width, real release_offset);
+    real write_edge;
+    open_begin();
+    @(posedge apb_clk);
+    write_edge = $realtime + 5 * APB_PERIOD;
+    fork
+      begin
+        apb_cycles(3);
+        apb_write(CTRL, 32'h1);
+      end
+      begin
+        #(write_edge + release_offset - width - $realtime);
+        core_reset_apply(-1);
+        #(width - 0.01);
+        core_reset_release();
+      end
+    join
+    if (open_write < write_edge - 0.01 || open_write > write_edge + 0.01)
+      fail($sformatf("bench error: start write took effect at %0.3f ns, expected %0.3f ns", open_write, write_edge));
+    open_outcome($sformatf("width %0.2f ns, release %0.2f ns after the start write", width, release_offset));
+  endtask
+
+  // start held from a core reset, second pulse placed after its release
+
+  task automatic second_reset_case(real delay, real width);
+    logic [31:0] status;
+    open_begin();
+    @(posedge apb_clk);
+    #0.7;
+    core_reset_apply(-1);
+    #(CORE_RESET_LIMIT + 2.0);
+    apb_write(CTRL, 32'h1);
+    apb_read(STATUS, status);
+    if (status[1:0] != 2'b11)
+      open_note($sformatf("STATUS 0x%0h after a start within the first core reset", status));
+    @(posedge apb_clk);
+    #1.9;
+    core_reset_release();
+    #(delay - 0.01);
+    core_reset_apply(-1);
+    #(width - 0.01);
+    core_reset_release();
+    open_outcome($sformatf("second pulse of %0.2f ns, %0.2f ns after the first", width, delay));
+  endtask
+
+  // start held while an APB reset ends within a core reset
+
+  task automatic apb_reset_in_core_reset(real width, int start_cycle);
+    logic [31:0] status;
+    core_reset_assert();
+    #(CORE_RESET_LIMIT + 2.0);
+    apb_check(STATUS);
+    @(posedge apb_clk);
+    #(0.4 + 0.8 * start_cycle);
+    apb_reset_now();
+    #(width - 0.01);
+    apb_reset_release();
+    repeat (start_cycle - 1) @(posedge apb_clk);
+    next_frame = sweep_frame;
+    apb_write(CTRL, 32'h1, 4);
+    apb_read(STATUS, status, 4);
+    if (status[1:0] != 2'b11)
+      fail($sformatf("STATUS 0x%0h after a start in cycle %0d after an APB reset of %0.1f ns within a core reset, expected BUSY and CORE_RESET",
+                     status, start_cycle, width));
+    apb_check(IRQ_STATUS);
+    apb_cycles(4);
+    core_reset_release_read();
+    finish_frame(1);
+  endtask
+
+  task automatic test_reset_sweep();
+    real widths [5] = '{1.3, 2.5, 5.0, 9.0, 16.0};
+    int cases;
+    int dones;
+    load_cases("frames");
+    sweep_frame = -1;
+    for (int frame = 0; frame < frame_count; frame++)
+      if (size_mem[frame] == 0)
+        sweep_frame = frame;
+    if (sweep_frame < 0)
+      fail("bench error: no 1 x 1 frame in the frames set");
+    scramble = 1;
+    rates(100, 100, 100, 100);
+    apb_write(IRQ_ENABLE, 32'h3);
+    apb_write(SIZE, 32'h0);
+
+    // release from 4 ns before the start write to three apb_clk periods after
+    foreach (widths[i])
+      for (int step = -16; step <= 60; step++) begin
+        sweep_settle();
+        sweep_case(widths[i], 0.25 * step);
+      end
+    $display("core reset across a start: %0d cases, %0d DONE, %0d ABORT", sweep_cases, sweep_dones, sweep_aborts);
+
+    // second pulse before, across and after the acknowledgement of the first
+    cases = sweep_cases;
+    dones = sweep_dones;
+    for (int i = 0; i < 2; i++)
+      for (int step = 0; step <= 12; step++) begin
+        sweep_settle();
+        second_reset_case(10.0 + 2.0 * step, widths[i]);
+      end
+    $display("second core reset after a held start: %0d cases, %0d DONE, %0d ABORT",
+             sweep_cases - cases, sweep_dones - dones, sweep_cases - cases - sweep_dones + dones);
+    sweep_report();
+
+    // start in each of the first five cycles after the APB reset
+    for (int start_cycle = 1; start_cycle <= 5; start_cycle++) begin
+      apb_reset_in_core_reset(MIN_PULSE, start_cycle);
+      apb_reset_in_core_reset(7.0, start_cycle);
+    end
+  endtask
+
   // run
 
   bit go = 0;
@@ -1841,7 +2217,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9e37_79b9 ^ seed;
-    if (!(test inside {"workload", "idle", "idle_started", "random", "edges", "frames", "core_reset", "apb_reset", "registers", "skew", "abort"}))
+    if (!(test inside {"workload", "idle", "idle_started", "random", "edges", "frames", "core_reset", "apb_reset", "registers", "skew", "abort", "reset_sweep"}))
       fail("unknown test");
 
     fork
@@ -1929,6 +2305,7 @@
       test_apb_reset();
       test_apb_release();
       test_done_reset();
+      test_reset_token();
       conclude();
     end
   end
@@ -1953,6 +2330,15 @@
     wait (go);
     if (test == "abort") begin
       test_abort();
+      test_reset_sweep();
+      conclude();
+    end
+  end
+
+  initial begin
+    wait (go);
+    if (test == "reset_sweep") begin
+      test_reset_sweep();
       conclude();
     end
   end
