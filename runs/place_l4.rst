First placement at four lanes
=============================

This run took the RTL with digest ``8fe830584d7776e4`` (same definition as in
``lanes.rst``, 28 files) and ``constraints/func.sdc`` through synthesis,
floorplan, scan flop swap, power grid and placement with ``make``. All figures
are at the slow corner (SS, 0.63 V, 100 C) with the SDC's 5% derates and
uncertainties, ideal clocks and wires estimated from placement. Scan flops and
the RTL's clock gates are in the netlist that is timed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized instances
     - 97,380 (33,434 flops, 504 clock gates, 34 macros)
   * - synthesized area
     - 35,277.6 um2 with macros; 19,975.8 um2 of cells with flops as scan cells
   * - core
     - 294.246 x 196.290 um, utilization 0.6595 at the floorplan
   * - placed instances
     - 105,698 (10,405 taps not counted)
   * - design area after placement
     - 39,185 um2, 68% of the core
   * - SLVT share
     - 15.0% of the standard cells
   * - root unit
     - 158 cells in 10.7 x 12.2 um at a local density of 0.443
   * - root loop, remainder to remainder
     - slack 155.3 ps, ``u_solver.u_root.remainder[4]`` to ``remainder[21]``

Setup slack per clock (``build/place/clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ps)
     - TNS (ps)
     - Endpoints
   * - clk_core
     - 12.8
     - 0
     - 34,251
   * - clk_sample
     - 962.2
     - 0
     - 2,335
   * - clk_cfg
     - 1,630.4
     - 0
     - 170

The worst core paths end in the multipliers of the feature generator and of
the lanes' products, and in the solver's multiplier::

   u_features.operand_b[13]        -> u_features.u_multiplier.partial_high[18]           12.8
   u_lane[1].u_lane.u_product.ac   -> u_lane[1].u_lane.u_product.product_re[36]          14.0
   u_lane[3].u_lane.u_product.ac   -> u_lane[3].u_lane.u_product.product_re[25]          14.5
   u_solver.u_mac.y_re[1]          -> u_solver.u_mac.u_multiplier.slice_low[0][30]       14.7

The root loop's margin has yet to cover the skew of the clock tree.

Both own checks pass on this run (``build/scan/floorplan_check.rpt`` and
``build/place/floorplan_check.rpt``), and the per-lane copy count is 3,528 in
each lane (``build/synth/size.rpt``). Sign-off's early run on the placed DEF
passed its lock, placement (taps), constrained, exceptions and sdc groups.

Rerun on newer RTL
------------------

The same flow on the RTL with digest ``ded966ddd6d6ab93`` gave:

.. list-table::
   :header-rows: 1

   * - Item
     - ``8fe830584d7776e4``
     - ``ded966ddd6d6ab93``
   * - synthesized instances
     - 97,380
     - 96,305
   * - placed instances
     - 105,698
     - 104,757
   * - clk_core worst slack (ps)
     - 12.8
     - 12.0
   * - root loop slack (ps)
     - 155.3
     - 137.6
   * - root density
     - 0.443
     - 0.443
   * - SLVT share
     - 15.0%
     - 14.5%

Both own checks pass on it, and ``build/`` holds this run.

Cause and fix
-------------

The first placement of this RTL kept the root unit together by padding alone.
Other logic then filled the rows between its cells, and the local density came
to 0.598 over 28.1 x 40.0 um, above the 55% limit. The root unit now goes into
an exclusive fence at the place that a first global placement gives it, sized
to 2.5 times its cell area, and each of its cells keeps its padding to twice its
width. The density came down to 0.443 and the loop's slack stayed at about
155 ps.

The same run missed the core clock by 31.9 ps after placement, although timing
repair had ended at +12.7 ps by its own estimate. The annealing pass and the
last legalization came after the repair and stretched one net of a lane's
product to 6.6 fF (250 ps slew on a full adder's output). The annealing now
runs before timing repair, and only legalization follows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Root density
     - clk_core worst (ps)
     - Root loop slack (ps)
     - Placed instances
   * - padding only, anneal after repair
     - 0.598 (FAIL)
     - -31.9
     - 156.3
     - 105,558
   * - fence and padding, repair last
     - 0.443
     - +12.8
     - 155.3
     - 105,698

Not run or not checked
----------------------

* Hold was not analysed, since there is no clock tree yet, and the fast corner
  was not loaded.
* No global or detailed routing was run, so there is no congestion overflow
  and no DRC count. The placer's routing estimate put the busiest 1% of its
  grid at 0.93 of the target capacity, the busiest 5% at 0.74 horizontally and
  0.70 vertically.
* The scan chains are not stitched: every SI pin is open until stitching after
  global placement, which is a later step.
* The ECO's rounding path was not synthesized or timed on this database.
