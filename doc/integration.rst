Integration
===========

The engine is delivered as one hard macro, ``dce``, and the NPU holds two of them, one in each cluster. The cluster builds its own clock tree, power grid and timing around each engine from the views below, and needs nothing else from the block beyond the ports and registers of Interface. Every figure names its run. The release database of release 1.0 is that of run route-05. Its floorplan, pins and scan chains are those of route-03, which some tables below name. Release 1.1 changes two APB registers by an ECO on that database, release 1.2 changes the start handshake by a second ECO on the database of release 1.1, and release 1.3 the copy of SIZE that the core takes by a third ECO on the database of release 1.2. Revision 1.1, Revision 1.2 and Revision 1.3 below give what the cluster sees differently.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dce.gds``
     - the routed layout, with the eight line-buffer macros in the abstract layout of fakeram_256x64
   * - LEF
     - ``dce.lef``
     - abstract of 196.29 x 153.36 um with the signal pins, the supply pins on M9 and obstructions on M1 to M9 over the whole block
   * - Liberty
     - ``dce_slow.lib``, ``dce_fast.lib``
     - timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C)
   * - netlist
     - ``dce.v``
     - the final Verilog netlist with scan flip-flops and stitched chains
   * - SPEF
     - ``dce.spef``
     - parasitics extracted from the final database with the kit's single set of extraction rules
   * - SDC
     - ``dce_func.sdc``, ``dce_shift.sdc``
     - the functional and scan-shift constraints of the block, standalone

``make views`` writes them to ``build/views/`` from the final database. Each timing model is written in an OpenROAD session that has only its own corner loaded, because with both corners loaded the fast model takes the slow clock-to-output delays and hides hold misses at the top level. The models are written with propagated clocks, so every arc includes the clock insertion inside the block. They are written without the port driving cells and output loads of the block constraints, since ``write_timing_model`` would otherwise add the clock port driver to every arc and count the output load twice.

Every timing value in the models is taken from the flat netlist with its extracted parasitics and the derates of the constraints (0.95 and 1.05, and 0.90 and 1.10 on the line-buffer macros), so the integrator sets no derate on the ``dce`` cell. The setup and hold constraints of an input are scalars and hold for an ideal edge at the pin. Each output has two clock-to-output arcs over its load, one from its longest path for setup and one from its shortest path for hold. The second carries ``min_delay_flag`` and an ``sdf_cond`` of its own, because OpenSTA keeps only the first of two arcs with the same pins, type and conditions. Output pins have no capacitance in the models, since the tables include the wire inside the block. The reset ports ``core_rst_n`` and ``apb_rst_n`` and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins keep the nominal values that ``write_timing_model`` gives them.

``make views-check`` reads the views back. Each model is timed alone against the port budgets of Interface, with the clock reaching the block's clock pin early by the insertion delay at the reference register below, and its port slacks must agree within 5 ps with those of the flat netlist (``dce.v`` with ``dce.spef``) in the same setting. In route-05 the largest difference was 0.02 ps at SS and 0.03 ps at FF. The flat netlist is timed with one corner loaded, as the models are written, because the FF libraries give some cells unconditional arcs that the SS libraries lack (XOR2x2_ASAP7_75t_R), and OpenSTA drops them at FF when both corners are loaded.

The port budgets of the constraints count from the register nearest the mean clock arrival of its clock at both the slow and the fast corner. The standalone SDC of each mode names that register, which the project's own SDC finds on the routed tree. In route-05 these are the following clock pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` reference
     - ``apb_clk`` reference
   * - functional
     - ``u_seq/width_m1[4]$_SDFFE_PN0P_/CLK``
     - ``u_apb_regs/prdata[3]$_SDFFE_PN0P_/CLK``
   * - shift
     - ``u_seq/width_m1[6]$_SDFFE_PN0P_/CLK``
     - ``u_apb_regs/prdata[3]$_SDFFE_PN0P_/CLK``

Pins
----

The die is 196.29 x 153.36 um (route-03, the outline frozen with the RTL), with the core 2.16 um inside it on every side. Signal pins sit on the die edge by interface, on M4 on the west and east edges and on M5 on the north and south edges. Positions are pin centres, measured from the south-west corner of the die, along y on the west and east edges and along x on the north and south edges. Within a bus the pin placer orders the bits by wire length, not by index, so each bus is given as the span it occupies, and single pins that lie inside a span are listed after it. The LEF gives every pin, and ``scripts/report/pin_order.tcl`` prints the order of a database along each edge with bus bits run together.

.. list-table:: West edge, M4, 212 pins, south to north (route-03)
   :header-rows: 1

   * - Ports
     - Pins
     - From (um)
     - To (um)
   * - ``offs_data[143:0]``
     - 144
     - 46.188
     - 87.660
   * - ``feat_data[63:0]``
     - 64
     - 100.332
     - 106.668
   * - ``feat_ready``, ``offs_ready``, ``offs_valid``, ``feat_valid``
     - 4
     - 106.860
     - 107.148

.. list-table:: North edge, M5, 290 pins, west to east (route-03)
   :header-rows: 1

   * - Ports
     - Pins
     - From (um)
     - To (um)
   * - ``wgt_data[287:0]``
     - 288
     - 117.708
     - 186.636
   * - ``wgt_ready``, ``wgt_valid`` (inside the span)
     - 2
     - 129.804
     - 130.092

.. list-table:: East edge, M4, 130 pins, south to north (route-03)
   :header-rows: 1

   * - Ports
     - Pins
     - From (um)
     - To (um)
   * - ``psum_data[127:0]``
     - 128
     - 51.756
     - 101.676
   * - ``psum_valid``, ``psum_ready`` (inside the span)
     - 2
     - 95.148
     - 95.244

.. list-table:: South edge, M5, 119 pins, west to east (route-03)
   :header-rows: 1

   * - Ports
     - Pins
     - From (um)
     - To (um)
   * - ``apb_paddr[11:0]``
     - 12
     - 94.668
     - 97.836
   * - ``apb_pwdata[31:0]``
     - 32
     - 95.148
     - 105.612
   * - ``apb_prdata[7:0]``, ``apb_prdata[27:16]``
     - 20
     - 94.860
     - 107.820
   * - ``scan_in[15:0]``
     - 16
     - 96.876
     - 101.004
   * - ``apb_pslverr``, ``apb_pwrite``, ``apb_psel``, ``apb_penable``
     - 4
     - 95.340
     - 96.684
   * - ``apb_rst_n``, ``scan_en``, ``apb_pready``, ``apb_irq``
     - 4
     - 97.356
     - 98.028
   * - ``core_clk``
     - 1
     - 98.124
     - 98.124
   * - ``core_rst_n``
     - 1
     - 99.852
     - 99.852
   * - ``apb_clk``
     - 1
     - 101.388
     - 101.388
   * - ``apb_prdata[15:8]``, ``apb_prdata[31:28]``
     - 12
     - 162.444
     - 190.860
   * - ``scan_out[15:0]``
     - 16
     - 163.116
     - 192.204

In route-03 the twelve ``apb_prdata`` bits east of x = 160 um are the ones that read 0, because no register has a field in them (Interface, Registers).

Port timing
-----------

Every output comes from a flip-flop, and every input reaches its first flip-flop through at most an enable or a select, except ``psum_ready``, which pops the partial-sum queue in the same cycle. The budgets below are the delays outside the block, counted from the mean clock arrival at the block's registers. Drivers are assumed to be BUFx4 cells and loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``feat_*``
     - 425 ps
     - 425 ps
   * - ``offs_*``
     - 380 ps
     - 425 ps
   * - ``wgt_*``
     - 470 ps
     - 425 ps
   * - ``psum_*``
     - 425 ps
     - 425 ps
   * - ``apb_*``
     - 2.5 ns
     - 2.5 ns

The weight source sits across the cluster, which is why its input budget is the largest.

Clocks
------

``core_clk`` (943 ps) and ``apb_clk`` (5 ns) are asynchronous. The block synchronizes every crossing itself, and the cluster must keep the ``apb_clk`` period at least four ``core_clk`` periods. Each clock has its own tree inside the block, starting at its pin on the south edge.

The table gives the clock arrival at the clock pins inside the block, measured from the clock pin of the block, on the final database of route-05 with its extracted parasitics and the constraints' BUFx4 driver on the clock port. Each pin's arrival is taken midway between its early and its late arrival, so the 5% derates of the constraints cancel, and clock gates are not counted as sinks. ``scripts/report/clock_insertion.tcl`` makes the table one corner at a time, and the means agree with the clock arrivals of the sign-off report.

.. list-table:: Clock insertion delay (route-05)
   :header-rows: 1

   * - Clock pins
     - Corner
     - Pins
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Spread (ps)
   * - ``core_clk`` registers
     - SS
     - 7,315
     - 400.8
     - 362.0
     - 447.7
     - 85.8
   * - ``core_clk`` line-buffer macros
     - SS
     - 8
     - 350.8
     - 338.4
     - 363.7
     - 25.3
   * - ``apb_clk`` registers
     - SS
     - 61
     - 71.8
     - 70.7
     - 72.8
     - 2.1
   * - ``core_clk`` registers
     - FF
     - 7,315
     - 216.7
     - 193.6
     - 248.4
     - 54.7
   * - ``core_clk`` line-buffer macros
     - FF
     - 8
     - 199.9
     - 189.0
     - 211.0
     - 22.0
   * - ``apb_clk`` registers
     - FF
     - 61
     - 38.7
     - 37.7
     - 39.4
     - 1.7

The cluster's tree must treat each clock pin of the block as a sink with the mean register arrival as its insertion delay (in route-05, ``core_clk`` 400.8 ps at SS and 216.7 ps at FF, ``apb_clk`` 71.8 ps and 38.7 ps, with the BUFx4 driver of the constraints; the read-back of the views measures 356.8 ps and 201.4 ps for ``core_clk`` without it), and balance it against the cluster registers that exchange data with the block. The port budgets above assume exactly this balance. In route-05 the line-buffer macros are clocked 50.0 ps (SS) and 16.8 ps (FF) ahead of the register mean. They exchange no data with the cluster, so their earlier clock matters only inside the block, where sign-off has timed it.

Resets
------

Both resets may be asserted asynchronously and are released inside the block, two cycles of their own clock after the pin is released. In releases 1.2 and 1.3 a pulse on either pin must last at least 1.3 ns, which Interface (Minimum reset pulse) derives from the reset synchronizers' minimum pulse width and the bound on the reset paths, and both clocks must run while it is asserted, with an ``apb_clk`` period of at least four ``core_clk`` periods. Releases 1.0 and 1.1 need ``core_rst_n`` held for at least 15 ns (three ``apb_clk`` periods), because a shorter pulse that ends just after a start write can let the core take the start request that the APB side cancels, so that a frame runs while BUSY reads 0 (Design review, E7). Each reset pin is bounded to one ``core_clk`` period from the pin to its reset synchronizers and has no hold or removal check, so the cluster's reset tree needs no balance with either clock.

A core reset alone aborts the running frame and empties the block's queues, and the APB registers keep their values. An APB reset alone returns the registers to their reset values, and the core finishes its running frame without reporting it. Interface (Resets) gives the outcome of each reset in every phase of the start and done handshakes. The four stream partners of one engine (feature and offset sources, the weight buffer and the partial-sum sink) must share ``core_rst_n`` with it, because the streams carry no frame markers. A core reset then restarts every stream at a frame boundary.

Scan
----

The block has full scan on sixteen chains, which never change clock. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``, and each ``scan_out`` is the AND of its chain's last flip-flop and ``scan_en``. The reset synchronizers and the first stages of the other synchronizers are not in any chain. Every chain has an even number of flip-flops, so every chain returns its pattern true.

.. list-table:: Scan chains (route-03, ``scripts/checks/scan_chains.tcl``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each chain
   * - 0 to 13
     - ``core_clk``
     - 488
   * - 14
     - ``core_clk``
     - 476
   * - 15
     - ``apb_clk``
     - 54
   * - all sixteen
     -
     - 7,362 in total

The shift simulation of route-03 (``scripts/checks/scan_shift.sh``) flushed every chain through the routed netlist. In shift mode both clocks run at 10 ns (100 MHz), with input and output budgets of 4 ns from the mean clock arrival, and every clock gate is opened by ``scan_en``. ``scan_en`` is a constant in both constraint sets (0 in functional mode, 1 in shift) and is never timed. It reaches every scan flip-flop and clock gate, so it must change only while both clocks are stopped, or the cluster must time the change itself on the block's netlist and parasitics. Capture at speed is not covered by the views. ``scan_en`` and ``scan_in`` must be held at 0 in functional mode.

Power
-----

The block has one supply (VDD) and one ground (VSS), both pins on M9. Each has nine straps, 1.6 um wide at a pitch of 21.6 um, running north to south over the core from y = 2.151 to 151.209 um. The VSS straps start at x = 7.36 um and the VDD straps at x = 10.96 um. The LEF obstructs M9 over the rest of the block, so the cluster grid must reach these straps from the Pad layer through V9.

.. list-table:: Grid inside the block
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - followpin rails
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8, M9
     - mesh, power only
     - 1.6
     - 21.6

Each line-buffer macro has its own grid, joined from its M4 supply pins to the M5 straps that cross it.

.. list-table:: Power figures (route-05)
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - Static IR drop
     - 1.17% (8.2 mV), limit 3%
     - sign-off, each line-buffer macro at 3 mW while accessed
   * - Sustained power, whole block
     - 53.9 mW, of which 26.4 mW in the line-buffer macros, 1.08 mW leakage and 4.06 mW clock
     - sign-off, bench test ``workload``, TT, extracted parasitics
   * - Standard cells at SS, sustained, idle and idle with a frame started
     - 22.41 mW, 1.673 mW (7.47%) and 1.818 mW (8.11%)
     - ``scripts/power/idle_power.sh``, bench tests ``workload``, ``idle`` and ``idle_started``, extracted parasitics
   * - Standard cells at TT, sustained, idle and idle with a frame started
     - 27.61 mW, 1.386 mW (5.02%) and 1.570 mW (5.68%)
     - as above

The clock gates stop every data register group when no frame is running, so the idle power is mostly leakage and the clock tree up to the gates. The cluster's own IR drop adds to the block's, so the cluster grid must leave the block its share of the drop budget.

Placement in the cluster
------------------------

Both engines must be placed in R0. The pin edges fix the orientation, because the streams arrive from fixed sides of the cluster. A mirrored copy moves the pins to other edges: MY swaps the west and east edges, MX swaps the north and south edges, and R180 does both.

The block needs no halo of its own. Its core stands 2.16 um inside the die and its rows end in boundary cells, so cluster cells may be placed up to the die edge. Where the cluster keeps cells back from a pin span to reach the pins is its own choice.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, and the LEF obstructs every layer from M1 to M9 over the whole block. No cluster signal may route over the block on M1 to M9, so cluster signals must be routed around it.

Estimates
---------

The following figures rest on estimates rather than on a model of the silicon.

* The line-buffer macro fakeram_256x64 has a typical-only timing view (218 ps clock to output at TT). The constraints give its cells twice the derate of the other cells (0.90 early and 1.10 late), so the slow and fast models are estimates on the line-buffer read and write paths.
* The macro has an abstract layout, so the GDS holds no real bit cells in it, and DRC and LVS inside the macro are not checked.
* Each macro draws 3 mW while accessed in the IR-drop analysis and the sign-off power. This figure is an estimate.

Revision 1.1
------------

Release 1.1 implements revision 1.1 of Interface, which adds IRQ_STATUS.ABORT and IRQ_ENABLE.ABORT_EN. It is release 1.0 with an ECO in the APB registers, so ports, pins, the outline, the macros, the power grid and the clock trees are those of release 1.0, and every cell of release 1.0 stays in its place. The figures below are from the ECO database of run eco-abort-01. The release run of release 1.1, eco-abort-02 (commit ``58e0e65``), rebuilt that database from a clean checkout with the same DEF, apart from the checkout path in some net names, and with the same sign-off figures.

.. list-table:: Changes from release 1.0
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Registers
     - IRQ_STATUS and IRQ_ENABLE have bit 0 only
     - bit 1 ABORT (RW1C) and ABORT_EN (RW), and ``apb_irq`` also follows ABORT and ABORT_EN
   * - Scan chain 15 (``apb_clk``)
     - 54 flip-flops
     - 56 flip-flops, still even, so the chain returns its pattern true
   * - Scan flip-flops in total
     - 7,362
     - 7,364
   * - ``apb_clk`` register pins, mean arrival at SS and FF
     - 61, 71.8 ps and 38.7 ps
     - 63, 72.3 ps and 38.9 ps
   * - Cells, cell area
     - 73,793, 9,641.8 um2
     - 73,829, 9,645.6 um2

The two new registers are ``u_apb_regs/irq_abort$_SDFFE_PN0P_`` and ``u_apb_regs/irq_abort_enable$_SDFFE_PN0P_``. In chain 15 the first follows ``u_apb_regs/irq$_SDFF_PN0_`` and the second follows the first. Every sign-off slack of eco-abort-01 lies within 0.5 ps of that of route-05, and the ``core_clk`` arrivals above within 0.1 ps. The views of the eco-abort-01 database were built and read back, and both timing models agree with its flat netlist within 0.03 ps. A driver that writes ones to the unused bits of IRQ_ENABLE enables the abort interrupt in release 1.1 and must clear IRQ_STATUS.ABORT (Interface, Revisions).

Revision 1.2
------------

Release 1.2 implements revision 1.2 of Interface, in which the core reports each reset to the APB side with a reset token and takes no start request until the APB side has acknowledged it. It is release 1.1 with an ECO in the APB registers and the sequencer, so ports, pins, the outline, the macros, the power grid and the clock trees are those of release 1.0, and every cell of release 1.1 that the ECO keeps stays in its place. The figures below are from the ECO database of the release run eco-start-02.

.. list-table:: Changes from release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Shortest reset pulse on ``core_rst_n``
     - 15 ns
     - 1.3 ns, the same as on ``apb_rst_n``
   * - Scan chain 6 (``core_clk``)
     - 488 flip-flops
     - 490 flip-flops
   * - Scan chain 15 (``apb_clk``)
     - 56 flip-flops
     - 58 flip-flops
   * - Scan flip-flops in total
     - 7,364
     - 7,368
   * - ``core_clk`` register pins, mean arrival at SS and FF
     - 400.8 ps and 216.8 ps
     - 400.8 ps and 216.8 ps, with three more register pins
   * - ``apb_clk`` register pins, mean arrival at SS and FF
     - 63, 72.3 ps and 38.9 ps
     - 66, 72.8 ps and 39.2 ps
   * - Cells, cell area
     - 73,829, 9,645.6 um2
     - 73,879, 9,650.9 um2

Every chain still has an even length, so every chain returns its pattern true. The ECO adds six flip-flops. Four of them are scan flip-flops stitched into the chain that passes beside them, and the other two are first synchronizer stages, which stay out of the chains as the other first stages do.

.. list-table:: New flip-flops of release 1.2
   :header-rows: 1

   * - Flip-flop
     - Clock
     - Scan position
   * - ``u_seq/reset_token$_DFFE_PN_``
     - ``core_clk``
     - chain 6, after ``u_seq/row[8]$_SDFFE_PP0P_``
   * - ``u_seq/u_sync/stage1[3]$_DFF_P_``
     - ``core_clk``
     - none
   * - ``u_seq/u_sync/stage2[3]$_DFF_P_``
     - ``core_clk``
     - chain 6, after ``u_seq/out_row[1]$_SDFFE_PP0P_``
   * - ``u_apb_regs/reset_token_ack$_SDFFE_PN0P_``
     - ``apb_clk``
     - chain 15, after ``u_apb_regs/done_armed$_SDFFE_PN0N_``
   * - ``u_apb_regs/u_sync/stage1[3]$_DFF_P_``
     - ``apb_clk``
     - none
   * - ``u_apb_regs/u_sync/stage2[3]$_DFF_P_``
     - ``apb_clk``
     - chain 15, after ``u_apb_regs/done_ack$_SDFFE_PP0P_``

The token crosses from ``core_clk`` to ``apb_clk`` and the acknowledgement back through the two new synchronizers. The register ``u_apb_regs/core_down_seen$_SDFF_PN0_`` of release 1.1 lost its synchronous reset and is ``u_apb_regs/core_down_seen$_DFF_P_`` in release 1.2, at the same site and in the same chain position. The next-state logic of seven more APB registers (``busy``, ``done_ack``, ``irq_abort``, ``irq_done``, ``pending``, ``prdata[1]`` and ``start_req``) and of ``u_seq/armed`` changed in place.

Every functional-mode sign-off slack of eco-start-02 lies within 0.1 ps of that of release 1.1, with +15.3 ps of setup at SS and +4.4 ps of hold at FF. The shift-mode setup slack is up to 2.0 ps smaller, because the three new ``apb_clk`` flip-flops load the leaf that launches the worst crossing path into the core. The paths through the new and changed registers have at least 314.6 ps of setup slack at SS and 17.2 ps of hold slack at FF. The views of the eco-start-02 database were built and read back, and both timing models agree with its flat netlist within 0.03 ps. Net names in the netlist and parasitics of release 1.2 carry no checkout path, so the views are the same from any checkout.

Revision 1.3
------------

Release 1.3 implements revision 1.3 of Interface, in which the core copies the SIZE value of the start write from a register that an APB reset does not clear. It is release 1.2 with an ECO in the APB registers and the sequencer, so ports, pins, the outline, the macros, the power grid and the clock trees are those of release 1.0, and every cell of release 1.2 that the ECO keeps stays in its place. The figures below are from the ECO database of run eco-size-01. The release run of release 1.3, eco-size-02 (commit ``559ecd7``), rebuilt that database from a clean checkout with byte-identical DEF and the same sign-off figures.

.. list-table:: Changes from release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Scan chain 15 (``apb_clk``)
     - 58 flip-flops
     - 78 flip-flops
   * - Scan flip-flops in total
     - 7,368
     - 7,388
   * - ``apb_clk`` register pins, mean arrival at SS and FF
     - 66, 72.8 ps and 39.2 ps
     - 86, 74.3 ps and 39.9 ps
   * - ``core_clk`` register pins, mean arrival at SS and FF
     - 400.8 ps and 216.8 ps
     - 400.8 ps and 216.8 ps
   * - Cell area
     - 9,650.9 um2
     - 9,669.4 um2
   * - Shift-mode setup slack at SS
     - +680.0 ps
     - +591.1 ps

The ECO adds the 20 scan flip-flops of ``u_apb_regs/frame_width_m1`` and ``u_apb_regs/frame_height_m1`` and 195 gates, and removes 59 gates. Chain 15 keeps an even length, so it still returns its pattern true. The new flip-flops take these positions in chain 15, counted from ``scan_in[15]``:

.. list-table:: New flip-flops of release 1.3 in chain 15
   :header-rows: 1

   * - Position
     - Flip-flop
   * - 40
     - ``u_apb_regs/frame_height_m1[0]$_DFFE_PP_``
   * - 41
     - ``u_apb_regs/frame_height_m1[1]$_DFFE_PP_``
   * - 42
     - ``u_apb_regs/frame_width_m1[7]$_DFFE_PP_``
   * - 43
     - ``u_apb_regs/frame_height_m1[3]$_DFFE_PP_``
   * - 44
     - ``u_apb_regs/frame_height_m1[6]$_DFFE_PP_``
   * - 45
     - ``u_apb_regs/frame_height_m1[4]$_DFFE_PP_``
   * - 46
     - ``u_apb_regs/frame_height_m1[5]$_DFFE_PP_``
   * - 47
     - ``u_apb_regs/frame_height_m1[7]$_DFFE_PP_``
   * - 48
     - ``u_apb_regs/frame_height_m1[2]$_DFFE_PP_``
   * - 68
     - ``u_apb_regs/frame_height_m1[10]$_DFFE_PP_``
   * - 69
     - ``u_apb_regs/frame_width_m1[0]$_DFFE_PP_``
   * - 70
     - ``u_apb_regs/frame_width_m1[2]$_DFFE_PP_``
   * - 71
     - ``u_apb_regs/frame_width_m1[5]$_DFFE_PP_``
   * - 72
     - ``u_apb_regs/frame_width_m1[1]$_DFFE_PP_``
   * - 73
     - ``u_apb_regs/frame_width_m1[4]$_DFFE_PP_``
   * - 74
     - ``u_apb_regs/frame_width_m1[3]$_DFFE_PP_``
   * - 75
     - ``u_apb_regs/frame_width_m1[6]$_DFFE_PP_``
   * - 76
     - ``u_apb_regs/frame_height_m1[11]$_DFFE_PP_``
   * - 77
     - ``u_apb_regs/frame_height_m1[8]$_DFFE_PP_``
   * - 78
     - ``u_apb_regs/frame_height_m1[9]$_DFFE_PP_``

The sequencer's ``width_m1`` and ``height_m1`` registers keep their cells and places and now load from the new registers. Every functional-mode sign-off slack of eco-size-01 equals that of release 1.2, with +15.3 ps of setup at SS and +4.4 ps of hold at FF. The worst shift-mode setup path is now the ``apb_clk`` to ``core_clk`` crossing from ``u_apb_regs/frame_height_m1[9]`` into the sequencer, bounded by a data-path-only delay of one ``core_clk`` period. The paths through the new and changed registers have at least 375.5 ps of setup slack at SS and 37.2 ps of hold slack at FF.

Sign-off
--------

The release database of release 1.0 is that of run route-05, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of commit ``d4db21b`` from a clean checkout. It gives SIGNOFF PASS with the release bars in both modes at the three corners, with +15.3 ps of setup slack at the slow corner and +4.4 ps of hold slack at the fast corner. The project's own checks pass on it, and the views were built from it and read back without disagreement. Hold inside the block has 4.4 ps of margin at FF, which flat timing at the cluster level must confirm. The README lists the targets against the measured figures.

The release database of release 1.2 is that of run eco-start-02, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of commit ``97b8a66`` from a clean checkout, which rebuilt release 1.0, the timing ECO and both functional ECOs. It gives SIGNOFF PASS with the release bars in both modes at the three corners, with the setup and hold slack of release 1.0. The project's own checks pass on it, and its views were built and read back without disagreement. A cluster on release 1.2 holds both reset pins for at least 1.3 ns, and its software must reset the core together with the APB side whenever a start may be pending (Interface, Revisions).

The release database of release 1.3 is that of run eco-size-02, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of commit ``559ecd7`` from a clean checkout, which rebuilt release 1.0, the timing ECO and the three functional ECOs. It gives SIGNOFF PASS with the release bars in both modes at the three corners, with the setup and hold slack of release 1.0. The project's own checks pass on it, and its views were built and read back without disagreement. The cluster should take the views of release 1.3, hold both reset pins for at least 1.3 ns, and run ``apb_clk`` with a period of at least four ``core_clk`` periods.
