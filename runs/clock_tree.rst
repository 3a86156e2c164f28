Clock trees
===========

Each of the three clocks gets its own tree from its port. The RAM clock pins
stay on ``clk_core`` while the tree is built. The tree builder gives each RAM
pin a leaf buffer of its own inside the register tree and balances it with
the registers, so the RAMs need no separate tree and no reconnection after
the tree. Trunks (clock nets that reach no register or RAM pin) route on M5
and M6 with a double-spacing rule, and clock wires are estimated as M5.

The targets for ``clk_core`` at the slow corner are a skew of at most 30 ps
and an insertion delay of at most 300 ps over all register and RAM clock
pins. ``scripts/check_clocks.py`` measures both from the rising arrival at
every such pin, taken midway between the early and the late reading (5%
derates on each side), in both modes and at both corners.

Choice of buffers
-----------------

The first trees were built on the placed database of the first two-lane
floorplan (core 267.408 x 178.470 um) with placement-estimated wires. Each
line below is one build; the figures are the check's measure at the slow
corner, with one clock pin per RAM counted at that time.

.. list-table::
   :header-rows: 1

   * - Tree cells and bounds
     - Insertion (ps)
     - Skew (ps)
     - Fast corner (ps)
   * - builder's own choice (LVT, BUFx10 family), skew bound 20 ps
     - 315 to 369 early to late
     - --
     - --
   * - BUFx8 to BUFx16f in SLVT, skew bound 20 ps
     - 303.4 to 319.1
     - 15.6
     - 192.8 to 209.9
   * - LVT, leaf slew 50 ps
     - 332.4 to 346.1
     - 13.7
     - 201.4 to 219.4
   * - BUFx8 to BUFx16f in SLVT, leaf slew 50 ps
     - 293.5 to 307.1
     - 13.6
     - 185.3 to 205.8
   * - same, clusters of 64 sinks, buffers 60 um apart
     - 340.2 to 360.4
     - 20.2
     - 216.7 to 231.0
   * - same, BUFx24 at the root
     - 320.6 to 343.8
     - 23.2
     - 205.2 to 228.4
   * - BUFx12f, BUFx16f and BUFx24 in SLVT, leaf slew 50 ps
     - 271.9 to 288.6
     - 16.8
     - 175.2 to 190.7

The first line is the timer's report of latency with derates, before the
check existed. The last setting is the flow's. On the flow's run its 2,485 clock buffers are
SLVT, which the instance share of 32% easily holds (``route_l2.rst``).

Stages
------

On the flow's run of ``route_l2.rst`` the tree reads as follows at the slow
corner. Global routes price the trunks about 20 ps slower than both the
placement estimate and the extraction of the routed wires, so the check holds
the targets at the tree stage and on extracted wires, and reports the global
route stage only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Insertion (ps)
     - Skew (ps)
     - RAM pins (ps)
     - Fast corner skew (ps)
   * - tree and repair
     - placement estimate
     - 276.7 to 296.4
     - 19.7
     - 276.7 to 295.0
     - 17.2
   * - global route
     - global routes
     - 282.8 to 311.1
     - 28.3
     - 283.8 to 307.9
     - 30.8
   * - detailed route
     - extracted
     - 263.1 to 288.5
     - 25.4
     - 264.9 to 279.3
     - 24.4
   * - final
     - extracted
     - 263.1 to 288.6
     - 25.4
     - 264.9 to 279.3
     - 24.4

Lines of ``final/clock_check.rpt``::

   mode   corner clock        sinks  rams   min_ps insertion_ps  skew_ps  ram_min  ram_max  verdict
   func   slow   clk_core     22008    50    263.1        288.6     25.4    264.9    279.3  pass (limits 30 and 300)
   func   fast   clk_core     22008    50    171.2        195.7     24.4    172.1    184.7  note
   func   slow   clk_sample    2329     0    180.6        186.5      5.9        -        -  note
   func   slow   clk_cfg        139     0    122.3        123.3      1.1        -        -  note

The shift mode reads the same, since its constraints only change the periods.
Note that in the flow's constraints ``scan_en`` is free, so the clock passes
every clock gate; with ``scan_en`` held low, as sign-off holds it, the
timer's view of the gated branches can differ.

Open points
-----------

* The final skew of 25.4 ps leaves 4.6 ps of the 30 ps target, and the
  insertion 11.4 ps of 300 ps.
* The sample and configuration trees are local to their registers
  (5.9 ps and 1.1 ps of skew) but have no target of their own.
