Views-03: timing models from the derated flat netlist
=====================================================

In route-04e the model step of ``make views-check`` failed at SS with a difference of 168.38 ps between the hold slack of ``psum_valid`` in ``dce_slow.lib`` and in the flat netlist. Views-02 had found the causes: ``write_timing_model`` leaves out the derates, and it writes one clock-to-output table per output edge from the longest path. The models are now written in two steps. ``write_timing_model`` still gives the ports, pins, bus types and table shapes, and every timing value is then set again from the flat netlist with the derates of the functional constraints. All figures below are on the final database of route-04e (``eco/6_final.odb`` with ``eco/6_final.spef``), with the models written into a separate folder and the read-back run against them.

Method
------

The writing session reads the functional constraints with every external delay set to zero against the ideal clock edge at the port, without reference registers, and with no clock uncertainty. A port's slack then gives its arc directly. The setup constraint of an input is the clock period minus the worst setup slack of that input edge, and its hold constraint is the negated hold slack. The late clock-to-output delay of an output is the period minus its setup slack, and the early delay is its hold slack. Outputs are timed at each of the seven loads of the model's load template (1.44 to 92.16 fF), and the transition tables take the port slews at the same loads. ``core_rst_n`` and ``apb_rst_n`` keep the nominal arcs of ``write_timing_model``, because each has arcs to both clocks and a port slack cannot be split between them.

Four further faults showed up on the way.

**Two arcs with the same pins.** The early delays were first written as a second ``rising_edge`` group on each output. OpenSTA kept only the first group of each pin, so the top level timed hold on the late table (``psum_valid`` at SS, model 400.16 ps against 195.38 ps flat). With the groups swapped it timed setup on the early table instead. The early group now carries the customary ``min_delay_flag : true`` (declared with ``define``) and an ``sdf_cond`` of its own, which keeps it apart from the late group in OpenSTA. A top-level session then takes 559.50 ps for the early and 775.89 ps for the late arrival of ``psum_valid`` at 10 fF.

**Cells with extra arcs at FF.** With the first corrected models, ``feat_valid`` differed by 4.81 ps in setup at FF (model 259.72 ps, flat 264.53 ps), while every other input agreed exactly. On the path, ``u_seq/_3375_`` (XOR2x2_ASAP7_75t_R) took 24.29 ps in the writing session and 16.86 ps in the read-back. The FF library of that cell has two unconditional ``non_unate`` arcs that the SS and TT libraries lack. The writing session had only the FF corner loaded and used them. The read-back timed the flat netlist with both corners loaded, where OpenSTA builds the timing graph from the SS cells and drops those arcs at FF. The flat netlist is now timed in one session for each corner, as the models are written, and ``feat_valid`` agrees to 0.00 ps.

**Port loads drop the port nets' parasitics.** After ``set_load`` changes the load of an output port, OpenSTA times the port's net without its wire. On ``psum_data[70]`` at SS the output buffer saw 1.14 fF with a pi model before the load was set and exactly 10.00 fF with no wire delay after it, against 11.17 fF and 5.38 ps of wire delay in the read-back. The writing session now reads the SPEF again after each load, which adds about 5 minutes to each model.

**Output pin capacitance counted at the top.** ``write_timing_model`` gives each output the capacitance of its wire inside the block (1.7354 fF on ``psum_data[67]``), and OpenSTA adds the driver pin's capacitance to the load of the arc. Once the tables held the wire, ``psum_data[67]`` came out 4.92 ps pessimistic in setup at SS. Outputs now have no capacitance in the models.

Results
-------

The table gives the model's port slack minus the flat netlist's in the budget setting of the read-back, largest and smallest over the ports of each group. A positive figure means that the model is optimistic. The route-04e column is from its own ``make views-check``, which stopped at the SS failure. The next column is commit ``a7e6ef9`` (derated arcs and the early group), read back with the flat netlist timed one corner at a time. The last column is commit ``0e39cef``.

.. list-table::
   :header-rows: 1

   * - Group
     - route-04e models, SS (ps)
     - ``a7e6ef9``, SS / FF (ps)
     - ``0e39cef``, SS / FF (ps)
   * - input setup
     - +4.91 to +34.96 (``offs_valid``)
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - input hold
     - +5.57 to +32.51 (``scan_in[2]``)
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - output setup
     - +11.74 to +39.08 (``offs_ready``)
     - +0.52 to +2.29 / +0.50 to +2.03 (``psum_data[70]``)
     - -0.02 to +0.02 / -0.01 to +0.02
   * - output hold
     - +22.79 to +168.38 (``psum_valid``)
     - -1.77 to -0.40 / -1.60 to -0.41 (``psum_data[70]``)
     - -0.02 to +0.01 / -0.03 to +0.01

The full ``make views-check`` passed on the ``a7e6ef9`` models (24 minutes), and the model steps were then run again on the ``0e39cef`` models:

.. code-block:: text

   views-check: ss setup worst port slack, model 49.60 ps (offs_ready), flat 49.60 ps (offs_ready)
   views-check: ss hold worst port slack, model 29.87 ps (apb_pwdata[7]), flat 29.87 ps (apb_pwdata[7])
   views-check: dce_slow.lib port slacks agree with the flat netlist at ss, largest difference 0.02 ps (setup psum_data[44], 303.57 ps against 303.55 ps)
   views-check: ff setup worst port slack, model 208.37 ps (wgt_valid), flat 208.37 ps (wgt_valid)
   views-check: ff hold worst port slack, model 11.82 ps (apb_pwdata[7]), flat 11.82 ps (apb_pwdata[7])
   views-check: dce_fast.lib port slacks agree with the flat netlist at ff, largest difference 0.03 ps (hold psum_data[70], 42.98 ps against 43.01 ps)

The check keeps its 5 ps limit, and it failed on the route-04e models, which is its failing case on a bad input.

Not checked
-----------

- The reset ports, whose arcs stay nominal, and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins, which also come from ``write_timing_model`` unchanged. The read-back times neither.
- Input slews other than the ideal edge of the read-back. The input constraints are scalars, as ``write_timing_model`` writes them.
- Loads other than the 10 fF of the read-back, and readers other than OpenSTA, including how they treat ``min_delay_flag`` and the ``sdf_cond`` of the early arcs.
- Whether the extra FF arcs change any figure of the sessions that load both corners (the flow's reports and the ECO). The mode step of the read-back loads both corners for the project's constraints and for the standalone ones alike.
