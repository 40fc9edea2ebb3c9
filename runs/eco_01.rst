eco-01: the DRT-1231 stop of the route-03 ECO
=============================================

The timing ECO of route-03 stopped once in detailed routing, and its retry routed the block again from the guides in 25 minutes. The ECO was run again on route-03's routed database (``base/6_final.odb``) with the same script and eight threads, with counts of the pins that have no stored access point taken before repair, before detailed routing and after it. The stop repeated at the same pin.

.. code-block:: text

   eco: 21 cells added or changed, 41 nets to route
   probe before_route: 42 pins without access point: hold13663/A hold13663/Y ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_window/cells\[153\]$_SDFF_PP0_/SE does not have access point
   eco: round 1, net10810 rerouted for u_window/cells\[153\]$_SDFF_PP0_/SE

What the pin and its surroundings show:

.. list-table::
   :header-rows: 1

   * - Question
     - Finding
   * - Did the ECO change the flip-flop or a neighbour?
     - No. Its master, place and orientation are unchanged, and the nearest of the 21 added cells (``u_window/wire13647``) is 5.9 um away, 14 rows lower.
   * - Did the ECO touch its net?
     - No. ``net10810`` (scan enable, 35 pins, driven by ``place10811``) keeps its pins and its wires up to detailed routing.
   * - Did the pin lose its stored access point?
     - No. Every one of the 260,637 signal pins of the routed database has a preferred access point. Before detailed routing only the 42 pins of the 21 new cells have none, and the router's pin access step then reports ``#stdCellPinNoAp = 0`` for all 260,654 pins.
   * - Do the net's guides reach the pin?
     - Yes. Seven guides of ``net10810`` on M1 to M3 overlap the pin, and no pin of the design lies outside its net's guides (261,749 pins checked). The pin extends 33 nm above the gcell row that its M1 and M2 guides cover.
   * - Does the retry cause the full reroute?
     - No. The first pass already assigns tracks to 297,877 vertical and 201,085 horizontal wires, as many as the main detailed route (297,809 and 201,044), so the router re-routes every net from its guides in every pass.

The stop came back in route-04, on ``u_window/cells[2450]$_SDFF_PP0_/SE``, another mirrored SDFHx1 of the window on an unchanged scan-enable net, 30 um from the nearest new cell. In a second ECO of route-04's routed database with a different set of new cells, the retry stopped again on the same pin after its net had lost its wires.

The stop therefore arises inside the detailed router and is not caused by the ECO placement, which moves only new and resized cells. No placement rule in the ECO can prevent it. Because every pass re-routes the whole block in any case, the ECO now removes every old signal wire after repair and routes the block from its guides, as the main detailed route does (commit ``3ffb325``). The retry stays in ``flow/eco.tcl`` for a stop that still comes, and the record of each run says whether it was used.

Not checked: whether a later router version routes the block incrementally, and whether a pin that extends beyond its guide's gcell row is what makes the router give up, since the router's source is not at hand.
