Routed layout at two lanes
==========================

This run took the RTL of the two-lane default and ``constraints/func.sdc``
from synthesis to the final DEF and GDS with ``make final layout_checks``, in
a build folder of its own. All stages use 8 threads. From the clock tree on,
the slow (SS) and the fast (FF) libraries are loaded together, clocks are
propagated, and the port budgets follow the tree.

Flow
----

* Placement stitches the scan chains after its global placement, reads the
  constraints again so that the scan ports get their budgets, and buffers
  every port that switches. The buffer tree of ``scan_en`` comes from the
  repair of slew and load.
* The clock tree stage builds the three trees (``clock_tree.rst``), gives
  1,031 trunk nets a double-spacing rule, reads the constraints again with
  the tree and repairs setup and hold (hold margin 5 ps) at both corners.
* Global routing, repair on the global routes, incremental global routing.
* Detailed routing, antenna check.
* A repair stage on extracted wires mends the hold misses that extraction
  shows, routes the touched nets again and checks the route once more.
* Fill with plain fillers of both flavors, DEF, GDS merge and picture.

Scan chains
-----------

The 24,426 scan flops form 32 chains, one per scan port pair, in port order:
28 on ``clk_core`` (784 or 785 flops), three on ``clk_sample`` (776 or 777)
and one on ``clk_cfg`` (139). Each domain is cut in two along its longer side
until every part holds one chain, and a chain runs south through the west
half of its part and north through the east half, so both of its ends face
the scan ports. The last flop of every chain is not a synchronizer's first
stage. The chain description ``place/scan_chains.tsv`` lists, per chain, the
flops from ``scan_in`` to ``scan_out`` with their parity, the count of
inversions between the ``scan_in`` bit and the value that the flop holds,
and a last row for the ``scan_out`` port. The chain check traces every link
of the final DEF through buffers and inverters and passes.

Results
-------

Timing is the flow's own, on the SPEF extracted with the platform's rules,
5% derates and the constraints' uncertainties. WNS and TNS are setup of
``clk_core`` at the worst corner (slow), hold the worst of all clocks at any
corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - SLVT share
   * - placement (ideal clocks)
     - 77,666
     - +31.9
     - 0
     - not timed
     - 0.669
     - 15.7%
   * - clock tree and repair
     - 89,361
     - +14.7
     - 0
     - +5.1
     - 0.698
     - 11.8%
   * - global route and repair
     - 92,320
     - +15.1
     - 0
     - +6.7
     - 0.703
     - 12.6%
   * - detailed route
     - 92,320
     - +14.9
     - 0
     - -5.1 (1 endpoint)
     - 0.703
     - 12.6%
   * - repair on extracted wires
     - 94,955
     - +14.9
     - 0
     - +5.8
     - 0.707
     - 12.2%
   * - final
     - 94,955
     - +14.9
     - 0
     - +5.8
     - 0.707
     - 12.2%

Instances are cells and macros without taps and fill, utilization is
(cells + macros) / core from ``cells_check.rpt`` of each stage. The global
route ended with no overflow on any layer, at 17.2% of the routing
resources, and the detailed route and the repair stage each ended with no
violation. The antenna check counts none, since the kit states no antenna
rules. The root loop of ``u_solver.u_root`` has 81.5 ps of setup slack on
the routed layout (109.9 ps at placement with ideal clocks).

The worst setup paths run into the lanes' product multipliers and the
solver's multiplier, as at placement::

   14.9 u_lane[1].u_lane.value_j[21]  -> u_lane[1].u_lane.u_product.ad[0][19]
   23.3 u_lane[0].u_lane.value_j[20]  -> u_lane[0].u_lane.u_product.bd[0][21]
   25.5 u_solver.u_mac.y_re[2]        -> u_solver.u_mac.u_multiplier.slice_low[0][33]

The one hold miss after detailed routing was ``wen_in`` of
``u_lane[1].u_lane.g_bank[0].u_imaginary.u_ram`` at the fast corner
(-5.1 ps): the RAM asks 50 ps of hold, and its clock pin sits 28 ps later
than the launching flop's. The repair stage added 2,635 hold buffers in all,
most of them on shift paths that extraction had brought under the 5 ps
margin, and routed them with no violation.

Sign-off
--------

Sign-off's groups ran on the final DEF and GDS of this run, one run at a
time with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
     - Figures
   * - slack, electrical, clocks
     - all items pass
     - setup +21.97 ps (func, SS), hold +5.62 ps (FF), clock latency
       273.5 ps, skew 25.3 ps, clock slew 31.0 ps, port skew 11.1 ps
   * - placement, grid, antenna, parasitics, corners
     - all items pass
     - --

Their only failures were the pending rows of these checks, which nothing
failed under, so the rows were removed.

Open points
-----------

* Hold repair added 14,603 buffers over the stages (9,214 with the tree,
  2,754 at global route, 2,635 on extracted wires), most of them on the
  scan links QN to SI. They take the instance count from 77,666 to 94,955.
  A smaller hold margin or a chain order that keeps links inside one leaf
  cluster would cost fewer; neither was tried.
* The flow's setup slack on extracted wires (+14.9 ps) reads 7 ps under
  sign-off's (+22.0 ps), and its hold 0.2 ps over it.
* The ECO's rounding path was not timed on this layout.
