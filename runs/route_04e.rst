route-04e: SIGNOFF PASS with the release bars
=============================================

The routed database of route-04 (commit ``a8dc308``, uninterrupted up to its final report and GDS) was given the timing ECO of commit ``3ffb325`` in a clean checkout of that commit, and ``make signoff SIGNOFF_FLAGS=--release`` then ran from the ECO on: the ECO, its final report and GDS, ``signoff run signoff/dce.toml -j 8 --release`` in both modes at the three corners, the project's own checks, ``make views`` and ``make views-check``. The flow stages before the ECO were copied from route-04 and not run again, so this is not an uninterrupted ``make signoff`` of one commit. The run started at 06:46, and the sign-off verdict came about an hour later.

.. image:: route_04e.png
   :width: 450

Verdict
-------

.. code-block:: text

   PASS lock size design structure coverage bench grid crossings placement equiv macros
   PASS lvs electrical parasitics slack corners power gatesim ir constrained exceptions
   PASS clocks sdc routing drc rtl mutants goals record
   N/A  frozen antenna rebuilt levels faults
   SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the check ``record`` compares the main figures with ``runs/signoff.csv``, which holds those of route-03, and all 18 lie within 2% (a slack within 2% of the period).

The ECO found +6.8 ps of setup slack and -10.7 ps of hold slack on the extracted parasitics of route-04, inserted 87 hold buffers and 6 slew buffers (93 cells, against 246 in route-04), and routed the block from its guides with no old wires. Detailed routing ended with 0 violations without a DRT-1231 stop, so the retry was not used, and the antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04e
   * - setup slack, func, SS / TT / FF (ps)
     - +4.4 / +134.7 / +189.8
     - +15.3 / +129.9 / +186.3
   * - hold slack, func, SS / TT / FF (ps)
     - +14.1 / +10.4 / +4.5
     - +18.6 / +12.0 / +4.4
   * - setup slack, shift, SS (ps)
     - not recorded
     - +682.4
   * - port register skew at SS (limit 47.2 ps)
     - 31.5 ps
     - 37.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 54.2 ps
     - 51.2 ps
   * - core_clk arrival at the registers, SS / FF mean (ps)
     - 392.9 / 213.5
     - 400.8 / 216.7
   * - placed cells, cell area
     - 73,829, 9,639 um2
     - 73,793, 9,642 um2
   * - utilization of the frozen core
     - 53.7%
     - 53.7%
   * - power on the workload at TT (leakage, clock)
     - 53.9 mW (1.08, 4.03)
     - 53.9 mW (1.08, 4.06)
   * - static IR drop
     - 1.19% (8.3 mV)
     - 1.17% (8.2 mV)
   * - router violations, deck markers beyond the stock block
     - 0, 0
     - 0, 0
   * - wire length
     - 395,504 um
     - 395,740 um

The worst setup path at SS runs from ``u_window/g_row[3].channel_copy[0]`` to ``u_read_net/neighbour[86]`` (+15.3 ps), and the former worst pair, s2 fraction to horizontal lerp, now has +21.0 ps (record tree-01). The worst hold path at FF runs from ``u_window/cells[3009]`` to the scan input of ``u_read_net/g_select[3].select_copy[32]`` (+4.4 ps). ``runs/route_04e_excerpts.txt`` holds the worst setup and hold paths of each corner, the global-route congestion and the DRC, LVS and routing items, made by ``scripts/run_excerpt.py`` from the sign-off report and the flow logs.

Own checks
----------

The project's own checks ran on the final database and passed: the four-state simulation of the routed netlist (16 of 16 control outputs known after reset), the scan shift through all sixteen chains (17), the SLVT share (1.17%), the floorplan and scan targets (11, with the frozen outline), and idle power on extracted parasitics:

.. code-block:: text

   idle_power: parasitics extracted from the routed database
   idle_power SS idle: workload 22.4064 mW, idle 1.6733 mW, ratio 7.47 % (limit 15 %), pass
   idle_power SS idle_started: workload 22.4064 mW, idle_started 1.8181 mW, ratio 8.11 % (limit 15 %), pass
   idle_power TT idle: workload 27.6145 mW, idle 1.3858 mW, ratio 5.02 % (limit 15 %), pass
   idle_power TT idle_started: workload 27.6145 mW, idle_started 1.5695 mW, ratio 5.68 % (limit 15 %), pass

``make views`` then wrote the hand-off views of the final database, and ``make views-check`` read them back. Pins, directions and bus widths agree in the netlist, the LEF and both models (751 signal bits), the die is 196.29 x 153.36 um in the GDS, the LEF and the frozen outline, every pin lies on its edge and layer, and the standalone constraints of both modes give the project's slacks with 0.00 ps of difference at SS and FF (func +15.33 / +18.65 ps at SS and +188.40 / +4.41 ps at FF, setup / hold). The model step failed:

.. code-block:: text

   views-check: ss insertion delay used, core_clk 356.8 ps, apb_clk 58.8 ps
   views-check: ss setup worst port slack, model 88.68 ps (offs_ready), flat 49.60 ps (offs_ready)
   views-check: ss hold worst port slack, model 35.53 ps (apb_pwdata[7]), flat 29.87 ps (apb_pwdata[7])
   views-check: FAIL dce_slow.lib against the flat netlist ss port slacks, largest difference 168.38 ps (hold psum_valid, 363.76 ps against 195.38 ps), more than 5.0 ps

The cause is the one found in record views-02: ``write_timing_model`` writes nominal delays without the derates, and a single clock-to-output table per output edge from the longest path. ``make signoff`` therefore ended with status 2 after 1 h 48 min. The fast model was not reached, since the check stops at the first disagreement.

Not run or not checked
----------------------

The sign-off figures were not recorded again, because the command refuses ``--record`` with ``--release`` and the figures lie within 2% of route-03's record. Flat timing with the cluster was not run, since the cluster does not exist in this project. The hold margin at FF is 4.4 ps, and flat timing at a top level can read hold inside a block a few picoseconds worse than the block alone, so the cluster should time the block flat (Integration).
