RAM pin access
==============

The first detailed routes of the two-lane layout failed at the RAM pins. All
three RAMs of the kit have their signal pins on M4 at their west edge, as
squares of 24 nm, and the router can reach a pin only where it lies on an M4
track. We ran the flow of ``route_l2.rst`` from the same RTL and constraints
three times with the router's checker on, and changed one thing each time.

Off-track pins
--------------

The floorplan of ``place_l4.rst`` put the RAMs flush with the core edges and
flipped the south ones north to south. Every pin center of the kit's RAMs lies
12 nm above a multiple of 48 nm in the RAM's own frame, and the M4 tracks lie
at 12 nm plus multiples of 48 nm from the die origin. A RAM therefore has its
pins on tracks only if it stands unflipped at a multiple of 48 nm, or flipped
at 24 nm past one. The south edge sat at 2.16 um (unflipped grid) with flipped
RAMs on it, and the north edge at 180.63 um (off both grids). The router
stopped before routing, with 6,066 RAM pins that had no access point.

The floorplan now flips no RAM north to south, rounds the core height to a
whole number of 2.16 um (the smallest step that is both a number of rows and
of M4 tracks, eight rows) and snaps the coefficient RAMs to the M4 pitch. The
core became 267.408 x 179.280 um, one row less than before, at a utilization
of 0.656. Every pin then had access points.

Pins beside bare supply stripes
-------------------------------

The next route ended with 2,855 violations, of which about 2,300 were on M4
at the pin edges of the accumulator RAMs (``fakeregfile_128x64``), between a
signal net and the RAM's VDD or VSS pin or its obstruction.

The accumulator RAM's abstract starts its M4 obstruction 100 nm inside the
pin edge, and its M4 supply stripes begin 48 nm inside it, so the stripe ends
are bare. The router reached pins of crowded channels with a V4 via dropped
on the pin, whose M4 landing reaches 13 nm from a stripe end. In the least
crowded channel (bank 4) it reached the same pins on M4 from outside, without
a violation. The snapshot and coefficient RAMs have an obstruction that starts
at the pin edge and showed no such violation.

Closing M4 over the strip with a routing obstruction made matters worse
(4,890 violations, 524 of them shorts with the obstruction). Routing the
RAMs' nets ahead of the others and the router's own mending pass on the
routed result changed little (2,769 and 2,735 left). The floorplan now blocks the cut layer above the pins (V4) over
the strip from half an M4 track outside the pin edge to the RAM's own
obstruction, for every RAM whose obstruction stops short of its pins. The
router then reaches these pins on M4 from outside, and the route closed.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Detailed route
     - Violations left
   * - flipped south RAMs, core 178.470 um tall
     - stopped, pins without access
     - no route
   * - no flips, core on the 2.16 um grid
     - 6 rounds, 52 s
     - 2,855
   * - same, M4 obstruction beside the accumulator pins
     - 13 rounds, 160 s
     - 4,890
   * - same, accumulator nets routed first
     - 4 rounds, 32 s
     - 2,769
   * - same, V4 blocked beside the accumulator pins
     - 37 s
     - 0

The last four rows started from one global route. The three trials ran in a
scratch session and are not part of the flow. The flow itself, with the
keep-out made at the floorplan, also closed its route with no violation
(``route_l2.rst``). The router's own messages of these runs are quoted in
the tools' notes (Layout tool log excerpts, RAM pin access).

Not checked
-----------

The RAMs have no layout, so KLayout's deck sees none of their shapes. The
spacing between our wires and the RAMs' own pins is judged by the router's
checker only.
