signoff-size-01: reason of the SIZE crossing
============================================

Commit ``d84ae3e`` completes the written reason of the ``qualified`` crossing of ``u_apb_regs.frame_width_m1`` and ``u_apb_regs.frame_height_m1`` into the sequencer in ``signoff/dce_size.toml``. The reason covered the frame's done and the APB reset, but a core reset also clears BUSY without a done, so that a later start write loads the copy. The copy is still static whenever the core may take a request, because after a core reset the core takes no request until the APB side's acknowledgement has reached it (Plan, Revision 1.3, Frame size copy). The reason now says so, and Plan (Clocks and resets) points to Frame size copy instead of repeating the argument. No RTL, constraint, flow script or patch changed, and no step of ``make size``, the own checks or ``make views`` reads the configuration, so the database of eco-size-02 is the one that commit builds.

The checkout of eco-size-02 was moved to ``d84ae3e``, and two sign-off runs used the release database of eco-size-02 at 15:00 to 15:17, each with its own output folder and an empty home folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/dce_size.toml --only crossings -j 4``
     - PASS, 7 of 7 items, 34 crossings, in 70 s
   * - ``signoff run signoff/dce_size.toml --release -j 8``
     - SIGNOFF PASS dce_size, 30 passed (``record`` 18 of 18), in 15 min 35 s

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 68 s
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass synchroniser/u_apb_regs.start_req: 4 crossings
           pass reset/core_rst_n: 4 crossings
           pass reset/apb_rst_n: 4 crossings
           pass synchroniser/u_seq.reset_token: 2 crossings
           pass qualified/u_apb_regs.frame_width_m1: 20 crossings
   figures: crossings=34

Of the 102 figures of the full run, every one equals that of eco-size-02 apart from the RTL simulation time (2.8 s against 1.9 s). The check judges the structure of each crossing and leaves the data's stability to the bench, so it reads the scheme of the entry and not its reason. The own checks and the views were not run again, since none of their inputs changed.
