eco-start-01: the start ECO of release 1.2
==========================================

Development run of the start ECO (flow variant ``start``) on a release 1.1 database rebuilt from commit ``ec3b63b`` in a new build folder: ``make abort`` (release 1.0 flow, timing ECO, abort ECO), ``make start`` and ``make signoff-1.1``, then ``signoff run signoff/dce_start.toml -j 6``. The patch is ``eco/start/start.patch`` (Plan, Revision 1.2). Its bench part was run by the sign-off configuration on the patched copy before it was merged, and the same testbench was run on the release 1.1 copy.

Cones
-----

``scripts/eco/cones.py`` compared the patched synthesis with the release 1.1 netlist over the flattened top, because the new ports join the APB registers and the sequencer. It found nine changed registers (``busy``, ``core_down_seen``, ``done_ack``, ``irq_abort``, ``irq_done``, ``pending``, ``prdata[1]``, ``start_req`` in the APB registers and ``armed`` in the sequencer) and six new ones (``reset_token`` and ``reset_token_ack``, and stages 1 and 2 of bit 3 of each side's ``dce_sync``). The copied cones hold 77 gates in the APB registers and 16 in the sequencer.

.. code-block:: text

   eco: 168 nets renamed without the checkout path
   eco: u_apb_regs/core_down_seen$_SDFF_PN0_ renamed u_apb_regs/core_down_seen$_DFF_P_
   eco: 49 cells of the old cones removed
   eco: u_apb_regs/reset_token_ack$_SDFFE_PN0P_ after u_apb_regs/done_armed$_SDFFE_PN0N_ in chain 15, clock clknet_3_3__leaf_apb_clk
   eco: u_apb_regs/u_sync/stage1\[3\]$_DFF_P_ outside the chains, clock clknet_3_3__leaf_apb_clk
   eco: u_apb_regs/u_sync/stage2\[3\]$_DFF_P_ after u_apb_regs/done_ack$_SDFFE_PP0P_ in chain 15, clock clknet_3_3__leaf_apb_clk
   eco: u_seq/reset_token$_DFFE_PN_ after u_seq/row\[8\]$_SDFFE_PP0P_ in chain 6, clock clknet_leaf_18_core_clk_regs
   eco: u_seq/u_sync/stage1\[3\]$_DFF_P_ outside the chains, clock clknet_leaf_10_core_clk_regs
   eco: u_seq/u_sync/stage2\[3\]$_DFF_P_ after u_seq/out_row\[1\]$_SDFFE_PP0P_ in chain 6, clock clknet_leaf_11_core_clk_regs
   eco: 159 nets to route
   [INFO DRT-0199]   Number of violations = 451.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.     (3rd iteration)
   [INFO ANT-0002] Found 0 net violations.
   eco: chain 6 holds 490 flip-flops, 488 before
   eco: chain 15 holds 58 flip-flops, 56 before

Both chains stay even, so every chain still returns its pattern true. The ECO and its fill, report and GDS took 17 minutes at 8 threads.

Nets
----

``scripts/eco/rerouted.py`` on the DEF before and after the ECO found the 159 changed nets routed again and 185 more nets whose routing differs by name or wire. Of these, 168 are the MAC-column nets renamed without the checkout path, whose wires are unchanged, and 17 are nets beside the new cells in the sequencer and the APB registers that the router touched. The sign-off counts a renamed net once under each name and the 49 nets of the removed gates as well, so ``nets_rerouted`` is 159 + 49 + 2 x 168 + 17 = 561.

Sign-off
--------

``signoff run signoff/dce_start.toml -j 6`` passed 29 checks, among them ``frozen``, ``goals``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``drc`` and ``lvs``, and failed ``record`` only, because ``runs/signoff.csv`` held no row for ``dce_start`` yet. The goals on ``cells_added`` and ``nets_rerouted`` were set after a first ``frozen,goals`` run showed that the command counts the 93 copied gates (not the 95 that ``cones.py`` first reported) and each renamed net twice.

.. code-block:: text

   figures: cells_added=100 cells_removed=50 cells_resized=0 cells_moved=0 nets_rerouted=561
   figures: cell_area_um2=9650.9 wire_length_um=3.9622e+05 power_mw=53.864 setup_slack_ns=0.015334 hold_slack_ns=0.004407
   SIGNOFF FAIL dce_start (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

No margin was given away: worst setup slack at SS is +15.3 ps and worst hold slack at FF +4.4 ps, as in release 1.1. The paths into and out of the changed and new registers are listed in ``eco_start_01_paths.txt``. The tightest at SS is +314.6 ps, from ``u_seq/armed`` to ``u_seq/out_column[3]``, and at FF +17.2 ps, from ``u_seq/u_sync/stage2[3]`` to the scan input of ``u_seq/out_row[6]``.

Release 1.1 with the generalized scripts
----------------------------------------

The rebuilt abort database was not compared with the DEF of eco-abort-02 here, because that build is not on this machine. ``make signoff-1.1`` on it exited with status 0: SIGNOFF PASS from ``signoff/dce_abort.toml`` (30 passed), the own checks, and the views of release 1.1 built and read back (``views-check: PASS``).

E7 sweep
--------

The bench test ``reset_sweep`` closes the ``+test=abort`` run. It releases ``core_rst_n`` in 0.25 ns steps from 4 ns before to 15 ns after the edge at which the start write takes effect, for pulses of 1.3, 2.5, 5, 9 and 16 ns (385 cases), adds 26 cases of a second pulse after a held start and 10 cases of an APB reset inside a core reset, and judges each start at the ports.

.. list-table::
   :header-rows: 1

   * - Design
     - Failed cases
     - Window of the failures
   * - release 1.1
     - 91 of 411 (33, 29, 18, 3 and 0 of 77 at 1.3, 2.5, 5, 9 and 16 ns, and 8 of 26 second pulses)
     - release from -3.5 to +4.75 ns around the write's edge
   * - release 1.2
     - 0 of 411, and the 10 starts after an APB reset inside a core reset all run to DONE
     -

Each failure on release 1.1 reads BUSY at 0 while the frame runs and ABORT with stream activity after the reset (``eco_start_01_e7.txt``). On release 1.2 the 12 runs pass, coverage is 459 of 459 lines and 198 of 198 branches, and mutants are caught 30 of 30 and 20 of 20 in the default draw and 27 of 30 and 19 of 20 with ``--seed 2``. The four survivors of the second draw (the read-network shift index, two mutants of the core reset synchronizer and one that lets the APB side acknowledge a reset in the cycle in which it first sees it) have no better test yet. With the hold term of ``core_down_seen`` removed from a scratch copy of the RTL, the APB-reset-inside-core-reset cases fail (STATUS read 0x2, expected 0x3).

Picture
-------

.. image:: eco_start_01_zoom.png
   :width: 450

Drawn by ``scripts/layout_image.py`` from this run's database with ``HIGHLIGHT`` set to ``eco_cells.txt`` and ``WINDOW="82 0 116 41.4"``: the south edge beside the APB registers and the sequencer, with the ECO cells in magenta.

After the bench was merged into the patch, ``signoff run signoff/dce_start.toml -j 8 --record`` on the same database, with the copy written again from both patches, gave SIGNOFF PASS (29 passed, gatesim and mutants among them) and wrote the ``dce_start`` rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dce_start: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not yet run
-----------

The own checks and the views on the release 1.2 database, and the release run itself.
