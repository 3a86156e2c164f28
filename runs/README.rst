Implementation runs
===================

These are the runs that decided something in the implementation flow. Each
has a note of its own. Timing is setup of the core clock at the slow corner.
Up to placement it is taken with ideal clocks and placement-estimated wires,
and hold, routing overflow and DRC were not run. From the clock tree on,
clocks are propagated, hold is the worst of both corners, and the DRC count
is the router checker's count of violations. Rows of ``signoff.rst`` give
sign-off's own worst setup slack over every clock, mode and corner and its
worst hold slack.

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
   * - ``ecotrial.rst``, rounding logic inserted
     - placement
     - 12.1
     - 0
     - not run
     - not run
     - not run
     - 32,341 placed
   * - ``macro_pins.rst``, flipped south RAMs
     - detailed route, stopped
     - --
     - --
     - --
     - 0
     - no route, 6,066 pins without access
     - --
   * - ``macro_pins.rst``, RAMs on the M4 tracks
     - detailed route
     - --
     - --
     - --
     - 0
     - 2,855
     - --
   * - ``macro_pins.rst``, V4 keep-out at the accumulator pins
     - detailed route
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - ``clock_tree.rst``, seven tree settings
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``route_l2.rst``, placement
     - placement, chains stitched
     - 31.9
     - 0
     - not run
     - not run
     - not run
     - 32,092 (utilization 0.669)
   * - ``route_l2.rst``, detailed route
     - detailed route
     - 14.9
     - 0
     - -5.1
     - 0
     - 0
     - 33,703 (0.703)
   * - ``route_l2.rst``, final
     - final DEF and GDS
     - 14.9
     - 0
     - 5.8
     - 0
     - 0
     - 33,908 (0.707)
   * - ``signoff.rst``, first run
     - whole sign-off, IR drop open
     - 24.5
     - 0
     - 6.7
     - 0
     - 0
     - 33,830 (0.706)
   * - ``signoff.rst``, second run (M9 at 2 um)
     - whole sign-off, IR drop open
     - 23.5
     - 0
     - 6.2
     - 0
     - 0
     - 33,831 (0.706)
   * - ``signoff.rst``, trial of M8 every 5 um
     - detailed route, clock check failed (insertion 315.8 ps at SS)
     - 14.0
     - 0
     - not read
     - not read
     - 0
     - --
   * - ``signoff.rst``, third run (M8 and M9 at 2 um)
     - whole sign-off, IR drop open (own check passes)
     - 23.6
     - 0
     - 5.8
     - 0
     - 0
     - 33,824 (0.706)
   * - ``grid_m8.rst``, M8 2.0 um every 5 um
     - detailed route, 71 M8 spacing violations
     - --
     - --
     - not read
     - not read
     - 71
     - --
   * - ``scan_enable.rst``, tree held, M8 2.0 um every 10 um
     - detailed route, clock check failed (insertion 318.3 ps at SS)
     - --
     - --
     - not read
     - not read
     - 0
     - --
   * - ``grid_m8.rst`` and ``scan_enable.rst``, commit ``e830dd7``
     - final layout
     - 14.8
     - 0
     - 5.1
     - 0
     - 0
     - 33,907 (0.71)
   * - ``signoff.rst``, final base layout, first attempt (commit ``a939086``)
     - whole sign-off, stopped: scan_en buffers and nets shared names
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - ``signoff.rst``, final base layout (commit ``212620b``)
     - whole sign-off, IR drop open (own check passes)
     - 26.4
     - 0
     - 4.7
     - 0
     - 0
     - 33,965 (0.708)
   * - ``signoff.rst``, rounded revision (commit ``aec1eea``)
     - whole sign-off, IR drop open (own check passes)
     - 26.4
     - 0
     - 4.7
     - 0
     - 0
     - 33,977 (0.709)
   * - ``signoff.rst``, release 1.0 (commit ``1a92ea4``), both revisions
     - make signoff in one piece from a clean clone, IR drop open (own check passes), compare 0 mismatches
     - 26.4
     - 0
     - 4.7
     - 0
     - 0
     - 33,965 (0.708) and 33,977 (0.709)
   * - ``signoff.rst``, release 1.1 (commit ``ba3d907``), both revisions
     - make signoff in one piece from a clean clone, IR drop open (own check passes), compare 0 mismatches
     - 28.8
     - 0
     - 6.5
     - 0
     - 0
     - 32,918.5 (0.687) and 32,930.5 (0.687)
   * - ``handoff.rst``, hand-off views of release 1.1
     - views, scan chain description and SDC read-back, every worst slack within 0.02 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``drc_windows.rst``, four seeds on the final base layout
     - drc group, 286 of 532 windows judged together
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``drc_windows.rst``, ten seeds on the rounded revision
     - drc group, 351 of 532 windows judged together, all 8 ECO windows
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``drc_windows.rst``, four seeds on the base of release 1.1
     - drc group, 288 of 532 windows judged together
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``drc_windows.rst``, nine seeds on the rounded revision of release 1.1
     - drc group, 344 of 532 windows judged together, all 8 ECO windows
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``drc_windows.rst``, release 1.4, block: seeds 1, 2, 3, 7, 14 on the rounded revision, seed 3 on the base
     - drc group; rounded 304 of 532 windows with all 10 ECO windows, base 302 of 532
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``drc_windows.rst``, release 1.4, derivative: seeds 1, 2, 3, 5, 8 on the rounded revision, seed 3 on the base
     - drc group; rounded 363 of 630 windows with all 12 ECO windows, base 355 of 630
     - --
     - --
     - --
     - --
     - 0
     - --
   * - ``checks.rst``
     - own checks on bad inputs
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco.rst``, rounding ECO on the final layout
     - final layout
     - 21.3
     - 0
     - 4.8
     - --
     - 0
     - --
   * - ``handoff.rst``, hand-off views of both revisions
     - views and SDC read-back, every worst slack within 0.02 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``handoff.rst``, release 1.4, views of all four levels, commit ``ed59e48``
     - views and SDC read-back, every worst slack within 0.66 ps; trees, reference arrivals and chains of the released layouts
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``fit_precision.rst``, reference model against float64 least squares, commit ``fff2a2f``
     - model only; fit error -34 to -45 dB at observation rms 2,000, -53 to -60 dB at 10,000
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``outline.rst``, release 1.0 netlist in the fixed outline
     - floorplan and scan flop swap, equal to release 1.0 byte for byte
     - --
     - --
     - not run
     - not run
     - not run
     - 31,465.3 with flops as scan cells (0.656)
   * - ``outline.rst``, buffers for 2% of the synthesized area added
     - floorplan, stopped by the outline check
     - --
     - --
     - not run
     - not run
     - not run
     - 32,052.0 with flops as scan cells (0.668)
   * - ``hold_recovery.rst``, hold table of release 1.0
     - 14,836 hold buffers classed, 12,700 on scan links across leaves
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``hold_recovery.rst``, scan order by leaf alone, placement and tree of 1.0
     - final layout, 5,630 hold buffers
     - not read
     - not read
     - not read
     - 0
     - 0
     - --
   * - ``hold_recovery.rst``, scan order down the tree, subtrees strictly by arrival
     - final layout, 1,837 hold buffers, 105 mm of scan links
     - 11.8
     - 0
     - 10.0
     - 0
     - 0
     - 32,894.8 (0.686)
   * - ``hold_recovery.rst``, the same with a 3 ps window
     - final layout, 2,056 hold buffers, 76 mm of scan links; sign-off slack +19.6 ps, hold +6.2 ps
     - 14.3
     - 0
     - 9.4
     - 0
     - 0
     - 32,905.9 (0.686)
   * - ``hold_recovery.rst``, setup margin 10 ps, commit ``d5d41e0``
     - final layout, 2,061 hold buffers, 82,032 instances; sign-off slack +28.8 ps, hold +6.5 ps
     - 22.2
     - 0
     - 9.2
     - 0
     - 0
     - 32,918.5 (0.687)
   * - ``frozen_exception.rst``, ECO exception written by the ECO stage
     - rounded revision of release 1.0 rebuilt, frozen 9 of 9
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``scan_description.rst``, scan chain description in the hand-off
     - both revisions of release 1.0, traced and read back
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``spare_cells.rst``, 982 spares with an LVT root cluster, commit ``a342aac``
     - final layout; sign-off slack +29.5 ps, hold +6.6 ps
     - not read
     - not read
     - not read
     - not read
     - 0
     - --
   * - ``spare_cells.rst``, 1,094 spares, each spare constant cell on a net, commit ``b1a78d3``
     - final layout, 2,549 hold buffers, 83,893 instances; sign-off slack +19.8 ps, hold +2.5 ps
     - 14.5
     - 0
     - 6.1
     - 0
     - 0
     - 33,059.7 (0.690)
   * - ``spare_cells.rst``, routed repair margins 17 and 10 ps, commit ``a398980``
     - final layout, 3,143 hold buffers, 84,487 instances; sign-off slack +25.8 ps, hold +10.4 ps
     - 20.8
     - 0
     - 12.3
     - 0
     - 0
     - 33,094.4 (0.690)
   * - ``eco.rst``, metal-only ECO on spares, routed on M2 to M4, commit ``acb7708``
     - rounded revision, 0 cells added, 286 nets rerouted, frozen V6 and above
     - 20.8
     - 0
     - 12.3
     - 0
     - 0
     - 33,094.4 (0.690)
   * - ``derivative.rst``, four lanes, lanes spread, no seeds
     - repair stage; lanes 1 and 3 flush with the east edge
     - 26.7
     - 0
     - 10.6
     - 0
     - 0
     - not read
   * - ``derivative.rst``, four lanes packed, no seeds
     - final layout; lanes 2 and 3 beside each other's RAMs, 4 slew limits over at sign-off; sign-off slack +35.1 ps, hold +7.1 ps
     - 30.7
     - 0
     - not read
     - 0
     - 0
     - not read
   * - ``derivative.rst``, lane, feature and solver seeds, 40 um leaf clusters, commit ``2777606``
     - final layout, 3,658 hold buffers, 116,290 instances, tree skew 31.0 ps; rounded revision on SLVT spares
     - 24.5
     - 0
     - 11.1
     - 0
     - 0
     - 40,528.5 (0.699)
   * - ``eco.rst``, ECO keeping the base wiring, rule keep-outs, block, commit ``d3d5df2``
     - rounded revision, 0 cells added, 110 of 111 changed nets with base wiring kept, 1 routed whole, layers M1 to M4 and V1 to V3 only; sign-off slack +25.9 ps, hold +10.4 ps (partial run)
     - 8.9
     - 0
     - 12.3
     - 0
     - 0 (47 dead ends of six stubs let pass)
     - 33,094.4 (0.690)
   * - ``eco.rst``, the same on the derivative, commit ``d3d5df2``
     - rounded revision, 0 cells added, 103 of 110 changed nets with base wiring kept, 7 routed whole, layers M1 to M4 and V1 to V3 only
     - 24.5
     - 0
     - 11.1
     - 0
     - 0
     - 40,528.5 (0.699)

Areas marked synthesized include the macros (18,113.5 um2 at four and six
lanes, 16,990.0 um2 at two). Placed areas are all cells and macros after
placement and repair, taps included, except in ``route_l2.rst`` and in the
rows of the final base layout and the rounded revision, where they are cells
and macros without taps and fill, with the utilization of the core that they
give.
