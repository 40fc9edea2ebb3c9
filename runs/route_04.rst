route-04: release run of commit a8dc308, failed
===============================================

``make signoff SIGNOFF_FLAGS="--release --record"`` ran once, uninterrupted, on a clean checkout of commit ``a8dc308``, from 04:31:53 to the end of its own checks. Compared with route-03 the flow takes the frozen outline as fixed figures, aims each gated branch by the slack it launches and captures, and repairs to 20 ps above the setup limit at every stage. ``make signoff`` now also builds the views and reads them back, and takes idle power on extracted parasitics.

The run did not sign off, for two reasons.

* The sign-off command refused its flags. ``--release`` compares the main figures with ``runs/signoff.csv``, and ``--record`` writes them, so the command will not do both in one run:

  .. code-block:: text

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  No sign-off check ran. The release run therefore uses ``--release`` alone against the figures recorded by route-03, and a change of figures is recorded in a run of its own.

* The timing ECO left 256 routing violations. Before repair the routed database had +6.8 ps of setup slack and -10.7 ps of hold slack on its extracted parasitics, and 397 endpoints lay below the flow's 10 ps hold margin. Repair inserted 240 hold buffers and 6 other cells, and 163 of these 246 cells stood within 8 um of the west edge, where the feature and offset pins arrive on M4. Detailed routing stopped once with DRT-1231 on ``u_window/cells[2450]$_SDFF_PP0_/SE`` (scan enable, unchanged, 30 um from the nearest new cell), re-routed the block after the retry, and then kept 256 violations from its fourth iteration to its 64th:

  .. code-block:: text

     Viol/Layer          M2     V2     M3     V3     M4     V4     M5
     CutSpcTbl            0      0      0      7      0      1      0
     EOL                  7      0      3      0      0      0      0
     Metal Spacing        8      0     10      0      1      0      0
     Short               64      1     30      0     29      0      2
     eolKeepOut          60      0     21      0     12      0      0
     [INFO DRT-0199]   Number of violations = 256.

  The shorts lie between x = 2.5 and 4.0 um, between the new hold buffers' nets and the input nets (``offs_data[128]``, ``offs_data[103]``, ``offs_data[1]`` and others).

Up to the ECO the run went as planned. The flow stages took 1 min (synthesis), 1 min (floorplan), 11 min (placement), 16 min (clock tree), 10 min (global route), 28 min (detailed route) and 8 min (final report and GDS) at eight threads, and the ECO 30 min with its retry. The routed database before the ECO had 0 router violations, 73,700 cells and 9,631 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04
   * - SS setup WNS at global route, after repair (ps)
     - 0.0
     - +20.0
   * - SS setup WNS, extracted, before the ECO (ps)
     - +5.6
     - +6.8
   * - hold WNS, extracted, before the ECO (ps)
     - +3.1
     - -10.7
   * - endpoints below the 10 ps hold margin at the ECO
     - 15
     - 397
   * - cells added or changed by the ECO
     - 21
     - 246
   * - router violations after the ECO
     - 0
     - 256

The project's own checks ran on the ECO database and passed: four-state simulation (16), scan shift through all sixteen chains (17), SLVT share 1.17%, floorplan and scan targets (11, with the frozen outline), and idle power on extracted parasitics (7.47% and 8.11% at SS, 5.02% and 5.68% at TT for the ``idle`` and ``idle_started`` cases). Their database has the routing violations above, so these figures stand only for this run. ``make views`` and ``make views-check`` ran on it as well: pins, layout and both modes' constraints agreed, and the model step failed with 194.8 ps at SS (output hold of ``psum_valid``). The run took 2 h 46 min and ended with status 2.

The fix, in commit ``3ffb325``, keeps the ECO's hold repair to a 4 ps margin on the extracted parasitics, keeps new cells 4 um away from the core edges, and routes the block from its guides with every old wire removed, as the main detailed route does, because every ECO pass re-routes the whole block anyway (record eco-01). The ECO and everything after it were then run on route-04's routed database (record route-04e).
