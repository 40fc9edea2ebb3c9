Interface
=========

The engine takes a feature map, per-pixel sampling offsets and weights as three valid/ready streams, and returns the partial sums of a 3x3 deformable convolution as a fourth. It is configured and started over APB. The stream ports are timed by ``core_clk`` and the APB port by ``apb_clk``, which are asynchronous to each other. This document gives everything that is visible at the ports and registers in revision 1.3 (see Revisions), and is the reference for the testbench and the reference model.

Ports
-----

``COLUMNS`` is the number of MAC columns (4 in this implementation).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - stream and datapath clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - register clock, 5 ns
   * - ``apb_rst_n``
     - in
     - 1
     -
     - south
     - register reset, active low, asserted asynchronously
   * - ``feat_valid``, ``feat_data``
     - in
     - 1, 64
     - ``core_clk``
     - west
     - feature stream
   * - ``feat_ready``
     - out
     - 1
     - ``core_clk``
     - west
     -
   * - ``offs_valid``, ``offs_data``
     - in
     - 1, 144
     - ``core_clk``
     - west
     - offset stream
   * - ``offs_ready``
     - out
     - 1
     - ``core_clk``
     - west
     -
   * - ``wgt_valid``, ``wgt_data``
     - in
     - 1, 72 x ``COLUMNS``
     - ``core_clk``
     - north
     - weight stream
   * - ``wgt_ready``
     - out
     - 1
     - ``core_clk``
     - north
     -
   * - ``psum_valid``, ``psum_data``
     - out
     - 1, 128
     - ``core_clk``
     - east
     - partial-sum stream
   * - ``psum_ready``
     - in
     - 1
     - ``core_clk``
     - east
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - south
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``apb_clk``
     - south
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_clk``
     - south
     - APB response
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - south
     - frame-done and abort interrupt, active high, level
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - both
     - south
     - scan shift enable and chain inputs, held at 0 in functional mode
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs, low while ``scan_en`` is 0

Every output comes from a flip-flop. The ready and valid outputs of the streams are also forced low while ``core_rst_n`` is asserted, and ``apb_pready`` and ``apb_irq`` while ``apb_rst_n`` is asserted, without waiting for a clock edge.

Streams
-------

A beat is transferred in a ``core_clk`` cycle in which both valid and ready are high at the rising edge. A source must hold valid and data stable until the beat is transferred. The block may hold ready low for any number of cycles, and ready does not depend on valid in the same cycle. ``psum_ready`` may be held low for any number of cycles, and a partial-sum beat then stays on ``psum_data`` until it is transferred.

Beats are accepted only while a frame is running (see `Frames`_). Outside a frame ``feat_ready``, ``offs_ready`` and ``wgt_ready`` are low and ``psum_valid`` is low.

Beat formats
~~~~~~~~~~~~

Values are signed two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats per frame
     - Beat contents
   * - feature
     - W x H
     - one pixel in raster order (row 0 first, column 0 first), channel k (0 to 7) in bits [8k+7:8k], INT8
   * - offset
     - W x H
     - one output pixel in raster order. Tap t = 3i + j (kernel row i and column j, 0 to 2) has dy in bits [16t+7:16t] and dx in bits [16t+15:16t+8], each INT8 with 4 fraction bits
   * - weight
     - 8 x ceil(16 / ``COLUMNS``) x W x H
     - 8 x ceil(16 / ``COLUMNS``) beats for every output pixel, in the pixel's order. Beat s = 8g + c (output group g from 0 to ceil(16 / ``COLUMNS``) - 1, input channel c from 0 to 7) holds, for column m, the nine taps of W[``COLUMNS`` g + m][c] in bits [72m+71:72m], tap t in bits [72m+8t+7:72m+8t], INT8. A column past output channel 15 is ignored. Each pixel is computed with its own beats
   * - partial sum
     - 4 x W x H
     - four beats for every output pixel, in the pixel's order, beat k (0 to 3) holding output channels 4k to 4k+3. Lane n (0 to 3) in bits [32n+31:32n] is an INT32

Arithmetic
~~~~~~~~~~

For output pixel (x, y) the offsets of tap t are saturated to the range [-32, 31], that is [-2, +2) pixels. The integer part of an offset d is floor(d/16), from -2 to 1, and the fraction is d - 16 floor(d/16), from 0 to 15. With dy split into (iy, fy) and dx into (ix, fx), the tap reads four neighbours of channel c from the feature map F:

.. code-block:: text

   row    = y + i - 1 + iy
   column = x + j - 1 + ix
   a = F[c][row][column]        b = F[c][row][column + 1]
   p = F[c][row + 1][column]    q = F[c][row + 1][column + 1]

A neighbour outside the image (a row outside 0 to H-1 or a column outside 0 to W-1) reads 0. The sample is

.. code-block:: text

   lerp(u, v, f) = u + ((f * (v - u) + 8) >>> 4)
   top    = lerp(a, b, fx)
   bottom = lerp(p, q, fx)
   S[c][t] = lerp(top, bottom, fy)

where ``>>>`` is an arithmetic shift right. Every lerp result lies between its two operands, so it is an INT8 and needs no saturation. Lane n of partial-sum beat k of pixel (x, y) is

.. code-block:: text

   sum over c = 0..7 and t = 0..8 of W[4k+n][c][t] * S[c][t]

taken modulo 2^32 as a signed INT32. With INT8 operands the sum never exceeds 22 bits, so the wrap is never reached in practice, but the result is defined that way.

Throughput
~~~~~~~~~~

Inside a row, with every stream ready and ``psum_ready`` high, the block produces one output pixel every 8 x ceil(16 / ``COLUMNS``) ``core_clk`` cycles, 32 with four columns. The first pixel of a row takes longer, because the window is cleared and preloaded with four columns.

Ordering between the feature and offset streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two west streams are consumed at different rates and must be driven independently. Their only coupling is:

- Output row y is started once feature row min(y + 3, H - 1) has been received completely. Offset beats of row y are not accepted before that.
- Feature row r is accepted only once output row r - 5 has been completed by the window, that is once output row r - 4 has started. The feature stream can therefore lead the output by at most four rows plus the row being filled.

A source that sends a whole frame of one stream before starting the other deadlocks as soon as W x H is larger than these bounds allow. The weight stream is consumed in step with the offsets, and the weight beats of a pixel are accepted only in a cycle after that pixel's offset beat has been accepted. A weight source therefore never runs ahead of the offset source, and no weight beat of a frame is taken before the frame's offsets start. The partial-sum beats of a pixel leave in order. Once ``psum_ready`` is held low, at most four more offset beats and 25 more weight beats are accepted with four columns, and the feature stream never beyond the bound above. With three columns the limit is 57 weight beats and with five 41, and with either a fifth offset beat is accepted when ``psum_ready`` falls before the frame's first offset beat.

APB port
--------

The port follows APB (AMBA 3) with 32-bit data. Address bits [1:0] are ignored. Every transfer takes one wait state-free access phase: ``apb_pready`` is high in the cycle after the block first sees ``apb_psel`` high, which is the access phase of an ordinary transfer. A write takes effect, and ``apb_prdata`` and ``apb_pslverr`` are decided, at the rising edge at the end of the setup phase. While ``apb_rst_n`` is asserted, or during the two ``apb_clk`` cycles in which its release is synchronized, ``apb_pready`` stays low and the transfer is extended with wait states until the block leaves reset. A transfer in progress when ``apb_rst_n`` is asserted is decided again, against the reset registers, when the block leaves reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 START: writing 1 requests one frame. Reads as 0
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 BUSY: a frame is requested or running. Bit 1 CORE_RESET: the APB side holds a core reset that it has not yet acknowledged
   * - 0x008
     - SIZE
     - RW
     - 0
     - bits [7:0] WIDTH_M1 (W - 1), bits [27:16] HEIGHT_M1 (H - 1)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DONE: set when a frame ends. Bit 1 ABORT: set when the APB side first sees a core reset while BUSY is 1. Each bit is cleared by writing 1 to it
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 DONE_EN, bit 1 ABORT_EN

Bits without a field read 0, and writes to them are ignored.

``apb_irq`` is high while IRQ_STATUS.DONE and IRQ_ENABLE.DONE_EN are both set, or IRQ_STATUS.ABORT and IRQ_ENABLE.ABORT_EN are both set. It follows a change of these bits one ``apb_clk`` cycle later. When a status bit is set in the same cycle as a write of 1 to it, the bit is set and the write has no effect on it. Writes to STATUS and to the read-only bits of the other registers are ignored without an error. A read or write of any other address returns 0 with ``apb_pslverr`` high and changes nothing.

A write to CTRL or SIZE while STATUS.BUSY is 1 is refused: ``apb_pslverr`` is high and nothing changes, including a CTRL write with START at 0. IRQ_STATUS and IRQ_ENABLE can be written at any time.

Frames
------

Software writes SIZE, then CTRL with START set. In the same write BUSY becomes 1, so a STATUS read in the next transfer returns BUSY = 1. The request crosses to ``core_clk`` as a four-phase handshake. When the core takes it, it copies into its own registers the value that SIZE held at the start write, and starts the frame. The APB side keeps that value for the core until the next start write, and an APB reset does not clear it. A later SIZE write cannot reach a running frame because it is refused while BUSY is 1.

A frame ends in the ``core_clk`` cycle in which its last partial-sum beat is transferred (``psum_valid`` and ``psum_ready`` both high). Frame done crosses back to ``apb_clk`` as a second four-phase handshake. When the APB side sees it, BUSY is cleared and IRQ_STATUS.DONE is set in the same cycle. A new start may be written as soon as BUSY reads 0. From the ``apb_clk`` edge that decides the start write to the first ready on the streams takes at most one ``apb_clk`` cycle plus five ``core_clk`` cycles, and from the ``core_clk`` edge of the last partial-sum beat to the edge after which BUSY reads 0 at most one ``core_clk`` cycle plus four ``apb_clk`` cycles. These bounds, and those under Resets, count one extra cycle for every synchronizer that may resolve one edge late. The layout may add one cycle of the receiving clock to each, because it bounds every path into a synchronizer only to one ``core_clk`` period.

Every stream carries exactly the beats of one frame between the start and the end of that frame. The streams carry no frame marker, so a source must not send beats of a frame that has not been started.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock, two cycles after the pin is released. A pulse on either reset pin must last at least 1.3 ns (see `Minimum reset pulse`_), both clocks must run while it is asserted, and the ``apb_clk`` period must be at least four ``core_clk`` periods. The core sees an APB reset through a synchronizer on ``core_clk``.

The APB side learns of a core reset from the core itself. The core keeps a reset token, which a core reset sets to differ from the acknowledgement that the APB side returns, and the token and the acknowledgement each cross through a synchronizer. The APB side sees the core reset in the first ``apb_clk`` cycle in which the synchronized token differs from its acknowledgement. It acknowledges the reset by copying the token, at the earliest one cycle later and not before a synchronizer of its own on ``core_rst_n`` shows the pin released. The core takes no start request after a reset until the acknowledgement has reached it, so a request that the APB side cancels for a core reset is never taken. STATUS.CORE_RESET reads 1 from the cycle in which the APB side sees the core reset, after the second, third or fourth ``apb_clk`` edge after ``core_rst_n`` falls, until the acknowledgement, at the fifth or sixth ``apb_clk`` edge after it rises.

A second core reset that begins less than two ``apb_clk`` cycles before the edge at which the APB side acknowledges the first does not hold that acknowledgement off, and one that begins more than three cycles before it always does. If the second reset does not hold it off and its pin is released at least one ``core_clk`` cycle before that edge, it ends before the acknowledgement reaches the core and leaves the token as the first reset set it. The two are then seen as one reset: STATUS.CORE_RESET does not read 1 again, and a start held from the first reset runs. If its pin is released two or more ``core_clk`` cycles after that edge, the core loads the token again, and the APB side sees the second reset and acknowledges it as well. Between these points either can happen. The core was waiting for the acknowledgement during the second reset, so it held no request and no frame that the second reset could lose.

Every start written while BUSY is 0 ends in exactly one of two ways, for every reset pulse of at least the minimum width and at any phase against the write and both clocks. Either the frame runs and DONE is set, or ABORT is set. When ABORT is set for a request that the core had not taken, no stream ready rises for it and no partial sum leaves for it. BUSY reads 1 from the write until DONE or ABORT is set, and never reads 0 while a frame runs. An APB reset ends a start differently (see `APB reset alone`_).

Core reset alone
~~~~~~~~~~~~~~~~

Asserting ``core_rst_n`` forces ``feat_ready``, ``offs_ready``, ``wgt_ready`` and ``psum_valid`` low at once. The running frame is aborted, and the skid buffers, the pipeline and both queues are emptied. Beats already accepted are lost and no further partial sums of that frame appear. The four stream partners in the cluster share ``core_rst_n``, so every stream restarts at a frame boundary.

The APB registers SIZE, IRQ_STATUS and IRQ_ENABLE keep their values. When the APB side sees the core reset, it clears BUSY and cancels a start request that the core has not yet taken, without setting IRQ_STATUS.DONE. A frame-done handshake that the APB side has already received is kept.

If BUSY is 1 in the ``apb_clk`` cycle in which the APB side first sees the core reset, IRQ_STATUS.ABORT is set at the end of that cycle, at the same edge that clears BUSY. A request or frame that is cancelled this way therefore always ends with an interrupt when ABORT_EN is set. ABORT is not set when BUSY is 0 in that cycle, which covers an idle block and a frame whose done the APB side has already received. A core reset that stays asserted sets ABORT once, so a clearing write during the reset leaves it clear. If a frame done and the core reset reach the APB side in the same cycle, the reset wins: BUSY is cleared, ABORT is set and DONE is not. Note that a frame whose last partial-sum beat has been transferred, but whose done has not yet reached the APB side, also ends with ABORT and without DONE, although all its partial sums were delivered.

A start written while STATUS.CORE_RESET is 1 is accepted as usual (BUSY becomes 1) and is held until the APB side has acknowledged the reset. It is sent to the core once STATUS.CORE_RESET has read 0 for one cycle, and runs normally, and ABORT is not set for it. This includes a start written in the cycle in which the APB side sees the reset while BUSY is 0. Only requests written before that cycle are cancelled. These include one written after ``core_rst_n`` was asserted but while STATUS.CORE_RESET still read 0, and one written just before or during a pulse that has already ended when the request would reach the core.

After ``core_rst_n`` is released the stream ready outputs stay low until a frame is started. A valid beat offered in the first cycle after the release is therefore simply held by its source.

APB reset alone
~~~~~~~~~~~~~~~

Asserting ``apb_rst_n`` forces ``apb_pready`` and ``apb_irq`` low at once and returns every register to its reset value, so BUSY, IRQ_STATUS.DONE, IRQ_STATUS.ABORT and both enables read 0 and SIZE selects a 1 x 1 frame. The core finishes the frame that it is running, but that frame's done is not reported: no interrupt is raised for it, and a done handshake in flight when the core sees the APB reset is withdrawn.

If the core is still in reset when the APB reset ends, the APB side sees the core reset again with BUSY at 0, so ABORT is not set. A start written after the APB reset is accepted (BUSY becomes 1). If the core is still finishing the earlier frame, the new request waits until that frame has ended, and then runs and reports its done normally. BUSY and the interrupt therefore always refer to the frame started after the reset.

A start request raised in the few ``core_clk`` cycles before the APB reset is seen by the core may or may not be taken. If it is taken, that frame runs like the frame above, without a done, and with the SIZE written before its start. Software that resets the APB side must therefore be prepared either to run that frame's streams or to reset the core as well.

An APB transfer started in the first cycle after ``apb_rst_n`` is released is completed with wait states once the release has been synchronized.

An APB reset clears the acknowledgement. If the APB side's synchronizer on ``core_rst_n`` shows the core in reset when the APB reset ends, STATUS.CORE_RESET reads 1 from the first cycle and a start written then is held until the core reset has been acknowledged, as above. If the core is not in reset but its token is 1, the APB side sees a core reset at once, with BUSY at 0 and without ABORT, and acknowledges it two cycles later, so STATUS.CORE_RESET reads 1 for the first two cycles after an APB reset alone, and a start written in them is held for those cycles and then sent. A core reset during an APB reset sets the token to 0. The token and the acknowledgement therefore leave any reset known, once the core has been in reset for three ``core_clk`` cycles after both pins were asserted.

Minimum reset pulse
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` clears the first and presets the second flip-flop of the ``core_clk`` reset synchronizer, and does the same to the ``apb_clk`` synchronizer through which the APB side sees the pin released. Both are DFFASRHQNx1. At the slow corner the library gives their clear and preset pins a minimum pulse width of 50 to 63 ps at a 40 ps transition, rising to 321 ps at 320 ps, the largest transition that sign-off allows on any pin. The constraints bound every path from a reset pin to its synchronizers to one ``core_clk`` period (943 ps) without a hold check, so one edge of a pulse can reach a synchronizer up to 943 ps later than the other. A pulse of 943 + 321 = 1,264 ps at the pin therefore meets the cells' minimum, and 1.3 ns is required. The same holds for ``apb_rst_n``.

Only the ``core_clk`` synchronizer decides a core reset. A pulse that it takes resets the whole core and reaches the APB side through the token, and a pulse of the minimum width always resets it. The ``apb_clk`` synchronizer only delays the acknowledgement until the pin is released, so a pulse that it misses changes no outcome.

Outcome in each handshake phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Core reset alone
     - ABORT after the core reset
     - APB reset alone
   * - Idle, no request
     - nothing is lost, BUSY stays 0
     - not set
     - registers reset, BUSY stays 0
   * - Start written, not yet taken by the core
     - request cancelled, BUSY cleared, DONE not set
     - set
     - request dropped with the registers. If the core took it in the last cycles before it saw the reset, that frame runs with its own SIZE and without a done
   * - Start written, core reset pulse ended before the request reaches the core
     - request cancelled when the APB side sees the reset. The core waits for the acknowledgement and never takes it. BUSY cleared, DONE not set
     - set
     - as the row above
   * - Start written during the core reset
     - request held, sent after the APB side has acknowledged the reset, frame runs normally
     - not set
     - (not applicable: the write needs the APB side out of reset)
   * - Frame running
     - frame aborted, BUSY cleared, DONE not set
     - set
     - frame completes without a done. A new start waits for it
   * - Last beat transferred, done in flight
     - if the APB side saw the done first, BUSY is cleared and DONE is set normally. Otherwise as for a running frame
     - not set if the done was seen first, otherwise set
     - done withdrawn, no interrupt
   * - Done received by the APB side
     - DONE and BUSY as they are, nothing lost
     - not set
     - registers reset, DONE and ABORT cleared

Test mode
---------

In functional mode ``scan_en`` and ``scan_in`` must be held at 0. With ``scan_en`` at 1 both clocks run at 10 ns and each of the sixteen chains shifts one bit per cycle from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold ``core_clk`` flip-flops and chain 15 holds ``apb_clk`` flip-flops. The length of each chain is fixed by the layout, and Integration (Scan) gives it for the delivered database. The scan flip-flops have an inverting output, so a chain with an odd number of flip-flops returns its pattern inverted. The reset synchronizers and the first stages of the other synchronizers are not in any chain. Each ``scan_out`` is the AND of its chain's last flip-flop and ``scan_en``, so it is 0 in functional mode as in the RTL, where it is tied low.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
   * - 1.0
     - first release
   * - 1.1
     - IRQ_STATUS.ABORT, IRQ_ENABLE.ABORT_EN and the abort term of ``apb_irq``. No port, clock, mode or other register changes
   * - 1.2
     - The core reports each reset to the APB side with a token and takes no start request until the APB side has acknowledged it. STATUS.CORE_RESET reads 1 until the acknowledgement, and for two cycles after an APB reset alone when the token is 1. Reset pulses of at least 1.3 ns on both pins, and an ``apb_clk`` period of at least four ``core_clk`` periods. No port, clock, mode or register field changes
   * - 1.3
     - The core copies the SIZE value of the start write from a register that an APB reset does not clear, so a request that it takes as an APB reset begins runs the frame written with it. No port, clock, mode or register field changes

In revision 1.0 a core reset that cancels a requested or running frame clears BUSY and raises no interrupt, so software that waits for DONE after a start waits for ever if the core is reset in between. Bits 1 of IRQ_STATUS and IRQ_ENABLE read 0 in revision 1.0 and writes to them are ignored. Software written for revision 1.0 that writes 0 to bit 1 of IRQ_ENABLE sees no change in ``apb_irq``. A driver that writes ones to the unused bits of IRQ_ENABLE sets ABORT_EN in revision 1.1, and its interrupt stays high after an abort until it clears IRQ_STATUS.ABORT, so such a driver must be updated.

In revisions 1.0 and 1.1 the APB side learns of a core reset only through its own synchronizer on ``core_rst_n``, and STATUS.CORE_RESET follows that synchronizer. A start written while BUSY is 0, followed by a core reset pulse that ends at least one ``core_clk`` cycle before the ``apb_clk`` edge after the write, lets the core leave reset before the request reaches it. The core then takes the request as a new one and runs the frame, while the APB side sees the reset, cancels the request and clears BUSY. STATUS reads 0 while the frame runs, and in revision 1.1 IRQ_STATUS.ABORT is set for a frame that then runs to its end without DONE. Integration therefore asks for ``core_rst_n`` pulses of at least 15 ns with those revisions. Every other row of the table above has the same outcome in revisions 1.1 and 1.2, and in revision 1.0 only without ABORT.

In revisions 1.0 to 1.2 the core copies the SIZE register itself. An APB reset clears it at the first ``apb_clk`` edge, while the core can still take a pending request at the first two ``core_clk`` edges after ``apb_rst_n`` falls. Such a request then runs as a 1 x 1 frame, and the streams of the frame that software wrote are taken by it and by the frames after it until a core reset. Software for those revisions should therefore reset the core together with the APB side whenever a start may be pending.
