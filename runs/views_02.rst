views-02: timing models against the flat netlist
================================================

In views-01 the timing models of route-03 failed the model step of ``make views-check``. Every port slack of ``dce_slow.lib`` and ``dce_fast.lib`` has to lie within 5 ps of the flat netlist's (``dce.v`` with ``dce.spef``) against the port budgets of the interface specification, and the largest differences were 35.6 ps in setup and 183.4 ps in hold at SS. The causes were found in OpenROAD sessions on the final database of route-03 (``eco/6_final.odb`` with ``eco/6_final.spef``), one corner a session, with the functional constraints read as ``scripts/views/views.tcl`` reads them. One cause was fixed in the generator. The two others cannot be expressed in a model that ``write_timing_model`` writes, so the check still fails.

Causes
------

**The derates are left out.** ``write_timing_model`` writes the same model with the 0.95 and 1.05 derates of ``dce_func.sdc``, with no derate at all, and with the clock derates reversed (1.05 early, 0.95 late on clock paths only). The three SS models agree in every value apart from their library name, so the models carry nominal delays, and the view-01 reading that the clock side of the arcs was taken from the wrong edge does not hold. The setup arc of ``offs_valid`` shows it:

.. code-block:: text

   offs_valid to u_seq/offs_column[7]$_SDFFE_PP0P_/D, SS, route-03
                        data   capture clock   library setup   setup arc
   nominal            368.22          343.95           32.52       56.79
   derated            386.63          326.75           32.52       92.40
   dce_slow.lib                                                    56.79

The derated arc would be 92.40 ps, and the model gives the nominal 56.79 ps. The difference is 5% of the data delay plus 5% of the clock insertion (35.6 ps), which is the setup difference of views-01 at ``offs_valid``. Hold arcs of the inputs lose the same share in the other direction (30.4 ps at ``scan_in[1]``), and every clock-to-output delay lacks the 5% of its late path.

**The output load was counted twice.** With ``set_load 10`` on the outputs in the writing session, the clock-to-output table of each output already holds the 10 fF at its first index, and the top level adds the load again. On ``apb_prdata[25]`` at SS the table gives 248.93 ps at 10 fF, while the nominal arrival at 10 fF is 222.69 ps. This made the APB outputs up to 15.7 ps pessimistic in setup and hid part of the missing derate on the other outputs.

**Outputs have one clock-to-output table per edge.** ``write_timing_model`` writes the late arrival only, so hold at an output is timed on its longest path. For ``apb_irq`` the two paths differ in their start point:

.. code-block:: text

   apb_irq, SS, derated, route-03
   min  u_apb_regs/irq$_SDFF_PN0_   -> u_apb_regs/_208_ -> _11_ -> output577   209.81 ps
   max  u_apb_reset/u_second        -> place10785       -> _11_ -> output577   391.24 ps

No single table per edge holds both, so a model written by ``write_timing_model`` cannot give the hold slack of ``apb_irq``, and the other outputs lose the spread between their early and late arrivals in the same way.

Fix
---

``scripts/views/views.tcl`` now reads the functional constraints without ``set_load``, as it already did without ``set_driving_cell``. On ``apb_prdata[25]`` at SS the new table gives 221.54 ps at 10 fF against the nominal 222.69 ps. The views were regenerated with ``make views VIEWS_FINAL=/var/cache/dce-release/flow/results/asap7/dce/eco VIEWS_DIR=build/views-dev2``. Only the values of the two models changed, and ``dce_func.sdc``, ``dce_shift.sdc`` and ``dce.lef`` are unchanged.

The check keeps the 5 ps limit and its ports. Only its comment was corrected, because the models do not carry the derated delays of the flat netlist.

Results
-------

The table gives the model's port slack minus the flat netlist's, largest over the ports of each group. A positive figure means that the model is optimistic. Both columns are timed against the same flat netlist of route-03.

.. list-table::
   :header-rows: 1

   * - Group
     - views-01, SS / FF (ps)
     - this run, SS / FF (ps)
   * - input setup
     - +35.6 / +19.4 (``offs_valid``)
     - +35.6 / +19.4 (``offs_valid``)
   * - input hold
     - +30.4 (``scan_in[1]``) / +16.8 (``scan_in[3]``)
     - +30.4 (``scan_in[1]``) / +16.8 (``scan_in[3]``)
   * - output setup, most optimistic
     - +13.4 / +8.3 (``psum_valid``)
     - +36.8 / +20.9 (``psum_valid``)
   * - output setup, least optimistic
     - -15.7 / -7.0 (``apb_prdata[25]``)
     - +11.7 / +6.1 (``apb_prdata[25]``)
   * - output hold
     - +183.4 / +92.7 (``apb_irq``)
     - +155.6 / +79.2 (``apb_irq``)

After the fix every difference is optimistic and follows from the two causes that remain. The output setup differences grew, since the double load no longer offsets the missing derate. The worst port slacks of the models are unchanged (setup +94.23 ps at SS and +226.85 ps at FF on ``wgt_valid``, hold +35.75 ps and +14.81 ps on ``apb_pwdata[20]``), because they lie on inputs.

``make views-check VIEWS_DIR=build/views-dev2 VIEWS_CHECK_DIR=build/views-check-dev2`` passes the ports, layout and modes steps as in views-01 and fails in the model step:

.. code-block:: text

   views-check: FAIL dce_slow.lib against the flat netlist ss port slacks, largest difference 155.61 ps (hold apb_irq, 298.77 ps against 143.16 ps), more than 5.0 ps

The check stops there, so the FF model step was run on its own against the flat results of this run, which agree with those of views-01 to the last digit:

.. code-block:: text

   views-check: FAIL dce_fast.lib against the flat netlist ff port slacks, largest difference 79.23 ps (hold apb_irq, 144.98 ps against 65.75 ps), more than 5.0 ps

What remains
------------

The models can be made faithful neither by the writing session nor by a derate at the top level. A derate on the ``dce`` cell scales a clock-to-output arc as a whole, which would suit the late outputs, but a setup or hold arc of an input is the difference of a data and a clock delay that take opposite derates, and no factor on the arc gives it. Output hold needs an early table beside the late one, which ``write_timing_model`` does not write. Until the views carry both, the cluster must time the block's ports on the flat netlist, and the models serve for planning only.

``write_timing_model`` does follow delays annotated from SDF. An SDF written in the SS session with its delays scaled by 0.95 and 1.05 (0.90 and 1.10 on the line-buffer macros) and read back moved the setup arc of ``offs_valid`` from 56.79 ps to 79.10 ps, short of the derated 92.40 ps, and the annotated session gave 75.46 ps of slack on that path against 60.34 ps with the derates. ``read_sdf`` did not find 2002 pins whose names contain an escaped hierarchy divider, among them pins on that path. The approach was not pursued, and the output hold would still be missing.

Not checked
-----------

- The SDF route beyond the one path above, and a derate on the ``dce`` cell at the top level.
- The reset ports and the shift mode, as in views-01.
- The FF model step within ``make views-check`` itself, which stops at the SS failure.
