route-02: present RTL routed, timing ECO, full sign-off
======================================================

The RTL of commit ``0dc7bbf`` through ``make signoff`` on a clean checkout, with the flow and ECO scripts of commit ``397c23f``: synthesis to GDS, the timing ECO (flow variant ``eco``), then ``signoff run signoff/dce.toml -j 8`` in both modes at the three corners and the project's own checks. Two changes came in with it. The output column and row counters follow the last partial-sum beat one cycle later, so that ``psum_ready`` no longer reaches the row counter (the route-01 setup miss). Scan chains visit one clock-gate branch after another inside their strip, so that neighbours in a chain share a gate.

.. image:: route_02.png
   :width: 450

Verdict
-------

.. code-block:: text

   PASS lock size structure design placement coverage bench crossings equiv grid macros parasitics
   PASS corners lvs power constrained exceptions sdc gatesim ir routing mutants drc rtl goals
   OPEN electrical  slew/func/SS: 49 pins over; worst u_read_net/_08744_/B 0.3537 ns (at most 0.32)
   FAIL slack       pending/*: nothing fails under the pending row dce:slack: remove the row
   OPEN clocks      port_skew/func/SS/core_clk: 0.059242 ns (at most 0.04715),
                    u_sample_queue/g_entry[0].entry[49]$_DFF_P_/CLK at 0.3194, mean 0.3786
                    slew/func/TT: 66.931 ps (at most 60), u_bilinear/s3_fraction[35]$_DFF_P_/CLK; 8 of 7376 pins over
   OPEN record      runs/signoff.csv has no row for dce
   SIGNOFF FAIL

Every timing check passed: setup +7.9 ps at SS, hold +9.1 ps at FF. The slack check failed only because the pending row of route-01 had nothing left to cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - setup slack, func, SS / TT / FF (ps)
     - -13.8 / +116.9 / +173.1
     - +7.9 / +152.8 / +212.2
   * - hold slack, func, SS / TT / FF (ps)
     - +8.4 / +7.5 / +0.35
     - +25.4 / +13.3 / +9.1
   * - hold buffers after the clock tree
     - 4,892
     - 2,468
   * - clock tree buffers
     - 1,023
     - 894
   * - placed cells, cell area
     - 77,752, 9,937 um2
     - 74,025, 9,654 um2
   * - ``core_clk`` register arrival at SS, mean and spread (ps)
     - 399, 92
     - 379, 119
   * - power on the workload run
     - 54.7 mW
     - 53.9 mW
   * - static IR drop
     - 1.24%
     - 1.18% (8.3 mV on VSS)
   * - global-route overflow, router violations, DRC beyond stock markers
     - 0, 0, 0
     - 0, 0, 0

Own checks on the final database, all passed: the four-state simulation of the routed netlist (16), the scan shift through all sixteen chains (17, 7,362 scan flip-flops), the SLVT share (1,029 of 74,025 cells, 1.39%), the floorplan and scan targets (10, 53.8% utilization) and the idle-power estimate (7.18% at SS, 4.59% at TT, on placement parasitics with the routed tree).

Flow and ECO
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - Hold WNS slow / fast (ps)
     - Cells
   * - placed
     - +0.47
     - not measured
     - 
   * - clock tree
     - -0.0
     - +22.5 / +10.0
     - 73,738
   * - global route (0 overflow, 17.6% of capacity)
     - -0.0
     - +12.4 / +10.0
     - 73,852
   * - routed, extracted (flow report)
     - +4.7
     - +14.2 / -7.0
     - 73,852
   * - ECO, extracted (flow report)
     - +7.9
     - +26.1 / +10.0
     - 74,025

The flow's final report reads the SDC that the flow wrote, in which the port budgets have lost their reference register. The ECO reads the project's flow SDC again, with the budgets counted from the mean register arrival as in sign-off, and saw -3.4 ps of setup and -14.4 ps of hold on the routed database. It changed the threshold voltage of four cells and inserted 173 hold buffers, rerouted 360 nets and finished with no router violation.

Causes and next steps
---------------------

The port skew miss is the first flip-flop of scan chain 13. With chains ordered by clock branch, a chain can begin on any branch, and this one begins on the sample-queue entry 0 branch, whose clock arrives at 319 ps against a register mean of 379 ps. The spread of branch means is the real fault: the tree builder balances each gate's branch on its own, and the means at the slow corner range from 319 ps (sample-queue entry 0) to 431 ps (one window row gate). The clock-tree hook now pulls every gated branch to within 15 ps of the register mean, by moving a late gate up its own path and putting buffers ahead of an early gate.

The slow clock pins are the 36 S3 fraction registers. Their branch is small, so the tree builder built it as an H-tree whose four leaf buffers stand at fixed tips, up to 35 um from the registers they drive. The clock-tree hook now moves every leaf buffer that stands more than 10 um from the middle of its registers to that middle. The leaf diameter limit of 30 um, set for this run, did not reach these leaves.

The data slew miss is one select net of the read network, a placement buffer (BUFx6f) driving 92 loads. The flow's estimate kept it below 320 ps, sign-off's extraction found 354 ps. Repair now aims at a slew 20% below the limit, and the ECO runs design repair as well.

Not judged here: the record check, since these figures are not the final ones. The worst setup and hold paths at each corner, the global-route congestion and the DRC and LVS summaries are in ``route_02_excerpts.txt``.
