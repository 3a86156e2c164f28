Spare cells
===========

Eight copies of the block sit on the transceiver, so a late logic change has
to be possible in metal alone, on cells that the base already holds. From
release 1.2 the base carries spare cells for that, and the rounded revision
is made on them (``runs/eco.rst``). This note gives the plan and what the
layout of release 1.2 holds. Figures come from ``make final``,
``make layout_checks`` and ``make spare-report`` on commit ``a398980``.

Plan
----

**Mix.** The commonest functions of release 1.1's netlist are inverters
(11,320), AO32 (6,596), OAI22 (4,568), full adders (3,268), buffers
(2,491), the AO and OA families, AND2 and OR2, XOR2 and XNOR2, NOR2, NAND2
and the majority gate. A spare module takes the simple ones among them,
since a change rarely maps onto an AO332 or a full adder and two simple
gates do their work. Sizes are x1 and x2, because the flow's don't-use list
bars every xp and x1p size. There is no 2:1 mux in the library, so the
majority gate stands in for it.

=======================  ==================  =======================
cell                     grid module (LVT)   root cluster module (SLVT)
=======================  ==================  =======================
INVx1 / INVx2            3 / 0               5 / 1
BUFx2                    1                   1
NAND2x1 / NAND2x2        2 / 0               2 / 1
NOR2x1                   2                   3
AND2x2, OR2x2            1, 1                2, 1
AOI21x1, OAI21x1         1, 1                2, 1
AO21x1, OA21x2           1, 1                2, 2
AOI22x1, OAI22x1         1, 1                2, 2
XOR2x1, XNOR2x1          1, 1                1, 1
MAJx2                    1                   1
SDFHx1 (scan flop)       1                   0
TIELOx1                  1                   1
=======================  ==================  =======================

**Grid.** ``flow/spares.tcl`` runs in the placement stage, after global
placement and the fence, and before the scan chains are stitched. A module
site is taken every 30 um in both directions. A site that falls on a
keep-out moves to the nearest free footprint within half a pitch. Then the
register farthest from any module gets a module of its own at the nearest
free footprint, until every register has one within 25 um
(``SPARE_REACH``). Registers that global placement left over a RAM are
taken just outside its halo, where legalization puts them.

**Keep-outs.** A module stays 1 um clear of every RAM halo and of the core
edge, and out of every gap under 12 um between two RAMs, side by side or
corner to corner (the lane, snapshot and tier channels, 8.64 to 11.28 um).
Those channels are where routing is tightest. The pin windows lie on the
core edge, and the grid modules ended at least 7 um from it. The 2,654
registers that placement puts inside the channels are held to no reach and
are reported apart.

**Root cluster.** The requirements name the root unit as the block's known
risk, so a late change is most likely there. Twelve modules of 30 datapath
gates (360 gates) stand on a ring 1 um outside the fence. They are SLVT,
since a change there lands on the paths of the root loop, and the leakage
of 360 SLVT gates is a few microwatts. The mix was sized from the rounding
change synthesized to these cells (173 to 178 gates over the runs), with
room in every cell, so the cluster also holds a change of that size with
another mix.

**Ties and fixing.** Each module has one tie-low cell, and every input of
its gates and the flop's data input sit on that net. Gates and tie cells
carry dont_touch, so repair neither sizes nor removes them and buffers no
tie net. The flops carry none, because a dont_touch flop stops the tree
builder (the tool's notes).

**Spare flops.** Each grid module has one scan flop. Its clock is clk_core,
which holds 90% of the registers, and it is hung on the net before the
tree is built, so the tree builder balances it with the other sinks. A later
use then needs only metal on D and QN, and the flop sees the same skew as
its neighbours. SE is on scan_en, and the stitch puts the flop on a core
chain, so scan shift tests it and ``check-scan`` counts it like any other.
The 34 flops cost 34 clock pins on the tree, which is well under 1% of
clk_core's 22,042 sinks.

**Revision.** The ID register's REVISION field comes from one kept constant
cell a bit (``rtl/revision_code.sv``). Beside each, the spare stage puts a
constant cell of the other value with its output open. A revision change
moves the bit's readers from one to the other in metal.

Result
------

``build/place/spares.rpt`` at placement::

    spare cells              1094
    grid modules               34
    root cluster modules       12
    registers out of reach      0
    farthest register          21.24 um
    registers in channels    2664
    farthest of those          52.37 um

``make spare-report`` on the final layout, by cell and flavor (leakage at TT
with every input low, the flops averaged over their states):

=====================  =====  =========  =========
cells                  count  area um2   leakage nW
=====================  =====  =========  =========
grid gates (LVT)         646     65.4       412
grid scan flops           34     12.4        44
root cluster (SLVT)      360     35.9     2,285
tie-low cells             46      2.0         0
revision tie-high          8      0.4         0
total                  1,094    116.1     2,742
=====================  =====  =========  =========

By region, in thirds of the die: south east 5 modules, south middle 3, south
west 2, centre east 6, centre 6, centre west 2, north east 5, north middle 3,
north west 2, the root cluster 12, and 8 revision cells.

Reach on the final layout: the 21,772 registers outside the RAM channels
are at most 21.34 um from a spare module (median 10.63 um). The 2,654 in
the channels are at most 52.71 um away, and 1,747 of them lie beyond
25 um.

The spares are 1.32% of the 82,790 core cells. The final layout holds 84,487
instances with them, and its utilization is 0.6902 (0.6878 without the
spares' 116 um2; release 1.1 was 0.687). The floorplan picture
(``doc/floorplan.png``) marks each module.

Runs
----

Three bases led to the one above, each from a clean flow run:

* The first (commit ``a342aac``) had 982 spares, with a root cluster of ten
  LVT modules of 26 gates. Sign-off read +29.5 ps of setup and +6.6 ps of
  hold (``--only slack,electrical``). The rounding change, synthesized to
  those cells, came out 20 gates deep and missed the path into ``result``
  by 360 ps in the flow, with gates spread over two grid modules 20 to
  30 um from the fence. The cluster became twelve SLVT modules, sized for a
  shallow build of the change.
* The second (commit ``b1a78d3``) gave each spare constant cell a net of its
  own. Placement came out different, and sign-off read +19.8 ps of setup
  and +2.5 ps of hold, short of +20 and +5. The flow's own figures were
  14.5 ps and 6.1 ps, so the routed repair got margins of its own (17 ps of
  setup, 10 ps of hold).
* The third (commit ``a398980``) is the release: +25.8 ps and +10.4 ps at
  sign-off.

Not done
--------

* The registers in the RAM channels have no spare within 25 um. Putting
  modules into the channels would cost the routing there, which is what the
  keep-out protects.
* The grid could be thinner. At 1.32% it is a little over the 1% planned,
  because the reach rule added modules around the channels' mouths.
* Spare gates are not covered by scan test, since their inputs are tied.
