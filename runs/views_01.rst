views-01: read-back of the hand-off views of route-03
=====================================================

The hand-off views of route-03 were read back as the integration team reads them, with ``make views-check`` (``scripts/views/check.sh``). The check stops at the first disagreement and prints it. It was developed on the views that ``make views`` wrote for route-03 (``/var/cache/dce-release/views``), and run again on views regenerated from the same final database (``eco/6_final.odb`` and ``eco/6_final.spef`` of route-03) into ``build/views-dev`` after two fixes of the generators.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - Passes when
   * - ports
     - ``openroad`` reads ``dce.lef`` and both timing models
     - every bit of module ``dce`` in ``dce.v`` is a pin of the abstract and of both models, with the same direction and bus width, and VDD and VSS are the only supply pins
   * - layout
     - KLayout reads ``dce.gds``
     - the DIEAREA shape, the abstract's SIZE and the frozen outline give the same die, every signal pin lies on the edge, layer and span that ``flow/pins.tcl`` gives its interface, and VDD and VSS are on M9
   * - modes
     - ``openroad``, SS and FF in one session
     - the standalone SDC of each mode gives the worst setup and hold slack and every port's setup and hold slack of the project's own SDC within 0.5 ps
   * - flat
     - ``openroad``, SS and FF
     - the flat netlist gives port slacks against the port budgets of the interface specification, with each clock early at its pin by the insertion delay
   * - model
     - ``sta``, one corner a session
     - each timing model, as the only cell of a top level, has no negative slack and every port slack within 5 ps of the flat netlist's

The project's SDC and the standalone SDC of one mode are read in two sessions, not one, because the arrival helper refuses to replace an input delay that has a reference pin and OpenSTA has no way to clear one.

In the flat and model steps the budgets count from the clock edge at the cluster's registers (``-source_latency_included``), and a source latency of minus the insertion delay brings the clock to the block's pins that much earlier. The insertion delay is the arrival at the reference register that ``dce_func.sdc`` names, midway between early and late, with no driving cell on the clock port. The flat netlist keeps the derates of the functional SDC. The models are not derated again, because ``write_timing_model`` wrote them from a derated session. ``scan_en`` is held at 0, ``core_rst_n`` and ``apb_rst_n`` are left unconstrained, and every output has a 10 fF load.

Results
-------

The table gives the figures of both runs. The modes and the flat netlist are timed on the final netlist and parasitics of route-03 in every column.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03 views
     - regenerated views
   * - signal bits in ``dce.v``, ``dce.lef`` and both models
     - 751, with VDD and VSS as plain inputs of both models (fail)
     - 751, VDD and VSS as ``pg_pin``
   * - die in ``dce.gds``, ``dce.lef`` and the frozen outline
     - not reached
     - 196.29 x 153.36 um
   * - signal pins on their edge, layer and span
     - not reached
     - 751 of 751, VDD and VSS on M9
   * - ``core_clk`` reference register of ``dce_func.sdc``
     - ``g_column[1].u_mac/weight_q[48]$_DFF_P_``
     - ``u_psum_queue/tail[10]$_DFF_P_``
   * - func, SS setup / hold, project SDC (ps)
     - +4.41 / +13.92
     - +4.41 / +13.92
   * - func, SS setup / hold, ``dce_func.sdc`` (ps)
     - +4.41 / +14.12
     - +4.41 / +13.92
   * - func, FF setup / hold, project SDC (ps)
     - +188.86 / +3.81
     - +188.86 / +3.81
   * - func, FF setup / hold, ``dce_func.sdc`` (ps)
     - +189.78 / +2.90 (fail)
     - +188.86 / +3.81
   * - shift, SS and FF setup / hold, both SDCs (ps)
     - not reached
     - +680.79 / +26.03 and +818.44 / +8.46
   * - largest port-slack difference between the SDCs of a mode
     - not reached
     - 0.00 ps in both modes at both corners
   * - insertion delay, ``core_clk`` / ``apb_clk``, SS (ps)
     - 352.2 / 58.7
     - 352.1 / 58.6
   * - insertion delay, ``core_clk`` / ``apb_clk``, FF (ps)
     - 199.0 / 32.7
     - 199.9 / 32.7
   * - worst port setup / hold slack at SS, model and flat (ps)
     - not reached
     - model +94.23 / +35.75, flat +61.62 / +30.09
   * - worst port setup / hold slack at FF, model and flat (ps)
     - not reached
     - model +226.85 / +14.81, flat +207.72 / +11.79
   * - largest port-slack difference, model against flat, SS (ps)
     - not reached
     - setup +35.6 at ``offs_valid``, hold +183.4 at ``apb_irq`` (fail)
   * - largest port-slack difference, model against flat, FF (ps)
     - not reached
     - setup +19.4 at ``offs_valid``, hold +92.7 at ``apb_irq`` (fail)

On the route-03 views the check stops at the first step, so the later steps were run one at a time to fill the first column. ``make views-check`` fails on the regenerated views in the model step:

.. code-block:: text

   views-check: ss setup worst port slack, model 94.23 ps (wgt_valid), flat 61.62 ps (wgt_valid)
   views-check: ss hold worst port slack, model 35.75 ps (apb_pwdata[20]), flat 30.09 ps (apb_pwdata[20])
   views-check: FAIL dce_slow.lib against the flat netlist ss port slacks, largest difference 183.44 ps (hold apb_irq, 326.59 ps against 143.16 ps), more than 5.0 ps

Every difference makes the model optimistic, except for a few APB outputs whose setup slack is up to 15.7 ps lower in the model. The inputs gain about a tenth of the insertion delay, both in setup (35.6 ps at SS, 19.4 ps at FF on ``offs_valid``) and in hold (30.4 ps on ``scan_in[1]`` at SS). This is the spread of the 0.95 and 1.05 derates over the clock tree, so the model's setup and hold margins appear to take the clock latency of the wrong side. The outputs lose most in hold, because ``write_timing_model`` writes one clock-to-output table per edge from the late arrival, so the shortest path to ``apb_irq`` (143.2 ps of hold slack in the flat netlist) is hidden behind the longest (326.6 ps). A single Liberty file cannot hold both, so output hold at the top level must not be signed off from ``dce_slow.lib`` or ``dce_fast.lib`` until the views carry an early model as well. Neither fault is fixed here.

Fixes of the views
------------------

Two views of route-03 were wrong, and their generators were changed.

``write_timing_model`` gives VDD and VSS as plain input pins, which ``dce.v`` lacks and a top level would leave floating. ``scripts/views/views.tcl`` now rewrites them in both models as ``pg_pin`` groups of type ``primary_power`` and ``primary_ground``, with a ``voltage_map`` at the library's nominal voltage (0.63 V slow, 0.77 V fast). The models are otherwise unchanged.

The standalone SDCs name the register nearest the mean clock arrival, and the arrival helper chooses it over the corners that are loaded. ``make views`` chose it with the slow corner alone, while a session with SS and FF chooses another, so ``dce_func.sdc`` differed from the project's SDC by up to 0.92 ps (FF setup) and 0.91 ps (FF hold). The ``views`` target now runs ``scripts/views/constraints.tcl`` with both corners, which reads the parasitics for each, and both SDCs then give the project's slacks exactly. The new reference registers are ``u_psum_queue/tail[10]$_DFF_P_`` (func) and ``u_seq/height_m1[6]$_SDFFE_PN0P_`` (shift) for ``core_clk``, and ``u_apb_regs/prdata[7]$_SDFFE_PN0P_`` for ``apb_clk``.

The regenerated views were written with ``make views VIEWS_FINAL=/var/cache/dce-release/flow/results/asap7/dce/eco VIEWS_DIR=build/views-dev``.

Failing input
-------------

A copy of the regenerated views with ``PIN psum_data[5]`` removed from ``dce.lef`` fails in the layout step:

.. code-block:: text

   $ make views-check VIEWS_DIR=build/views-check-dev/bad-views VIEWS_CHECK_DIR=build/views-check-dev/bad
   views-check: read dce.lef, dce_slow.lib and dce_fast.lib
   views-check: FAIL dce.lef has no pin psum_data[5] of dce.v
   views-check: FAIL layout, see /var/cache/dce-build/views-check-dev/bad/layout.log
   make: *** [Makefile:125: views-check] Error 1

The route-03 views themselves fail in the ports step (``FAIL dce_slow.lib pin VDD is no port of dce.v``), and the regenerated views fail in the model step as shown above.

Not checked
-----------

- The TT corner, and the shift mode's budgets against the models, which were written in functional mode.
- The reset ports, which carry no budget in the interface specification. Their arcs in the models are not compared.
- The obstructions of ``dce.lef``, the GDS beyond its DIEAREA shape and the placement of the macros, and the GDS pin labels.
- Warnings while ``dce.spef`` is read. Only warnings after the constraints are read stop the check.
- The standalone SDCs do not set propagated clocks. Both sessions of a mode set them after reading.
- ``make views-check`` takes about 20 minutes, most of it in one path search per port and corner.
