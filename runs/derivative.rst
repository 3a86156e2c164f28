Four-lane derivative
====================

The derivative ``dpd_adapt_x4`` is the block's RTL with ``DPD_LANES`` at
four, for a transceiver that must retrain its predistortion twice as fast:
306 cycles per sample, about 0.9 ms for a full snapshot of 4,096 samples,
and 34 RAMs (8 snapshot, 24 accumulator at six per lane, 2 coefficient). Its
rounded revision is ``dpd_adapt_x4_eco``. ``make LANES=4 ...`` builds it in
``build/x4`` with the settings at the end of ``flow/config.mk``, and every
target runs for it as for the block. The block's settings and layouts are
unchanged (`Block unchanged`_).

This note gives the plan, written before the layout was built, and then what
the layout holds. Figures name the run that made them.

Plan
----

**Netlist.** Synthesis at four lanes (``make LANES=4 synth``) gives 97,770
instances: 33,423 flops, 504 clock gates and 34 RAMs. Counting every flop as
the scan flop that replaces it, cells take 19,953.8 um2 and the RAMs
18,113.5 um2, 38,067.3 um2 in all (``build/x4/floorplan/floorplan.rpt``).

**Outline.** At 66% starting utilization and 3:2 the core is 57,678 um2,
about 294.1 x 196.1 um. The core height must be a multiple of the 2.16 um
grid that rows and M4 tracks share, so that every RAM pin lies on a track.
196.56 um (91 steps) is the nearest, and 3:2 of it is 294.84 um, a whole
number of sites (5,460). That core starts at 0.6569 utilization and exactly
3:2. The next step down (194.40 um) starts at 0.6715, outside 0.655 to
0.665. With the block's 2.16 um margin the die is 299.16 x 200.88 um,
60,095 um2, under the 60,500 um2 that the derivative's limits allow.

=======================  ==========================  ==========================
item                     block (two lanes)           derivative (four lanes)
=======================  ==========================  ==========================
die                      271.782 x 183.600 um        299.160 x 200.880 um
core                     267.462 x 179.280 um        294.840 x 196.560 um
cells and RAMs           31,483.8 um2                38,067.3 um2
starting utilization     0.6566                      0.6569
=======================  ==========================  ==========================

The outline is fixed in ``DIE_AREA`` and ``CORE_AREA`` and held by the
floorplan stage's own outline check (0.655 to 0.665, 3:2 within one grid
step), as the block's is.

**RAMs.** They follow the data flow, as in the block:

* The eight snapshot RAMs stand in two tiers of facing pairs on the west
  side, beside the capture input, east of the 12.96 um FIFO strip.
* Each lane's six accumulator RAMs stand as three facing pairs on one edge:
  lanes 0 and 1 on the north edge, lanes 2 and 3 on the south, back to back
  from the snapshot RAMs eastwards. A lane's logic is placed in front of its
  own RAMs.
* The two coefficient RAMs stand on the east edge, beside the coefficient
  port.
* The solver and the root unit's fence take the room between the lanes and
  the east edge.

``flow/floorplan.tcl`` used to spread the lanes of one edge from the
snapshot RAMs to the east core edge, with the pins between them. At one lane
an edge (the block) that gives the same place as packing them, so the
script now packs the lanes of an edge back to back and gives the rest of
the edge to the pins at any lane count. The block's floorplan is unchanged.

**Pins.** The windows are the block's: capture west, coefficient east
between the south lanes' RAMs and the coefficient RAMs, register port south
and clocks, resets and scan north, each of the last two east of the lanes
(253.44 to 294.96 um).

**Channels.** A facing pair of accumulator RAMs puts 420 signal pins into
the channel between them, 33.6 um long, and a snapshot pair 534 into 84 um.
We sized the channels from a congestion map of the four-lane global route
(``make LANES=4 congestion-map``: the router's guides counted per gcell and
layer against the tracks that RAM obstructions and straps leave), first on
the unseeded layout and again on the final one. At the block's 8.64 um the
layers that carry traffic along a channel stay lightly used (M5 and M7
means at most 0.28 and 0.39 in the snapshot channels, 0.26 and 0.31 in the
lane channels), the pins escape on M4 without a gcell over capacity (peak
1.00), and the gcells over capacity are M2 and M3 cells at the channel
ends, at most 26 of a lane channel's 885 and 27 of a snapshot channel's
2,205. Widening would buy nothing. Narrowing was not tried without a
detailed route, so the channels stay at 8.64 um. The router itself reports
no overflow on any layer (``build/x4/grt/grt.log``). The map of the final
layout, drawn by ``scripts/congestion_map.py``, is ``doc/congestion_x4.png``
(worst layer per gcell: blue to red up to full, magenta above)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1223388        186548           15.25%             0 /  0 /  0
    M3             1859127        481463           25.90%             0 /  0 /  0
    M4             1394845        413827           29.67%             0 /  0 /  0
    M5             1762049        319641           18.14%             0 /  0 /  0
    M6             1514761        413660           27.31%             0 /  0 /  0
    M7             1599748        269604           16.85%             0 /  0 /  0

**Power.** The grid and the bump array extend over the larger die at the
block's pitches and offsets: M9 straps every 10 um, so each VDD bump at
(8.16 + 50i, 5 + 50j) um and each VSS bump at (33.16 + 50i, 30 + 50j) um
lands on a strap of its own net. The die holds 24 bumps of each net
(``signoff/dpd_adapt_x4_bumps.toml``). The project's own drop check
(``make LANES=4 ir-check``) is held to 2% per rail at the stated RAM
powers, 61 mW of RAM at four lanes (8 x 3.0 + 24 x 1.5 + 2 x 0.5 mW).

**Spare cells.** They follow the block's plan (``runs/spare_cells.rst``):
grid modules every 30 um with every register outside the RAM channels within
25 um of one, twelve SLVT cluster modules on a ring outside the root fence,
and a constant cell of the other value beside each revision bit.

**Scan.** 32 chains on the locked benches' ports: 28 in the core domain, 3
in the sample domain and 1 in the configuration domain, each inside its
domain and balanced within it. The core domain holds 30,955 flops (31,007
with the spare flops), which 28 chains cannot keep within 1,000 each. The
derivative's bound is 1,120 flops in a core chain and 1,000 in a sample or
configuration chain (``SCAN_MAX_LENGTH`` by clock), so shift time grows by
about 12%.

**Instances.** The lane count record gives about 104,700 placed instances
at four lanes. The tree, hold buffers and spares come on top, within a
budget of 118,000 routed instances, at most 6,000 hold buffers and at most
2,000 of them on scan links.

Runs to the layout
------------------

Each run below went from the netlist through the flow with ``make
LANES=4``; figures are the flow's own (``clock_check.rpt``, ``clocks.rpt``
of the final stage) unless sign-off is named.

* **Lanes spread, no seeds.** The floorplan script then spread the lanes of
  an edge from the snapshot RAMs to the east core edge, with the pins
  between them. Lanes 1 and 3 stood flush with the east edge, and the solver
  was squeezed between their logic and their RAMs. Setup +26.7 ps and hold
  +10.6 ps after the routed repair. We packed the lanes instead.
* **Lanes packed, no seeds.** The placer put the logic of lanes 2 and 3 each
  in front of the other's RAMs (centroids at x = 200 and 145 um against RAM
  columns centred at 137 and 213 um), since the lanes are alike. Core tree
  28.3 ps skew and 332.8 ps insertion. Sign-off (``--only
  slack,electrical``) read setup +35.1 ps and hold +7.1 ps, and failed four
  slew limits: delay cells that hold repair had put on lane 2's RAM read
  addresses, across that distance, reached 342 ps against 320 ps. The flow
  had reported them and not failed. The routed repair stage now repairs
  design rules after hold repair, and ``make layout_checks`` fails on any
  violation in the final limits report.
* **Seeds.** Each lane's cells now start 20 um in front of their own RAMs
  (``LANE_SEED``). With that alone the solver went to the middle of the die.
  With the solver seeded east as well (``UNIT_SEEDS``), lane 0 filled the
  corridor between the snapshot tiers and the core tree read 32.9 ps of
  skew. With the feature generator seeded in that corridor too, every unit
  stood where the plan puts it, but the tree read 41.1 ps of skew and
  371.9 ps of insertion with the block's 60 um leaf clusters.
* **Leaf clusters.** On that placement 40 um clusters gave 31.0 ps and
  323.8 ps, 30 um gave 29.0 ps and 351.0 ps, and 50 um 30.6 ps and
  379.5 ps. With the solver seed alone, 40 um gave 35.3 ps. A tighter skew
  bound for the tree builder (12 ps) changed nothing, since it holds back
  38 ps for what routing adds. We kept 40 um, the only setting within the
  insertion target, and list the skew as 1.0 ps over the target.
* **ECO.** On that base the rounding change took two LVT grid spares, and
  the path from ``partial_result`` to ``result`` missed setup by 10.0 ps in
  the flow, since the root unit's result registers are clocked up to 47 ps
  before its partial result registers. Taking only the cluster's SLVT
  spares (``ECO_ANY_FLAVOR = 0``) gave +24.5 ps, the base's own worst
  slack. The block keeps its setting and its release 1.2 ECO.

Result
------

The base revision from the release run (``make LANES=4 signoff`` on a clean
clone of commit ``2777606``, ``build/x4/signoff/full/report.json``) and the
flow's own checks on the same layout (``make LANES=4 layout_checks
hold-table spare-report``, identical DEF):

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Base revision
   * - sign-off verdict
     - PASS
     - OPEN, 27 passed, ir open (tool row)
   * - setup, worst of every mode and corner
     - at least +20 ps at SS
     - +31.95 ps (func, SS)
   * - hold, worst of every mode and corner
     - at least +5.0 ps at FF
     - +9.75 ps (func, FF)
   * - routed instances (own count)
     - at most 118,000
     - 116,290
   * - placed cells (sign-off's count)
     - --
     - 116,256
   * - hold buffers, of them on scan links
     - at most 6,000 and 2,000
     - 3,658 and 842
   * - core tree at SS, own script (skew, insertion)
     - 30 ps, 340 ps
     - 31.0 ps (missed by 1.0 ps), 323.8 ps
   * - core tree, sign-off's figures (skew, latency)
     - --
     - 29.4 ps, 304.9 ps
   * - SLVT share
     - at most 32%
     - 15.8%
   * - signal layers
     - M1 to M7
     - M2 to M7
   * - final utilization
     - --
     - 0.699
   * - die
     - at most 60,500 um2
     - 60,095 um2
   * - lanes, cycles per sample
     - 4, 306
     - 4, 306
   * - scan chains
     - 32, core chains at most 1,120
     - 32; core 1,108, sample 777, configuration 139
   * - spare cells
     - about 1%
     - 1,430 (1.25%)
   * - power at TT
     - --
     - 329.0 mW, of which RAMs 284.0 mW

Worst paths of each mode and corner (sign-off's ``slack`` check; shift mode
has the same hold paths, and its setup paths start at the register port)::

    setup/func/SS  0.031953 ns  u_lane[3].u_lane.value_j[9]/QN to u_lane[3].u_lane.u_product.ac[1][24]/D
    hold/func/SS   0.029872 ns  u_lane[1].u_lane.value_j[28]/QN to u_lane[1].u_lane.value_i[18]/SI
    setup/func/TT  0.15264 ns   coef_ready to u_coefficients.slot[97]/D
    hold/func/TT   0.017853 ns  u_lane[1].u_lane.value_j[28]/QN to u_lane[1].u_lane.value_i[18]/SI
    setup/func/FF  0.19415 ns   scan_in[14] to u_lane[3].u_lane.g_half[0].g_entry[3].value[31]/SI
    hold/func/FF   0.009752 ns  u_lane[1].u_lane.read_address[4]/QN to u_lane[1].u_lane.g_bank[0].u_real.u_ram/raddr_in[4]
    setup/shift/SS 4.4957 ns    reg_addr[14] to u_registers_cfg.address_q[14]/D
    setup/shift/TT 4.5598 ns    reg_addr[14] to u_registers_cfg.address_q[14]/D
    setup/shift/FF 4.5952 ns    reg_addr[14] to u_registers_cfg.address_q[14]/D

The function group ran at four lanes in the same run: bench (12 runs),
coverage (99.7% of lines, 99.5% of branches), mutants (29 of 30 caught, 20
of 20 in control logic; the survivor is the block's, ``features_start``
stuck at 0) and gate simulation (24 runs on the synthesized and final
netlists from three random starts and all ones) pass.

Block unchanged
---------------

Every change that the derivative brought into shared scripts leaves the
block's results as they were. The block's layouts were compared with
release 1.2's by ``make check-block-layout`` (``scripts/layout_digest.py``
against ``runs/release_1_2.sha``): the DEF byte for byte, and the GDS with
the writer's dates left out.
