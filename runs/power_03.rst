power-03: idle power on extracted parasitics
=============================================

``scripts/power/idle_power.sh`` on the final database of route-03 (the timing ECO), with ``THREADS=4``. Until now the script renamed the names that ``read_saif`` cannot take and then estimated parasitics from placement, because the renamed nets no longer matched the flow's SPEF. The renamed database is now extracted again with the flow's own extraction rules (the platform's ``RCX_RULES``) and corner, and that SPEF is read for power. A routed database is always judged this way. A database without any routing, such as the placed one of ``make idle-power``, still gets the placement estimate, and the script says so on its first line of output.

The extraction of power-03 matches the flow's SPEF of route-03 exactly. Both files hold 74,556 nets with a total capacitance of 64.799909 pF. After ``read_spef`` every driver with loads is fully annotated. The 353 unannotated drivers have no loads (338 clock-tree dummy load cells and 15 unread input ports), and any other unannotated or partly annotated driver now stops the run.

The bench has a second idle case, ``idle_started``. A frame is started over APB after the usual configuration, and the feature, offset and weight streams hold valid low for the same 3,000 core cycles as the ``idle`` run, with ``psum_ready`` high as there. The test fails if ``psum_valid`` rises, if no stream ready appears after the start, or if STATUS does not read BUSY. A core reset then aborts the frame, and BUSY must clear without DONE. The activity of both idle runs covers the whole simulation, so it includes the resets and the configuration, and for ``idle_started`` also the closing core reset.

Results
-------

In power-03 all three bench runs passed on the routed netlist, and every one of the 262,880 pins took its activity from the SAIF. Standard-cell power is the total less the macro group.

.. list-table::
   :header-rows: 1

   * - Corner
     - Workload (mW)
     - ``idle`` (mW)
     - ``idle`` ratio
     - ``idle_started`` (mW)
     - ``idle_started`` ratio
     - ``idle`` ratio on placement parasitics (route-03)
   * - SS, 0.63 V, 100 C
     - 22.43
     - 1.674
     - 7.46%
     - 1.814
     - 8.09%
     - 6.98%
   * - TT, 0.70 V, 25 C
     - 27.63
     - 1.385
     - 5.01%
     - 1.564
     - 5.66%
     - 4.48%

.. code-block:: text

   idle_power: parasitics extracted from the routed database
   idle_power SS idle: workload 22.4322 mW, idle 1.6739 mW, ratio 7.46 % (limit 15 %), pass
   idle_power SS idle_started: workload 22.4322 mW, idle_started 1.8141 mW, ratio 8.09 % (limit 15 %), pass
   idle_power TT idle: workload 27.6289 mW, idle 1.3852 mW, ratio 5.01 % (limit 15 %), pass
   idle_power TT idle_started: workload 27.6289 mW, idle_started 1.5635 mW, ratio 5.66 % (limit 15 %), pass

The same netlist and activity on placement parasitics give 6.99% and 7.60% at SS and 4.49% and 5.12% at TT (power-03), so the old route-03 figures are reproduced and the change comes from the parasitics alone. Extraction raises the switching power of the clock tree at idle from 0.17 to 0.30 mW at SS, because the routed tree wires carry more capacitance than the placement estimate gives them. The workload rises by 0.48 mW at SS for the same reason, which is less in proportion. With a frame started, the idle power at SS grows by 0.14 mW, of which 0.075 mW is clock and 0.063 mW is flip-flop internal power. Every ratio stays within the 15% limit at both corners.

The placed database of route-03, as ``make idle-power`` uses it, was also run with ``THREADS=4``. The script printed that every figure is an estimate on placement parasitics, and gave ratios of 4.75% (``idle``) and 5.16% (``idle_started``) at SS and 2.19% and 2.61% at TT (power-03).

Failing inputs
--------------

The script was run once on each of two bad databases, and the power session once on a SPEF with holes:

.. code-block:: text

   $ PARASITICS=extracted THREADS=4 scripts/power/idle_power.sh build/flow/results/asap7/dce/base/3_place.odb build/power-dev/bad-placed
   idle_power: netlist not written, see /var/cache/dce-build/power-dev/bad-placed/netlist.log
   Error: netlist.tcl, 27 extracted parasitics are demanded, but the database has no routing
   exit status 1

   $ THREADS=4 scripts/power/idle_power.sh build/power-dev/bad-partly/partly.odb build/power-dev/bad-partly/out
   idle_power: netlist not written, see /var/cache/dce-build/power-dev/bad-partly/out/netlist.log
   Error: netlist.tcl, 24 the database is partly routed (100 of 74556 signal nets without wires)
   exit status 1

   $ SIGNOFF_CORNER=SS DATABASE=build/power-dev/final/renamed.odb SPEF=build/power-dev/bad-spef/holes.spef \
       OUT=build/power-dev/final RUNS=idle openroad -exit -no_init scripts/power/power.tcl
   annotation: 74573 nets, 353 drivers without loads, 7455 drivers with loads not fully annotated
   Error: power.tcl, 73 parasitics missing on 7455 loaded drivers, first {apb_paddr[2] (unannotated)} ...
   exit status 1

The partly routed database is the route-03 final database with the wires of 100 nets removed, and the SPEF with holes is the power-03 extraction without every tenth net.

Not checked
-----------

The sign-off command's bench list does not include ``idle_started``, so the test runs only in this script. The bench's own sign-off check (lock, design and bench) passed after the change. One extraction corner serves both SS and TT, as in the flow. The macro power is left out of the ratio as before, and the window of each run was not narrowed to its steady part.
