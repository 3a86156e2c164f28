Implementation runs
===================

These are the runs that decided something in the implementation flow. Each
has a note of its own. Timing is setup at the slow corner with ideal clocks
and placement-estimated wires, for the core clock; hold, routing overflow and
DRC have not been run in any of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - ``lanes.rst``, two lanes
     - placement
     - 17.9
     - 0
     - not run
     - not run
     - not run
     - 29,382 synthesized
   * - ``lanes.rst``, three lanes
     - floorplan, stopped
     - --
     - --
     - not run
     - not run
     - not run
     - 32,994 synthesized
   * - ``lanes.rst``, four lanes
     - placement
     - 17.5
     - 0
     - not run
     - not run
     - not run
     - 35,217 synthesized
   * - ``lanes.rst``, six lanes
     - placement
     - 14.8
     - 0
     - not run
     - not run
     - not run
     - 39,936 synthesized
   * - ``place_l4.rst``, padding only
     - placement, root density check failed
     - -31.9
     - -31.9
     - not run
     - not run
     - not run
     - 39,153 placed
   * - ``place_l4.rst``, fence
     - placement
     - 12.8
     - 0
     - not run
     - not run
     - not run
     - 39,185 placed
   * - ``place_l4.rst``, newer RTL
     - placement
     - 12.0
     - 0
     - not run
     - not run
     - not run
     - 39,101 placed
   * - ``pdn_vias.rst``
     - power grid
     - --
     - --
     - not run
     - not run
     - V6 spacing only: 375,904 before, 0 after
     - --
   * - ``checks.rst``
     - own checks on bad inputs
     - --
     - --
     - --
     - --
     - --
     - --

Areas marked synthesized include the macros (18,113.5 um2 at four and six
lanes, 16,990.0 um2 at two). Placed areas are all cells and macros after
placement and repair, taps included.
