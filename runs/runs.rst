Runs
====

Every run uses ``core_clk`` at 943 ps. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of uncertainty. Until the clock tree is built, clocks are ideal, so hold is not measured and slack excludes skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - place-01
     - ``1708d68``
     - detailed placement
     - -214.5
     - -4,539
     - not measured
     - not run
     - not run
     - not recorded
   * - place-02
     - ``b027895``
     - detailed placement, setup repair, trial global route
     - -0.84 (placed), -37.2 (trial global route)
     - -0.85 (placed), -1,981 (trial global route)
     - not measured
     - 0 (trial global route)
     - not run
     - 9,229 (70,858 cells and 3,862 taps)

   * - place-03
     - ``166f0f7``
     - detailed placement, setup repair
     - +2.32 (placed; -82.8 before repair)
     - 0 (placed; -735 before repair)
     - not measured
     - not run
     - not run
     - 9,276 with taps (70,594 cells synthesized)

   * - route-01
     - RTL ``b027895``, flow ``eecea44`` less the scan_out buffer
     - GDS and full sign-off
     - -13.8 (sign-off, SS); -18.1 (flow)
     - -25.4 (sign-off, 2 endpoints)
     - +0.35 (sign-off, FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,937 (77,752 cells)

   * - route-02
     - RTL ``0dc7bbf``, flow ``397c23f``, clean checkout
     - GDS, timing ECO and full sign-off
     - +7.9 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,654 (74,025 cells)

   * - route-03
     - RTL ``0dc7bbf``, flow ``8b63192`` with the ECO retry of ``6d5aa7d``, clean checkout
     - GDS, timing ECO, full sign-off (SIGNOFF PASS, recorded)
     - +4.4 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,639 (73,829 cells)

   * - tree-01
     - ``68b7873`` on the placement of route-03
     - clock tree and global route (branch aims)
     - 0.0 (global route, after repair)
     - 0
     - +22.1 (global route, SS)
     - 0 (global route)
     - not run
     - 9,630 (73,757 cells)

   * - tree-02
     - ``68b7873`` with ``SETUP_SLACK_MARGIN = 20``, from synthesis
     - clock tree and global route (branch aims, repair margin)
     - +20.0 (global route, after repair)
     - 0
     - +12.9 (global route, SS)
     - 0 (global route)
     - not run
     - 9,631 (73,700 cells)

   * - eco-01
     - ``68b7873`` (ECO script of ``6d5aa7d``) on the routed database of route-03
     - timing ECO up to the retry of detailed routing
     - +5.6 (extracted, before repair)
     - 0
     - +3.1 (extracted, before repair)
     - not run
     - DRT-1231 reproduced
     - not recorded

   * - route-04
     - ``a8dc308``, clean checkout, uninterrupted
     - GDS and timing ECO; sign-off refused its flags
     - +6.8 (extracted, before the ECO)
     - 0
     - -10.7 (extracted, before the ECO)
     - 0 (global route)
     - 256 (router, after the ECO)
     - 9,631 (73,700 cells) before the ECO

   * - route-04e
     - routed database of route-04, ECO ``3ffb325``, clean checkout
     - timing ECO, GDS, full sign-off with the release bars (SIGNOFF PASS), own checks, views (read-back of the models failed)
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,642 (73,793 cells)

   * - route-05
     - ``d4db21b``, clean checkout, uninterrupted (release 1.0)
     - GDS, timing ECO, full sign-off with the release bars (SIGNOFF PASS), own checks, views and read-back passed
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,642 (73,793 cells)

   * - eco-abort-01
     - ECO stages ``fda1fe5`` on the route-05 databases (release 1.1, development run)
     - abort ECO, its fill, report and GDS, full sign-off of ``signoff/dce_abort.toml``
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - not run (incremental global route of 78 nets)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,646 (73,829 cells)

   * - eco-abort-02
     - ``58e0e65``, clean checkout (release 1.1)
     - release run: release 1.0 flow, timing ECO, abort ECO, full sign-off of ``signoff/dce_abort.toml --release``, own checks, views
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0 (global route of release 1.0); not run for the 78 nets of the ECO
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,646 (73,829 cells)

   * - eco-start-01
     - ``ec3b63b`` on a rebuilt release 1.1 database (release 1.2, development run)
     - start ECO, its fill, report and GDS, full sign-off of ``signoff/dce_start.toml``
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - not run (incremental global route of 159 nets)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,651 (73,879 cells)

   * - eco-start-02
     - ``97b8a66``, clean checkout (release 1.2)
     - release run: release 1.0 flow, timing ECO, abort and start ECOs, full sign-off of ``signoff/dce_start.toml --release``, own checks, views
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0 (global route of release 1.0); not run for the 159 nets of the start ECO
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,651 (73,879 cells)

   * - eco-size-01
     - ``0b5b74b`` (releases 1.0 to 1.2, new build folder), then ``5521b5d`` (release 1.3, development build)
     - size ECO, its fill, report and GDS, ``signoff/dce_size.toml`` with ``--record`` and then with ``--release``, own checks, views
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - not run (incremental global route of 302 nets)
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,669 (74,035 cells)

   * - eco-size-02
     - ``559ecd7``, clean checkout (release 1.3)
     - release run: release 1.0 flow, timing ECO, abort, start and size ECOs, full sign-off of ``signoff/dce_size.toml --release``, own checks, views
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0 (global route of release 1.0); not run for the 302 nets of the size ECO
     - 0 (router), 0 (sign-off deck beyond stock markers)
     - 9,669 (74,035 cells)

   * - signoff-size-01
     - ``d84ae3e``, on the eco-size-02 database (release 1.3)
     - ``signoff/dce_size.toml --release`` after the crossing reason changed; no flow step run
     - +15.3 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - not run
     - 0 (sign-off deck beyond stock markers)
     - 9,669 (74,035 cells)

Records
-------

.. toctree::

   place_01
   place_02
   power_01
   check_01
   place_03
   route_01
   power_02
   route_02
   route_03
   power_03
   views_01
   views_02
   eco_01
   tree_01
   route_04
   route_04e
   views_03
   route_05
   eco_abort_01
   eco_abort_02
   eco_start_01
   eco_start_02
   eco_size_01
   eco_size_02
   signoff_size_01
