Plan
====

The engine computes a 3x3 deformable convolution on signed INT8 feature maps. For every output pixel it receives nine tap offsets, samples each of the 8 input channels at the nine displaced positions by bilinear interpolation, and multiplies the 72 samples by the weights of 16 output channels with INT32 accumulation. It is one of the two engines of the NPU, one per cluster, and is closed as one flat ASAP7 macro (``dce``) of about 74,000 placed standard cells and eight 256x64 line-buffer SRAMs at a ``core_clk`` period of 943 ps. The first estimate of 50,000 cells was too low, and the size is corrected in Floorplan. Ports, beat formats, registers and the outcome of each reset are given in Interface and are not repeated here.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``dce``
     - top level, port registers and unit instances
   * - ``dce_skid``
     - two-entry valid/ready buffer on the feature, offset and weight inputs. Its entries are the port registers
   * - ``dce_linebuf``
     - eight ``dce_sram`` macros, the write path and the row rotation
   * - ``dce_window``
     - 7x7 positions of 8 channels in flip-flops, column shift and load, and the channel select
   * - ``dce_read_net``
     - 36 byte ports, each a 16:1 select over the positions it can reach, and the neighbour registers
   * - ``dce_offset``
     - saturation and split of the 18 offsets of the next pixel
   * - ``dce_bilinear``, ``dce_lerp``
     - nine interpolators of three lerps each
   * - ``dce_sample_queue``
     - six-entry queue between interpolation and the MAC columns
   * - ``dce_mac_column``
     - nine signed 8x8 products, their sum and the accumulator (``COLUMNS`` instances)
   * - ``dce_psum_queue``
     - two-entry output queue beside the MAC columns
   * - ``dce_seq``
     - frame, row, pixel and step counters, row mapping, window advance, issue and credits
   * - ``dce_apb_regs``
     - APB slave and registers on ``apb_clk``
   * - ``dce_sync``, ``dce_reset_sync``, ``dce_clock_gate``, ``dce_sram``
     - wrappers for the synchronizer, reset synchronizer, clock gate and SRAM macro cells

Data flow
---------

Data moves from west to east. Feature beats enter at the middle of the west edge and are written into the line buffer, whose macros sit in the two western corners. Each window advance reads one column of seven rows, rotates it into row order and loads it into the window, which lies in the strip between the two macro rows. East of the window, the channel select and the read network pick the four neighbours of every tap, and the nine interpolators reduce them to one INT8 sample per tap. Offsets enter beside the features and are split into integer parts, which steer the read network, and fractions, which weight the lerps. The sample queue hands the samples to the MAC columns in the east half, which take weights from the north edge and send partial sums out of the east edge. The sequencer and the APB registers sit on the south edge.

Pipeline
--------

A step is one input channel c of one output group g. A pixel has 8 x ceil(16 / ``COLUMNS``) steps, g outer and c inner. Each accumulator sums eight channels, and a partial-sum beat leaves every eight steps. With ``COLUMNS`` = 4 a pixel has 32 steps and the engine issues one step per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 issue
     - A step issues when its pixel's offsets are split, the sample queue has a credit and the window will hold the pixel in the next cycle. The first step of pixel x+1 issues in the cycle at whose end the window advances.
   * - S1 read
     - Channel select (49 positions, 8:1 by channel) and port select (36 ports, 16:1 by the integer offsets). The 36 neighbour bytes are registered.
   * - S2
     - 18 horizontal lerps by fx, registered.
   * - S3
     - 9 vertical lerps by fy. The 72-bit sample beat is written into the sample queue.
   * - M0
     - Fires when a sample beat, a weight beat and an output credit are present, and pops both beats into the operand registers beside the columns.
   * - M1
     - 36 products registered.
   * - M2
     - Column sum of nine products plus the accumulator, which is cleared at c = 0.
   * - M3
     - At c = 7 the accumulator is copied into the output queue.

S0 to S3 do not stall once a step has issued. A queue credit is taken at issue and returned through a register when M0 pops the entry. One credit is therefore out for five cycles (issue in cycle 0, queue write at the end of S3 in cycle 3, pop in cycle 4, credit usable in cycle 5). Five credits carry one step per cycle, and the queue has six entries so that the rate does not depend on the cycle in which the returned credit is counted. When ``psum_ready`` is held low or a weight beat is missing, M0 stops, the sample queue fills and issue stops. The weight skid buffer sits at the north edge and feeds the operand registers directly, and weights are not carried down the interpolation pipeline.

``psum_ready`` is the one input used without a register. It pops the head of the output queue in the same cycle, because a registered copy would offer the same beat twice. The sum of one beat is at most 72 x 128 x 128 = 1,179,648 in magnitude, which fits a signed 22-bit value. The column adder and the accumulator are therefore 22 bits wide and sign-extended to INT32 at the queue, which is exact.

The throughput figure ``cycles_per_pixel`` is the mean interval between output pixels inside a row of the sustained run, excluding the first pixel of each row. It must be at most 32 with ``COLUMNS`` = 4.

``COLUMNS`` is 4. The specification allows 3 to 5. Three columns would give 48 steps per pixel, and five columns give the same 32 steps as four because 16 output channels still take four groups. The weight beat is 72 x ``COLUMNS`` bits, while the partial-sum beat stays four INT32 lanes for every ``COLUMNS`` and other counts are repacked into those lanes. ``COLUMNS`` stays at 4, since three columns would break the throughput limit and five add cells without throughput.

Line buffer and window
----------------------

The line buffer is a row delay line built from memory, in the manner of the window generator of *Sistema de prototipagem rápida dirigido ao processamento de imagens* (section 2.1.4, Processamento em fluxo de dados). Frame row r is written into macro r mod 8 at address x. Output row y reads rows y-3 to y+3 from the seven other macros at one shared address, and the rotation puts them in row order and forces rows outside 0 to H-1 to zero. The macros are single-ported. The eighth macro is the only one written while the seven are read, and a read and a write do not meet on one macro.

Macro r mod 8 may be written once output row r-5 has made its last read, so during output row y only row y+4 can fill. Output row y starts when row min(y+3, H-1) is complete, so output rows from H-3 on need no further input. A new frame starts filling only after the last window read of the previous frame. These rules give the bound between the feature and offset streams stated in Interface (Ordering between the feature and offset streams). The two west streams must be driven independently, and a source that sends a whole frame of one stream before the other deadlocks.

The window holds columns x-3 to x+3 of the seven rows for pixel x. It has one column write port and 36 byte read ports, and each port reaches the 16 positions that the integer offsets of its tap (-2 to 1 in each direction) can select. At each pixel step the window shifts by one column and loads column x+4, or zeros beyond W-1, at the end of the cycle in which the last step of the previous pixel is in S1. Steps therefore run back to back inside a row. A row begins by clearing the window and loading columns 0 to 3 (zeros beyond W-1), which costs about five cycles.

The sample is the separable form of the bilinear weighting in *Herramienta para el procesamiento y análisis de imágenes sobre un FPGA* (section 2.3.1.1.7, Ampliación y reducción de imágenes por interpolación bilineal). Two horizontal lerps and one vertical lerp replace the four weighted products, each lerp is rounded to INT8, and the result lies between its operands, so no saturation is needed. The exact arithmetic is given in Interface (Arithmetic).

Timing
------

Every path inside ``core_clk`` is a single-cycle path. No multicycle or false path is planned inside that clock. The stage budget at the slow corner (SS, 0.63 V, 100 C) is derived below from the ASAP7 SDFHx1 tables at a 20 ps clock slew and a light load.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Skew and the 5% clock derate on unshared tree latency
     - -25
   * - Setup of the capturing flip-flop
     - -35
   * - Left for the launched path
     - 855
   * - The same after the 5% data derate (855 / 1.05)
     - 814
   * - Clock to output of an RVT launching flip-flop (LVT about 70)
     - -90
   * - Logic and wire in one stage
     - about 725 (745 with an LVT launching flip-flop)

The derate row is the one that the routed design spends most of. In route-03 the worst path at the slow corner ran from the s2 fraction registers to the horizontal lerp registers, whose branches arrive within 5 ps of each other but share the tree only up to its first root buffer, about 100 ps of the 400 ps insertion. The 5% derate on the remaining 300 ps of each side, with the three latency-balancing buffers that the tree builder put ahead of the s2 fraction gate, cost about 30 ps, and that path kept +4.4 ps after extraction. Repair therefore aims 20 ps above the setup limit at every stage of the flow, so that the margin does not rest on the difference between estimated and extracted parasitics.

Two paths are one cycle by architecture and are closed by placement, not by extra stages.

* S1 runs from the registered channel index and tap integer offsets, through the channel select and the port select, into the neighbour registers. The channel index register is replicated with one copy for each window row, and each port's select register is placed beside its multiplexer to keep the select fanout short.
* The line-buffer read returns column x+4, which is rotated into row order and loaded into the window's newest column in the same cycle. The read is issued one cycle before the window advances.

The SRAM has only a typical view (218 ps clock to output), which is derated by 10% for the slow corner. The read-path figures below are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Line-buffer read path
     - ps
   * - Period less uncertainty, skew and clock derate
     - 890
   * - Setup at the window flip-flop
     - -35
   * - SRAM clock to output, 218 + 10%
     - -240
   * - Left after the 5% data derate (615 / 1.05)
     - about 585

These 585 ps cover the rotation, zero forcing, the wire from the pin channels into the strip and the load multiplexer of the window. The SRAM clock runs behind its own gate, and clock tree synthesis must balance that branch against the window flip-flops, because any lateness of the SRAM clock comes out of this path. The 50 ps hold time of the SRAM inputs is met by tree latency or by hold buffers.

Port delays count from the mean clock arrival at the port registers, and the tree latency is not charged to them. The time left inside the block is the period less the outside delay and the 28 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (ps)
     - Left inside (ps)
     - Inside path
   * - ``feat_valid``, ``feat_data``
     - 425
     - 490
     - input buffer and wire to the skid entry
   * - ``offs_valid``, ``offs_data``
     - 380
     - 535
     - input buffer and wire to the skid entry
   * - ``wgt_valid``, ``wgt_data``
     - 470
     - 445
     - input buffer to the skid entry at the north edge
   * - ``psum_ready``
     - 425
     - 490
     - queue pop into the ``psum_valid`` and ``psum_data`` registers
   * - stream outputs
     - 425
     - 490
     - clock to output, reset gating and wire to the pin
   * - APB inputs and outputs
     - 2,500
     - 2,472
     - on ``apb_clk`` (5 ns)

Clocks and resets
-----------------

``core_clk`` and ``apb_clk`` enter on the south edge and each has one tree. Clock gating is written in the RTL through ``dce_clock_gate``, whose test enable is ``scan_en``. Every data register group has its own gate: the window (advance or clear), the neighbour, lerp and sample registers (stage valid), the sample queue and skid entries (write), the operand, product and accumulator registers (stage valid), and the offset and partial-sum registers. Enables come from flip-flops. Only valid bits, counters, credits, state machines and synchronizers run ungated. Gates are placed at the head of their branches, and at idle the tree toggles only up to the gates. The SRAM clock pins hang on the register tree behind their own gate rather than on a separate tree. The tree builder balances each gated branch on its own, so after the tree is built every branch is aimed at the register mean at the slow corner, shifted by half the difference between the worst setup slack of the paths that it launches and of those that it captures. The shift is at most 15 ps, and it goes only as far as the hold slack of the paths that it shortens allows. Branches with port registers keep the mean, because the port budgets count from it. A branch more than 15 ps from its aim (7.5 ps where slack sets the aim) is corrected: a late gate moves up its own path towards the root, and an early gate gets buffers ahead of its clock pin while each brings it closer. Leaf buffers that stand more than 10 um from the middle of their registers are moved there, because the leaf wires on the lower layers are resistive and the clock-pin slew limit at the typical corner is 60 ps.

Configuration and control live on ``apb_clk``. A start and a frame done each cross as a four-phase request and acknowledge handshake through ``dce_sync``, not as a toggle or an edge. The core copies SIZE into its own registers when it takes the start request. It copies it from a register that only a start write loads and that an APB reset leaves alone, because the core can still take a request in the first ``core_clk`` cycles of an APB reset. The copy is static whenever the core may take a request, so it is qualified by the handshake (see Frame size copy under Revision 1.3). A frame is done in the cycle in which its last partial-sum beat is transferred. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period, with ``set_false_path -hold``.

Each reset is asserted asynchronously and released through ``dce_reset_sync``. Its flip-flops are the only ones with an asynchronous clear (DFFASRHQNx1, which has no scan version). All other control state is reset synchronously from the synchronizer output, which lets every other flip-flop become a scan flip-flop. Datapath registers have no reset. The stream ready and valid outputs, ``apb_pready`` and ``apb_irq`` are gated by the synchronizer output, which falls as soon as the pin is asserted.

Each side watches the other side's reset. The core reset reaches the APB side through a reset synchronizer on ``apb_clk`` followed by a synchronizer, which holds a pulse of any width until ``apb_clk`` has sampled it, and the APB reset reaches the core the same way. The handshakes react to those copies as follows, and Interface (Resets) lists the outcome in every phase.

* When the APB side sees the core reset, it clears BUSY and a start the core has not taken, without an interrupt. A start written while it still sees the core in reset is kept pending with BUSY set and is sent when that clears, so only requests older than the reset are cancelled.
* When the core sees the APB reset, it marks the running frame so that its done is never sent, and withdraws a done request already raised. A later start waits until that frame has ended.

The streams carry no frame markers. The four stream partners in the cluster share ``core_rst_n``, so every stream restarts at a frame boundary.

Scan
----

The block has full scan on 16 chains, 15 of ``core_clk`` flip-flops and one of ``apb_clk`` flip-flops. No chain changes clock, and no lockup latch is needed. In route-03 the chains hold 7,362 scan flip-flops, 488 in each of fourteen core chains, 476 in the last core chain and 54 in the APB chain (``scripts/checks/scan_chains.tcl``). Scan flip-flops are SDFHx1 to SDFHx4, whose QN output inverts the chain. The reset synchronizers and the first stages of the other synchronizers are left out of the chains. The RTL has the scan ports with ``scan_out`` tied low. The flow swaps flip-flops and stitches chains by location after global placement. Each core chain takes one fifteenth of the core flip-flops in a vertical strip, and within the strip it visits one clock-gate branch after another, so that neighbours in a chain share a gate and the shift path between them needs no hold buffer against the skew between gated branches. The project's shift simulation flushes every chain.

Floorplan
---------

The planned size is about 70,500 standard cells after synthesis (70,502 in route-03) and about 74,000 after placement, the clock tree and repair. The first estimate of 50,000 cells was made from flip-flop counts and an average of 0.10 um2 for each logic cell, and it fell short mainly in the interpolators (about 680 cells a lerp in route-03) and the MAC columns. The table gives the placed design by unit in the final database of route-03 and is printed by ``scripts/unit_table.tcl``. Clock gates and tie cells are counted apart from the units that hold them, repair buffers placed inside a unit count with it, and fillers and the eight macros are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``dce_window``
     - 11,661
     - 3,157
     - 1,884.07
   * - ``dce_read_net``
     - 7,206
     - 432
     - 830.96
   * - ``dce_linebuf``, without macros
     - 3,988
     - 11
     - 383.70
   * - ``dce_offset``
     - 423
     - 109
     - 63.26
   * - ``dce_bilinear``
     - 18,343
     - 324
     - 2,053.10
   * - ``dce_sample_queue``
     - 1,085
     - 441
     - 224.97
   * - ``dce_mac_column``, four instances
     - 20,469
     - 1,320
     - 2,691.66
   * - ``dce_skid``, three instances
     - 2,622
     - 1,007
     - 496.27
   * - ``dce_psum_queue``
     - 808
     - 260
     - 145.00
   * - ``dce_seq``
     - 2,051
     - 250
     - 275.12
   * - ``dce_apb_regs``
     - 232
     - 57
     - 36.64
   * - ``dce_reset_sync``, four instances
     - 8
     - 8
     - 3.03
   * - ``dce`` top level (output gating)
     - 10
     -
     - 0.99
   * - clock gates of all units
     - 45
     -
     - 11.81
   * - tie cells of all units
     - 25
     -
     - 1.09
   * - clock tree buffers
     - 1,273
     -
     - 259.48
   * - hold buffers
     - 2,465
     -
     - 180.14
   * - repair buffers
     - 394
     -
     - 44.66
   * - port buffers
     - 689
     -
     - 50.43
   * - scan-out gates
     - 32
     -
     - 3.03
   * - tap and boundary cells
     - 3,862
     -
     - 112.62
   * - Total without tap cells
     - 73,829
     - 7,376
     - 9,639.42
   * - Total
     - 77,691
     - 7,376
     - 9,752.04

The flow's own cell figures (73,829 cells and 9,639 um2 in route-03) leave out the tap and boundary cells. The eight macros at 16.72 x 42 um add 5,618 um2.

The outline was frozen with the RTL. The core is 191.97 x 149.04 um (1.29:1) inside a 2.16 um margin, so the die is 196.29 x 153.36 um (30,103 um2). It was sized at 52% utilization from the synthesized cell area with the macros, with its height a multiple of 2.16 um so that both macro rows sit on the row grid and on the M4 tracks of their pins. The floorplan now takes the core and die as fixed figures instead of deriving the core from the synthesized cell area, and it reports the utilization that they give, 52.0% for the synthesis of route-03 (14,875 um2 of cells, flip-flops counted at the area of their scan version, and macros). The floorplan check (``scripts/checks/floorplan.tcl``) holds the die and core to these figures. With the tap cells, the final database of route-03 is at 53.7%.

Four macros form a row in the north-west corner and four in the south-west corner, flush with the north and south core edges. Every macro has its signal pins on one long edge on M4. The macros of each pair are mirrored to face a shared pin channel of 10.8 um, which makes a row 88.48 um wide. The channels run north-south, open onto the strip between the rows and carry soft placement blockages. The strip is 149.04 - 2 x 42 = 65.04 um tall and 88.48 um wide (5,755 um2). It receives the window storage, the write path, the rotation and the two west skid buffers, and its standard-cell density must end near 50%. In route-03 it is 44.8% after placement and 47.5% in the final database (``scripts/report/strip_density.tcl``). The channel select (about 240 um2 of the window's area) is placed east of the strip beside the read network, followed by the nine interpolators at reduced placement density and then the sample queue. The MAC columns fill the east half under the weight pins, with the output queue beside them. The sequencer, the APB registers and the clock entry are on the south edge east of the south-west macros.

Pins are placed by interface from the scripts, on M4 on the west and east edges and on M5 on the north and south edges. Integration gives the positions that the pin placer chose in route-03.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Position
   * - west
     - feature and offset streams
     - 212
     - middle of the edge, facing the strip
   * - north
     - weight stream
     - 290
     - over the MAC columns in the east half
   * - east
     - partial-sum stream
     - 130
     - middle of the edge, beside the output queue
   * - south
     - APB, clocks, resets and scan
     - 119
     - east of the south-west macros

Power
-----

The standard cells are fed by followpin rails on M1 and M2 and by straps on M5, M6 and M7. A mesh on M8 and M9 carries power only, and the block's power pins are on M9. Signals route on M1 to M7. Each SRAM has its own grid joined to its M4 power pins.

Static IR drop must stay within 3% per rail, which is 21 mV at the typical 0.7 V supply. For this analysis each line-buffer macro counts at 3 mW while accessed, an estimate, so the eight macros draw about 24 mW against about 8.5 mW for the standard cells. About three quarters of the current is therefore drawn in the two western corners, where the mesh and the macro grids must be densest.

Standard-cell idle power (clock running, no valid input) must be at most 15% of the sustained run's, at both the slow and the typical corner. At the slow corner leakage is 6 to 14 times the typical figure, depending on the flavour, and the threshold-voltage plan decides the ratio there. The estimate below was made before the first synthesis from the library's state-averaged leakage and the first cell estimate of about 50,000 cells, and it set the threshold-voltage plan. The figures measured since are given after it.

.. list-table::
   :header-rows: 1

   * - Idle power, estimate (mW)
     - SS, 0.63 V, 100 C
     - TT, 0.7 V, 25 C
   * - Leakage of 6,900 RVT flip-flops (3.7 nW, 0.27 nW)
     - 0.03
     - 0.002
   * - Leakage of 25,500 RVT logic cells (1.2 nW, 0.12 nW)
     - 0.03
     - 0.003
   * - Leakage of 15,000 LVT cells on the critical cones (9 nW, 0.9 nW)
     - 0.14
     - 0.014
   * - Leakage of 2,500 SLVT cells from repair (55 nW, 9 nW)
     - 0.14
     - 0.02
   * - Clock tree up to about 140 gates and 150 ungated flip-flops
     - 0.45
     - 0.55
   * - Idle total
     - 0.8
     - 0.6
   * - Sustained run, standard cells
     - 7.5
     - 8.5
   * - Ratio (limit 15%)
     - 11%
     - 7%

The clock line counts about 750 fF switched every cycle (the 2 fF clock pins of the gates, the ungated flip-flops and the tree wire) plus the internal energy of those cells. The sustained figure assumes about 3,700 flip-flops clocked in a typical cycle, since the window is clocked only once per pixel, and the switching of the MAC columns and interpolators. With LVT flip-flops and 16% to 32% of the cells in SLVT, leakage alone would be 0.9 to 1.3 mW at the slow corner and most of the idle power, and the ratio would be 18% to 23%.

``scripts/power/idle_power.sh`` measures the ratio on the routed netlist, with parasitics extracted from it, using the activity of the bench tests ``workload``, ``idle`` and ``idle_started`` (a frame started with every stream holding valid low). In route-04e the standard cells draw 1.67 mW idle and 1.82 mW with a frame started, against 22.41 mW sustained at SS (7.47% and 8.11%), and 1.39 mW and 1.57 mW against 27.61 mW at TT (5.02% and 5.68%). Both idle figures are about twice the estimate, but the sustained figures are about three times as large, so the ratio stays well inside the limit.

The threshold-voltage plan follows from the estimate. RVT is the first flavour for flip-flops, clock buffers, clock gates and every unit off the critical cones (window, skids, queues, rotation, sequencer and APB). LVT serves the lerp, multiplier and column-sum cones. SLVT is used only where timing repair proves it necessary. The specification allows at most 32% SLVT, but by this estimate each percent of cells moved from LVT to SLVT adds about 0.3 points to the slow-corner ratio. The idle limit is then reached near 19% SLVT, and repair must stay well below that. Flavours are recovered by slack after routing, and timing is repaired at the slow and fast corners. In the present flow synthesis chooses between RVT and LVT by timing in every unit (61% RVT and 39% LVT in run place-02), and only repair may use SLVT (1.17% of the cells in route-04e, ``scripts/checks/vt_share.tcl``).

RTL freeze
----------

The RTL is frozen at commit ``0dc7bbf``. Its last change advances the output column and row counters one cycle after the last beat of a pixel, from a register, because in run route-01 ``psum_ready`` reached the output-row counter through its enable logic and missed setup by 13.8 ps at the slow corner. The outline (core 191.97 x 149.04 um, die 196.29 x 153.36 um) is frozen with it, as given in Floorplan. From this commit on, a change to the RTL needs a reason from a report, a review finding or a failing test, and the run that follows it is recorded.

Revision 1.1
------------

Revision 1.1 of Interface adds the abort interrupt (IRQ_STATUS.ABORT, IRQ_ENABLE.ABORT_EN). Release 1.0 is frozen, so the change is made as a functional ECO on its final database. The RTL and testbench changes are a patch in ``eco/abort/``, which make applies to a copy of the frozen sources under ``build/``. The release 1.0 flow is left as it is and still rebuilds its own database.

Only ``dce_apb_regs`` changes. It gains two registers, ``irq_abort`` and ``irq_abort_enable``, and two existing registers get a new next-state function:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state in revision 1.1
     - Fan-in
   * - ``irq_abort`` (new)
     - set when the APB side first sees the core reset while BUSY is 1, else cleared by a write of 1 to IRQ_STATUS bit 1
     - ``rst_n``, ``core_down`` (synchronizer stage 2), ``core_down_seen``, ``busy``, the access decode (``psel``, ``pready``, ``pwrite``, ``paddr[11:2]``), ``pwdata[1]``
   * - ``irq_abort_enable`` (new)
     - loaded from ``pwdata[1]`` by a write to IRQ_ENABLE
     - ``rst_n``, the access decode, ``pwdata[1]``
   * - ``irq``
     - DONE and DONE_EN, or ABORT and ABORT_EN
     - the four status and enable registers, ``rst_n``
   * - ``prdata[1]``
     - adds ABORT and ABORT_EN to the read data of bit 1
     - the access decode, ``core_down``, ``irq_abort``, ``irq_abort_enable``

No port, clock, clock gate or timing exception changes, and ``core_clk`` logic is not touched. The reference model computes the partial-sum stream, which revision 1.1 leaves as it is, so the patch changes the RTL and the testbench, whose own register model follows the new register table, and not the model. The abort is taken from the same edge detector that already clears BUSY, so the crossing of the core reset into ``apb_clk`` is unchanged.

The patched RTL is synthesized by the flow's own synthesis. Yosys numbers its internal names across the whole design, so any change also re-maps modules whose RTL did not change (``dce_mac_column`` came out with 5,422 cells instead of 5,189). The ECO netlist therefore takes every module whose source is unchanged from the release 1.0 synthesis, and ``dce_apb_regs`` from the patched one. That netlist is the reference for equivalence. The registers whose next state changed are found by proving each register's next-state function of the old and the new ``dce_apb_regs`` equal, with the registers cut at their outputs. Every register that is not proved equal is changed.

The ECO script works on the final database of the release 1.0 timing ECO:

* For every changed register, the fan-in cone of its D input is copied from the new netlist into the database. Register names match between the two. Gate and net names do not, so the copied gates get new names, and cone inputs are connected to the database's own nets: a register's output net, or the net behind the buffers of an input port. Where such a signal is buffered in the database, the buffer output nearest to the new gates is used.
* The D inputs of ``irq`` and ``prdata[1]`` move to their new cones, and every gate of the old cones that is left without a load is removed.
* The two new registers are SDFHx1 RVT scan flip-flops, like every APB register. Each takes its clock from the ``apb_clk`` leaf buffer nearest to it and its scan enable from the scan-enable net of the chain 15 flip-flop nearest to it. Each is inserted into chain 15 after that flip-flop, and the pin that followed it (the next scan input, or the input of the ``scan_out[15]`` gate when it is the last flip-flop) moves to the new flip-flop's output. Chain 15 grows from 54 to 56 flip-flops and still returns its pattern true.
* The new cells are placed in free sites beside the APB registers, which sit on the south edge between x = 93 and 108 um. As in the timing ECO, new cells keep 4 um from the core edges, where the pin wires run, so they land in the rows from y = 6.2 um up. Filler cells are removed only where a new cell lands, every other cell is locked during legalization, and no existing cell moves.
* Only nets whose pins changed lose their wires and are routed again, from incremental global routing. The detailed router of the installed OpenROAD keeps the wires of every other net: with two cleared nets on the release database it changed the wiring of one net and left the other 74,535 as they were. The timing ECO of release 1.0 removes every wire because an older router re-routed the whole block (record eco-01), and its retry after a stop with DRT-1231 is kept here. Gaps left around the new cells are filled, and the flow's final report and GDS are made as a stage of their own with a saved database.
* The views are built and read back from the ECO database, and Integration gives the new length of chain 15 and the new registers.

The APB paths have more than 2 ns of setup slack, so the copied cones are not resized. Hold of the new paths is checked at the fast corner on the ECO database, and the sign-off configuration of release 1.1 keeps the ports, pins, pin order, outline, placement and clock tree of release 1.0 apart from the added and removed cells.

Revision 1.2
------------

Revision 1.2 of Interface closes review finding E7. In releases 1.0 and 1.1 the APB side learns of a core reset only through its own synchronizer on ``core_rst_n``, about two ``apb_clk`` cycles after the pin falls, while the core can leave a short reset two ``core_clk`` cycles after the pin rises. A start request that reaches the core after that is taken as a new one, and the APB side then cancels it. The fix makes the core report each of its resets to the APB side and wait for the acknowledgement before it takes a request. Release 1.1 is frozen, so the change is a functional ECO on its final database, with the RTL and testbench changes as a patch in ``eco/start/`` applied after ``eco/abort/``.

Reset token
~~~~~~~~~~~

The sequencer keeps a register ``reset_token``. While the core is in reset it loads the inverse of the synchronized acknowledgement, or 0 while the core also sees the APB reset. Outside reset it keeps its value. The APB registers keep ``reset_token_ack`` and see a core reset (``core_down``) while the synchronized token differs from it. Once seen, the reset is also held by ``core_down_seen`` for as long as the APB side's pin synchronizer shows the core in reset, so that a token that is still crossing cannot end it early. Both signals cross through one more bit of each side's ``dce_sync``.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state in revision 1.2
   * - ``u_seq.reset_token`` (new)
     - in core reset, 0 if ``apb_down`` else the inverse of ``reset_token_ack`` synchronized. Else unchanged
   * - ``u_seq.armed``
     - cleared by ``apb_down``. Set when the start request is low and the token equals the synchronized acknowledgement (revision 1.1: when the request is low)
   * - ``u_apb_regs.reset_token_ack`` (new)
     - cleared in APB reset. Else loaded from the synchronized token when ``core_down`` has been 1 for a cycle (``core_down_seen``) and the ``apb_clk`` synchronizer on ``core_rst_n`` shows the pin released
   * - ``u_apb_regs.core_down_seen``
     - ``core_down`` one cycle later, as in revision 1.1. In APB reset it loads the pin synchronizer instead of 0, so that a core still in reset is held from the first cycle after an APB reset
   * - ``u_apb_regs.busy``, ``pending``, ``done_ack``, ``irq_abort``, ``irq_done``
     - as in revision 1.1, with ``core_down`` the token mismatch, or ``core_down_seen`` while the pin synchronizer shows the core in reset, instead of the pin synchronizer alone
   * - ``u_apb_regs.start_req``
     - raised only when ``core_down`` and ``core_down_seen`` are both 0, so never in the cycle after an acknowledgement
   * - ``u_apb_regs.prdata[1]``
     - STATUS.CORE_RESET reads ``core_down``
   * - ``u_sync.stage1[3]``, ``u_sync.stage2[3]`` in both units (new)
     - the token and the acknowledgement through the two synchronizer stages

The request cannot be taken across a reset because the APB side acknowledges a reset only after the cycle in which it cancelled every request in flight (``core_down_seen``), and the core arms only once the acknowledgement has reached it and the request has been seen low after it. A token left over from an earlier, unfinished exchange is harmless. If the core leaves a second reset before the acknowledgement of the first reaches it, its token keeps the value of the first reset and the acknowledgement of the first ends its wait. The core was waiting the whole time, so it held no request and no frame when the second reset came, and the APB side raises no request until after that acknowledgement.

Three bounds on the clocks follow, all met when the ``apb_clk`` period is at least four ``core_clk`` periods. The APB side raises a request no earlier than two ``apb_clk`` cycles after the acknowledgement. The core decides ``armed`` from the request as its first synchronizer stage sampled it two edges earlier, so it sees the request low after the acknowledgement if the first stage of the acknowledgement is loaded before the first stage of the request can sample it high: one ``core_clk`` period plus setup must be less than two ``apb_clk`` periods (about 1 ns against 10 ns here). The acknowledgement also waits for the pin synchronizer, which releases four ``apb_clk`` edges after ``core_rst_n`` rises, while the core leaves reset after two ``core_clk`` edges, so the token does not change after the APB side has copied it. Third, a frame that ends in the first ``core_clk`` cycles of an APB reset raises ``done_req``, and the core withdraws it when ``apb_down`` rises, within four ``core_clk`` edges of the pin falling. The APB side arms ``done_armed`` on its first sample of the request low after the reset and samples the request again no earlier than one ``apb_clk`` period after the pin rises, so the withdrawn request is never taken when that period is at least four ``core_clk`` periods, whatever the pulse width.

An APB reset clears the acknowledgement, a constant, and a core reset during an APB reset sets the token to 0, so neither register's reset value depends on the other's and both are known after any reset. The price is that an APB reset alone, with the token at 1, is seen as a core reset for two cycles with BUSY at 0, which Interface states.

Revision 1.2 ECO
~~~~~~~~~~~~~~~~

The ECO works on the final database of the abort ECO, by the method of revision 1.1 and with the same scripts, generalized:

* Both changed modules are synthesized from the patched copy by the flow. The wider ``dce_sync`` becomes a new module of the ECO netlist, and the width-3 module that no unit uses any more leaves it.
* Changed registers are found by proof as before, over the flattened top, because the new ports join the two units. Registers pair by name without the type that Yosys appends: ``core_down_seen`` is now a plain flip-flop behind a multiplexer (``$_DFF_P_``) instead of one with a synchronous reset (``$_SDFF_PN0_``), so its cell keeps its place and takes the new name. Their cones are copied, the old gates left without a load are removed, and the first stage of each new synchronizer bit stays a DFFHQN outside the chains, as the flow leaves every first stage.
* New ``core_clk`` flip-flops are scan flip-flops placed beside the sequencer's handshake registers. Each takes its clock from the leaf of the same branch as the handshake registers nearest to it and joins the chain that passes beside it, after its nearest member on that branch. New ``apb_clk`` flip-flops join chain 15 as in release 1.1.
* Net names that carry the checkout path, which Yosys writes into the names of function results in the MAC columns, are renamed to the path inside the project, so the views of release 1.2 are the same from any checkout.
* Only nets whose pins changed are routed again, then fill, the flow's final report and GDS, as a stage of its own with a saved database. The sign-off configuration ``signoff/dce_start.toml`` starts ``[frozen]`` from the release 1.1 database.

Revision 1.3
------------

Revision 1.3 of Interface makes a start request that the core takes across an APB reset run the frame that was written with it (review finding G1). In releases 1.0 to 1.2 the sequencer copies ``width_m1`` and ``height_m1`` straight from the SIZE register when it takes the request. An APB reset clears SIZE at the first ``apb_clk`` edge after the pin falls, but it stops the core from taking a request only through ``apb_down``, from the third ``core_clk`` edge after the pin falls. A request taken at the first or second edge therefore copies the reset value, or a mix of old and new bits when the ``apb_clk`` edge falls in the setup window of the take. Release 1.2 is frozen, so the change is a functional ECO on its final database, with the RTL and testbench changes as a patch in ``eco/size/`` applied after ``eco/abort/`` and ``eco/start/``.

Frame size copy
~~~~~~~~~~~~~~~

The APB registers keep a second copy of SIZE, ``frame_width_m1`` and ``frame_height_m1``, which is loaded from SIZE by a start write decided out of reset and has no reset, and the sequencer copies from it. SIZE itself keeps its reset and still reads 0 after an APB reset. The copy changes only at a start write. BUSY refuses a start write until the frame's done, or until a core reset after which the core takes no request before the APB side has acknowledged it. After an APB reset, the first start write is decided two ``apb_clk`` edges after the pin rises at the earliest, while the core stops taking the old request at the fourth ``core_clk`` edge after the pin falls at the latest. With an ``apb_clk`` period of at least four ``core_clk`` periods (Revision 1.2) the copy is therefore static whenever the core may take a request, which is the ``qualified`` crossing that ``signoff/dce_size.toml`` declares.

A transfer held in wait states through an APB reset keeps ``apb_psel`` high, so the write decode sees a start write in every reset cycle. The copy is loaded only out of reset, so such a transfer never loads it with the reset value of SIZE. Within the bound between the clocks this changes no outcome, because the core has stopped taking the old request before the second ``apb_clk`` edge of the reset, and the first still loads the old SIZE, but it keeps the copy free of the reset value at any clock ratio.


Revision 1.3 ECO
~~~~~~~~~~~~~~~~

The ECO works on the final database of the start ECO, with the scripts of revision 1.2 and two additions:

* Only ``dce_apb_regs`` and the top change, so the comparison over the flattened top also takes in the registers of every other unit whose next state reads a register that the patch adds. That brings in the sequencer, whose 20 frame size registers are found changed: they now load from the new copy.
* A unit that only gains registers, here the APB registers, has no changed register to place its new cells by. Its new cells are placed at the registers of the same unit that their cones read, the SIZE registers among them, and its new flip-flops take their clock and chain from those registers' branch, so they join chain 15 on the ``apb_clk`` leaves beside SIZE.

The sign-off configuration ``signoff/dce_size.toml`` starts ``[frozen]`` from the release 1.2 database.
