Hold repair recovery
====================

Hold repair runs in the clock tree, global route and post-route repair steps,
at the slow and fast corners together, with the func constraints (8 ps hold
uncertainty) and a repair margin of 5 ps. Its buffers are named
``hold<N>``. In release 1.0 they are the largest group of cells that the
layout adds, and we want to know which paths they sit on before we try to
win them back.

Release 1.0
-----------

The figures come from ``make hold-table`` (``scripts/hold_table.py``) run
with ``HOLD_BUILD`` set to the release 1.0 build folder and ``HOLD_OUT`` set
to a scratch folder, since the release folder is not written. That folder
holds the layout of commit ``1a92ea4``, which the release record gives as
rebuilt byte for byte from a clean clone. No flow, constraint or RTL file
changes between that commit and ``cb0efa4``. The script reads the final DEF,
the saved DEF of each stage from the clock tree on, the func-mode clock
arrival table of the final layout, and the RAM Liberty files for the clock of
each RAM input.

A repair is a tree of hold buffers below one driver that is not a hold
buffer. It ends on the pins that its buffers drive, other than further hold
buffers. A repair whose end pins fall in two classes takes the class of the
pin behind the most buffers. This happened ten times, each time an SI pin
and a functional gate on the same flop output, and all ten count as scan
links. A scan link is within one leaf when the launching flop and the
capturing flop share a clock net.

The final layout has 94,579 instances without fill and tap cells, and
14,836 of them are hold buffers. That is 15.7% of the instances.

.. list-table::
   :header-rows: 1

   * - Class (end pin)
     - Repairs
     - Buffers
     - Share of buffers
     - End pins
   * - scan link within one leaf (SI)
     - 0
     - 0
     - 0%
     - 0
   * - scan link across leaves (SI)
     - 10,593
     - 12,700
     - 85.6%
     - 10,593
   * - RAM input
     - 532
     - 1,090
     - 7.3%
     - 734
   * - flop D pin
     - 411
     - 801
     - 5.4%
     - 411
   * - other
     - 116
     - 245
     - 1.7%
     - 136
   * - total
     - 11,652
     - 14,836
     - 100%
     - 11,874

The buffers are 11,312 ``BUFx2_ASAP7_75t_L``, 3,523 ``BUFx4_ASAP7_75t_L``
and one ``BUFx2_ASAP7_75t_SL`` (``hold9762``, added at the clock tree as LVT
and swapped to SLVT by the setup repair of global route). The clock tree step
added 9,812, global route 2,411 and post-route repair 2,613. Detailed route
and the final step added none, and no stage removed any. 9,044 repairs are a
single buffer, 2,108 are two, and the longest chains have five.

Most of the other class is RAM inputs reached through one more cell. Since
the flops have only QN, 101 repairs (220 buffers) end on an inverter or
buffer that drives RAM data, address or enable pins. Eight more are the
first link of a chain, from a ``scan_in`` port to the first flop's SI pin.
Of the remaining seven, three end on an inverter before a flop's D pin and
four on gates of functional logic.

Reconciling with earlier counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 10,601 repairs whose last buffer drives an SI pin are the 10,593 scan
  links above plus the eight from ``scan_in`` ports.
- 24,262 is the number of ``SDFHx1`` flops. The layout has 24,426 scan flops,
  because setup repair sized 164 of them up to ``SDFHx2`` and ``SDFHx3``. The
  10,601 repairs are 43.4% of all scan flops.
- The figure of about 730 RAM pins counts end pins. The 734 RAM pins are fed
  by 532 repairs, since a write data bit often goes to the same pin of two
  banks through one tree.
- The 411 D pins agree.

Scan links
~~~~~~~~~~

Every one of the 24,426 SI pins was traced back to its launching flop,
whether buffered or not.

.. list-table::
   :header-rows: 1

   * - Link
     - SI pins
     - With a hold repair
   * - within one leaf
     - 8,968
     - 0
   * - across leaves
     - 15,426
     - 10,593 (68.7%)
   * - from a ``scan_in`` port
     - 32
     - 8

No link within one leaf has a hold buffer. The raw arrival difference does
not explain this. At the fast corner, capture late minus launch early is
25 to 30 ps for 7,493 of the 8,968 links within one leaf, and the links
across leaves show the same range whether repaired or not:

.. list-table::
   :header-rows: 1

   * - Capture late minus launch early (ps)
     - Within one leaf
     - Across leaves, not repaired
     - Across leaves, repaired
   * - 5 to 15
     - 126
     - 23
     - 135
   * - 15 to 25
     - 378
     - 663
     - 2,585
   * - 25 to 30
     - 7,493
     - 3,899
     - 5,925
   * - 30 to 40
     - 971
     - 248
     - 1,948

The table holds each pin's own early and late arrival, derates included.
Their spread at one pin is most of this difference (median 27.4 ps over all
register clock pins at the fast corner), because the ±5% derates act on the
whole insertion delay. For two flops on one clock net, the timer removes
that spread as common-path pessimism, and only the leaf wire is left.

What separates repaired links from the others is how far up the tree the two
clock paths part. We counted the clock tree cells between the last net that
the launch and capture paths share and the capture flop:

.. list-table::
   :header-rows: 1

   * - Cells below the branch point
     - Across leaves, not repaired
     - Across leaves, repaired
   * - 1
     - 1,294
     - 2
   * - 2
     - 276
     - 49
   * - 3
     - 2,460
     - 710
   * - 4
     - 645
     - 3,390
   * - 5
     - 126
     - 4,869
   * - 6 or 7
     - 32
     - 1,573

Of the repaired links, 9,832 (92.8%) part four or more cells above the
capture flop. Of the cross-leaf links without a repair, 4,030 (83.4%) part
within three.

This fits the cell figures. In the FF Liberty of ``SDFHx1_ASAP7_75t_L``, the
SI hold constraint lies between -8 and +10 ps for data and clock slews of 10
to 40 ps (up to 15 ps at the slowest slews). Clock to QN is 27 to 29 ps at
the smallest load, about 26 ps with the 0.95 early derate. A constraint of
10 ps plus 8 ps of uncertainty and the 5 ps margin takes 23 ps of that,
which leaves about 3 ps for the skew and the derate spread of the part of
the two clock paths that is not shared. Within one leaf that part is only
the leaf wire, so these links need no buffer. Across leaves, a ±5% spread
uses up the 3 ps once the part that is not shared carries about 30 ps of
delay. This estimate was worked from the Liberty tables and was not timed.

Chains that stay within one leaf, or cross between leaves that part
one or two cells up, would therefore need few of the 12,700 scan link
buffers. The scan class is where a reordering of the chains by the leaves of
the tree can pay.

RAM inputs
~~~~~~~~~~

The RAM models give every input pin a hold constraint of 50 ps against its
own clock (``clk``, or ``wclk`` and ``rclk`` on the register files). The func
constraints also give the RAM cells a 0.90 early and 1.10 late derate, twice
that of the standard cells. For 524 of the 532 repairs the driver is a flop,
directly or behind buffers. The RAM clock pin's late arrival minus the
launching flop's early arrival is 20 to 35 ps for 497 of them, so the flop's
clock to Q alone falls well short of 50 ps plus the 13 ps of uncertainty and
margin. These paths need their delay whatever the chain order, and the class
only shrinks if the RAM's hold figure or the launch of its inputs changes.

Power and area
~~~~~~~~~~~~~~

Sign-off's power step of the release 1.0 base run, at the typical corner,
gives the hold buffers 0.615 mW of the 226.3 mW summed over all instances.
Their leakage is 0.019 mW, against 0.46 mW for all standard cells. Removing
them is not a power saving. It gains area, instances and room for placement
and routing. The hold buffers take 1,184 um² in the cell LEF (11,313 ×
0.0729 um² and 3,523 × 0.1021 um²), 7.0% of the 16,975 um² of standard
cells. That is 0.025 of core utilization, about half of the rise from 0.656
after the scan step to 0.708 in the final layout.

Fixes
-----

The table put 86% of the buffers on scan links across leaves and none on
links within one leaf, so the fix went to the chain order. All of the
following went into one run, commit ``d5d41e0``. Its global route ended
without overflow, with 18.3% of the routing resources in use against 17.3%
in 1.0 (the longer scan links), and the flow's estimate there read +21.8 ps
of setup and +7.4 ps of hold before it was routed.

- The chains are stitched a second time after the clock tree, in a stage of
  their own (``flow/scan_order.tcl``, database ``build/scan_order``). It
  traces the chains of the placement stage and cuts them loose, removes the
  link buffers that placement repair left without loads (109), and walks each
  domain down its tree. A branch's subtrees are taken latest first, so that
  where a link leaves a subtree it is captured no later than launched, give
  or take ``SCAN_ORDER_TOLERANCE`` (3 ps). Among the subtrees within that
  window the nearest comes next, and a leaf's flops follow a nearest
  neighbour walk. The walk is then cut into the domain's chains with lengths
  that differ by one flop at most, and the chains go to the domain's scan
  ports from west to east. Chain count, domains, the 1,000-flop bound and
  the scan ports stay as they were.
- Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67`` of the LVT
  flavor (``HOLD_CELLS``). The flow frees them around ``repair_timing
  -hold`` alone and bars them again afterwards, so that no other repair
  takes them.
- The RAM inputs keep their buffers. Each needs 50 ps of hold plus 13 ps of
  uncertainty and margin against a clock to QN of about 26 ps at FF, so
  about 35 ps of delay. The tree balances the RAM clock pins with the
  registers, inside the 30 ps skew target that covers both. Clocking the
  RAMs 35 ps ahead of their launching flops would break that target and take
  the same 35 ps from every write data, address and enable path at SS. With
  the delay cells, 643 buffers serve 607 RAM pins.
- The hold uncertainty stays at 8 ps and the repair margin at 5 ps.

A first run with the scan order by leaf alone, before the walk followed the
tree, had 3,433 links across leaves and 5,630 hold buffers at the final
stage (its timing reports were not taken, since the next run replaced
the layout while they ran). Taking subtrees in strict order of arrival brought the buffers to
1,837 but doubled the scan wire to 105 mm. The 3 ps window gave 2,056
buffers for 76 mm of scan wire. That run read +19.6 ps of setup at sign-off
with a repair margin of zero, short of the 20 ps aim, so setup repair now
aims 10 ps past zero (``SETUP_MARGIN``). These earlier runs kept the
placement and tree of 1.0 and went on to the routed layout, which takes
about two minutes from the tree on. The margin changes the placement, and
with it the tree.

The scan order stage reports each chain's leaves and the links that leave
a leaf, counted by the tree level at which launch and capture clocks part
(``build/scan_order/scan_order.rpt``)::

   chain  clock        flops leaves across    up1    up2   up3+  later  wire_um  before_um
   all                 24426   1983   1952   1395    249    308    965    75653      34485

``make check-scan`` passed on the scan order stage's database and on the
final layout (32 chains, longest 785 flops, 2,355 shift cycles).

Before and after
----------------

Release 1.0 against the base of release 1.1 (commit ``ba3d907``, whose
layout equals that of ``d5d41e0`` byte for byte). Instances, areas,
utilization and the tree come from the flow's own checks
(``cells_check.rpt``, ``clock_check.rpt``), the hold buffers from ``make
hold-table``, the routed wire length from the router's log, and power and
slack from the whole sign-off of each release (``runs/signoff.rst``). The
power split comes from ``scripts/power_split.py`` on the instance table of
sign-off's power step (test ``workload``, func mode, TT).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Instances, without fill and taps
     - 94,579
     - 82,032
   * - Hold buffers
     - 14,836
     - 2,061
   * - on scan links within one leaf
     - 0
     - 0
   * - on scan links across leaves
     - 12,700
     - 270
   * - on RAM inputs
     - 1,090
     - 643
   * - on flop D pins
     - 801
     - 707
   * - on other pins (mostly a cell ahead of RAM inputs)
     - 245
     - 441
   * - Scan flops with a buffered scan link
     - 10,593 (43.4%)
     - 246 (1.0%)
   * - Standard cell area
     - 16,975.0 um2
     - 15,928.5 um2
   * - Final utilization (cells and RAMs over the core)
     - 0.708
     - 0.687
   * - SLVT share of instances
     - 12.4%
     - 15.9%
   * - Routed wire length
     - 690.9 mm
     - 732.5 mm
   * - Scan link wire, placement estimate
     - 34.5 mm (as stitched at placement, on the 1.1 placement)
     - 75.7 mm
   * - Sign-off power, total
     - 281.3 mW
     - 281.2 mW
   * - without RAMs, internal
     - 23.20 mW
     - 23.00 mW
   * - without RAMs, switching
     - 10.31 mW
     - 10.36 mW
   * - without RAMs, leakage
     - 0.459 mW
     - 0.454 mW
   * - of which hold buffers
     - 0.615 mW
     - 0.367 mW
   * - Setup, func and shift, SS / TT / FF
     - +26.4 / +159.9 / +213.9 ps (func), +4,561.6 / +4,604.2 / +4,626.7 ps (shift)
     - +28.8 / +168.9 / +219.7 ps (func), +4,540.3 / +4,590.1 / +4,617.5 ps (shift)
   * - Hold, func and shift, SS / TT / FF
     - +23.8 / +11.4 / +4.7 ps (both modes)
     - +27.7 / +16.3 / +6.5 ps (both modes)
   * - Core tree at SS, skew / insertion
     - 27.3 / 299.5 ps
     - 22.8 / 304.7 ps
   * - Core tree at FF, skew / insertion
     - 19.1 / 200.1 ps
     - 17.5 / 203.6 ps

Sign-off's total counts 247.4 mW for the RAMs: 192.4 mW from their own
views and 55 mW that it adds on top (the static IR drop tool row). Without
the RAMs the logic takes 34.0 mW in 1.0 and 33.8 mW in 1.1. The saving is
one of area, instances and room, not of power. The hold buffers drew
0.615 mW in 1.0 and 0.367 mW in 1.1, while the switching power of the logic
rose by 0.05 mW. The longer scan links add to it, since every flop output
that feeds a scan input toggles in functional operation too, but that share
was not separated.

The worst hold path at FF is no longer a scan link. It runs from
``u_lane[1].u_lane.write_data_re[46]`` to the write data of a RAM
(+6.5 ps). Setup at SS is worst on a lane product path (+28.8 ps). The
rise in SLVT share comes from the 10 ps setup margin of the repair.

What was not done
-----------------

- The 643 buffers on RAM inputs stay, for the reason given under Fixes. No
  run tried to clock the RAMs early.
- The scan order window of 3 ps was chosen from three runs, and no other
  value was tried once the placement changed with the setup margin.
- Links across leaves that part three or more cells up still carry most of
  the 270 scan link buffers. Of the 246 repaired links, 113 part three cells
  above the capture flop and 101 four or more. A cut of the walk into chains
  that keeps such subtrees apart was not tried.
