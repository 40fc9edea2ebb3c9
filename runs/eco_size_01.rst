eco-size-01: the size ECO of release 1.3
========================================

Development build of release 1.3 in a new build folder on a new machine. ``make start`` of commit ``0b5b74b`` rebuilt release 1.0, the timing ECO, the abort ECO and the start ECO from an empty ``build/`` in 2 h 9 min at 8 threads. With the files of the release 1.3 commit ``5521b5d``, ``make size`` then ran on that build, followed by ``signoff run signoff/dce_size.toml --record -j 12`` and ``make signoff SIGNOFF_FLAGS=--release``, which found every stage current and ran the sign-off, the project's own checks and the views. The patch is ``eco/size/size.patch`` (Plan, Revision 1.3).

This is not a release run. The first ``make size`` stopped in ``eco_function.tcl`` (divide by zero), because the APB registers only gain registers and the script placed new cells by the changed registers of their unit. ``cones.py`` had also compared only the APB registers and missed the sequencer's frame size registers, which now load from the new copy. Both scripts were extended (Plan, Revision 1.3 ECO). Their new code acts only in these two cases. ``cones.py`` run again on the start ECO wrote ``cones.tcl``, ``registers.txt`` and ``eco.v`` byte-identical to those of the build, and the start ECO's log shows a changed register in each of its units, so the stamps of the abort and start stages were renewed by hand instead of running those ECOs again. The uninterrupted release run from a clean checkout, about three hours, was not made.

.. image:: eco_size_01.png
   :width: 450

Drawn by ``scripts/layout_image.py`` from the size database with ``HIGHLIGHT`` set to the ECO's cell list (``eco_cells.txt``), and with ``WINDOW="82 0 116 41.4"`` for ``eco_size_01_zoom.png``. The new flip-flops and the APB gates lie at the south edge on the APB registers (brown), and the copied cones of the sequencer's size registers spread north through the sequencer (pink).

Cones
-----

``scripts/eco/cones.py`` compared the patched synthesis with the release 1.2 netlist over the flattened top. With the reader units it compared 327 registers of the APB registers and the sequencer, found 20 added (``frame_width_m1`` and ``frame_height_m1``) and 20 changed (the sequencer's ``width_m1`` and ``height_m1``), and copied 62 gates into the APB registers and 133 into the sequencer. The sequencer's cones include the take logic, which synthesis folded into each register's enable, so it is copied rather than shared.

.. code-block:: text

   eco: dce_apb_regs target (101.949, 4.491) um, clock branches apb_clk, 58 chain members on them
   eco: dce_seq target (103.582, 13.77) um, clock branches core_clk, 265 chain members on them
   eco: 59 cells of the old cones removed
   eco: 12814 fillers lifted in (93.987, 4.537, 115.249, 33.023) um
   eco: 302 nets to route
   [INFO DRT-0199]   Number of violations = 664.
   [INFO DRT-0199]   Number of violations = 0.
   eco: chain 15 holds 78 flip-flops, 58 before
   eco: 11257 lifted fillers placed again as they were, 1557 removed, 506 placed in their gaps under new names

The new flip-flops join chain 15 at positions 40 to 48 and 68 to 78, where ``frame_height_m1[9]`` is now the last flip-flop before ``scan_out[15]`` (Integration, Revision 1.3). The ECO with its fill, report and GDS took 20 min at 8 threads, with cones.py taking 3 of them.

Sign-off
--------

.. code-block:: text

   PASS lock size structure coverage bench placement equiv grid crossings design macros
   PASS parasitics electrical slack frozen corners lvs power routing gatesim clocks
   PASS constrained exceptions sdc ir mutants drc rtl goals record
   N/A  antenna rebuilt levels faults
   SIGNOFF PASS dce_size: 30 passed; not applicable: antenna, rebuilt, levels, faults

That is ``make signoff SIGNOFF_FLAGS=--release``. The ``--record`` run before it wrote the ``dce_size`` rows of ``runs/signoff.csv`` and passed 29 checks, ``record`` reading N/A. ``frozen`` passed its 7 items against the release 1.2 database of this build, and ``goals`` its 6 items: 215 cells added, 59 removed, 0 resized, 0 moved, 397 nets rerouted. ``crossings`` passed 34 crossings with the new ``qualified`` entry. ``gatesim`` passed 24 runs, and the new flip-flops, which have no reset, left no output unknown there or in the four-state simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (eco-start-02)
     - release 1.3 (eco-size-01)
   * - setup slack, func, SS / TT / FF (ps)
     - +15.3 / +130.0 / +185.8
     - +15.3 / +130.1 / +185.9
   * - hold slack, func, SS / TT / FF (ps)
     - +18.6 / +12.0 / +4.4
     - +18.6 / +11.4 / +4.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +680.0 / +771.8 / +819.2
     - +591.1 / +716.6 / +783.5
   * - mean register clock arrival at SS, ``core_clk`` / ``apb_clk``
     - 400.8 / 72.8 ps (66 ``apb_clk`` pins)
     - 400.8 / 74.3 ps (86 ``apb_clk`` pins)
   * - placed cells, cell area
     - 73,879, 9,650.9 um2
     - 74,035, 9,669.4 um2
   * - wire length, vias
     - 396,216 um, 731,207
     - 396,930 um, 732,869
   * - power at TT on the workload (macros, leakage)
     - 53.86 mW (26.40, 1.079)
     - 53.87 mW (26.40, 1.079)
   * - static IR drop, DRC, router violations
     - 1.17% (8.2 mV), 0, 0
     - 1.17% (8.2 mV), 0, 0
   * - bench throughput, coverage, mutants
     - 32 cycles per pixel, 100%, 100%
     - 32 cycles per pixel, 100%, 100%

The worst functional paths are those of release 1.2 (``eco_size_01_excerpts.txt``, generated by ``scripts/run_excerpt.py`` from the sign-off report and the release 1.0 flow logs). Hold at TT moved to a new worst path, from ``apb_pwdata[17]`` into the SIZE register ``height_m1[1]``, at +11.4 ps (release 1.2: +12.0 ps on a MAC-column path). Fifteen of the new flip-flops hang on the leaf ``clknet_3_6__leaf_apb_clk`` that also clocks that register (8 pins before the ECO, 23 after), which delays its clock against the port's data. The shift-mode setup slack fell by 89 ps at SS: its worst path is now the ``apb_clk`` to ``core_clk`` crossing from the new ``frame_height_m1[9]`` at the south edge into the sequencer's ``height_m1[9]``, bounded by a data-path-only delay of one ``core_clk`` period, and longer than the old crossing from SIZE because the copy sits further from the sequencer's registers. In functional mode the same path has 671 ps of slack against that bound.

Paths through the ECO
---------------------

``scripts/report/eco_paths.tcl`` on the size database with the sign-off's SS and FF parasitics, one corner a session, reduced by ``scripts/report/eco_paths_table.py`` into ``eco_size_01_paths.txt``. The tightest at SS is +375.5 ps, from ``u_seq/running`` to ``u_seq/width_m1[5]``, and at FF +37.2 ps, from the SIZE register ``width_m1[5]`` into the new ``frame_width_m1[5]``.

Own checks
----------

.. code-block:: text

   four-state: 16 passed, 0 failed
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

``make views`` built the views of the size database, each timing model in a session of its own, and ``make views-check`` read them back and passed. ``make signoff SIGNOFF_FLAGS=--release`` exited with status 0 after 53 min.

.. code-block:: text

   views-check: func view ss setup 15.33 ps hold 18.65 ps
   views-check: shift view ss setup 591.10 ps hold 21.13 ps
   views-check: dce_slow.lib port slacks agree with the flat netlist at ss, largest difference 0.02 ps (setup psum_data[44], 304.13 ps against 304.10 ps)
   views-check: dce_fast.lib port slacks agree with the flat netlist at ff, largest difference 0.03 ps (hold psum_data[70], 42.68 ps against 42.71 ps)
   views-check: PASS

No view holds the checkout path.

Bench
-----

The sweep ``apb_reset_size`` ends the ``apb_reset`` run, because the sign-off's design check allows at most 12 bench runs and the bench has 12. Each of its 40 points starts from a joint reset, runs a 1 x 1 frame with its last partial-sum beat held, gives it a 25 ns APB reset, writes a 6 x 4 start that the core holds behind it, and then releases the beat and pulses ``apb_rst_n`` again. The pulse lasts 1.3 ns at 24 points, from 1.4 ns before to 0.9 ns after the last beat in 0.1 ns steps, and 2.9 or 8.6 ns at 8 points each, every 0.3 ns. The bench picks the stalled cycle so that the next ``apb_clk`` edge falls at a chosen time after the pulse, between the pulse and the next ``core_clk`` edge at three points in four. Every other point has a CTRL write with START in its setup phase when the pulse begins. A taken request must bring 24, 24 and 768 beats in and 96 matching partial sums out without a done, a dropped one no ready, and the write held over the pulse and one more frame must each run and set DONE.

.. code-block:: text

   release 1.2 RTL: apb_reset_size: 40 points, 31 taken, 22 failed
   BENCH FAIL apb_reset: apb_reset_size: 22 of 40 points failed at 114548.837 ns, core cycle 121473
   release 1.3 RTL: apb_reset_size: 40 points, 31 taken, 0 failed

Every failing point is one whose ``apb_clk`` edge falls before the ``core_clk`` edge after the last beat, so that the core takes the request at the first or second edge after the pin falls with SIZE already reset. It then runs 1 x 1 (1, 1, 32 and 4 beats, or 2, 2, 64 and 8 with the write held over the pulse), and the bench first notices the offsets of the 6 x 4 frame arriving too early. A trial that extended the 1.3 ns sweep to +1.0 ns stalled the bench at that point, because an offset past one ``core_clk`` period leaves no interval for the ``apb_clk`` edge, so the sweep stops at +0.9 ns. The sweep adds 53 us of simulated time, and the whole RTL bench took 2.4 s.

Mutants: the default draw caught 30 of 30 and 20 of 20, and ``--seed 2`` 29 of 30 and 20 of 20, its survivor the read-network shift-index bit of earlier releases. Neither draw changed the new lines. Four mutants of them were written by hand. Giving the copy a reset, the fault itself, fails at the same 22 points. Loading it without the ``rst_n`` qualifier, in every cycle out of reset, or on any accepted write survives, and none of them can change a port within the specified bound between the clocks (Plan, Revision 1.3).

Release 1.2 on this build
-------------------------

``make signoff-1.2`` of ``5521b5d``, whose ``signoff/dce_start.toml`` now holds the SIZE crossing that left the common file, ran on the release 1.2 database of this build and exited with status 0 after 46 min: SIGNOFF PASS dce_start with 30 checks, ``record`` comparing 16 figures with the rows of eco-start-01, the own checks passing and the views of release 1.2 read back (``views-check: PASS``). That database has 73,879 cells, 9,650.9 um2, 396,216 um of wire and 731,207 vias, the figures of eco-start-02.

CI
--

``.ci/run`` on a clean clone of ``5521b5d`` with an empty home folder passed in 14 min, beside the sign-off of this build.

Not run
-------

- The release run: one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of ``5521b5d`` from a clean checkout.
- ``make signoff-1.1`` and ``make signoff-1.0`` of ``5521b5d``, whose configurations only moved the SIZE crossing out of the common file. ``signoff run --only crossings`` passed on both databases of this build with the moved entry (6 of 6 items each).
- A comparison of this build's DEF with eco-start-02's, whose build is not on this machine.
