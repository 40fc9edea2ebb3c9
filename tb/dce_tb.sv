`timescale 1ns/1ps

module dce_tb;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_PIXELS = 2048;
  localparam int MAX_SLOTS = 256;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SIZE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;

  // handshake latencies allowed, in ns, about twice those of the specification
  localparam real START_LIMIT = 32.0;
  localparam real DONE_LIMIT = 40.0;
  localparam real CORE_RESET_LIMIT = 30.0;

  // output pixels that the offset stream may lead the partial sums by
  localparam int OFFSET_LEAD = 8;

  localparam int STALL_LIMIT = 5000;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 1;
  logic apb_rst_n = 1;

  logic feat_valid = 0;
  logic [63:0] feat_data = 0;
  wire feat_ready;
  logic offs_valid = 0;
  logic [143:0] offs_data = 0;
  wire offs_ready;
  logic wgt_valid = 0;
  logic [287:0] wgt_data = 0;
  wire wgt_ready;
  wire psum_valid;
  wire [127:0] psum_data;
  logic psum_ready = 0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  wire [15:0] scan_out;

  dce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .feat_valid(feat_valid),
    .feat_data(feat_data),
    .feat_ready(feat_ready),
    .offs_valid(offs_valid),
    .offs_data(offs_data),
    .offs_ready(offs_ready),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_ready(wgt_ready),
    .psum_valid(psum_valid),
    .psum_data(psum_data),
    .psum_ready(psum_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clocks

  real period_ns = 0.943;
  string test = "workload";
  bit failed = 0;
  longint cycle = 0;

  initial begin
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    low = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low) core_clk = 1;
      #(period_ns - low) core_clk = 0;
    end
  end

  // asynchronous, so the first edge comes at an odd phase
  initial begin
    #1.337;
    forever #2.5 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // random numbers

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s at %0.3f ns, core cycle %0d", test, message, $realtime, cycle);
    failed = 1;
    $finish;
  endfunction

  // vectors

  logic [31:0] size_mem [MAX_FRAMES];
  logic [63:0] feat_mem [MAX_PIXELS];
  logic [143:0] offs_mem [MAX_PIXELS];
  logic [287:0] wgt_mem [32 * MAX_FRAMES];
  logic [127:0] psum_mem [4 * MAX_PIXELS];
  int frame_count = 0;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_base [MAX_FRAMES];

  task automatic load_cases(string name);
    string prefix = {"tests/cases/", name};
    int base = 0;

    foreach (size_mem[i]) size_mem[i] = '1;
    foreach (feat_mem[i]) feat_mem[i] = '1;
    foreach (psum_mem[i]) psum_mem[i] = '1;
    $readmemh({prefix, "_size.hex"}, size_mem);
    $readmemh({prefix, "_feat.hex"}, feat_mem);
    $readmemh({prefix, "_offs.hex"}, offs_mem);
    $readmemh({prefix, "_wgt.hex"}, wgt_mem);
    $readmemh({prefix, "_psum.hex"}, psum_mem);

    frame_count = 0;
    while (frame_count < MAX_FRAMES && size_mem[frame_count] != '1) begin
      frame_width[frame_count] = int'(size_mem[frame_count][7:0]) + 1;
      frame_height[frame_count] = int'(size_mem[frame_count][27:16]) + 1;
      frame_base[frame_count] = base;
      base += frame_width[frame_count] * frame_height[frame_count];
      frame_count++;
    end
    if (frame_count == 0 || base > MAX_PIXELS)
      fail({"no usable vectors in ", prefix, "_size.hex"});
    if (feat_mem[base - 1] == '1 || psum_mem[4 * base - 1] == '1)
      fail({"vectors of ", prefix, " are shorter than their frame sizes"});
  endtask

  // frames started by software, in order, walked by the stream pointers

  int started = 0;
  int slot_frame [MAX_SLOTS];
  bit slot_reported [MAX_SLOTS];
  int next_frame = -1;
  int pending_frame = -1;

  int feat_slot = 0;
  int feat_pos = 0;
  int offs_slot = 0;
  int offs_pos = 0;
  int wgt_slot = 0;
  int wgt_pos = 0;
  int psum_slot = 0;
  int psum_pos = 0;

  function automatic int width_of(int slot);
    return frame_width[slot_frame[slot]];
  endfunction

  function automatic int pixels_of(int slot);
    return frame_width[slot_frame[slot]] * frame_height[slot_frame[slot]];
  endfunction

  function automatic int received(int stream_slot, int stream_pos, int slot, int total);
    if (stream_slot > slot)
      return total;
    if (stream_slot == slot)
      return stream_pos;
    return 0;
  endfunction

  // source and sink behaviour, set by the tests

  int feat_rate = 100;
  int offs_rate = 100;
  int wgt_rate = 100;
  int psum_rate = 100;
  int feat_limit = -1;
  int offs_limit = -1;
  int wgt_limit = -1;
  bit psum_hold = 0;
  bit psum_stall_last = 0;
  bit scramble = 0;
  bit checks_on = 0;

  longint last_progress = 0;
  longint end_cycle = 0;
  longint pixel_cycle = 0;
  longint interval_sum = 0;
  int interval_count = 0;
  int feat_stalled = 0;
  bit core_took_start = 0;

  // register model of the APB side

  logic [31:0] size_shadow = 0;
  bit irq_enable = 0;
  int busy_state = 0;
  int done_state = 0;
  real busy_deadline = 0.0;
  real done_deadline = 0.0;
  real irq_settle = 0.0;
  real core_reset_asserted = -1000.0;
  real core_reset_released = -1000.0;
  real apb_reset_asserted = -1000.0;
  real start_time = -1.0;
  int done_count = 0;

  // A state of 2 means that the value may still change until the deadline.
  // After the deadline it must have settled.

  function automatic int busy_now();
    if (busy_state == 2 && $realtime >= busy_deadline)
      busy_state = 0;
    return busy_state;
  endfunction

  function automatic int done_now(real margin);
    if (done_state == 2 && $realtime >= done_deadline + margin)
      done_state = 1;
    return done_state;
  endfunction

  function automatic int core_reset_now();
    if (!core_rst_n)
      return ($realtime - core_reset_asserted >= CORE_RESET_LIMIT) ? 1 : 2;
    return ($realtime - core_reset_released >= CORE_RESET_LIMIT) ? 0 : 2;
  endfunction

  function automatic int irq_now();
    if ($realtime < irq_settle)
      return 2;
    if (!irq_enable)
      return 0;
    return done_now(5.0);
  endfunction

  function automatic void frame_requested();
    if (next_frame < 0 || next_frame >= frame_count)
      fail("bench error: start written with no frame chosen");
    if (started == MAX_SLOTS)
      fail("bench error: too many frames");
    if (psum_slot == started && core_rst_n && $realtime - core_reset_released > 2.0 * CORE_RESET_LIMIT)
      start_time = $realtime;
    slot_frame[started] = next_frame;
    slot_reported[started] = 1;
    started++;
    if (next_frame == pending_frame)
      pending_frame = -1;
    next_frame = -1;
    core_took_start = 0;
    busy_state = 1;
  endfunction

  // expected response of one APB transfer, at the edge that ends its setup phase

  function automatic void predict(bit write, logic [11:0] address, logic [31:0] data,
                                  output logic [31:0] expected, output logic [31:0] mask, output bit error);
    int busy = busy_now();
    int done = done_now(0.0);
    int core_reset = core_reset_now();

    expected = 0;
    mask = '1;
    error = 0;
    case (address[11:2])
      10'h000: begin
        if (write) begin
          if (busy == 2)
            fail("bench error: CTRL written while BUSY may still change");
          error = busy[0];
          if (busy == 0 && data[0])
            frame_requested();
        end
      end
      10'h001: begin
        expected = {30'b0, core_reset == 1, busy == 1};
        mask = {30'h3fff_ffff, core_reset != 2, busy != 2};
      end
      10'h002: begin
        if (write) begin
          if (busy == 2)
            fail("bench error: SIZE written while BUSY may still change");
          error = busy[0];
          if (busy == 0)
            size_shadow = data & 32'h0fff_00ff;
        end
        expected = size_shadow;
      end
      10'h003: begin
        if (write && data[0]) begin
          if (done == 2)
            fail("bench error: DONE cleared while it may still be set");
          done_state = 0;
          irq_settle = $realtime + 9.99;
        end
        expected = {31'b0, done == 1};
        mask = {31'h7fff_ffff, done != 2};
      end
      10'h004: begin
        if (write) begin
          irq_enable = data[0];
          irq_settle = $realtime + 9.99;
        end
        expected = {31'b0, irq_enable};
      end
      default: error = 1;
    endcase
  endfunction

  // BUSY and DONE change in the same cycle, so a read of either settles both

  function automatic void observe(logic [11:0] address, logic [31:0] data);
    if (address[11:2] == 10'h001 && busy_state == 2 && !data[0]) begin
      busy_state = 0;
      if (done_state == 2)
        done_state = 1;
    end
    if (address[11:2] == 10'h003 && done_state == 2 && data[0]) begin
      done_state = 1;
      if (busy_state == 2)
        busy_state = 0;
    end
  endfunction

  // APB master, fed one transfer at a time

  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = 0;
  logic [31:0] apb_request_data = 0;
  int apb_request_waits = 0;
  logic [31:0] apb_response = 0;

  always begin : apb_master
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;
    int waits;

    wait (apb_request);
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : random_next();

    @(posedge apb_clk);
    predict(apb_request_write, apb_request_address, apb_request_data, expected, mask, error);
    #1.0;
    apb_penable = 1;

    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready)
        break;
      waits++;
      if (waits > apb_request_waits)
        fail($sformatf("apb_pready low for %0d cycles of the access phase at 0x%03h", waits, apb_request_address));
    end
    if (apb_pslverr !== error)
      fail($sformatf("apb_pslverr %b for a %s at 0x%03h, expected %b",
                     apb_pslverr, apb_request_write ? "write" : "read", apb_request_address, error));
    if (!apb_request_write && ((apb_prdata ^ expected) & mask) != 0)
      fail($sformatf("read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", apb_prdata, apb_request_address, expected, mask));
    if (!apb_request_write)
      observe(apb_request_address, apb_prdata);
    apb_response = apb_prdata;

    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    if (scramble) begin
      apb_pwrite = random_next() % 2;
      apb_paddr = random_next();
      apb_pwdata = random_next();
    end
    apb_request = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int wait_limit);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_waits = wait_limit;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_response;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, int wait_limit = 0);
    logic [31:0] ignored;
    apb_access(1, address, data, ignored, wait_limit);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input int wait_limit = 0);
    apb_access(0, address, 0, data, wait_limit);
  endtask

  task automatic apb_check(logic [11:0] address);
    logic [31:0] ignored;
    apb_access(0, address, 0, ignored, 0);
  endtask

  // APB monitor

  always @(posedge apb_clk) begin : apb_monitor
    int expected;
    if (checks_on) begin
      if (!apb_rst_n) begin
        if ($realtime > apb_reset_asserted && (apb_pready || apb_irq))
          fail("apb_pready or apb_irq high during the APB reset");
      end else begin
        if (apb_pready && !(apb_psel && apb_penable))
          fail("apb_pready high outside an access phase");
        expected = irq_now();
        if (expected != 2 && apb_irq != expected[0])
          fail($sformatf("apb_irq is %b, expected %0d (DONE %0d, DONE_EN %b)", apb_irq, expected, done_state, irq_enable));
        if (expected == 2 && apb_irq && irq_enable && $realtime >= irq_settle && done_state == 2) begin
          done_state = 1;
          if (busy_state == 2)
            busy_state = 0;
        end
      end
    end
  end

  // stream checks on acceptance

  function automatic bit same_frame(int slot, string stream);
    if (slot >= started)
      fail({stream, " beat accepted with no frame started"});
    else if (slot != psum_slot)
      fail({stream, " beat of a frame accepted before the previous frame ended"});
    return slot < started;
  endfunction

  function automatic void feature_taken();
    int width;
    int pixels;
    int row;

    if (!same_frame(feat_slot, "feature"))
      return;
    width = width_of(feat_slot);
    pixels = pixels_of(feat_slot);
    row = feat_pos / width;
    if (row >= 5 && received(offs_slot, offs_pos, feat_slot, pixels) < width * (row - 4))
      fail($sformatf("feature row %0d accepted before output row %0d was complete", row, row - 5));
    last_progress = cycle;
    feat_pos++;
    if (feat_pos == pixels) begin
      feat_slot++;
      feat_pos = 0;
    end
  endfunction

  function automatic void offset_taken();
    int width;
    int pixels;
    int height;
    int row;
    int needed;

    if (!same_frame(offs_slot, "offset"))
      return;
    width = width_of(offs_slot);
    pixels = pixels_of(offs_slot);
    height = pixels / width;
    row = offs_pos / width;
    needed = width * ((row + 3 < height - 1 ? row + 3 : height - 1) + 1);
    if (received(feat_slot, feat_pos, offs_slot, pixels) < needed)
      fail($sformatf("offsets of output row %0d accepted before feature row %0d was complete", row, needed / width - 1));
    if (offs_pos - psum_pos / 4 >= OFFSET_LEAD)
      fail($sformatf("offset stream %0d pixels ahead of the partial sums", offs_pos - psum_pos / 4 + 1));
    last_progress = cycle;
    offs_pos++;
    if (offs_pos == pixels) begin
      offs_slot++;
      offs_pos = 0;
    end
  endfunction

  function automatic void weight_taken();
    int pixels;

    if (!same_frame(wgt_slot, "weight"))
      return;
    pixels = pixels_of(wgt_slot);
    if (wgt_pos >= 32 * (received(offs_slot, offs_pos, wgt_slot, pixels) + 1))
      fail($sformatf("weight beat %0d of pixel %0d accepted before the previous pixel's offsets", wgt_pos % 32, wgt_pos / 32));
    last_progress = cycle;
    wgt_pos++;
    if (wgt_pos == 32 * pixels) begin
      wgt_slot++;
      wgt_pos = 0;
    end
  endfunction

  function automatic void frame_finished();
    if (slot_reported[psum_slot]) begin
      busy_state = 2;
      busy_deadline = $realtime + DONE_LIMIT;
      if (done_state == 0) begin
        done_state = 2;
        done_deadline = $realtime + DONE_LIMIT;
      end
      done_count++;
    end
    end_cycle = cycle;
    psum_slot++;
    psum_pos = 0;
  endfunction

  function automatic void psum_taken();
    int frame = slot_frame[psum_slot];
    int width = frame_width[frame];
    int pixels = pixels_of(psum_slot);
    int pixel = psum_pos / 4;
    logic [127:0] expected = psum_mem[4 * frame_base[frame] + psum_pos];

    // beat k needs the weight beats of output group k
    if (received(offs_slot, offs_pos, psum_slot, pixels) <= pixel
        || received(wgt_slot, wgt_pos, psum_slot, 32 * pixels) < 32 * pixel + 8 * (psum_pos % 4 + 1))
      fail($sformatf("partial-sum beat %0d of pixel %0d before its offsets and weights", psum_pos % 4, pixel));
    if (psum_data !== expected)
      fail($sformatf("frame %0d pixel (%0d, %0d) beat %0d: psum_data 0x%032h, expected 0x%032h",
                     frame, pixel % width, pixel / width, psum_pos % 4, psum_data, expected));
    last_progress = cycle;
    psum_pos++;
    if (psum_pos % 4 == 0) begin
      if (pixel % width != 0) begin
        interval_sum += cycle - pixel_cycle;
        interval_count++;
      end
      pixel_cycle = cycle;
    end
    if (psum_pos == 4 * pixels)
      frame_finished();
  endfunction

  // sources

  function automatic bit offer(int slot, int pos, int limit, int rate);
    if (!core_rst_n || (limit >= 0 && pos >= limit))
      return 0;
    if (slot >= started && !(slot == started && pos == 0 && pending_frame >= 0))
      return 0;
    return chance(rate);
  endfunction

  function automatic int frame_at(int slot);
    return slot < started ? slot_frame[slot] : pending_frame;
  endfunction

  always @(posedge core_clk) begin : feature_source
    bit taken;
    taken = feat_valid && feat_ready;
    if (taken)
      feature_taken();
    feat_stalled = feat_valid && !feat_ready ? feat_stalled + 1 : 0;
    #0.1;
    if (!core_rst_n)
      feat_valid = 0;
    else if (!feat_valid || taken) begin
      feat_valid = offer(feat_slot, feat_pos, feat_limit, feat_rate);
      if (feat_valid)
        feat_data = feat_mem[frame_base[frame_at(feat_slot)] + feat_pos];
      else if (scramble)
        feat_data = {random_next(), random_next()};
    end
  end

  always @(posedge core_clk) begin : offset_source
    bit taken;
    taken = offs_valid && offs_ready;
    if (taken)
      offset_taken();
    #0.1;
    if (!core_rst_n)
      offs_valid = 0;
    else if (!offs_valid || taken) begin
      offs_valid = offer(offs_slot, offs_pos, offs_limit, offs_rate);
      if (offs_valid)
        offs_data = offs_mem[frame_base[frame_at(offs_slot)] + offs_pos];
      else if (scramble)
        for (int i = 0; i < 144; i += 16)
          offs_data[i +: 16] = random_next();
    end
  end

  always @(posedge core_clk) begin : weight_source
    bit taken;
    taken = wgt_valid && wgt_ready;
    if (taken)
      weight_taken();
    #0.1;
    if (!core_rst_n)
      wgt_valid = 0;
    else if (!wgt_valid || taken) begin
      wgt_valid = offer(wgt_slot, wgt_pos, wgt_limit, wgt_rate);
      if (wgt_valid)
        wgt_data = wgt_mem[32 * frame_at(wgt_slot) + wgt_pos % 32];
      else if (scramble)
        for (int i = 0; i < 288; i += 32)
          wgt_data[i +: 32] = random_next();
    end
  end

  // partial-sum sink

  logic [127:0] held_data = 0;
  bit held = 0;
  int held_epoch = 0;
  int reset_epoch = 0;

  always @(posedge core_clk) begin : psum_sink
    bit last;
    if (checks_on && core_rst_n) begin
      if (held && held_epoch == reset_epoch && (!psum_valid || psum_data !== held_data))
        fail("partial-sum beat changed or withdrawn before it was taken");
      if (psum_valid && psum_slot >= started)
        fail("psum_valid high with no partial sum due");
      else if (psum_valid && psum_ready)
        psum_taken();
    end
    held = psum_valid && !psum_ready && core_rst_n;
    held_data = psum_data;
    held_epoch = reset_epoch;
    #0.1;
    last = psum_slot < started && psum_pos == 4 * pixels_of(psum_slot) - 1;
    if (psum_hold || (psum_stall_last && last))
      psum_ready = 0;
    else
      psum_ready = chance(psum_rate);
  end

  // stream outputs outside a frame and in reset

  always @(posedge core_clk) begin : core_monitor
    bit quiet;
    bit any_ready;
    any_ready = feat_ready || offs_ready || wgt_ready;
    quiet = psum_slot == started && cycle > end_cycle + 1;
    if (checks_on) begin
      if (!core_rst_n && $realtime > core_reset_asserted && (any_ready || psum_valid))
        fail("stream ready or psum_valid high during the core reset");
      if (core_rst_n && quiet && (any_ready || psum_valid))
        fail($sformatf("stream handshake output high outside a frame (ready %b%b%b, psum_valid %b)",
                       feat_ready, offs_ready, wgt_ready, psum_valid));
      if (start_time >= 0.0) begin
        if (any_ready)
          start_time = -1.0;
        else if ($realtime - start_time > START_LIMIT)
          fail("no stream ready within the start latency");
      end
      if (!quiet && core_rst_n && cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no beat transferred for %0d cycles", STALL_LIMIT));
    end
    if (any_ready)
      core_took_start = 1;
    if (quiet || !core_rst_n)
      last_progress = cycle;
  end

  // resets

  // A core reset is asserted away from the clock edges. It can wait for a
  // cycle in which one stream output is high (select 1 feat_ready, 2 offs_ready,
  // 3 wgt_ready, 4 psum_valid), so that its forcing low is seen. After it the
  // sources may offer the first beats of a frame that is not started yet.

  function automatic bit output_high(int select);
    case (select)
      1: return feat_ready;
      2: return offs_ready;
      3: return wgt_ready;
      4: return psum_valid;
      default: return 1;
    endcase
  endfunction

  task automatic core_reset_assert(int select = 0, int pending = -1);
    int tries = 0;
    do begin
      @(negedge core_clk);
      tries++;
    end while (!output_high(select) && tries < 2000);
    #(0.05 + 0.01 * between(0, 30));
    core_rst_n = 0;
    core_reset_asserted = $realtime;
    reset_epoch++;
    feat_valid = 0;
    offs_valid = 0;
    wgt_valid = 0;
    feat_slot = started;
    feat_pos = 0;
    offs_slot = started;
    offs_pos = 0;
    wgt_slot = started;
    wgt_pos = 0;
    psum_slot = started;
    psum_pos = 0;
    pending_frame = pending;
    start_time = -1.0;
    if (done_now(0.0) == 2)
      fail("bench error: core reset while a frame done is in flight");
    if (busy_state == 1) begin
      busy_state = 2;
      busy_deadline = $realtime + CORE_RESET_LIMIT;
    end
    #0.01;
    if (checks_on && (feat_ready || offs_ready || wgt_ready || psum_valid))
      fail("stream ready or psum_valid not forced low at once by core_rst_n");
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_reset_released = $realtime;
  endtask

  task automatic core_reset_pulse(real width, int select = 0, int pending = -1);
    core_reset_assert(select, pending);
    #(width - 0.01);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    @(negedge apb_clk);
    #(0.1 * between(1, 20));
    apb_reset_now();
  endtask

  task automatic apb_reset_now();
    apb_rst_n = 0;
    apb_reset_asserted = $realtime;
    for (int slot = 0; slot < started; slot++)
      slot_reported[slot] = 0;
    size_shadow = 0;
    irq_enable = 0;
    busy_state = 0;
    done_state = 0;
    irq_settle = 0.0;
    start_time = -1.0;
    #0.01;
    if (checks_on && (apb_pready || apb_irq))
      fail("apb_pready or apb_irq not forced low at once by apb_rst_n");
  endtask

  task automatic apb_reset_release();
    apb_rst_n = 1;
  endtask

  // The release is synchronized at the first two apb_clk edges after it, so
  // a read held across it (pending) or started in the next cycle is first
  // seen at the third edge and ends with apb_pready sampled at the fourth.

  task automatic apb_reset_release_at(real phase, bit pending);
    string transfer = "read started after it";
    if (pending)
      transfer = "read held across it";
    apb_request_write = 0;
    apb_request_address = IRQ_ENABLE;
    apb_request_data = 0;
    apb_request_waits = pending ? 4 : 1;
    if (pending) begin
      apb_request = 1;
      wait (apb_penable);
    end

    @(posedge apb_clk);
    #(phase);
    apb_reset_release();
    apb_request = 1;

    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge apb_clk);
      #0.1;
      if (apb_pready != (edge_count == 3))
        fail($sformatf("apb_pready is %b after apb_clk edge %0d from an APB reset released %0.1f ns after an edge (%s)",
                       apb_pready, edge_count, phase, transfer));
    end
    wait (!apb_request);
  endtask

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic wait_partial_sums(int beats);
    longint limit = cycle + 400 * beats + 4000;
    while (psum_slot < started && psum_pos < beats) begin
      @(posedge core_clk);
      if (cycle > limit)
        fail($sformatf("partial-sum beat %0d did not arrive", beats));
    end
  endtask

  task automatic wait_frames();
    longint limit = cycle + 4000;
    for (int slot = psum_slot; slot < started; slot++)
      limit += 200 * pixels_of(slot);
    while (psum_slot < started) begin
      @(posedge core_clk);
      if (cycle > limit)
        fail("frame did not complete");
    end
  endtask

  // STATUS polled until BUSY has settled at 0

  task automatic wait_idle();
    int polls = 0;
    do begin
      apb_check(STATUS);
      polls++;
      if (polls > 20)
        fail("BUSY did not clear");
    end while (busy_now() != 0);
  endtask

  task automatic start(int frame, bit check_busy = 0);
    logic [31:0] status;
    apb_write(SIZE, size_mem[frame]);
    next_frame = frame;
    apb_write(CTRL, 32'h1);
    if (check_busy) begin
      apb_read(STATUS, status);
      if (!status[0])
        fail("STATUS.BUSY reads 0 in the transfer after the start write");
    end
  endtask

  task automatic finish_frame(bit clear);
    wait_frames();
    wait_idle();
    apb_check(IRQ_STATUS);
    if (clear)
      apb_write(IRQ_STATUS, 32'h1);
  endtask

  task automatic run_frame(int frame);
    start(frame);
    finish_frame(1);
  endtask

  task automatic rates(int feature, int offset, int weight, int psum);
    feat_rate = feature;
    offs_rate = offset;
    wgt_rate = weight;
    psum_rate = psum;
  endtask

  task automatic random_rates();
    rates(between(30, 100), between(30, 100), between(50, 100), between(20, 100));
  endtask

  // register reads and refused writes while the current frame runs

  task automatic random_traffic();
    logic [31:0] ignored;
    int remaining;
    while (psum_slot < started) begin
      remaining = 4 * pixels_of(psum_slot) - psum_pos;
      case (random_next() % 10)
        0: apb_check(STATUS);
        1: apb_check(IRQ_STATUS);
        2: apb_check(SIZE);
        3: apb_check(IRQ_ENABLE);
        4: apb_check(CTRL);
        5: if (remaining > 24 && psum_slot == started - 1) apb_write(SIZE, random_next());
        6: if (remaining > 24 && psum_slot == started - 1) apb_write(CTRL, random_next());
        7: if (remaining > 24) apb_write(IRQ_ENABLE, random_next());
        8: apb_read(12'h014 + 12'(4 * between(0, 1018)), ignored);
        default: begin
          psum_hold = 1;
          core_cycles(between(1, 120));
          psum_hold = 0;
        end
      endcase
      apb_cycles(between(0, 24));
    end
    apb_write(IRQ_ENABLE, 32'h1);
  endtask

  // tests

  task automatic test_workload();
    load_cases("workload");
    apb_write(IRQ_ENABLE, 32'h1);
    start(0);
    wait_partial_sums(4);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    finish_frame(1);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    if (interval_count == 0)
      fail("no pixel intervals measured");
    $display("FIGURE cycles_per_pixel %0.2f", real'(interval_sum) / interval_count);
    if (interval_sum > 32 * interval_count)
      fail($sformatf("%0.2f cycles per pixel, more than 32", real'(interval_sum) / interval_count));
  endtask

  task automatic test_idle();
    load_cases("workload");
    apb_write(SIZE, size_mem[0]);
    apb_write(IRQ_ENABLE, 32'h1);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    core_cycles(3000);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    apb_check(STATUS);
    apb_check(IRQ_STATUS);
  endtask

  // A frame is started, but every input stream stays empty, so the core waits
  // with its readies high for as long as the idle test runs. A core reset then
  // aborts the frame, which clears BUSY without DONE.

  task automatic test_idle_started();
    load_cases("workload");
    apb_write(IRQ_ENABLE, 32'h1);
    feat_limit = 0;
    offs_limit = 0;
    wgt_limit = 0;
    start(0, 1);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    repeat (3000) begin
      @(posedge core_clk);
      if (psum_valid)
        fail("psum_valid high in a frame without input");
    end
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    if (!core_took_start)
      fail("no stream ready after the start");
    apb_check(STATUS);
    apb_check(IRQ_STATUS);

    core_reset_pulse(10.0);
    feat_limit = -1;
    offs_limit = -1;
    wgt_limit = -1;
    wait_idle();
    apb_check(IRQ_STATUS);
  endtask

  task automatic test_random(int seed);
    load_cases($sformatf("random%0d", (seed - 1) % 3 + 1));
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);
    for (int frame = 0; frame < frame_count; frame++) begin
      random_rates();
      start(frame);
      random_traffic();
      finish_frame(chance(70));
      apb_cycles(between(0, 10));
    end
  endtask

  task automatic test_edges();
    load_cases("edges");
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);
    for (int frame = 0; frame < frame_count; frame++) begin
      int width = frame_width[frame];
      int height = frame_height[frame];
      if (frame % 2)
        rates(70, 80, 90, 60);
      else
        rates(100, 100, 100, 100);

      // last feature row held back, which output rows from H - 4 need
      if (height == 4 || height == 5) begin
        feat_limit = width * (height - 1);
        start(frame);
        while (feat_slot < started && feat_pos < feat_limit)
          @(posedge core_clk);
        core_cycles(300);
        if (received(offs_slot, offs_pos, started - 1, width * height) > width * (height - 4))
          fail("offsets accepted beyond output row H - 4 before the last feature row");
        feat_limit = -1;
      end else
        start(frame);
      finish_frame(1);
    end
  endtask

  task automatic test_frames();
    logic [31:0] data;
    load_cases("frames");
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);

    // refused writes in mid-frame change nothing
    start(0, 1);
    wait_partial_sums(4 * 20);
    psum_hold = 1;
    apb_write(SIZE, size_mem[1]);
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    apb_read(SIZE, data);
    if (data != size_mem[0])
      fail("SIZE changed by a refused write");
    apb_write(IRQ_STATUS, 32'h1);
    apb_write(IRQ_ENABLE, 32'h1);
    apb_check(STATUS);
    psum_hold = 0;
    finish_frame(1);

    // back-to-back frames of other sizes, the second held off in mid-frame
    start(1, 1);
    finish_frame(0);
    start(2, 1);
    wait_partial_sums(4 * 14);
    psum_hold = 1;
    core_cycles(1500);
    psum_hold = 0;
    finish_frame(1);

    // last beat stalled, the frame ends only when it is taken
    psum_stall_last = 1;
    start(3);
    while (!(psum_valid && psum_pos == 4 * pixels_of(started - 1) - 1))
      @(posedge core_clk);
    repeat (10) begin
      core_cycles(30);
      apb_check(STATUS);
    end
    psum_stall_last = 0;
    finish_frame(1);

    for (int frame = 4; frame < frame_count; frame++) begin
      random_rates();
      start(frame);
      random_traffic();
      finish_frame(1);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    load_cases("core_reset");
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);

    // idle after two frames with DONE left set, and beats offered from the
    // first cycle after the reset, which must wait for a start
    run_frame(0);
    start(1);
    finish_frame(0);
    apb_cycles(3);
    core_reset_assert(0, 2);
    #13.1;
    core_reset_release();
    core_cycles(300);
    wait_idle();
    apb_check(IRQ_STATUS);
    apb_write(IRQ_STATUS, 32'h1);
    run_frame(2);

    // idle after three frames
    core_reset_pulse(5.3, 0, 3);
    core_cycles(100);
    wait_idle();
    apb_check(IRQ_STATUS);

    // mid-frame after three frames
    random_rates();
    start(3);
    wait_partial_sums(4 * 9);
    core_reset_pulse(17.3, 1, 4);
    core_cycles(200);
    wait_idle();
    apb_check(IRQ_STATUS);
    rates(100, 100, 100, 100);
    run_frame(4);

    // mid-frame after four frames
    start(5);
    wait_partial_sums(4 * 5);
    core_reset_pulse(9.7, 3, 5);
    wait_idle();
    apb_check(IRQ_STATUS);
    run_frame(5);

    // after the core took the start, before any beat
    feat_limit = 0;
    offs_limit = 0;
    wgt_limit = 0;
    start(6);
    while (!core_took_start)
      @(posedge core_clk);
    core_cycles(20);
    core_reset_pulse(6.1, 1, 6);
    feat_limit = -1;
    offs_limit = -1;
    wgt_limit = -1;
    wait_idle();
    run_frame(6);

    // a pulse of 1 ns is still seen by the APB side
    random_rates();
    start(7);
    wait_partial_sums(4 * 7);
    psum_hold = 1;
    core_reset_pulse(1.0, 4);
    psum_hold = 0;
    wait_idle();
    apb_check(IRQ_STATUS);
    rates(100, 100, 100, 100);

    // start written while the APB side sees the core in reset
    core_reset_assert();
    #(CORE_RESET_LIMIT + 3.3);
    wait_idle();
    start(8);
    apb_read(STATUS, data);
    if (data[1:0] != 2'b11)
      fail("STATUS is not BUSY and CORE_RESET after a start during the core reset");
    apb_cycles(8);
    core_reset_release();
    finish_frame(0);

    // DONE set before a mid-frame core reset stays set
    start(9);
    wait_partial_sums(4 * 6);
    core_reset_pulse(11.9, 2, 10);
    wait_idle();
    apb_check(IRQ_STATUS);
    apb_write(IRQ_STATUS, 32'h1);
    run_frame(10);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    load_cases("apb_reset");
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);

    // idle with DONE and apb_irq set, then a read in the first cycle after
    run_frame(0);
    start(1);
    finish_frame(0);
    apb_reset_assert();
    #12.6;
    apb_reset_release();
    apb_read(SIZE, data, 4);
    apb_check(STATUS);
    apb_check(IRQ_STATUS);
    apb_check(IRQ_ENABLE);

    // mid-frame, the frame completes and its done is never reported
    apb_write(IRQ_ENABLE, 32'h1);
    random_rates();
    start(2);
    wait_partial_sums(4 * 12);
    apb_reset_assert();
    #11.3;
    apb_reset_release();
    apb_write(IRQ_ENABLE, 32'h1, 4);
    while (psum_slot < started) begin
      apb_check(STATUS);
      apb_check(IRQ_STATUS);
      apb_cycles(between(0, 12));
    end
    core_cycles(300);
    apb_check(STATUS);
    apb_check(IRQ_STATUS);
    rates(100, 100, 100, 100);
    run_frame(3);

    // mid-frame, then a start at once, and only the new frame's done counts
    start(4);
    wait_partial_sums(4 * 10);
    apb_reset_assert();
    #7.4;
    apb_reset_release();
    apb_write(SIZE, size_mem[5], 4);
    apb_write(IRQ_ENABLE, 32'h1);
    next_frame = 5;
    apb_write(CTRL, 32'h1);
    apb_check(STATUS);
    while (psum_slot < started - 1) begin
      apb_check(STATUS);
      apb_check(IRQ_STATUS);
    end
    repeat (20) begin
      apb_check(STATUS);
      apb_check(IRQ_STATUS);
      apb_cycles(5);
    end
    finish_frame(1);
  endtask

  task automatic test_apb_release();
    real phases [4] = '{0.6, 1.8, 3.2, 4.4};
    apb_write(IRQ_ENABLE, 32'h1);

    // released in the high and the low phase of apb_clk
    foreach (phases[i]) begin
      for (int pending = 0; pending <= 1; pending++) begin
        apb_reset_assert();
        apb_reset_release_at(phases[i], pending[0]);
        apb_check(IRQ_STATUS);
        apb_cycles(between(0, 3));
      end
    end

    // the same with a frame running
    start(5);
    wait_partial_sums(8);
    apb_reset_assert();
    apb_reset_release_at(1.2, 1);
    wait_frames();
    apb_check(STATUS);
    apb_check(IRQ_STATUS);
  endtask

  // The done handshake is in flight for a few apb_clk cycles after the last
  // partial-sum beat. An APB reset in that window must withdraw it, whatever
  // its width, and the next frame must report its done as usual.

  task automatic test_done_reset();
    real delays [12] = '{0.2, 1.5, 2.8, 4.1, 5.4, 6.7, 8.0, 9.3, 10.6, 11.9, 13.2, 14.5};
    real widths [6] = '{0.3, 0.9, 1.7, 3.1, 7.5, 42.0};
    rates(100, 100, 100, 100);
    apb_write(IRQ_ENABLE, 32'h1);
    foreach (delays[i]) begin
      foreach (widths[j]) begin
        start(5);
        wait (psum_slot == started);
        #(delays[i]);
        apb_reset_now();
        #(widths[j] - 0.01);
        apb_reset_release();

        apb_write(IRQ_ENABLE, 32'h1, 4);
        repeat (3) begin
          apb_check(IRQ_STATUS);
          apb_check(STATUS);
        end
        run_frame(5);
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [14] = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h040, 12'h080,
                                   12'h100, 12'h200, 12'h400, 12'h800, 12'h808, 12'hffc, 12'h017};
    load_cases("registers");
    scramble = 1;

    // reset values, then every writable bit
    for (int address = 0; address <= 16; address += 4)
      apb_check(12'(address));
    apb_write(SIZE, 32'hffff_ffff);
    apb_check(SIZE);
    apb_write(SIZE, 32'h1234_5678);
    apb_check(SIZE);
    apb_write(12'h00b, 32'h0ab0_00cd);
    apb_check(12'h00a);
    apb_write(STATUS, 32'hffff_ffff);
    apb_check(STATUS);
    apb_write(IRQ_ENABLE, 32'hffff_ffff);
    apb_check(IRQ_ENABLE);
    apb_write(IRQ_ENABLE, 32'hffff_fffe);
    apb_check(IRQ_ENABLE);
    apb_write(IRQ_STATUS, 32'hffff_ffff);
    apb_check(IRQ_STATUS);

    // CTRL without START starts nothing
    apb_write(CTRL, 32'hffff_fffe);
    apb_check(CTRL);
    core_cycles(100);
    apb_check(STATUS);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hffff_ffff);
      apb_check(unmapped[i]);
    end
    for (int address = 0; address <= 16; address += 4)
      apb_check(12'(address));

    // DONE without DONE_EN, then enable, RW1C
    run_frame(0);
    start(1);
    finish_frame(0);
    apb_check(IRQ_STATUS);
    apb_write(IRQ_ENABLE, 32'h1);
    apb_cycles(4);
    apb_write(IRQ_STATUS, 32'h0);
    apb_write(IRQ_STATUS, 32'hffff_fffe);
    apb_check(IRQ_STATUS);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_cycles(4);
    apb_write(IRQ_ENABLE, 32'h1);
    apb_cycles(4);
    apb_write(IRQ_STATUS, 32'h1);
    apb_check(IRQ_STATUS);

    // writes while BUSY
    rates(60, 60, 100, 50);
    start(2, 1);
    psum_hold = 1;
    apb_write(SIZE, 32'h0);
    apb_check(SIZE);
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    apb_check(CTRL);
    apb_write(STATUS, 32'h0);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(IRQ_STATUS, 32'h1);
    apb_write(12'h020, 32'h1);
    apb_check(12'h800);
    apb_write(IRQ_ENABLE, 32'h1);
    apb_check(STATUS);
    psum_hold = 0;
    finish_frame(0);
    apb_check(STATUS);
    apb_write(IRQ_STATUS, 32'h1);
    apb_check(IRQ_STATUS);
  endtask

  task automatic test_skew();
    load_cases("skew");
    scramble = 1;
    apb_write(IRQ_ENABLE, 32'h1);

    // features as far ahead as they are accepted, offsets late
    offs_limit = 0;
    wgt_limit = 0;
    start(0);
    while (feat_stalled < 64 || feat_pos == 0)
      @(posedge core_clk);
    if (feat_pos != 5 * frame_width[0])
      fail($sformatf("%0d feature beats accepted ahead of the offsets, expected five rows (%0d)", feat_pos, 5 * frame_width[0]));
    offs_limit = -1;
    wgt_limit = -1;
    finish_frame(1);

    // offsets ahead, features a row at a time, each row letting one more
    // output row start
    start(1);
    for (int row = 0; row < frame_height[1]; row++) begin
      feat_limit = frame_width[1] * (row + 1);
      while (feat_slot < started && feat_pos < feat_limit)
        @(posedge core_clk);
      core_cycles(600);
      if (row >= 3 && received(offs_slot, offs_pos, started - 1, frame_width[1] * frame_height[1]) < frame_width[1] * (row - 2))
        fail($sformatf("output row %0d not started 600 cycles after feature row %0d", row - 3, row));
    end
    feat_limit = -1;
    finish_frame(1);

    // a whole frame of features before any offset, within the bound
    offs_limit = 0;
    wgt_limit = 0;
    start(2);
    core_cycles(1000);
    if (feat_slot < started)
      fail("a frame of five feature rows was not accepted ahead of its offsets");
    offs_limit = -1;
    wgt_limit = -1;
    finish_frame(1);

    // offsets ahead of a slow feature stream
    rates(5, 100, 100, 100);
    start(3);
    finish_frame(1);
  endtask

  // run

  bit go = 0;
  int seed = 1;

  task automatic conclude();
    wait_idle();
    if (psum_slot != started)
      fail("frames left open");
    if (!failed) begin
      $display("frames %0d, done reported %0d", started, done_count);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    if (!(test inside {"workload", "idle", "idle_started", "random", "edges", "frames", "core_reset", "apb_reset", "registers", "skew"}))
      fail("unknown test");

    fork
      begin
        #200_000.0;
        fail("watchdog");
      end
    join_none

    // both resets asserted after time zero, so that the asynchronous clears
    // see an edge
    core_reset_assert();
    apb_reset_assert();
    #4.0;
    checks_on = 1;
    #20.0;
    core_reset_release();
    #3.6;
    apb_reset_release();
    apb_cycles(3);
    go = 1;
  end

  // one process for each test keeps every compiled unit small

  initial begin
    wait (go);
    if (test == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "idle") begin
      test_idle();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "idle_started") begin
      test_idle_started();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "random") begin
      test_random(seed);
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "edges") begin
      test_edges();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "frames") begin
      test_frames();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "core_reset") begin
      test_core_reset();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "apb_reset") begin
      test_apb_reset();
      test_apb_release();
      test_done_reset();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "registers") begin
      test_registers();
      conclude();
    end
  end

  initial begin
    wait (go);
    if (test == "skew") begin
      test_skew();
      conclude();
    end
  end

endmodule
