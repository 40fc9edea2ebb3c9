Integration
===========

The engine is delivered as one hard macro, ``dce``, for each NPU cluster. This page gives what the chip integration team needs beyond the ports and registers of Interface: the views, the physical boundary, clocks and resets at the cluster level, test, power and the present state of sign-off.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dce.gds``
     - the routed layout with the eight line-buffer macros as instances of fakeram_256x64
   * - LEF
     - ``dce.lef``
     - abstract with pins and obstructions, signals on M1 to M7 only
   * - Liberty
     - ``dce_slow.lib``, ``dce_fast.lib``
     - timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 25 C)
   * - netlist
     - ``dce.v``
     - the final Verilog netlist with scan flip-flops and stitched chains
   * - SPEF
     - ``dce.spef``
     - parasitics extracted from the final database with the kit's single set of extraction rules
   * - SDC
     - ``dce_func.sdc``, ``dce_shift.sdc``
     - the functional and scan-shift constraints of the block, standalone

``make views`` writes them to ``build/views/`` from the final database. Each timing model is written in an OpenROAD session that has only its own corner loaded, because with both corners loaded the fast model takes the slow clock-to-output delays and hides hold misses at the top level. The models are written without the port driving cells of the block constraints, since ``write_timing_model`` would otherwise add the clock port driver to every arc. The port budgets of the block constraints count from the register nearest the mean clock arrival, which the standalone SDC names explicitly.

Figures that rest on the line-buffer macros are estimates, because fakeram_256x64 has an abstract layout and a typical-only timing view.

Physical boundary
-----------------

The macro is a rectangle of about 1.3:1 (the die of run route-03 is 196.29 x 153.36 um). Signal pins are on the die edge by interface, so the cluster can abut its partners without crossing wires:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``feat_*`` and ``offs_*`` at the middle of the edge
   * - north
     - ``wgt_*`` over the east half
   * - east
     - ``psum_*`` at the middle of the edge
   * - south
     - ``apb_*``, ``core_clk``, ``core_rst_n``, ``scan_*``

The block's supply pins are on M9. The block uses M1 to M7 for signals and M8 and M9 for its own power mesh, so cluster signals must be routed around the block.

Port timing
-----------

Every output comes from a flip-flop, and every input reaches its first flip-flop through at most an enable or a select, except ``psum_ready``, which pops the partial-sum queue in the same cycle. The budgets below are the delays outside the block, counted from the mean clock arrival at the block's registers.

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

The weight source sits across the cluster, which is why its input budget is the largest. Drivers are assumed to be BUFx4 cells and loads 10 fF.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``apb_clk`` (5 ns) are asynchronous. The block synchronizes every crossing itself, so the cluster needs no relation between the two clocks. Each clock has its own tree inside the block, starting at its pin on the south edge.

Both resets may be asserted asynchronously and are released inside the block. The four stream partners of one engine (feature and offset sources, the weight buffer and the partial-sum sink) must share ``core_rst_n`` with it, because the streams carry no frame markers. A core reset then restarts every stream at a frame boundary. An APB reset alone may be applied at any time, with the outcomes given in Interface.

Test
----

The block has full scan on sixteen chains (fifteen on ``core_clk`` flip-flops and one on ``apb_clk`` flip-flops). In shift mode ``scan_en`` is 1 and both clocks run at 10 ns, with input and output budgets of 4 ns. Every clock gate is opened by ``scan_en``. The reset synchronizers and the first stages of the other synchronizers are not in any chain. ``scan_en`` and ``scan_in`` must be held at 0 in functional mode.

Power
-----

The block has one supply and one ground. Static IR drop inside the block is held to 3% of the supply, counting each line-buffer macro at 3 mW while accessed, an estimate. The cluster's own drop adds to the block's, so the cluster grid must leave the block its share of the drop budget. The clock gates stop every data register group when no frame is running, so the idle power of the block is mostly leakage and the clock trunks up to the gates.

Status
------

The routed database of run route-03 gives SIGNOFF PASS in both modes at the three corners, with +4.4 ps of setup slack at the slow corner and +4.5 ps of hold slack at the fast corner. Its timing ECO was restarted once after a fix to the ECO script, and an uninterrupted ``make signoff`` of the present commit has not been run yet. Hold inside the block has little margin, so the cluster's flat timing should be checked with the block's netlist and parasitics rather than with the timing models alone. The README lists the targets against the measured figures.
