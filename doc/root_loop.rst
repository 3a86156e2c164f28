Root loop
=========

The root-and-reciprocal unit (``u_solver.u_root``) gives one result bit a
cycle. Each bit cycle forms the trial remainder, subtracts the trial divisor,
and writes back either the difference or the trial, so the path from the
``remainder`` flops through the subtractor's carry out and the select back
into ``remainder`` must close in one core cycle of 714 ps. After clock to
output, 3% uncertainty, 5% derate and setup, about 550 ps remain for the
logic and its wires. This note follows that path from the first RTL to the
two routed revisions.

Structure
---------

The loop was written for its clock in the first RTL, and its logic has not
changed since.

* The compare is the carry out of the subtractor. ``trial - divisor`` is
  ``trial + ~divisor + 1`` in a 26-bit Kogge-Stone tree of five levels, and
  its top carry is ``trial >= divisor``. No separate comparator loads the
  loop.
* The trial remainder is an AND-OR of two one-hot select flops
  (``shift_two`` for the square root, ``shift_one`` for the reciprocal),
  which the load cycle sets. The mode is never decoded inside the loop.
* The divisor of exactly 2^23, whose reciprocal would not fit 24 bits, is
  detected in the load cycle (``full``), off the loop.
* In the square root the next trial divisor ``4Q + 1`` is registered
  (``divisor``), so the partial result feeds the loop one cycle later and
  through no adder.
* The remainder keeps 25 bits. Bit 25 of the difference is zero in both
  modes, which an assertion in the RTL checks on every bit cycle.

The reference for the algorithm is *Optimized Hardware Algorithm for
Integer Cube Root Calculation and Its Efficient Architecture*, section III
(the generic digit-by-digit algorithm), taken here in restoring radix-2 form
for the square root and for division.

Placement
---------

The first placement kept the unit's cells together by padding alone. Other
logic then filled the rows between them and the local density reached
0.598, above the 55% limit, while the loop kept about 156 ps of slack at
placement. The flow now puts the unit into an exclusive fence at the place
that a first global placement gives it, and each of its cells keeps its
padding. The fence's area is three times the area of its cells
(``ROOT_FENCE_DENSITY``, 0.33 since commit ``7378ec1``).

The fence takes its members by name, and in the flat netlist only the
registers keep the ``u_solver.u_root`` prefix. The fence therefore holds
the unit's 158 registers and a few buffers, and the placer puts the loop's
logic in a ring just outside it (619 of the 782 cells that the floorplan
picture gives the unit, ``make floorplan-picture``). The own floorplan
check's root density (0.55 at most) is taken over the same named cells, so
it also covers the registers alone. The loop closes with this placement, but
a fence that takes the loop's logic by its connections to these registers
was not tried.

Eleven of the eighteen gates on the final worst loop path are SLVT (ten
AO21 and one AO32 of the carry tree).

Slack by stage
--------------

Loop slack is setup at SS, worst over ``remainder`` to ``remainder``. Up to
placement the clocks are ideal and wires are estimated; routed figures use
propagated clocks and extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Loop slack (ps)
   * - four lanes, padding only, placement
     - ``runs/place_l4.rst``
     - 156.3 (root density 0.598, failed)
   * - four lanes, fence and padding, placement
     - ``runs/place_l4.rst``
     - 155.3
   * - four lanes, later RTL (other units), placement
     - ``runs/place_l4.rst``
     - 137.6
   * - two lanes, placement, commit ``7378ec1``
     - ``runs/ecotrial.rst``
     - 107.4
   * - the same with the rounding logic inserted
     - ``runs/ecotrial.rst``
     - 99.7
   * - two lanes, first routed layout
     - ``runs/route_l2.rst``
     - 81.5 (109.9 at its placement)
   * - routed, commit ``e2c1e7b``
     - ``runs/signoff.rst``, flow report
     - 74.2
   * - base revision, final layout, commit ``ac5d178``
     - ``build/final/root.rpt``, ``build/eco/base_root.rpt``
     - 55.0
   * - rounded revision, final layout, commit ``8e52c8a``
     - ``build/eco/root.rpt``
     - 44.1
   * - base revision, release 1.1, commit ``ba3d907``
     - ``build/final/root.rpt``
     - 59.2
   * - rounded revision, release 1.1
     - ``build/eco/root.rpt``
     - 49.5

The loop loses about 30 ps from placement to routing, which is mostly the
clock tree. On the final base layout of release 1.0 ``remainder[0]`` is
clocked 42.1 ps after ``remainder[23]``, of which 27.2 ps come back as common path
pessimism, and the worst path runs from bit 0 through the carry tree into
bit 23::

   u_solver.u_root.remainder[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    392.1
   _092698_/Y (MAJx2_ASAP7_75t_L)                                   683.5
   _106424_/Y (XOR2x2_ASAP7_75t_L)                                  851.9
   u_solver.u_root.remainder[23]$_DFFE_PP_/D                        905.0
   slack (MET)                                                        55.0

The rounded revision puts one more gate on each ``remainder`` and
``divisor`` flop, for the guard compare. On the worst loop path
``remainder[0]`` goes from four loads of 3.3 fF to six of 4.7 fF, its clock
to output from 81.2 to 90.2 ps, and the slack from 55.0 to 44.1 ps. The new
path from ``divisor`` through the guard and the increment into ``result``
has 64.7 ps (``runs/eco.rst``). On the base of release 1.1, whose placement
and tree are new, the loop has 59.2 ps, the rounded revision 49.5 ps and the
new path 51.8 ps. From release 1.2 the rounding sits on SLVT spare gates on a
ring outside the fence, and each ``remainder`` flop also drives those gates,
so the flow reads the loop at 66.1 ps in the base and 31.6 ps in the rounded
revision, and the new path at 67.1 ps (``runs/eco.rst``).

Rounding needs no new flop
--------------------------

The guard ``2R >= D`` and the saturating increment are computed in the
final cycle from the registered ``remainder``, ``divisor`` and
``partial_result``, which hold still in that cycle, and go straight into the
``result`` register. The final cycle is a full core cycle from registers to
``result``, so the rounding fits it with 67.1 ps to spare in the flow of
release 1.2 (51.8 ps in release 1.1) and no stage of its own. The ECO therefore adds no flop, and the clock tree and the scan
chains of the base stay as they are (the frozen clock tree is one of the
rounded revision's sign-off items).

State per cycle
---------------

Every cycle's state is the same as the reference model's in both
revisions. The evidence is:

* The root unit testbench compares every root and reciprocal operation
  cycle by cycle with its model: 7,682 operations with no mismatch on the
  base and on the patched unit with the rounded expectations, and 1,904
  mismatches for the unpatched unit against the rounded expectations
  (``make bench-root``, ``make eco-bench``).
* Equivalence pairs all 24,734 registers of the synthesized netlist with
  the word-level reference of the RTL and proves their next states equal, on
  both revisions, and proves each routed netlist equal to its synthesized
  one (``make equiv``, ``make equiv-eco``; ``runs/checks.rst``,
  ``runs/eco.rst``). Between the revisions exactly 25 registers differ: the
  24 ``result`` bits and bit 8 of the register read data (``make
  eco-changes``).
