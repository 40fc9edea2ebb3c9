Design review
=============

The plan was reviewed before design work against the specification alone. Concrete cases were worked through it, and only the faults that a case could show were reported. Findings R1 to R15 come from that review. Findings C1 to C5 come from a second reading of the plan, and their fixes are part of Interface. The last column names the bench test (``+test=`` of the testbench), the check or the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Outline too small
     - A 165 x 127 um outline at 52% leaves 5,279 um2 for cells beside the 5,618 um2 of macros, about 0.106 um2 per cell for 50,000 cells, while some 6,200 scan flip-flops alone take 2,250 um2. The strip between the macro rows was at 61% before taps, tree and repair.
     - serious
     - Outline sized at 52% from the synthesized area and frozen with the RTL (core 191.97 x 149.04 um). The channel select moves beside the read network, and the strip is held near 50%.
     - the per-unit table of route-03 (``scripts/unit_table.tcl``, Plan, Floorplan), the strip density of route-03 (``scripts/report/strip_density.tcl``) and the floorplan check (``scripts/checks/floorplan.tcl``) in ``make ci`` and on every routed run
   * - R2 Sample queue one credit short
     - A credit is out from issue in cycle 0 until it is usable again in cycle 5, so four credits give 40 cycles per pixel. A skid buffer behind a separate port flip-flop falls short in the same way.
     - serious
     - Six queue entries with a registered credit return. The skid entries are the port registers.
     - bench tests ``workload`` (``cycles_per_pixel`` at most 32) and ``frames`` (``psum_ready`` held low for 1,500 cycles, then released)
   * - R3 Registered ``psum_ready`` repeats a beat
     - With ``psum_valid`` and ``psum_data`` from flip-flops, a registered ready leaves the head in place for one cycle after a transfer, and the same beat is transferred again.
     - serious
     - ``psum_ready`` pops the head of the output queue directly.
     - bench test ``random`` with seeds 1, 2 and 3, which counts four beats per pixel in order under random ``psum_ready``
   * - R4 Bubble at the window advance
     - If the first step of pixel x+1 waits until the window holds that pixel, S1 is idle for one cycle per pixel and a pixel takes 33 cycles.
     - serious
     - That step issues in the cycle at whose end the window advances.
     - bench test ``workload``
   * - R5 Start during a running frame
     - Copying the configuration on a synchronized enable edge changes W under a running frame (deadlock or wrong sums), and ignoring the edge loses the frame.
     - serious
     - CTRL.START requests one frame, and SIZE is copied when the core takes the request. Writes to SIZE or CTRL while BUSY is 1 are refused with ``apb_pslverr``.
     - bench test ``frames``, which writes SIZE and START in mid-frame and checks the error, the unchanged frame and the frame after it
   * - R6 Toggles under a reset of one domain
     - A core reset after an odd number of frames flips a done toggle and raises a false interrupt. An APB reset in mid-frame gives an immediate interrupt and a second one later. A core reset with the enable held starts a frame nobody requested.
     - serious
     - Four-phase request and acknowledge handshakes for start and done, with each side watching the other side's reset through a synchronizer. Interface gives the outcome in each phase.
     - bench tests ``core_reset`` and ``apb_reset``, with each reset alone in mid-frame after an odd and an even number of frames, checking the interrupt count and that no frame starts unrequested
   * - R7 No frame marker on the streams
     - After a core reset alone, a weight or partial-sum partner that was in mid-pixel stays out of step, and every later sum uses the wrong weights.
     - serious
     - The four stream partners share ``core_rst_n`` in the cluster and restart at a frame boundary, as stated in Interface.
     - bench test ``core_reset``, whose stream drivers restart with the core reset, followed by a full frame checked against the model
   * - R8 Asynchronous reset blocks full scan
     - The only ASAP7 flip-flop with a clear is DFFASRHQNx1 and no scan flip-flop has one. Swapping drops the reset, and not swapping leaves the flip-flop out of scan.
     - serious
     - Control state is reset synchronously from ``dce_reset_sync``, which alone uses DFFASRHQNx1 and stays out of the chains. Outputs are forced low from its output.
     - the sign-off check ``equiv`` of route-03, the four-state simulation (``scripts/checks/four_state.sh``) of the RTL in ``make ci`` and of the routed netlist of route-03, and the scan shift simulation (``scripts/checks/scan_shift.sh``) of route-03 through all sixteen chains, all three again on the release run route-05
   * - R9 Idle power at the slow corner
     - With worst-state leakage at SS and 100 C, LVT flip-flops and 16% to 32% SLVT leak 1.3 to 2.0 mW against 8 to 10 mW sustained, an idle ratio of 21% to 27%.
     - serious
     - The ratio is judged at SS and TT. RVT first for flip-flops, clock buffers and non-critical units, LVT only on the lerp, multiplier and column-sum cones, SLVT only where repair needs it, flavours recovered after routing, and the SRAM clock gated.
     - ``scripts/power/idle_power.sh`` on bench tests ``workload``, ``idle`` and ``idle_started`` at SS and TT, in runs power-01 (placed), power-02 (route-01), power-03 (route-03, extracted) and route-04e and route-05 (7.47% and 8.11% at SS, 5.02% and 5.68% at TT, extracted, in both), and the SLVT share of route-05 (``scripts/checks/vt_share.tcl``, 1.17%)
   * - R10 ``COLUMNS`` other than 4
     - ``psum_data`` is four INT32 lanes, but 32 x ``COLUMNS`` gives 96 or 160 bits and sums for output channels that do not exist.
     - serious
     - The partial-sum beat stays four INT32 lanes for every ``COLUMNS`` and other counts are repacked. Five columns give no throughput gain.
     - the ``COLUMNS`` lint at 3 and 5 (``scripts/lint_columns.sh`` in ``make ci``), and every bench test against the reference model at 4
   * - R11 BUSY reads 0 after the start write
     - A STATUS read in the transfer after the start write returns BUSY = 0, because BUSY waited for the core.
     - minor
     - BUSY is set on ``apb_clk`` by the start write.
     - bench test ``frames``, reading STATUS in the transfer after the start
   * - R12 Stale columns at a row start when W < 4
     - Columns beyond W-1 loaded at a row start keep data from the previous row or frame.
     - minor
     - Zeros are loaded beyond W-1 at the row start as well as at each advance.
     - bench test ``edges`` with W = 1, 2 and 3 on data that differs from the previous frame
   * - R13 Wrong last-rows rule
     - The plan said output rows from H-4 on need no further input, but row H-4 still needs row H-1.
     - minor
     - Output rows from H-3 on need no further input.
     - bench test ``edges`` with H = 4 and 5 and the last feature row held back
   * - R14 Unstated stream ordering
     - A source that sends a whole frame of features before the offsets, or the reverse, deadlocks.
     - minor
     - Interface states the bound, and the two west streams are driven independently.
     - bench test ``skew`` at the largest skew that the bound allows
   * - R15 Column sum and output queue in one stage
     - The ten-operand sum with a 32-bit adder takes about 670 ps, and a 100 um wire to an output queue at the east edge brings the stage to about 780 ps.
     - minor
     - The queue loads from the accumulator one cycle later and is placed beside the columns. A 22-bit adder sign-extended to INT32 is exact.
     - setup at the slow corner in the sign-off of route-03 (+4.4 ps), whose worst paths are on the horizontal lerps, and in the release run route-05 (+15.3 ps), whose worst path runs from the window to the read network. Neither is on the column sum or the output queue
   * - C1 APB reset in mid-frame
     - The done of the frame running at the APB reset is taken as the done of the next frame.
     - serious
     - The core marks the running frame when it sees the APB reset, so its done is never sent, and withdraws a done request already raised. A later start waits until that frame ends.
     - bench test ``apb_reset``, with an APB reset in mid-frame, then start B, and B's done reported only when B ends, and with APB resets of six widths while a done is in flight
   * - C2 Core reset after the start handshake
     - A core reset after the core has taken the start leaves BUSY set forever.
     - serious
     - The APB side clears BUSY and a start not yet taken when it sees the core reset, without an interrupt.
     - bench test ``core_reset``, with a core reset after the start handshake is complete, then a new start accepted
   * - C3 Short core reset pulse
     - A core reset pulse shorter than an ``apb_clk`` period can be missed by the APB side.
     - serious
     - The core reset is captured on the APB side by a reset synchronizer on ``apb_clk`` followed by a synchronizer, which holds any pulse until ``apb_clk`` samples it.
     - bench test ``core_reset`` with a 1 ns core reset pulse
   * - C4 Start just after a core reset
     - A start written just after a core reset ends, while the APB side still sees the core in reset, is accepted and then cancelled with that reset.
     - serious
     - A start written while the APB side sees the core in reset is held with BUSY set and sent when that clears. Only requests older than the reset are cancelled.
     - bench test ``core_reset``, writing CTRL.START while STATUS.CORE_RESET is 1
   * - C5 Frame done undefined
     - The plan did not say when a frame ends, so BUSY could clear while the last partial-sum beat is still held by ``psum_ready``.
     - minor
     - A frame ends in the cycle in which its last partial-sum beat is transferred.
     - bench test ``frames``, holding the last beat with ``psum_ready`` low and checking that BUSY stays 1 until it is taken

Revision 1.1
------------

The interface change of revision 1.1 (the abort interrupt) and the plan of its ECO on the release 1.0 database (Plan, Revision 1.1) were reviewed in the same way, against the specification, the RTL patch and the release database. Findings E1 to E6 come from that review. Finding E7 came from the mutant work on the revision 1.1 bench and is closed by revision 1.2.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1 ECO routing may touch the whole block
     - The timing ECO of release 1.0 found the detailed router re-routing every net from its guides with old wires in place, and stopping with DRT-1231 on unchanged scan-enable pins (record eco-01). Kept wires would then not keep the block's parasitics, and new misses anywhere in ``core_clk`` would have no planned repair.
     - serious
     - Measured before the ECO was written: on the release database, with the wires of two nets removed, the installed router changed the wiring of one net and left the other 74,535 as they were. The abort ECO therefore keeps every other wire and routes only the nets whose pins changed, and it keeps the DRT-1231 retry. Sign-off times the whole block in both modes at every corner.
     - ``nets_rerouted`` of the ``frozen`` check against its goal, and the timing checks of the release 1.1 sign-off (record eco-abort-01)
   * - E2 Revision 1.0 software and ABORT_EN
     - Bit 1 of IRQ_ENABLE is a read-only bit in revision 1.0, so a driver may write ones to it. Against revision 1.1 such a driver enables ABORT, a core reset during a start sets it, and the driver, which clears only DONE, leaves ``apb_irq`` high for ever.
     - serious
     - Interface (Revisions) says which revision 1.0 drivers see no change, and that a driver writing ones to the unused bits must be updated.
     - bench test ``abort`` (IRQ_ENABLE written with all ones, a core reset with BUSY set, DONE cleared alone, ``apb_irq`` high until ABORT is cleared)
   * - E3 New cells in the pin band
     - Most APB registers lie within 4 um of the south core edge, where the APB pin wires run on M5, and the timing ECO of release 1.0 keeps its new cells out of that band because cells there left 256 routing violations in route-04. A cone placed at its register would land in the band.
     - minor
     - The abort ECO keeps new cells 4 um from the core edges, in the free sites of the rows from y = 6.2 um up.
     - ``check_placement`` in the ECO, the floorplan check and the routing and DRC checks of the release 1.1 sign-off
   * - E4 Integration and views out of date
     - Integration gives chain 15 as 54 flip-flops and the ``apb_clk`` sinks of release 1.0. A tester that loads a 54-bit pattern into chain 15 of release 1.1 reads it back two shifts early.
     - minor
     - ``make signoff`` builds and reads back the views of the ECO database, and Integration gives the chain lengths and registers of release 1.1.
     - ``make views-check`` and ``scripts/checks/scan_shift.sh`` on the release 1.1 database
   * - E5 ABORT defined by cancellation
     - A frame whose last partial-sum beat was transferred, with its done still crossing, was neither requested nor running, yet a core reset then sets ABORT and not DONE, as the handshake table says and the register table did not.
     - minor
     - The register table defines ABORT by its condition (BUSY is 1 when the APB side first sees the core reset), and Interface notes that such a frame's partial sums were all delivered.
     - bench test ``abort``, with a core reset in the done-in-flight window giving exactly one of DONE and ABORT
   * - E6 Insertion after the last flip-flop of chain 15
     - The last flip-flop of chain 15 in release 1.0 drives no scan input, only the ``scan_out[15]`` gate, so a rule that moves the next scan input would leave a new flip-flop inserted after it outside the chain.
     - minor
     - The pin that followed the chosen flip-flop moves to the new flip-flop, whether it is a scan input or the input of the ``scan_out`` gate.
     - ``scripts/checks/scan_shift.sh`` on the release 1.1 database (chain 15 traced and flushed with 56 flip-flops)
   * - E7 Start request taken across a short core reset
     - A start is written, and a core reset pulse of 0.25 ns ends at least one ``core_clk`` cycle before the ``apb_clk`` edge that follows the write. The core leaves reset before the request reaches it, so it arms and takes the request as a new one, while the APB side, which sees the reset two ``apb_clk`` edges after the pin, cancels it with BUSY at 1. STATUS then reads 0 and IRQ_STATUS 0x2 while ``feat_ready`` is 1 and a frame runs. In a scratch simulation every release from 3.0 ns to 0.7 ns before that edge failed. Release 1.0 behaves the same, without ABORT.
     - serious
     - Closed by revision 1.2. The core reports each reset with a token and takes no request until the APB side has acknowledged it (Plan, Revision 1.2). Releases 1.0 and 1.1 keep the fault, and Integration asks for ``core_rst_n`` pulses of at least 15 ns with them.
     - bench test ``reset_sweep``, which fails on release 1.1 in this window and passes on release 1.2 on RTL and netlists (records eco-start-01 and eco-start-02)

Revision 1.2
------------

The reset token of revision 1.2 and the plan of its ECO on the release 1.1 database (Plan, Revision 1.2) were reviewed before the RTL was written, against the specification, the release 1.1 RTL and the revised Interface. The review worked short core resets at every phase of the start write, repeated core resets, APB resets alone, within a core reset and together with it, a done crossing with a core reset, starts in the first cycle after each reset, held starts, runt pulses, power-up and the clock ratio, in a cycle model of both handshakes with synchronizers that resolve a changing input one edge early or late. The model reproduced E7 on the release 1.1 RTL and found no frame running with BUSY at 0 on the fix. Findings F1 to F5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1 APB reset within a core reset aborts a start
     - ``core_rst_n`` is held low, and a 7 ns ``apb_rst_n`` pulse ends inside it. With the acknowledgement copying the token in APB reset, the core's token changes again after the APB side has left reset, so STATUS.CORE_RESET reads 0 for up to four cycles. A start written then is sent, and the token change that follows cancels it with ABORT, where release 1.1 holds it and runs it to DONE.
     - serious
     - The APB reset clears the acknowledgement and loads ``core_down_seen`` from the pin synchronizer, and a reset once seen is held while that synchronizer shows the core in reset. A core still in reset is then seen from the first cycle after the APB reset, and the start is held.
     - bench test ``reset_sweep`` (APB resets of 1.3 and 7 ns inside a core reset, with a start in each of the first five cycles after them)
   * - F2 Second core reset merged with the first
     - A second core reset begins shortly before the APB side acknowledges the first and ends before the acknowledgement reaches the core. The token keeps the value of the first reset, so STATUS.CORE_RESET never reads 1 for the second, and a start held from the first runs with DONE, where the first draft of Interface required every core reset to be seen.
     - minor
     - Interface (Resets) states that such a reset is merged with the first. The core held no request and no frame during it, so the outcome rule holds.
     - bench test ``reset_sweep`` (a second pulse in the acknowledgement window, either outcome accepted)
   * - F3 Token unknown after a short power-up reset
     - With the acknowledgement copying the token in APB reset, and the token loading the inverse of the acknowledgement in core reset, neither register's reset value is known until the other's is. ``apb_rst_n`` released 1.3 ns after power-up left both unknown for good, and the first start was never taken.
     - minor
     - The APB reset clears the acknowledgement to 0, and a core reset during an APB reset sets the token to 0, so both are known after any reset of the specified width.
     - four-state simulation (``scripts/checks/four_state.sh``) on the release 1.2 netlist (eco-start-02), and bench test ``test_reset_token`` in the ``apb_reset`` run, which checks that a core reset during an APB reset leaves the token at 0
   * - F4 Clock-ratio derivation
     - The plan compared three ``core_clk`` cycles with two ``apb_clk`` cycles, which fails at equal clocks, the limit that it then stated.
     - minor
     - The condition is one ``core_clk`` period plus setup below two ``apb_clk`` periods, because the core decides from the request as sampled two edges earlier. The ``apb_clk`` period of at least four ``core_clk`` periods that Interface (Resets) requires meets it.
     - Plan (Revision 1.2), by derivation. The review's model passed the held start at a 9.6 ns ``core_clk``
   * - F5 Revision text and bench out of step
     - The Revisions row named only the ``core_rst_n`` minimum. The release 1.1 bench drives ``apb_rst_n`` pulses of 0.3 and 0.9 ns, now below the specified minimum. The crossing reason of the new synchronizers claimed an ordering that F1 breaks.
     - minor
     - The Revisions row gives both minimums and the clock condition, the release 1.2 bench drives no reset pulse shorter than 1.3 ns, and the crossing reason states only what the synchronizers need.
     - ``crossings`` of the release 1.2 sign-off (eco-start-02)

Revision 1.3
------------

Two faults of release 1.2 came from sweeps of APB reset pulses against the start and done handshakes at random clock phases, in simulations outside the project's bench. Revision 1.3 closes G1, and G2 is closed by a bound between the clocks that Interface now states.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1 Start taken across an APB reset runs with SIZE cleared
     - A 6 x 4 start is held behind a frame that an APB reset left without a done. A second APB pulse begins just before that frame's last partial-sum beat. The APB side clears SIZE at the next ``apb_clk`` edge, and the core, which sees the reset only from the third ``core_clk`` edge after the pin falls, takes the held request at the first or second edge and copies 1 x 1. The 6 x 4 streams are then consumed by the wrong frames until a core reset.
     - serious
     - Closed by revision 1.3. The core copies SIZE from a register of the APB side that only a start write decided out of reset loads and that no reset clears (Plan, Revision 1.3). Releases 1.0 to 1.2 keep the fault.
     - bench test ``apb_reset_size`` in the ``apb_reset`` run, which fails on release 1.2 at 22 of its 40 points and passes on release 1.3
   * - G2 Done taken after an APB reset at a fast ``apb_clk``
     - With ``apb_clk`` at 1.0 to 1.13 ns, a frame that ends in the first ``core_clk`` cycles of a 1.3 ns APB reset raises ``done_req``, which the core withdraws only when it sees the reset. The APB side leaves reset, arms on a sample of the request low and then takes the short request, so DONE is set one frame early from then on. Interface only required ``core_clk`` to be at least as fast as ``apb_clk``.
     - minor
     - Interface (Resets) and Integration require an ``apb_clk`` period of at least four ``core_clk`` periods, 5.3 at the rated clocks, and Plan (Revision 1.2) derives it with the other two bounds on the clocks.
     - Plan (Revision 1.2), by derivation, and the reason of the handshake crossing in the sign-off configuration. The bench runs only the rated clocks, so no test covers the bound
