Rounding ECO trial on the placed base
=====================================

The rounded revision changes the final cycle of the root unit in reciprocal
mode. A guard bit ``2R >= D`` is added to the partial result, with saturation
at all ones, on the way into the result register. This adds a path from the
remainder and divisor registers through a 26-bit compare and a 24-bit
increment into ``result``. We inserted that logic into a copy of the placed
base database and timed it there, together with the root loop.

Method
------

* ``eco/rounding.patch`` holds the RTL change: the guard, the saturating
  increment and REVISION = 1 in the ID register. The guard has a compare of
  its own, so the loop's carry out keeps its load. The change needs no new
  flop, because the final cycle is a full cycle from registers to
  ``result``.
* The patched copy of ``root_reciprocal.sv`` passed the root unit testbench
  with ``+rounded=1``. It ran 7,682 operations (1,656 from the operation file
  and 6,026 corner and random ones) with 0 mismatches. As a control, the
  unpatched file with ``+rounded=1`` and the patched file with ``+rounded=0``
  each gave 1,937 mismatches.
* The logic that the patch adds is written as a module of its own
  (``eco/root_rounding.sv``), whose inputs are the inverted outputs of the
  root flops. Synthesis built it alone into 124 cells of 11.3 um2, against
  ``eco/root_rounding.sdc``, which keeps 70 ps of the cycle for the wires of
  the placed logic.
* ``eco/rounding_trial.tcl`` inserts these cells into a copy of the placed
  database, inside the root fence, and connects them to the QN nets of the
  ``remainder``, ``divisor``, ``partial_result`` and ``square_root`` flops.
  Every input pin of the result register's input gates that read
  ``partial_result[i]`` then reads ``rounded[i]`` (47 pins, one for bit 15
  and two for each other bit). Each new cell starts at the mean place of its
  neighbours and is then legalized.
* ``make eco_trial ECO_BASE=<placed odb>`` runs the patch, the testbench,
  the synthesis of the added logic and the insertion, and writes the reports
  to ``$(BUILD)/eco_trial``.

We did not resynthesize the whole patched design for the trial. A full
synthesis of the patched RTL gave 72,928 cells against 71,220 for the base,
and the difference is spread across the design, because a change of the text
redraws cells far from the change. Only 114 of the 1,708 extra cells are in
the input cone of the result register (205 cells against 91). Such a netlist
would need a new placement, while the inserted logic leaves every base cell
and net in place.

The base database is the placement of the flow at ``7378ec1`` at two lanes
(``place/dpd_adapt.odb``, sha256 ``c54b3309eaa07b61``, 77,392 placed
instances). Its netlist is the one that ``make synth`` writes for the current
RTL. Timing is setup at the slow corner with ``constraints/func.sdc``, ideal
clocks and wires estimated from placement, as in the placement runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - With the rounding logic
   * - new path, ``remainder`` and ``divisor`` to ``result`` (ps)
     - --
     - 75.4
   * - root loop, ``remainder`` and ``divisor`` to ``remainder`` (ps)
     - 107.4
     - 99.7
   * - ``partial_result`` to ``result`` (ps)
     - 493.3
     - 114.0
   * - clk_core worst slack (ps)
     - 12.1
     - 12.1
   * - cells added
     - --
     - 124
   * - base cells moved by legalization
     - --
     - 17
   * - root density (own floorplan check)
     - 0.367, 158 cells
     - 0.412, 282 cells

The worst new path runs through the guard compare and the saturation
logic into the result register's input gate::

   u_solver.u_root.divisor[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     95.4
   u_solver.u_root.rounding167/Y (OR3x1_ASAP7_75t_SL)               412.9
   u_solver.u_root.rounding222/Y (AO32x1_ASAP7_75t_L)               534.6
   _103224_/Y (AO332x1_ASAP7_75t_L)                                 592.6
   u_solver.u_root.result[21]$_DFFE_PP_/D                           592.9
   slack (MET)                                                        75.4

The loop lost 7.7 ps because every ``remainder`` and ``divisor`` flop drives
one more gate. On the worst loop path ``remainder[1]`` went from three loads
of 4.1 fF to five of 5.1 fF, and its clock to QN from 76.1 to 81.9 ps. The
path from ``partial_result`` to ``result`` now passes the increment, and at
114.0 ps it stays well clear of the other two.

Equivalence
-----------

We synthesized the patched RTL and proved that netlist equal to the patched
RTL with ``make equiv`` (22 s). ``make equiv EQUIV_LAYOUT=<trial netlist>``
then compared the netlist of the trial database with that synthesized
netlist register by register. The base database has no scan chains yet, so
the open SI pins were tied low in a scratch copy of the trial netlist, which
is harmless while ``scan_en`` is held low. Of 54,032 compare points exactly
one differed: ``u_control.access_rdata[8]``, the read data bit that carries
bit 0 of REVISION when the ID register is read. The trial leaves the REVISION change out, so that difference is
expected, and every result register and every other point matched.

As a control, the base placed netlist (with its SI pins tied low in the same
way) passed the same comparison against the base synthesized netlist in
1.9 s.

Not run or not checked
----------------------

* The REVISION change was not inserted into the trial database. The ECO on
  the routed base must add it, and the comparison above will fail until it
  does.
* No timing repair ran after the insertion. There is no clock tree, routing,
  hold analysis or fast corner in these figures. The new path's 75.4 ps and
  the loop's 99.7 ps still have to cover clock skew and routed wires.
* Sign-off was not run on the trial database.
* The guard could reuse the loop's own compare, since in the final cycle the
  loop's trial value is exactly ``2R``. That would save most of the
  comparator but put 24 more loads on the loop's carry out. We did not try it.
