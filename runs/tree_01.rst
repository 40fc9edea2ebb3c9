tree-01 and tree-02: the worst setup path of route-03 and the branch aims
========================================================================

route-03 signed off with +4.4 ps of setup slack at SS on a path from ``u_bilinear/s2_fraction[42]`` to ``u_bilinear/horizontal[95]``. Its timing report shows the launch clock at 423.3 ps and the capture clock at about 357 ps, which reads as 66 ps of skew against the most critical stage of the block. The 200 worst setup paths of route-03's final database at SS, with its extracted parasitics, were grouped by the clock gates that head their launch and capture branches (``scripts/report/branch_paths.tcl``). Arrivals are the mean of the early and the late arrival at each register's clock pin.

.. list-table:: Worst setup paths by branch pair, route-03, SS
   :header-rows: 1

   * - Launch branch
     - Capture branch
     - Paths
     - Worst slack (ps)
     - Launch arrival (ps)
     - Capture arrival (ps)
   * - ``u_bilinear`` s2 fraction
     - ``u_bilinear`` horizontal
     - 34
     - +4.4
     - 391.0
     - 395.7
   * - ``u_read_net`` neighbour
     - ``u_bilinear`` horizontal
     - 15
     - +12.7
     - 391.7
     - 392.7
   * - column 2 accumulator
     - partial-sum queue head
     - 12
     - +12.9
     - 396.1
     - 388.2
   * - column 1 accumulator
     - partial-sum queue head
     - 11
     - +19.4
     - 394.1
     - 388.6
   * - column 3 operand
     - column 3 product
     - 19
     - +20.3
     - 387.1
     - 376.8
   * - ``u_bilinear`` horizontal
     - sample queue entry 0
     - 2
     - +44.7
     - 395.4
     - 375.3

The capture branch of the worst pair arrives 4.8 ps after the launch branch, which helps setup. The 66 ps of the report are the 5% derates: the two branches share the tree only up to ``clkbuf_0_core_clk`` (98.6 ps at the late corner), so the late derate on the launch side and the early derate on the capture side apply to about 300 ps each. Ahead of the s2 fraction gate the tree builder's own latency balancing (CTS-0033, 42 delay buffers in all) had put three buffers (``delaybuf_20`` to ``delaybuf_22``, 73 ps), which lengthen the unshared part. The project's branch balancing touched neither branch: in route-03 it reported 26 branches more than 15 ps from the mean and added 5 buffers, and the s2 fraction and horizontal gates were not among them.

Two changes follow. Each gated branch is now aimed at the register mean shifted by half the difference between the worst setup slack that it launches and that it captures, within 15 ps and within the hold slack of the paths that the shift shortens, and branches with port registers keep the mean (``flow/cts_repair.tcl``). Repair aims 20 ps above the setup limit at every stage (``SETUP_SLACK_MARGIN``), because route-03's margin was whatever extraction left after repair had stopped at zero. Both were judged at the tree and at global route on route-03's placement, first the aims alone (tree-01), then with the repair margin (tree-02).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - tree-01 (aims)
     - tree-02 (aims and margin)
   * - SS setup WNS after the tree (ps)
     - 0.0
     - -0.1
     - +16.8
   * - SS setup WNS at global route (ps)
     - 0.0
     - 0.0
     - +20.0
   * - SS hold WNS at global route (ps)
     - +23.2
     - +22.1
     - +12.9
   * - register arrival spread at SS after the tree (ps)
     - 60.4
     - 59.2
     - 66.0
   * - hold buffers after the tree
     - 2,433
     - 2,416
     - 2,282
   * - clock balance buffers
     - 5
     - 7
     - 8
   * - cells, area at global route
     - 73,808, 9,637 um2
     - 73,757, 9,630 um2
     - 73,700, 9,631 um2

At the tree stage the slack of the lerp stages is the slack before repair, and the hold slack before repair binds most aims. The s2 fraction branch launched -42.7 ps and captured +610.2 ps, but the hold slack of what it launches was -24.7 ps, so its aim stayed at the mean. The horizontal branch launched -102.8 ps and captured -55.2 ps before repair, the reverse of the signed-off order. In tree-02, 27 of 44 gated branches received a non-zero aim: the four product gates and the six sample-queue entry gates +15 ps, six of the seven window row gates -14 to -15 ps, and the accumulator and operand gates -3 to -10 ps. The aims therefore change little on this design. The repair margin gives the slack at global route.

Signed-off result
-----------------

The full flow with both changes is route-04, signed off with its ECO as route-04e. The same grouping on its final database at SS:

.. list-table:: Worst setup paths by branch pair, route-04e, SS
   :header-rows: 1

   * - Launch branch
     - Capture branch
     - Paths
     - Worst slack (ps)
     - Launch arrival (ps)
     - Capture arrival (ps)
   * - ``u_window`` row 3 channel
     - ``u_read_net`` neighbour
     - 29
     - +15.3
     - 429.2
     - 382.0
   * - ``u_bilinear`` s2 fraction
     - ``u_bilinear`` horizontal
     - 25
     - +21.0
     - 380.7
     - 385.5
   * - ``u_read_net`` neighbour
     - ``u_bilinear`` horizontal
     - 10
     - +26.1
     - 379.0
     - 386.8
   * - column 2 operand
     - column 2 product
     - 4
     - +38.9
     - 373.7
     - 389.8
   * - column 0 accumulator
     - partial-sum queue head
     - 8
     - +43.8
     - 380.5
     - 382.3

The pair that limited route-03 gained 16.6 ps and the neighbour to horizontal pair 13.4 ps. The worst path of the block is now the channel select of window row 3 into the neighbour registers, whose launch branch arrives 47 ps after the capture branch. That gate was aimed 15 ps early, since it launches far less slack than it captures, but it stayed 33 ps late of its aim after the balancing step had moved it as far up its path as the tree allowed. Of the seven window row gates it is the one branch that no tap could bring close to its aim, and it was among the late branches of route-03 as well. A buffer ahead of the neighbour gate, or a tap of its own for the row 3 gate, is the next step there.
