eco-abort-02: release 1.1
=========================

Commit ``58e0e65`` was cloned into a clean checkout with an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release`` once, without interruption, at 8 threads, with an empty home folder: the patched copy and its synthesis, synthesis to GDS of release 1.0, the timing ECO and its GDS, the abort ECO and its fill, report and GDS, ``signoff run signoff/dce_abort.toml -j 8 --release`` in both modes at the three corners, the project's own checks on the abort database, ``make views`` and ``make views-check``. No stamp existed, so every stage ran. ``make signoff`` exited with status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
   * - start
     - 00:38
   * - patched synthesis (``abort_synth``)
     - 00:41
   * - synthesis, floorplan, placement of release 1.0
     - 00:43, 00:46, 01:00
   * - clock tree, routing, base GDS
     - 01:23, 02:13, 02:25
   * - timing ECO with its GDS (final database of release 1.0)
     - 03:25
   * - abort ECO (``6_0_eco.odb``), fill, report and GDS
     - 03:47, 03:56
   * - sign-off verdict
     - 04:23
   * - own checks
     - 04:39
   * - ``make views``, ``make views-check``
     - 05:01, 05:33 (exit status 0 at 05:33, 4 h 55 min after the start)

Another sign-off ran beside it from 01:33 to 03:29 (``make signoff-1.0``, below), so the times are those of a shared machine.

The run reproduced the development runs exactly. Its final database of release 1.0 has the same DEF as route-05, and its abort database the same DEF as eco-abort-01, apart from the checkout path that Yosys puts into the names of some nets in the MAC columns. Every figure of the sign-off report equals that of eco-abort-01, apart from the RTL simulation time (3.1 s against 1.9 s).

.. image:: eco_abort_02.png
   :width: 450

Both pictures were drawn from this run's abort database by ``scripts/layout_image.py`` with ``HIGHLIGHT`` set to the ECO's cell list (``eco_cells.txt``), the second with ``WINDOW="82 0 116 27.2"``. The first shows the whole block, with the 44 cells of the ECO in magenta at the south edge beside the APB registers (brown). The second picture, ``eco_abort_02_zoom.png``, shows the south edge between x = 82 and 116 um and y = 0 and 27.2 um, with the ECO cells, the APB registers, the sequencer (pink) and a line-buffer macro (grey, left).

.. image:: eco_abort_02_zoom.png
   :width: 450

Verdict
-------

.. code-block:: text

   PASS lock size coverage structure design bench placement equiv grid crossings macros frozen
   PASS parasitics electrical slack corners lvs power routing gatesim mutants ir exceptions
   PASS clocks constrained sdc drc rtl goals record
   N/A  antenna rebuilt levels faults
   SIGNOFF PASS dce_abort: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the check ``record`` compared the main figures with the ``dce_abort`` rows of ``runs/signoff.csv``, which eco-abort-01 wrote, and all 18 lay within 2%; they are in fact equal. ``frozen`` passed its 7 items against the final database of release 1.0 that this run built, and ``goals`` its 6 items: 44 cells added, 8 removed, 0 resized, 0 moved, 87 nets rerouted.

The abort ECO's detailed routing began with 196 violations next to the new cells and ended with 0 after four iterations, without a DRT-1231 stop, and the antenna check found 0 net and 0 pin violations. The timing ECO, which routes the block again from its guides, went from 22,312 violations to 0 without its retry.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``make signoff-1.0``, below)
     - eco-abort-02
   * - setup slack, func, SS / TT / FF (ps)
     - +15.3 / +129.9 / +186.3
     - +15.3 / +129.9 / +185.8
   * - hold slack, func, SS / TT / FF (ps)
     - +18.6 / +12.0 / +4.4
     - +18.6 / +12.0 / +4.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +682.4 / +773.3 / +820.1
     - +681.9 / +773.1 / +820.0
   * - mean register clock arrival at SS, ``core_clk`` / ``apb_clk``
     - 400.8 / 71.8 ps
     - 400.8 / 72.3 ps
   * - placed cells, cell area
     - 73,793, 9,641.8 um2
     - 73,829, 9,645.6 um2
   * - wire length, vias
     - 395,740 um, 730,083
     - 395,933 um, 730,576
   * - power at TT on the workload (macros, leakage)
     - 53.86 mW (26.40, 1.079)
     - 53.86 mW (26.40, 1.079)
   * - static IR drop, DRC, router violations
     - 1.17%, 0, 0
     - 1.17% (8.2 mV), 0, 0
   * - bench throughput, coverage, mutants
     - 32 cycles per pixel, 100%, 100%
     - 32 cycles per pixel, 100%, 100%

The worst paths are those of eco-abort-01 and of release 1.0, and none passes through the ECO: setup at SS from ``u_window/g_row[3].channel_copy[0]`` to ``u_read_net/neighbour[86]`` (+15.3 ps), setup at TT and FF from ``wgt_valid`` to ``u_seq/wgt_lead[3]``, hold at SS and TT from ``g_column[3].u_mac/sample_q[12]`` to a sample-queue scan input, and hold at FF from ``u_window/cells[3009]`` to a read-network select scan input (+4.4 ps). The paths in full, the global-route congestion table of the release 1.0 stage of this run and the layout checks are in ``eco_abort_02_excerpts.txt``, generated by ``scripts/run_excerpt.py`` from this run's sign-off report and its release 1.0 flow logs.

Own checks
----------

.. code-block:: text

   four-state: 16 passed, 0 failed (patched RTL and the routed netlist)
   chain 15: 56 flops on apb_clk, flushed with latency 56 true
   chains: 7364 of 7364 scan flops
   scan shift: 17 passed, 0 failed
   cells: 73829 placed standard cells, RVT 43803, LVT 29159, SLVT 867
   slvt share: pass, 1.17 % (limit 32 %)
   floorplan and scan targets: 11 passed, 0 failed
   idle_power SS idle: workload 22.4073 mW, idle 1.6743 mW, ratio 7.47 % (limit 15 %), pass
   idle_power SS idle_started: workload 22.4073 mW, idle_started 1.8191 mW, ratio 8.12 % (limit 15 %), pass
   idle_power TT idle: workload 27.6153 mW, idle 1.3867 mW, ratio 5.02 % (limit 15 %), pass
   idle_power TT idle_started: workload 27.6153 mW, idle_started 1.5704 mW, ratio 5.69 % (limit 15 %), pass

Views
-----

``make views`` built the views of the abort database, each timing model in a session of its own, and ``make views-check`` read them back and passed:

.. code-block:: text

   views-check: 751 signal bits agree in dce.v, dce.lef, dce_slow.lib and dce_fast.lib
   views-check: die 196.29 x 153.36 um in dce.gds, dce.lef and the frozen outline
   views-check: 751 signal pins on their edges and layers, VDD and VSS on M9
   views-check: func view ss setup 15.33 ps hold 18.65 ps
   views-check: func view ff setup 188.39 ps hold 4.41 ps
   views-check: dce_slow.lib port slacks agree with the flat netlist at ss, largest difference 0.02 ps (setup psum_data[44], 303.63 ps against 303.61 ps)
   views-check: dce_fast.lib port slacks agree with the flat netlist at ff, largest difference 0.03 ps (hold psum_data[70], 42.95 ps against 42.98 ps)
   views-check: PASS

Release 1.0 by its own target
-----------------------------

``make signoff-1.0 SIGNOFF_JOBS=4`` ran from 01:33 to 03:29 in a development checkout of the same commit, whose build folder held the release 1.0 databases of route-05 with their content stamps current, so it ran no flow stage. Its final database has the same DEF as the one this run rebuilt, apart from the checkout path in net names. It exited with status 0: ``signoff run signoff/dce.toml`` gave SIGNOFF PASS (29 passed, ``record`` 18 of 18 within 2% of route-05), the four-state simulation 16 passed, the scan shift 17 passed, the SLVT share 2 passed, the floorplan and scan targets 11 passed, idle power 7.47% and 8.11% at SS and 5.02% and 5.68% at TT, and ``make views-check`` passed on ``build/views-1.0``. It was not run with ``--release``.

Not run here
------------

The bench's second mutant draw (``--seed 2``) is not part of ``make signoff``; its figures are those of the README. The scenario of review finding E7 has no bench test.
