Rounding ECO
============

The rounded revision rounds the reciprocal to nearest in the final cycle of
the root unit and reads REVISION = 1 in the ID register. From release 1.2 it
is a metal-only change of the base: ``make eco`` reads the base's final
database, uses only cells that the base holds (``runs/spare_cells.rst``), and
writes every product to ``build/eco``. The patch (``eco/rounding.patch``) and
the patched RTL's synthesis, which is the reference of every check, are as
in release 1.1.

Release 1.3: the four-lane derivative
-------------------------------------

``make LANES=4 eco`` makes the derivative's rounded revision
(``dpd_adapt_x4_eco``) from its final layout with the method of release 1.2
below, on the derivative's own spares. Two changes to ``flow/eco.tcl`` came
with it, neither of which moves the block's ECO (its DEF is unchanged byte
for byte, ``make check-block-layout``):

* The walk back from ``result[i]`` follows hold delay cells and clock
  inverters between ``partial_result[i]`` and its reader, and a net that
  one gate reads on two pins. On the derivative's first layouts the reader
  of ``partial_result[14]`` sat behind an OR2 whose output fed both
  ``A`` pins of an AO32, and the walk stopped there.
* ``ECO_ANY_FLAVOR = 0`` keeps the change on the cluster's SLVT spares. On
  the derivative the root unit's result registers are clocked up to 47 ps
  before its partial result registers, and with two LVT grid spares on the
  path from ``partial_result[1]`` to ``result[11]`` the revision missed
  setup by 10.0 ps in the flow. The block keeps 1.

Figures from ``make LANES=4 eco`` on commit ``2777606`` (``edit.rpt``,
``eco.rpt``, ``eco_route.rpt``, ``slack.rpt``, and ``make LANES=4
spare-report`` with ``SPARE_DEF`` set to the ECO's DEF):

======================================  ============================================
item                                    value
======================================  ============================================
cells added, removed, moved, resized    0, 0, 0, 0
gates on spares                         173, all in the SLVT root cluster
REVISION                                bit 0 on ``spare_revision0_high``
nets routed                             284 with two pins or more (285 nets
                                        whose wires changed)
router violations                       0
gate farthest from its wanted place     17.2 um
shapes inside a trunk's spacing rule    8, at the default spacing (``splice.log``)
======================================  ============================================

Spares used, by cell (all SLVT): INVx1 41, INVx2 4, NAND2x1 16, NAND2x2 2,
NOR2x1 20, AND2x2 18, OR2x2 3, AOI21x1 11, OAI21x1 6, AO21x1 8, OA21x2 6,
AOI22x1 14, OAI22x1 12, XOR2x1 5, XNOR2x1 6, MAJx2 1. Left for a second
change: 187 cells of the root cluster, 7 revision cells, and all 1,000
free cells of the 50 grid modules (``spare_report.rpt``, counted as
``make spare-report`` counts them).

Layers: of the 284 routed nets, 110 had wires in the base, on M1 to M4 and
on M5 for two of them. The new wires lie on M2 to M4 with their V1 landings
(a comparison of the two DEFs' wiring of those nets, by hand), so V1 to V4
and M1 to M5 change and V6 to M9 do not. ``signoff/dpd_adapt_x4_eco.toml``
holds V6 to M9 in ``layers``, as the block's does.

Timing in the flow at the slow corner, before and after:

=======================================  ==========  ==========
path                                     base (ps)   rounded (ps)
=======================================  ==========  ==========
worst setup, every clock                 +24.5       +24.5
worst hold, fast corner                  +11.1       +11.1
root loop, remainder to remainder        +91.4       +57.2
rounding path into ``result``            --          +105.0
ID register read of REVISION             --          +71.3
=======================================  ==========  ==========

The whole sign-off of both revisions is in ``runs/signoff.rst``.

Release 1.2: metal-only ECO on spares
-------------------------------------

Method
~~~~~~

* The rounding logic (``eco/root_rounding.sv``) is synthesized alone, from
  the root cluster's cell types only (``ECO_CELLS``, SLVT). Its constraints
  leave 380 ps after the logic for the spares' wires and the result
  register's input gate, so synthesis builds it shallow: 173 gates.
* ``flow/eco.tcl`` finds the free spares (output open, every input on its
  module's tie-low net). Each gate wants the mean place of the pins that it
  connects to, found over 20 rounds with the root unit's flops and the
  result register's input gates fixed. Gate and spare pairs are then taken
  in order of the Manhattan distance from that place to the spare, nearest
  first, and a spare of the same cell in the other flavor serves too.
* The spares' inputs leave their tie nets for the change's nets. The 48
  input pins of the result register's gates that read ``partial_result``
  read ``rounded`` instead, as in release 1.1.
* REVISION bit 0 moves in metal: the readers of its tie-low cell move to
  the spare tie-high beside it. Nothing is swept, since no cell may go.
* Every net whose pins changed (285 with two pins or more) loses its wires,
  and the edit writes the database as DEF. ``scripts/def_hold.py hold``
  turns every other wired net (88,730) into special wiring, with each wire's
  end extension built in, so that the router sees it as fixed metal.
  ``flow/eco_route.tcl`` routes the 285 nets on M2 to M4 in a session of its
  own. ``scripts/def_hold.py splice`` copies only those nets' wiring back,
  and fails on any new wiring above M4, any held net whose shapes differ, or
  any change outside the listed nets. ``scripts/def_nets_diff.py`` checks
  the last point again on its own ("unlisted nets identical: 89358, listed
  nets changed: 285 of 285").
* ``flow/eco_finish.tcl`` reads the spliced DEF, checks routes, placement
  and antennas, saves the database and writes the reports.

The placement-based ECO of releases 1.0 and 1.1 is gone from the flow. A
change that the spares cannot hold would take it back from release 1.1
(commit ``ba3d907``).

Results
~~~~~~~

From ``make eco`` on commit ``acb7708`` (``edit.rpt``, ``eco.rpt``,
``splice.log``, ``spare_report.rpt`` with ``SPARE_DEF`` set to the ECO's
DEF). The assignment is the same as on commit ``a398980``, whose route used
M1 too (see below):

====================================  ==========================================
item                                  value
====================================  ==========================================
cells added, removed, moved, resized  0, 0, 0, 0
gates on spares                       173 (161 in the root cluster, 12 in the
                                      grid module south of the fence)
REVISION                              bit 0 on ``spare_revision0_high``
nets rerouted                         286 (sign-off's ``nets_rerouted``)
new wire pieces                       M2 1,859, M3 2,622, M4 1,473, none on M1
router violations                     0, at about 10 s of detailed routing
====================================  ==========================================

Spares used, by cell (SLVT unless marked): INVx1 38 and 3 LVT, INVx2 4,
NAND2x1 14 and 2 LVT, NAND2x2 2, NOR2x1 18 and 2 LVT, AND2x2 17 and 1 LVT,
OR2x2 3, AOI21x1 11, OAI21x1 5 and 1 LVT, AO21x1 7 and 1 LVT, OA21x2 6,
AOI22x1 13 and 1 LVT, OAI22x1 11 and 1 LVT, XOR2x1 5, XNOR2x1 6, MAJx2 1.
The farthest gate sits 18.4 um from its wanted place.

Spares left for a second change, by region (gates, flops not counted):

==============  =======  ====
region          modules  free
==============  =======  ====
root cluster         12   199
south east            5    88
centre east           6   120
centre                6   120
north east            5   100
other regions        12   240
revision bits         8     7
==============  =======  ====

Layers, from sign-off's frozen items on a configuration that lists every
layer (run by hand on commit ``acb7708``, not kept): V1 to V3 and M2 to M4
change on 267 to 285 nets, M1 on 281 nets through the landings of new V1
vias alone, V4 and M5 on 20 nets, V5 and M6 on one net, and V6 to M9 not
at all.
A comparison of the changed nets' wiring in the two DEFs (a short script,
not kept) finds no wire added on M1 or above M4, and 29 M5 pieces, 50 VIA45,
one M6 piece and two VIA56 removed: 21 of the changed nets had climbed to M5 or M6
in the base, and rerouting them on M1 to M4 drops those pieces. ``signoff/dpd_adapt_eco.toml`` therefore holds V6 to M9 in
``layers``.

Timing in the flow's own extraction, base against rounded revision, slow
corner:

=========================  ========  ========
path                       base      rounded
=========================  ========  ========
worst setup                +20.8 ps  +20.8 ps
worst hold, fast corner    +12.3 ps  +12.3 ps
root loop                  +66.1 ps  +30.3 ps
remainder to ``result``    --        +67.6 ps
=========================  ========  ========

The root loop loses 35.8 ps because each ``remainder`` flop now also drives
the change's gates on the ring outside the fence. Sign-off's figures are in
``runs/signoff.rst``.

The layer aim
~~~~~~~~~~~~~

The aim was that only M1 to M4 and V1 to V3 change. Three ways were tried:

1. Route the changed nets on M2 to M4. On an earlier base of this release
   the router left three end-of-line faults on M2 between two pins of one
   spare OA21 in the root cluster, with four router seeds and with wires
   off the tracks.
2. Route them on M1 to M4, which routed clean in the router's own check.
   The changed nets lose their old routes, and the pieces of those routes
   above M4 go with them (above). Sign-off's DRC then found V0.M1.AUX.3 at
   one new M1 wire on a cell's pin, which the router does not check, so on
   the release base the flow routes on M2 to M4, which is clean there and
   changes the same upper layers.
3. Keep the changed nets' old wiring for the router to mend, with its top
   layer at M6 so that it does not route them anew. On an earlier base of
   this release it mended in 7 s without faults, but it also drew 648 new
   wire pieces on M5 and 124 on M6, far more than method 2 removes. This ran
   by hand with a temporary option of the hold step, which was not kept.

Method 2 changes the fewest layers. What limits it: 24 of the changed nets
are the ``partial_result`` flops' outputs, which lose one reader each (the
result register's gate) and gain the change's gates, and their base routes
run partly on M5. Keeping those routes needs the stub to the lost reader cut
out of the old route and the rest held as fixed metal of the same net. That
was not tried.

The frozen check fails as it should
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_NEW_CELL=1 make eco`` puts the first gate into a new cell, placed on
the run of fill cells nearest its spare, which stays unused. On the base of
commit ``a398980``, in a build folder of its own, the stage reports one cell
added, and ``signoff run signoff/dpd_adapt_eco.toml --only frozen`` on that
variant reads::

    FAIL  frozen       12 of 13 items passed, 171 s
            fail base_layers: 3 changes: FILLER_158_4385 (FILLER_ASAP7_75t_L
            gone from 238.95 44.82 R0), FILLER_158_4387 (FILLER_ASAP7_75t_L gone
            from 239.058 44.82 R0), u_solver.u_root.eco_rounding_new_cell
            (INVx2_ASAP7_75t_SL new at 238.95 44.82 R0)

An earlier form of the variant put the new cell exactly in the removed
spare's place, with the same cell. That failed only ``placement`` (the spare
removed), since the base layers were the same, so the variant now takes fill
cells' room.

Not done
~~~~~~~~

* 17 new shapes lie closer to a clock trunk than the trunk's double-spacing
  rule (``clock_trunk``), at the default spacing, because the router keeps
  only default spacing to held metal. The splice lists them
  (``ECO_SPLICE_ARGS = --allow-rule-spacing``).
* With M1 open, ``check_wiring`` found five rings of wire on the spares'
  tie nets. The route is only reported on that count, as the base flow
  takes such rings too; the M2 to M4 route has none.
* The design-rule check of the spliced DEF is sign-off's DRC windows alone.

Releases 1.0 and 1.1: ECO with new cells
----------------------------------------

The rounded revision rounds the reciprocal to nearest in the final cycle of
the root unit and reads REVISION = 1 in the ID register. We built it from the
final database of the base (``build/final/dpd_adapt.odb``) by a scripted
stage, ``make eco``, which writes every product to ``build/eco`` and leaves
the base stages as they are. The patch (``eco/rounding.patch``) is applied to
a copy of the RTL there, and synthesis runs on the copy with the base's
script and settings.

Method
~~~~~~

The requirements allow the change one new flop on the loop's output path.
It needs none, since the final cycle is a full cycle from the registers to
``result``. Synthesis of the patched copy gives 24,426 registers, as for the
base (71,108 cells against 71,162).

A sweep over every compare point of the base and the patched netlists
(``make eco-changes``) names the registers whose next state differs:
``result[0]`` to ``result[23]`` of the root unit and
``u_control.access_rdata[8]``, the read data bit that carries REVISION[0].
Copying the fan-in cones of these 25 registers from the patched netlist
would add 320 cells (206 for ``result``, 114 for the read data bit, counted
once by a short script that walks back from each data pin to flops, RAMs and
ports, and not kept), which is more than the 300 that the requirements
allow. The stage therefore inserts logic synthesized alone, as the trial did
(``runs/ecotrial.rst``):

* ``eco/root_rounding.sv`` (124 cells) computes ``rounded`` from the QN
  nets of the ``remainder``, ``divisor``, ``partial_result`` and
  ``square_root`` flops. Each input pin of the result register's input
  gates that read ``partial_result[i]`` reads ``rounded[i]`` instead
  (48 pins, none of them through an inverter).
* ``eco/id_revision.sv`` (8 cells) sets bit 8 of the read data on every
  read of the ID register. It takes the bit ahead of the inverter that drove
  the flop, and that inverter (``_119676_``) is swept.

``flow/eco.tcl`` removes the fill, places each new cell at the mean place of
its neighbours, the rounding cells inside the root unit's fence, and
legalizes them with every other cell locked. The wires of each net whose
pins changed are removed, and global routing (incremental), detailed
routing, fill and ``global_connect`` follow. Timing is taken on extracted
wires at the slow and fast corners before and after, in the same session.
No timing repair ran, since no endpoint failed.

A first pass with the read data bit as a plain AO21 in front of the flop
missed setup on that path by 17.0 ps (AO21x1, LVT) and then by 4.3 ps
(SLVT). Taking the bit ahead of its inverter and ending in a NAND2 gave
37.8 ps.

Commands
~~~~~~~~

::

   make eco             # patch, synthesis, added logic, layout, GDS
   make equiv-eco       # words and layout jobs on the rounded revision
   make eco-changes     # registers that differ, against those the ECO changed
   make eco-bench       # root unit testbench, rounded and the control
   make check-scan SCAN_DEF=build/eco/dpd_adapt.def SCAN_DIR=build/eco/check_scan
   signoff validate signoff/dpd_adapt_eco.toml
   signoff run signoff/dpd_adapt_eco.toml -D build=$PWD/build --only slack,frozen,goals -j 2 \
     --out <own folder>

The layout stage took 22 s with 8 threads (detailed routing 2.2 s).

Results
~~~~~~~

Timing is from ``build/eco/base_slack.rpt`` and ``build/eco/slack.rpt``,
worst slack over every clock with the failing endpoint count, on extracted
wires. The counts are from ``build/eco/eco.rpt``, which lists the cells by
name in ``build/eco/instances.rpt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Rounded revision
   * - setup, slow corner (ps)
     - 21.3, 0 failing
     - 21.3, 0 failing
   * - hold, slow corner (ps)
     - 23.7, 0 failing
     - 23.7, 0 failing
   * - setup, fast corner (ps)
     - 206.6, 0 failing
     - 206.6, 0 failing
   * - hold, fast corner (ps)
     - 4.8, 0 failing
     - 4.8, 0 failing
   * - new path, ``divisor`` to ``result`` (ps)
     - --
     - 64.7
   * - read data bit 8, setup and hold (ps)
     - --
     - 37.8 and 43.6
   * - ``result`` hold (ps)
     - --
     - 26.8
   * - cells added
     - --
     - 132
   * - cells removed
     - --
     - 1
   * - base cells moved
     - --
     - 0
   * - nets whose pins changed, routed again or new
     - --
     - 251
   * - nets whose wire length changed
     - --
     - 255
   * - router violations
     - 0
     - 0
   * - root loop, ``remainder`` to ``remainder`` (ps)
     - 55.0
     - 44.1
   * - whole sign-off, worst setup and hold (ps)
     - 26.4 and 4.7
     - 26.4 and 4.7

The worst new path runs from ``divisor[5]`` through the guard compare and
the increment into the input gate of ``result[7]``::

   u_solver.u_root.divisor[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   412.5
   u_solver.u_root.eco_rounding193/Y (XNOR2x2_ASAP7_75t_L)        853.0
   _120561_/Y (AO332x1_ASAP7_75t_L)                               906.9
   u_solver.u_root.result[7]$_DFFE_PP_/D                          907.0
   slack (MET)                                                      64.7

Checks
~~~~~~

* Equivalence (``make equiv-eco``): the patched netlist against the
  word-level reference of its own synthesis, 24,734 registers paired,
  EQUIVALENT in 20.8 s. The ECO's routed netlist against the patched
  netlist, with ``scan_en`` held at 0, 24,734 registers paired, EQUIVALENT
  in 4.0 s. As controls, the same layout job failed on the base's routed
  netlist (``ECO_EQUIV_LAYOUT=build/handoff/dpd_adapt.v``, the ``result``
  registers differ) and on a copy of the ECO's netlist whose last REVISION
  gate ``equiv.py mutate --gate NAND2 --swap NOR2`` had turned into a NOR2
  (only ``u_control.access_rdata[8]`` differs).
* Changed registers (``make eco-changes``): the sweep left 0 points
  undecided and named the 25 registers above, which are exactly those whose
  data input ``flow/eco.tcl`` changed (``build/eco/registers.txt``). With
  ``access_rdata[8]`` taken off that list the target fails. The plain search
  of the checker, run once by hand on the same two netlists, named only the
  24 ``result`` registers.
* Root unit testbench (``make eco-bench``): the patched unit with
  ``+rounded=1`` ran 7,682 operations with 0 mismatches. The unpatched unit
  against the same expectations gave 1,904 mismatches, as it must.
* Scan shift (``make check-scan`` on the ECO's DEF): ``SCAN PASS chains 32
  cycles 2355 longest 785``, 24,426 registers on chains. The chains are
  those of the base, since the ECO adds no flop.
* The base stages' input digests are unchanged by these edits.

Sign-off
~~~~~~~~

``signoff/dpd_adapt_eco.toml`` holds the base's settings with the files of
the rounded revision (the patched netlist, the ECO's DEF and GDS, and a
design description that names the patched copy of the RTL), a [frozen]
table that starts from the base's final DEF, and a goal of at most 300 for
``cells_added + cells_moved``. The top testbench picks its expectations from
ID.REVISION, so the bench needs no setting of its own.

A first partial run (slack, frozen and goals, on the layout before the scan
enable buffers were renamed) could not run the [frozen] check: sign-off's
netlist of the start DEF held a buffer and a net of one name
(``scan_en_l0_0``), which Yosys refused, and the goal on the ECO's cells
had no figure without it. The tree now names its buffers
``scan_en_buffer_l<level>_<index>`` (commit ``ac5d178``). The rebuilt base
equals the old one apart from those names, and ``make eco`` on it gave the
same counts and slacks.

The whole sign-off of the rounded revision then ran at commit ``aec1eea``
(``runs/signoff.rst``)::

   PASS  frozen       9 of 9 items passed, 441 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  slack        36 of 36 items passed, 1685 s
   OPEN  ir           0 of 2 items passed, 2840 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... setup_slack_ns=0.026383 hold_slack_ns=0.004731 ... eco_cells=132
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's own comparison with the start gives 132 cells added, 1 removed,
0 resized, 0 moved and 258 nets rerouted, and ``_119676_`` under
``frozen.except`` matched the removed inverter. Setup is worst at SS in the
multiplier of the MAC (26.4 ps) and hold at FF on a scan shift path in the
scratch registers (4.7 ps), both away from the ECO's cells. The drop item is
open as for the base, as a tool row in ``tb/pending``, and the own
check reads 1.35% on VDD and 1.48% on VSS.

Not run or not passed
~~~~~~~~~~~~~~~~~~~~~

* The nets counted here as rerouted are those whose pins changed (251), and
  sign-off counts 258. A net whose wires moved at the same length is not
  in the stage's own count of changed wire lengths (255).
* ``flow/eco.tcl`` is written for this base. It finds the pins that read
  ``partial_result`` by walking back from the result register's data pins,
  and it stops if bit 8 of the read data is not driven by an inverter of
  its own. The equivalence check would catch a wrong rewiring, but a new
  base needs both looked at again.
* Hold at the fast corner is 4.8 ps here, as before the ECO, and 4.7 ps at
  sign-off (into the SI pin of a scratch register), below the flow's 5 ps
  margin. The ECO's cells are not on that path.
* Only the default draw of DRC windows (107 of 532) judged the rounded
  revision's layout.
