Rounding ECO
============

The rounded revision rounds the reciprocal to nearest in the final cycle of
the root unit and reads REVISION = 1 in the ID register. From release 1.2 it
is a metal-only change of the base: ``make eco`` reads the base's final
database, uses only cells that the base holds (``runs/spare_cells.rst``), and
writes every product to ``build/eco``. The patch (``eco/rounding.patch``) and
the patched RTL's synthesis, which is the reference of every check, are as
in release 1.1.

Release 1.4: the base wiring kept, the rule spacing held
--------------------------------------------------------

Release 1.4 makes the same change (the same patch, the same 173 gates on
spares, REVISION = 1) in a way that is fit for a mask order: no new shape
inside a held net's rule spacing, and no layer from V4 up changed. The base
revisions do not change (``make check-block-layout`` at both lane counts).

Method
~~~~~~

``flow/eco.tcl`` edits the database as in release 1.2 and writes it as DEF
with every changed net unrouted. The rest of the stage is new:

* ``scripts/eco_trim.py trim`` gives each changed net back the base wiring
  that still joins the pins that it keeps. It reads the net's base wiring as
  a graph of pieces and of the points where they join (a wire's ends and
  any point on its centre line, a via's centre on both of its layers, a pin
  through the points on its shape; patches conduct nothing). The pieces on
  a path between two kept pins are the core, found from the block-cut tree
  of that graph. A piece that hangs from the core and reaches a lost pin
  belongs to that pin's branch and is cut out, from the pin up to the
  first piece on V4 or above: the M4 wire that such a V4 lands on stays
  (at least M4's minimum area), and the upper part stays on the net as a
  stub joined to its wiring. A removed via leaves its metal as a patch
  where a kept piece holds its point and that metal is not already covered,
  so that kept wires keep their outline; metal on M2 to M4 that the cut
  left under its layer's minimum area, and that was not that small in the
  base, grows back along a removed wire of that layer. Whatever no longer
  reaches a kept pin is removed and listed.
* A net that keeps wiring and gains pins gets a join net in the router's
  design: its new pins and a pin drawn on the middle of one of its kept
  wires on M2 to M4 (the wire nearest the new pins, at least 0.3 um long,
  with nothing else of the net on its middle). The wire's ends stay with
  the net, 0.05 um away from the pin, so that no other wire can pass
  between them. Nets without base wiring are routed whole as before.
* ``scripts/def_hold.py hold --rule-keepouts`` turns every other wired net
  into special wiring and adds, for each net with a non-default rule (the
  clock trunks), layer blockages that keep new wires at that rule's
  spacing. ``flow/eco_route.tcl`` routes the new and join nets on M2 to M4.
  Its report counts the router's markers that name a routed net; the
  markers between held metal and the keep-out blockages, which cover their
  own net, exist in that design alone and are counted apart.
* Where the route leaves a marker on a routed net, or the check of the
  whole layout below finds one, the changed net with kept wiring nearest to
  it (within 0.5 um) is routed whole in the next round, a net whose wiring
  climbs to V4 or above only when no other lies there (``ECO_ROUNDS``, 8 at
  most). Such a net keeps none of its base wiring; each is listed.
* ``scripts/def_hold.py splice`` takes the routed nets back and now fails
  on any new shape inside a held net's rule spacing (the option that only
  listed them is gone). ``scripts/eco_trim.py merge`` gives each joined net
  its join wiring, leaving out what the router laid along the join pin on
  top of the kept wire, and fails where a changed net's shapes on V4 and
  above differ from its base shapes piece for piece, but for a net routed
  whole, which it lists.
* ``scripts/eco_trim.py connected`` checks that the wiring of each changed
  net is one connected piece of metal that reaches each of its pins:
  sign-off's opens item reads pins only, and the antenna item does not
  apply on this kit, so neither sees metal that is joined to nothing.
* ``flow/eco_check.tcl`` runs the detailed router's rule check over the
  whole spliced layout, and ``scripts/eco_trim.py final-check`` fails on
  any marker but the dead ends of the stubs that the trim leaves on
  purpose.

The frozen layers of both rounded configurations now hold V4 to M9.

Results
~~~~~~~

From ``make eco`` and ``make LANES=4 eco`` on commit ``d3d5df2`` in the
working build (``trim.rpt``, ``eco_route.rpt`` and its rounds,
``splice.log``, ``layers.rpt``, ``connected.rpt``, ``final_check.log``,
``slack.rpt``, ``root.rpt``, ``new_path.rpt``). The release run rebuilt both
rounded layouts from a clean clone of that commit, and their DEF and GDS
equal these byte for byte (GDS without the writer's dates;
``runs/release_1_4.sha``).

==============================================  ======================  ======================
item                                            block                   derivative
==============================================  ======================  ======================
cells added, removed, moved, resized            0, 0, 0, 0              0, 0, 0, 0
gates on spares, REVISION                       173, bit 0 on a spare   173, bit 0 on a spare
changed nets (wiring changed)                   286                     285
changed nets with base wiring                   111                     110
  base wiring kept whole, joined to new pins    76                      71
  branches to lost pins cut                     34                      32
  routed whole                                  1 (``_030966_``)        7
nets routed anew (new nets, no base wiring)     174                     174
stubs left on V4 and above                      6 (M5, 7.1 to 14.9 um)  0
rounds of route and check                       2                       3
router violations on routed nets                0                       0
new shapes inside a rule's spacing              0                       0
one connected piece per changed net             285 of 285              284 of 284
rule check of the whole layout                  0 (47 dead ends of      0
                                                the stubs let pass)
layers that change                              M1 to M4, V1 to V3      M1 to M4, V1 to V3
==============================================  ======================  ======================

The block's six stubs are the branches of ``partial_result`` nets that
climbed to M5 on their way to the result register's gates (``trim.rpt``):

=============  =========  ========  ======
net            layers     wire um   pieces
=============  =========  ========  ======
``_030951_``   M3 to M5   14.733    11
``_030952_``   M3 to M5   14.919    7
``_030953_``   M3 to M5   14.292    10
``_030954_``   M4 to M5   7.956     5
``_030955_``   M2 to M5   10.809    9
``_030957_``   M4 to M5   7.104     5
=============  =========  ========  ======

Each keeps the M4 wire that its lowest V4 lands on; the trim checks that
wire against M4's minimum area, and none fell short.

The nets routed whole, and why: in the block, ``_030966_``: its kept wire on
M2 runs over both input pins of the result register's gate ``_114698_``
that ``rounded[11]`` now drives, and the router left three end-of-line
markers there in the first round. In the derivative, six nets beside the
fifteen markers of the first round (``_008250_``, ``_008253_``,
``_032531_``, ``_032536_``, ``_047801_``, ``spare_root02_low``), and
``_008244_`` beside a corner-spacing marker that the check of the whole
layout found in the second round, where ``_047794_``'s cut branch left a
line end across from its pin. None of the seven climbs above M4, so the
layer aim holds; each gives up base wiring that this release sets out to
keep.

Layers, before (release 1.3, on its release build) and after (this
release), from ``scripts/eco_trim.py layers`` (what ``make eco-layers``
runs) over the changed nets and the REVISION tie-low net, which the edit
leaves with one pin and no wire. Shapes count a via's metal on each of its layers; wire is the
length of the wire pieces:

.. list-table:: Block
   :header-rows: 1

   * - layer
     - 1.3 shapes added / removed
     - 1.3 wire added / removed (um)
     - 1.4 shapes added / removed
     - 1.4 wire added / removed (um)
   * - M1
     - 829 / 654
     - 0 / 0
     - 597 / 432
     - 0 / 0
   * - V1
     - 829 / 654
     - --
     - 597 / 432
     - --
   * - M2
     - 4,215 / 2,373
     - 191.9 / 267.4
     - 2,872 / 902
     - 135.0 / 50.2
   * - V2
     - 1,768 / 660
     - --
     - 1,244 / 128
     - --
   * - M3
     - 6,977 / 1,458
     - 1,968.8 / 400.3
     - 5,227 / 199
     - 1,579.1 / 24.2
   * - V3
     - 2,642 / 163
     - --
     - 2,166 / 15
     - --
   * - M4
     - 4,114 / 347
     - 1,687.2 / 262.0
     - 3,333 / 14
     - 1,422.1 / 28.7
   * - V4
     - 0 / 50
     - --
     - 0 / 0
     - --
   * - M5
     - 0 / 81
     - 0 / 55.4
     - 0 / 0
     - 0 / 0
   * - V5
     - 0 / 2
     - --
     - 0 / 0
     - --
   * - M6
     - 0 / 3
     - 0 / 0.1
     - 0 / 0
     - 0 / 0

Block, nets whose wiring changed: 286 in both (1.3: 20 of them on V4 and
above; 1.4: none). Masks that change: 1.3 M1 to M6 and V1 to V5; 1.4 M1 to
M4 and V1 to V3.

.. list-table:: Derivative
   :header-rows: 1

   * - layer
     - 1.3 shapes added / removed
     - 1.3 wire added / removed (um)
     - 1.4 shapes added / removed
     - 1.4 wire added / removed (um)
   * - M1
     - 801 / 635
     - 0 / 0
     - 605 / 440
     - 0 / 0
   * - V1
     - 801 / 635
     - --
     - 605 / 440
     - --
   * - M2
     - 3,511 / 2,187
     - 125.4 / 252.1
     - 2,479 / 1,017
     - 91.2 / 69.7
   * - V2
     - 1,359 / 561
     - --
     - 996 / 173
     - --
   * - M3
     - 5,733 / 1,207
     - 1,793.3 / 414.7
     - 4,324 / 301
     - 1,458.3 / 76.7
   * - V3
     - 2,247 / 111
     - --
     - 1,819 / 12
     - --
   * - M4
     - 3,495 / 180
     - 1,492.0 / 94.5
     - 2,787 / 19
     - 1,314.1 / 8.1
   * - V4
     - 0 / 4
     - --
     - 0 / 0
     - --
   * - M5
     - 0 / 6
     - 0 / 0.3
     - 0 / 0
     - 0 / 0

Derivative, nets whose wiring changed: 285 in both (1.3: 2 of them on V4
and above; 1.4: none). Masks that change: 1.3 M1 to M5 and V1 to V4; 1.4 M1
to M4 and V1 to V3.

The aim is met at both lane counts, so ``signoff/dpd_adapt_eco.toml`` and
``signoff/dpd_adapt_x4_eco.toml`` hold V4 to M9 in ``[frozen] layers``.
On the block's layout, ``signoff run signoff/dpd_adapt_eco.toml --only
slack,frozen,routing`` read frozen 17 of 17 items, routing 6 of 6 (the
stubs' dead ends are no fault to it), setup +25.9 ps and hold +10.4 ps.

Timing in the flow at the slow corner (hold at the fast one), before (the
base) and after:

=======================================  ==========  ==========  ==========  ==========
path                                     block base  block 1.4   deriv. base deriv. 1.4
=======================================  ==========  ==========  ==========  ==========
worst setup, every clock                 +20.8       +8.9        +24.5       +24.5
worst hold                               +12.3       +12.3       +11.1       +11.1
root loop, remainder to remainder        +66.1       +23.0       +91.4       +60.5
rounding path into ``result``            --          +64.9       --          +101.4
=======================================  ==========  ==========  ==========  ==========

The block's worst setup in the flow, +8.9 ps, is the rounding path from
``partial_result[3]`` through eleven spares to ``result[18]``. Sign-off reads
that endpoint at +41.9 ps, and the block's worst at +25.9 ps. Release 1.3's
flow and sign-off agreed within 5 ps; why the flow's extraction of the
spliced layout reads this path 33 ps worse than sign-off was not found. The
targets are sign-off's, and the release's figures are in
``runs/signoff.rst``.

The checks fail as they should
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was run once by hand on the layouts above, in a scratch folder, and not
kept:

* The splice on release 1.3's route (its release build's ``patched.def``,
  ``scratch_routed.def`` and ``route_nets.txt``), without the old option::

     splice: u_solver.u_root.eco_rounding065 on M4 at (231441, 54384, 232149, 54408) is 24 from clknet_6_10__f_clk_core, rule 48
     splice: u_solver.u_root.eco_rounding066 on M3 at (237636, 46832, 237654, 46844) is 18 from clknet_6_13__f_clk_core, rule 36
     splice: 17 new shapes lie closer to a net with a rule than its spacing
     def_hold splice: 1 failures, nothing written

* The merge, with an M5 wire added to the wiring of the join net of
  ``_007951_`` in a copy of ``spliced.def``::

     eco_trim merge: net _007951_: shapes on V4 and above differ from the base
     eco_trim merge: 1 failures

* The connection check, with one via taken out of ``_007951_``'s wiring in
  a copy of ``routed.def``::

     connected: net _007951_: 2 separate pieces of metal; apart from the largest, 6 wiring pieces and 1 pins, such as M4 (221001, 45468, 221745, 45468)
     FAIL 1 of 1 nets are not one connected piece

* The final check, with the stub line of ``_030951_`` taken out of a copy of
  the trim report: ``DeadEnd 11 ... FAIL 11 violations count``.

Not done
~~~~~~~~

* Eight nets (one in the block, seven in the derivative) are routed whole
  and so do not keep their base wiring; the layer aim holds without them.
* The join takes the new pins to one kept wire of the net; 45 of the
  block's 76 joins and 30 of the derivative's 71 run more than 5 um from
  that wire to the new pins' centre. A join on several kept wires was not
  tried.
* The rule keep-outs are blockages in the router's design; the splice
  checks their spacing again on the new shapes, against the held nets with
  a rule.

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
