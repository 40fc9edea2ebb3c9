route-05: release 1.0
=====================

Commit ``d4db21b`` was cloned into a clean checkout with an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release`` once, without interruption, at 8 threads on an otherwise idle machine: synthesis to GDS, the timing ECO and its GDS, ``signoff run signoff/dce.toml -j 8 --release`` in both modes at the three corners, the project's own checks, ``make views`` and ``make views-check``. The run started at 10:44, detailed routing ended with 0 violations at 12:32, the base GDS and reports were done at 12:43, the ECO with its routing and GDS ended at 13:38, the sign-off verdict came at 14:07, and ``make views-check`` ended at 15:22, 4 h 38 min after the start. ``make signoff`` exited with status 0.

The flow and the ECO are those of route-04 and route-04e, and the run reproduced route-04e exactly: the same 93 cells of the ECO, the same wire length and cell count, and the same slacks to the femtosecond. The layout picture is the same as that of route-04e.

.. image:: route_05.png
   :width: 450

Verdict
-------

.. code-block:: text

   PASS lock size structure design bench coverage placement crossings grid equiv macros
   PASS parasitics electrical slack corners lvs power ir routing gatesim exceptions
   PASS constrained clocks sdc mutants drc rtl goals record
   N/A  rebuilt frozen antenna levels faults
   SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the check ``record`` compared the main figures with ``runs/signoff.csv``, then holding those of route-03, and all 18 lay within 2%. Because the command refuses ``--record`` with ``--release``, the figures were recorded afterwards by ``signoff run signoff/dce.toml -j 6 --record`` on the same database in the same checkout, which gave SIGNOFF PASS again (28 passed, with ``record`` not applicable since it writes rather than compares) and wrote its 16 figures: setup slack +15.334 ps, hold slack +4.41 ps, 9,641.78 um2 of cells, 395,740 um of wire and 53.86 mW, with the rest unchanged from route-03.

Before repair the ECO found +6.79 ps of setup slack and -10.69 ps of hold slack on the extracted parasitics of the routed database. It changed 93 cells and routed the block again from its guides. Detailed routing ended with 0 violations without a DRT-1231 stop, so the retry was not used, and the antenna check found 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
   * - setup slack, func, SS / TT / FF (ps)
     - +15.3 / +129.9 / +186.3
   * - hold slack, func, SS / TT / FF (ps)
     - +18.6 / +12.0 / +4.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +682.4 / +773.3 / +820.1
   * - port register skew at SS (limit 47.2 ps)
     - 37.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 51.2 ps
   * - ``core_clk`` arrival at the registers, SS / TT / FF mean (ps)
     - 400.8 / 282.4 / 216.7
   * - ``apb_clk`` arrival at the registers, SS / TT / FF mean (ps)
     - 71.8 / 50.4 / 38.7
   * - placed cells, cell area
     - 73,793, 9,642 um2
   * - utilization of the frozen core
     - 53.7%
   * - power on the workload at TT (macros, leakage, clock)
     - 53.9 mW (26.4, 1.08, 4.06)
   * - static IR drop
     - 1.17% (8.2 mV)
   * - router violations, deck markers beyond the stock block
     - 0, 0
   * - wire length, vias
     - 395,740 um, 730,083

The worst setup path at SS runs from ``u_window/g_row[3].channel_copy[0]`` to ``u_read_net/neighbour[86]`` (+15.3 ps), on the row 3 channel gate whose branch stays 33 ps later than its aim (record tree-01). The worst hold path at FF runs from ``u_window/cells[3009]`` to the scan input of ``u_read_net/g_select[3].select_copy[32]`` (+4.4 ps). ``runs/route_05_excerpts.txt`` holds the worst setup and hold paths of each corner, the global-route congestion and the DRC, LVS and routing items, made by ``scripts/run_excerpt.py`` from the sign-off report and the flow logs.

Own checks
----------

The project's own checks ran on the final database and passed: the four-state simulation of the routed netlist (16 of 16 control outputs known after reset), the scan shift through all sixteen chains (17 passed, 7,362 of 7,362 scan flip-flops), the SLVT share, the floorplan and scan targets (11 passed), and idle power on extracted parasitics:

.. code-block:: text

   idle_power SS idle: workload 22.4064 mW, idle 1.6733 mW, ratio 7.47 % (limit 15 %), pass
   idle_power SS idle_started: workload 22.4064 mW, idle_started 1.8181 mW, ratio 8.11 % (limit 15 %), pass
   idle_power TT idle: workload 27.6145 mW, idle 1.3858 mW, ratio 5.02 % (limit 15 %), pass
   idle_power TT idle_started: workload 27.6145 mW, idle_started 1.5695 mW, ratio 5.68 % (limit 15 %), pass

Views and read-back
-------------------

``make views`` wrote the hand-off views of the final database, each timing model in a session with only its corner loaded: 703 ports with arcs from the derated flat netlist, 155 of them outputs with a second arc for the shortest path, and the reset ports with the nominal arcs of ``write_timing_model``. ``make views-check`` read them back:

.. code-block:: text

   views-check: read dce.lef, dce_slow.lib and dce_fast.lib
   views-check: 751 signal bits agree in dce.v, dce.lef, dce_slow.lib and dce_fast.lib
   views-check: die 196.29 x 153.36 um in dce.gds, dce.lef and the frozen outline
   views-check: 751 signal pins on their edges and layers, VDD and VSS on M9
   views-check: shift project ss setup 682.35 ps hold 25.78 ps
   views-check: shift project ff setup 820.13 ps hold 9.20 ps
   views-check: func project ss setup 15.33 ps hold 18.65 ps
   views-check: func project ff setup 188.40 ps hold 4.41 ps
   views-check: shift view ss setup 682.35 ps hold 25.78 ps
   views-check: shift view ff setup 820.13 ps hold 9.20 ps
   views-check: shift ss port slacks agree, largest difference 0.00 ps
   views-check: shift ff port slacks agree, largest difference 0.00 ps
   views-check: func view ss setup 15.33 ps hold 18.65 ps
   views-check: func view ff setup 188.40 ps hold 4.41 ps
   views-check: func ss port slacks agree, largest difference 0.00 ps
   views-check: func ff port slacks agree, largest difference 0.00 ps
   views-check: insertion delay at ff: core_clk 201.4 ps, apb_clk 33.0 ps
   views-check: insertion delay at ss: core_clk 356.8 ps, apb_clk 58.8 ps
   views-check: ss insertion delay used, core_clk 356.8 ps, apb_clk 58.8 ps
   views-check: ss setup worst port slack, model 49.60 ps (offs_ready), flat 49.60 ps (offs_ready)
   views-check: ss hold worst port slack, model 29.87 ps (apb_pwdata[7]), flat 29.87 ps (apb_pwdata[7])
   views-check: dce_slow.lib port slacks agree with the flat netlist at ss, largest difference 0.02 ps (setup psum_data[44], 303.57 ps against 303.55 ps)
   views-check: ff insertion delay used, core_clk 201.4 ps, apb_clk 33.0 ps
   views-check: ff setup worst port slack, model 208.37 ps (wgt_valid), flat 208.37 ps (wgt_valid)
   views-check: ff hold worst port slack, model 11.82 ps (apb_pwdata[7]), flat 11.82 ps (apb_pwdata[7])
   views-check: dce_fast.lib port slacks agree with the flat netlist at ff, largest difference 0.03 ps (hold psum_data[70], 42.98 ps against 43.01 ps)
   views-check: PASS build/views

Not run or not checked
----------------------

Flat timing with the cluster was not run, since the cluster does not exist in this project. The read-back leaves out the arcs of the reset ports and the clock-tree-path arcs of the clock pins, input slews other than the ideal edge, loads other than 10 fF, and readers other than OpenSTA (record views-03). Hold at FF has 4.4 ps of margin, so the cluster should time the block flat with its netlist and parasitics (Integration).
