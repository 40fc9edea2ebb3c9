eco-size-02: release 1.3
========================

Commit ``559ecd7`` was cloned into a clean checkout with an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release`` once, without interruption, at 8 threads, with an empty home folder: the three patched copies and their synthesis, synthesis to GDS of release 1.0, the timing ECO and its GDS, the abort, start and size ECOs, each with its fill, report and GDS, ``signoff run signoff/dce_size.toml -j 8 --release`` in both modes at the three corners, the project's own checks on the size database, ``make views`` and ``make views-check``. No stamp existed, so every stage ran. ``make signoff`` exited with status 0 after 2 h 56 min. The commits after the release 1.3 commit ``5521b5d`` up to ``559ecd7`` change documents and run records only.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
   * - start
     - 08:05
   * - patched synthesis (``size_synth``, ``start_synth``, ``abort_synth``)
     - 08:06, 08:07, 08:08
   * - synthesis, floorplan, placement of release 1.0
     - 08:09, 08:10, 08:16
   * - clock tree, routing, base GDS
     - 08:27, 08:55, 09:00
   * - timing ECO with its GDS (final database of release 1.0)
     - 09:28
   * - abort ECO, and its fill, report and GDS (release 1.1)
     - 09:39, 09:44
   * - start ECO, and its fill, report and GDS (release 1.2)
     - 09:57, 10:01
   * - size ECO, and its fill, report and GDS (release 1.3)
     - 10:14, 10:18
   * - sign-off verdict
     - 10:30
   * - own checks
     - 10:37
   * - ``make views``, ``make views-check``
     - 10:46, 11:01 (exit status 0)

``make signoff-1.1`` and then ``make signoff-1.0`` of the same commit ran beside it at 4 jobs from 08:06 to 09:59, on the development build of eco-size-01 (below), so the times are those of a shared machine.

The size database of this run and that of eco-size-01 have byte-identical DEF, and so do their start databases. The DEF of release 1.0, of the timing ECO and of release 1.1 differ only in the checkout path that Yosys writes into the names of 168 nets in the MAC columns. Every figure of the sign-off report equals that of eco-size-01 apart from the RTL simulation time (1.9 s against 2.4 s). ``scripts/layout_image.py`` drew the same pictures from this database as from eco-size-01's, byte for byte, both in full and with ``WINDOW="82 0 116 41.4"``, so ``eco_size_01.png`` and ``eco_size_01_zoom.png`` show this run too.

Verdict
-------

.. code-block:: text

   PASS lock size structure coverage bench placement equiv grid design crossings frozen
   PASS macros parasitics electrical slack corners lvs power routing ir gatesim
   PASS exceptions constrained clocks sdc drc mutants rtl goals record
   N/A  antenna rebuilt levels faults
   SIGNOFF PASS dce_size: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the check ``record`` compared the main figures with the ``dce_size`` rows of ``runs/signoff.csv``, which eco-size-01 wrote, and all 18 lay within 2%. ``frozen`` passed its 7 items against the start database that this run built, and ``goals`` its 6 items: 215 cells added, 59 removed, 0 resized, 0 moved, 397 nets rerouted. ``crossings`` passed with 34 crossings, ``gatesim`` passed 24 runs, and ``mutants`` caught every mutant of the default draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-size-01 (development build)
     - eco-size-02 (release run)
   * - setup slack, func, SS / TT / FF (ps)
     - +15.3 / +130.1 / +185.9
     - +15.3 / +130.1 / +185.9
   * - hold slack, func, SS / TT / FF (ps)
     - +18.6 / +11.4 / +4.4
     - +18.6 / +11.4 / +4.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +591.1 / +716.6 / +783.5
     - +591.1 / +716.6 / +783.5
   * - mean register clock arrival at SS, ``core_clk`` / ``apb_clk``
     - 400.8 / 74.3 ps
     - 400.8 / 74.3 ps
   * - placed cells, cell area
     - 74,035, 9,669.4 um2
     - 74,035, 9,669.4 um2
   * - wire length, vias
     - 396,930 um, 732,869
     - 396,930 um, 732,869
   * - power at TT on the workload (macros, leakage)
     - 53.87 mW (26.40, 1.079)
     - 53.87 mW (26.40, 1.079)
   * - static IR drop, DRC, router violations
     - 1.17% (8.2 mV), 0, 0
     - 1.17% (8.2 mV), 0, 0
   * - bench throughput, coverage, mutants
     - 32 cycles per pixel, 100%, 100%
     - 32 cycles per pixel, 100%, 100%

``scripts/run_excerpt.py`` on this run's sign-off report and its release 1.0 flow logs wrote the excerpts of ``eco_size_01_excerpts.txt`` again, equal to them once the build folder's path is set aside. ``scripts/report/eco_paths.tcl`` on this run's size database with its SS and FF parasitics, one corner a session, reduced by ``scripts/report/eco_paths_table.py``, gave the paths of ``eco_size_01_paths.txt`` line for line: the tightest path through the new and changed registers has +375.5 ps at SS and +37.2 ps at FF.

Own checks
----------

.. code-block:: text

   four-state: 16 passed, 0 failed (patched RTL and the routed netlist)
   chain 6: 490 flops on core_clk, flushed with latency 490 true
   chain 15: 78 flops on apb_clk, flushed with latency 78 true
   chains: 7388 of 7388 scan flops
   scan shift: 17 passed, 0 failed
   slvt share: pass, 1.17 % (limit 32 %)
   scan_flops: pass, 7388 scan flops, 16 plain flops, 0 of them outside the synchronizers
   floorplan and scan targets: 11 passed, 0 failed
   idle_power SS idle: workload 22.4197 mW, idle 1.6866 mW, ratio 7.52 % (limit 15 %), pass
   idle_power SS idle_started: workload 22.4197 mW, idle_started 1.8314 mW, ratio 8.17 % (limit 15 %), pass
   idle_power TT idle: workload 27.6291 mW, idle 1.4006 mW, ratio 5.07 % (limit 15 %), pass
   idle_power TT idle_started: workload 27.6291 mW, idle_started 1.5842 mW, ratio 5.73 % (limit 15 %), pass

Views
-----

``make views`` built the views of the size database, each timing model in a session of its own, and ``make views-check`` read them back and passed:

.. code-block:: text

   views-check: func view ss setup 15.33 ps hold 18.65 ps
   views-check: func view ff setup 188.21 ps hold 4.41 ps
   views-check: shift view ss setup 591.10 ps hold 21.13 ps
   views-check: shift view ff setup 783.55 ps hold 6.52 ps
   views-check: dce_slow.lib port slacks agree with the flat netlist at ss, largest difference 0.02 ps (setup psum_data[44], 304.13 ps against 304.10 ps)
   views-check: dce_fast.lib port slacks agree with the flat netlist at ff, largest difference 0.03 ps (hold psum_data[70], 42.68 ps against 42.71 ps)
   views-check: PASS

No file of the views contains the checkout path. Against the views of eco-size-01, ``dce.lef``, ``dce.v``, both Liberty files and both SDC files are byte-identical, ``dce.spef`` differs only in its ``*DATE`` line, and ``dce.gds`` only in the dates of its library and structure records.

Releases 1.1 and 1.0 by their own targets
-----------------------------------------

``make signoff-1.1 SIGNOFF_JOBS=4`` and ``make signoff-1.0 SIGNOFF_JOBS=4`` of ``559ecd7`` ran in the checkout of eco-size-01, whose build folder held every database of that build with its content stamps current, so they ran no flow stage. Their configurations gained the SIZE crossing that left the common file in release 1.3.

- ``make signoff-1.1`` exited with status 0 after 58 min: ``signoff run signoff/dce_abort.toml`` gave SIGNOFF PASS (30 passed, ``crossings`` 6 of 6, ``record`` 18 of 18 within 2% of eco-abort-01), the four-state simulation 16 passed, the scan shift 17 passed (chain 15 with 56 flip-flops, 7,364 scan flip-flops), the SLVT share 2 passed, the floorplan and scan targets 11 passed, idle power 7.47% and 8.12% at SS and 5.02% and 5.69% at TT, and ``make views-check`` passed on ``build/views-1.1``.
- ``make signoff-1.0`` exited with status 0 after 54 min: ``signoff run signoff/dce.toml`` gave SIGNOFF PASS (29 passed, ``crossings`` 6 of 6, ``record`` 18 of 18 within 2% of route-05), the four-state simulation 16 passed, the scan shift 17 passed (7,362 scan flip-flops), the SLVT share 2 passed, the floorplan and scan targets 11 passed, idle power 7.47% and 8.11% at SS and 5.02% and 5.68% at TT, and ``make views-check`` passed on ``build/views-1.0``.

Not run here
------------

The ``--seed 2`` mutant draw is not part of ``make signoff``, and its figures are those of eco-size-01. ``make signoff-1.2`` of this commit ran in eco-size-01 and not again. ``make signoff-1.1`` and ``make signoff-1.0`` were not run with ``--release``.
