route-03: SIGNOFF PASS
======================

The frozen RTL (commit ``0dc7bbf``) through ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``8b63192``: synthesis to GDS, the timing ECO, ``signoff run signoff/dce.toml -j 8 --record`` in both modes at the three corners, and the project's own checks. The ECO stopped once in detailed routing, and the retry that commit ``6d5aa7d`` added to ``flow/eco.tcl`` was run on the same checkout to finish it (below). The flow changes since route-02 are the branch balancing and leaf placement after the clock tree, a design-repair slew target 20% below the limit, and design repair in the ECO.

.. image:: route_03.png
   :width: 450

Verdict
-------

.. code-block:: text

   PASS lock size structure placement design bench coverage grid equiv crossings parasitics
   PASS electrical slack corners lvs macros power routing gatesim ir clocks constrained
   PASS exceptions sdc drc rtl mutants goals
   N/A  record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-03
   * - setup slack, func, SS / TT / FF (ps)
     - +7.9 / +152.8 / +212.2
     - +4.4 / +134.7 / +189.8
   * - hold slack, func, SS / TT / FF (ps)
     - +25.4 / +13.3 / +9.1
     - +14.1 / +10.4 / +4.5
   * - port register skew at SS (limit 47.2 ps)
     - 59.2 ps
     - 31.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 66.9 ps
     - 54.2 ps
   * - pins over the 320 ps data slew limit at SS
     - 49
     - 0
   * - ``core_clk`` register arrival at SS, mean and spread (flow report, ps)
     - 379, 119
     - 393, 65
   * - placed cells, cell area, utilization
     - 74,025, 9,654 um2, 53.8%
     - 73,829, 9,639 um2, 53.7%
   * - power on the workload run (leakage, clock)
     - 53.9 mW
     - 53.9 mW (1.08 mW, 4.03 mW)
   * - static IR drop
     - 1.18%
     - 1.19% (8.3 mV)
   * - router violations, DRC beyond stock markers
     - 0, 0
     - 0, 0

Own checks on the final database, all passed, and ``make signoff`` ended with status 0: the four-state simulation of the routed netlist (16), the scan shift through all sixteen chains (17), the SLVT share (878 of 73,829 cells, 1.19%), the floorplan and scan targets (10, 53.7% utilization) and the idle-power estimate (6.98% at SS, 4.48% at TT, on placement parasitics with the routed tree). ``make views`` then wrote the hand-off views of this database.

Flow and ECO
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - Hold WNS slow / fast (ps)
     - Cells
   * - placed
     - +1.64
     - not measured
     -
   * - clock tree (2,433 hold buffers)
     - 0.0
     - +18.8 / +10.0
     - 73,714
   * - global route (0 overflow, 17.6% of capacity, 49 hold buffers)
     - 0.0
     - +23.2 / +10.0
     - 73,808
   * - routed, extracted (flow report)
     - +4.2
     - +18.6 / +3.1
     - 73,808
   * - ECO, extracted (flow report)
     - +3.7
     - +18.7 / +8.5
     - 73,829

After the tree, 48 leaf buffers were moved to the middle of their registers and 24 gated branches lay more than 15 ps from the register mean at the slow corner. Fifteen late gates moved up their own paths, five early gates got one buffer each (the sample-queue entry 0 branch went from 56 ps early to 16 ps early), and four late branches between 16 and 17 ps had no better point on their path and stayed. The spread of register arrivals at the slow corner fell from 103 ps to 60 ps at the clock-tree stage. The ECO added 6 buffers on 5 nets for slew and 15 hold buffers, 21 cells in all.

The ECO's first detailed routing stopped with ``[ERROR DRT-1231] Pin u_window/cells\[153\]$_SDFF_PP0_/SE does not have access point``, on a scan-enable net beside a new hold buffer that the ECO had not touched. The ECO script now catches that message, removes the wires of that pin's net and routes again. In this run the router then worked on every net from the global-route guides (21,513 violations after the first pass, 0 after the eighth), which took about 25 minutes.

Notes
-----

The port budgets of the flow's own final report are counted from the ideal clock at the port, because the SDC that the flow writes loses the reference register of ``set_input_delay``. The ECO and sign-off read the project's SDC, which counts them from the mean register arrival. Setup at SS is close to zero in every run (+4.4 ps here), on the horizontal lerps of the bilinear array. The worst paths at each corner, the global-route congestion and the DRC and LVS summaries are in ``route_03_excerpts.txt``.
