DRC windows of release 1.4
==========================

Sign-off's drc group runs the kit's deck on a draw of the die's 10 um
windows, 107 of 532 on the block and 126 of 630 on the derivative, and the
default draw takes the same windows on every run. A seed draws nearly the
same windows on every layout of a die, since the draw is weighted by
wiring. This section records which windows the deck judged on each of
release 1.4's four layouts and, on the rounded revisions, whether it judged
every window that the ECO changed.

The sections after this one read earlier layouts, not those of release
1.4: the base of commit ``ac5d178`` and the rounded revision of commit
``1a92ea4`` (release 1.0), and both layouts of commit ``d5d41e0`` (release
1.1). Releases 1.2 and 1.3 were judged only in the default draw of each
whole sign-off, and this file held no record of them.

The ECO's windows
-----------------

``make eco-windows`` (``scripts/eco_windows.py``) compares each base DEF
with its rounded DEF shape by shape over the changed nets (and the REVISION
tie-low net, which the edit leaves without wiring) and lists each window, on
sign-off's grid, that holds an added or removed shape or lies within 0.2 um
of one. The margin is the least distance from a changed shape inside the
window to its edge (0 where a shape crosses the edge); "outside" is the
least distance to a changed shape beyond the edge, within the guard.

Block (28 x 19 windows of 9.707 x 9.663 um), 10 windows:

======  =====================  =====================  ======  =======  ======  =======  ========================
window  x (um)                 y (um)                 added   removed  margin  outside  layers
======  =====================  =====================  ======  =======  ======  =======  ========================
16 5    155.304 to 165.011     48.316 to 57.979       23      7        3.157   --       M1 to M4, V1 to V3
22 3    213.543 to 223.250     28.989 to 38.653       66      0        0.000   0.083    M2 to M4, V2 and V3
22 4    213.543 to 223.250     38.653 to 48.316       849     108      0.000   0.047    M1 to M4, V1 to V3
22 5    213.543 to 223.250     48.316 to 57.979       180     25       0.000   0.095    M1 to M4, V1 to V3
23 3    223.250 to 232.956     28.989 to 38.653       2,014   266      0.000   0.024    M1 to M4, V1 to V3
23 4    223.250 to 232.956     38.653 to 48.316       1,378   5        0.000   0.020    M1 to M4, V1 to V3
23 5    223.250 to 232.956     48.316 to 57.979       1,269   126      0.000   0.061    M1 to M4, V1 to V3
24 3    232.956 to 242.662     28.989 to 38.653       1,718   210      0.000   0.007    M1 to M4, V1 to V3
24 4    232.956 to 242.662     38.653 to 48.316       7,714   1,135    0.000   0.007    M1 to M4, V1 to V3
24 5    232.956 to 242.662     48.316 to 57.979       1,971   356      0.000   0.004    M1 to M4, V1 to V3
======  =====================  =====================  ======  =======  ======  =======  ========================

Derivative (30 x 21 windows of 9.972 x 9.566 um), 12 windows:

======  =====================  =====================  ======  =======  ======  =======  ========================
window  x (um)                 y (um)                 added   removed  margin  outside  layers
======  =====================  =====================  ======  =======  ======  =======  ========================
12 9    119.664 to 129.636     86.091 to 95.657       14      7        2.443   --       M1 to M3, V1 and V2
24 5    239.328 to 249.300     47.829 to 57.394       657     131      0.000   0.025    M1 to M4, V1 to V3
24 6    239.328 to 249.300     57.394 to 66.960       39      0        0.000   0.025    M2 to M4, V2 and V3
25 5    249.300 to 259.272     47.829 to 57.394       3,322   588      0.000   0.000    M1 to M4, V1 to V3
25 6    249.300 to 259.272     57.394 to 66.960       859     148      0.000   0.003    M1 to M4, V1 to V3
25 7    249.300 to 259.272     66.960 to 76.526       1,217   210      0.000   0.133    M1 to M4, V1 to V3
26 5    259.272 to 269.244     47.829 to 57.394       3,417   540      0.000   0.007    M1 to M4, V1 to V3
26 6    259.272 to 269.244     57.394 to 66.960       3,956   686      0.000   0.000    M1 to M4, V1 to V3
26 7    259.272 to 269.244     66.960 to 76.526       509     79       0.000   0.031    M1 to M4, V1 to V3
27 5    269.244 to 279.216     47.829 to 57.394       201     43       0.000   0.004    M1 to M4, V1 to V3
27 6    269.244 to 279.216     57.394 to 66.960       506     111      0.000   0.004    M1 to M4, V1 to V3
27 7    269.244 to 279.216     66.960 to 76.526       5       0        --      0.187    M3 and M4, V3
======  =====================  =====================  ======  =======  ======  =======  ========================

The first window of each list holds the REVISION bit's tie nets alone;
the others lie round the root unit's fence and the spare modules that the
change uses.

Draws
-----

Every draw beyond the default one ran with the drc group alone::

   signoff run signoff/<level>.toml -D build=<build> --only drc --seed N -j 3 --out <own folder>

on the working build of commit ``d3d5df2``, whose four layouts equal the
release run's byte for byte (DEF, and GDS without the writer's dates:
``runs/release_1_2.sha``, ``runs/release_1_3_x4.sha``,
``runs/release_1_4.sha``). The default draw of each layout is that of its
whole sign-off in the release run (``runs/signoff.rst``). Seeds for the
rounded layouts were chosen by the windows that they take: each draw was
started, its window clips read as soon as they were all written (three to
five minutes), and the draw stopped unless it took an ECO window that no
kept draw had yet judged. Stopped that way: block seeds 4, 5, 6, 8 to 13
and 15 to 18 (180 to 234 s each), derivative seeds 4, 6, 7, 9 and 15 to 17
(79 to 305 s each). Block seed 19 and derivative seeds 10 and 18 were
stopped before their clips were read, when the disk filled (below). The
windows are counted by ``make drc-windows`` (``scripts/drc_windows.py``)::

   make drc-windows DRC_DEF=build/eco/dpd_adapt.def DRC_WINDOWS=build/eco/windows.txt \
        DRC_RUNS="<default> <seeds>" DRC_BASE_RUNS="<base default> <base seeds>"

A draw on the base counts for the rounded revision only in windows that the
ECO left unchanged (``DRC_BASE_RUNS``). By the same rule, since those
windows hold the same shapes in both layouts, a draw on the rounded
revision counts for the base outside the ECO's windows.

Runs went two or three at a time with three cores each, beside other runs,
so their times vary. The stock markers are those of the rules that the
kit's own blocks break, which sign-off does not judge (``signoff help
decks``); every run's judged rules had no marker.

Block, rounded revision (``dpd_adapt_eco``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result, time
     - Stock markers, not judged
     - Windows together
     - ECO windows judged (of 10)
   * - default, whole sign-off
     - PASS, 3 of 3 items (in the release's whole run)
     - 102,591 (13 rules)
     - 107 (20.1%)
     - 5
   * - seed 1
     - PASS, 1,391 s
     - 103,002 (14 rules)
     - 173 (32.5%)
     - 5
   * - seed 2
     - PASS, 1,298 s
     - 100,767 (13 rules)
     - 225 (42.3%)
     - 6
   * - seed 3
     - PASS, 1,416 s
     - 103,377 (13 rules)
     - 265 (49.8%)
     - 8
   * - seed 7
     - PASS, 1,284 s
     - 101,209 (13 rules)
     - 290 (54.5%)
     - 9
   * - seed 14
     - PASS, 1,887 s (run again; see below)
     - 101,423 (13 rules)
     - 304 (57.1%)
     - 10
   * - base draws (default, seed 3), outside the ECO's windows
     - see the base
     - --
     - 304 (57.1%)
     - --

Block, base (``dpd_adapt``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result, time
     - Stock markers, not judged
     - Windows together
   * - default, whole sign-off
     - PASS, 3 of 3 items (in the release's whole run)
     - 102,465 (13 rules)
     - 107 (20.1%)
   * - seed 3
     - PASS, 1,208 s
     - 103,359 (13 rules)
     - 185 (34.8%)
   * - the rounded draws above, outside the ECO's windows
     - --
     - --
     - 302 (56.8%)

Derivative, rounded revision (``dpd_adapt_x4_eco``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result, time
     - Stock markers, not judged
     - Windows together
     - ECO windows judged (of 12)
   * - default, whole sign-off
     - PASS, 3 of 3 items (in the release's whole run)
     - 131,311 (12 rules)
     - 126 (20.0%)
     - 5
   * - seed 1
     - PASS, 1,710 s
     - 131,624 (13 rules)
     - 213 (33.8%)
     - 8
   * - seed 2
     - PASS, 1,656 s
     - 129,595 (12 rules)
     - 273 (43.3%)
     - 11
   * - seed 3
     - PASS, 1,792 s
     - 134,225 (13 rules)
     - 314 (49.8%)
     - 11
   * - seed 5
     - PASS, 1,737 s
     - 135,692 (13 rules)
     - 341 (54.1%)
     - 11
   * - seed 8
     - PASS, 2,527 s (run again; see below)
     - 131,341 (13 rules)
     - 362 (57.5%)
     - 12
   * - base draws (default, seed 3), outside the ECO's windows
     - see the base
     - --
     - 363 (57.6%)
     - --

Derivative, base (``dpd_adapt_x4``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result, time
     - Stock markers, not judged
     - Windows together
   * - default, whole sign-off
     - PASS, 3 of 3 items (in the release's whole run)
     - 131,318 (12 rules)
     - 126 (20.0%)
   * - seed 3
     - PASS, 1,722 s
     - 134,223 (13 rules)
     - 219 (34.8%)
   * - the rounded draws above, outside the ECO's windows
     - --
     - --
     - 355 (56.3%)

In short, the deck has judged 302 of the block base's 532 windows (56.8%),
304 of its rounded revision's (57.1%), 355 of the derivative base's 630
(56.3%) and 363 of its rounded revision's (57.6%). Every window that the
ECO changed was judged on the rounded layout itself, 10 of 10 in the block
and 12 of 12 in the derivative, and no judged rule had a marker in any run.
The windows never drawn are 230, 228, 275 and 267; which they are is not
listed.

What went wrong
~~~~~~~~~~~~~~~

* The folders of the stopped draws (about 1.2 GB each, with a copy of the
  layout) filled the disk at about 09:55. Block seed 14 and derivative seed
  8, the draws that took the last ECO window of each layout, ended in ERROR
  then, and both ran again from the start. The release's sign-off runs were
  hit as well (``runs/signoff.rst``).
* While the disk was cleared, the folders of five finished base draws were
  deleted by mistake: block seeds 1, 2 and 5 and derivative seeds 1 and 2.
  They had passed (their logs are kept: PASS, 3 of 3 items, 1,199 to
  1,594 s, 100,709 to 131,831 stock markers). Counted before the deletion,
  with the default draw and seed 3, they had brought the bases to 287
  (53.9%) and 314 (49.8%) windows. Their windows are not in the counts
  above, which any reader can repeat from the folders that remain.

DRC windows on the final base layout
====================================

Sign-off runs the kit's DRC deck on a draw of the die's 10 um windows, 107 of
532 in each run, and the default draw takes the same windows every time.
To judge more than half the die we ran the drc group alone with four further
seeds on the final base layout (the flow at commit ``ac5d178``, whose DEF and
GDS the whole sign-off of ``runs/signoff.rst`` also read)::

   signoff run signoff/dpd_adapt.toml -D build=$PWD/build --only drc --seed N -j 3 --out <own folder>
   make drc-windows DRC_RUNS="<whole run> <seed 1> <seed 2> <seed 3> <seed 4>"

``make drc-windows`` (``scripts/drc_windows.py``) finds the window of each
clip that a run wrote and counts the windows that the runs drew together.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Stock markers, not judged
     - Windows drawn
     - Windows together
   * - whole sign-off, default draw
     - PASS, 3 of 3 items
     - 104,210
     - 107
     - 107 (20.1%)
   * - seed 1
     - PASS, 3 of 3 items
     - 106,371
     - 107
     - 177 (33.3%)
   * - seed 2
     - PASS, 3 of 3 items
     - 100,446
     - 107
     - 230 (43.2%)
   * - seed 3
     - PASS, 3 of 3 items
     - 101,200
     - 107
     - 262 (49.2%)
   * - seed 4
     - PASS, 3 of 3 items
     - 100,547
     - 107
     - 286 (53.8%)

The five runs together judged 286 of the 532 windows, 53.8% of the die, and
no judged rule had a marker in any of them. Seeds 1 and 2 took 33 to 34
minutes each with three cores while other runs shared the machine, and seeds
3 and 4 about 25 minutes.

The same seeds had been run on the layout before the scan enable buffers
were renamed, and were stopped, since that layout was replaced. Seeds 3 and
4 were stopped once and run again from the start, to leave memory to the
whole sign-off's routing check.

Not checked
-----------

* 246 windows (46.2%) were never drawn.
* The 13 rules that the kit's own blocks break are not judged, as in every
  sign-off run.
* The RAMs have no layout, so the deck sees them as their LEF pins.
* On the rounded revision, 181 windows (34.0%) were never drawn (below).
  A window is counted for an ECO cell by the cell's placed origin; a
  rerouted net that leaves its cell's window may cross windows that no draw
  took. The router's own rule check of the whole die, in sign-off's routing
  group, passed on both layouts.

DRC windows on the rounded revision
===================================

The rounded revision's layout (the ECO of commit ``1a92ea4``, rebuilt in
the release run of ``runs/signoff.rst``) was first judged only in the default
draw of its whole sign-off. Ten further seeds ran on it with the drc group
alone, three or four at a time with three cores each (18 to 21 minutes a
seed)::

   signoff run signoff/dpd_adapt_eco.toml -D build=$PWD/build --only drc --seed N -j 3 --out <own folder>
   make drc-windows DRC_RUNS="<whole run> <seed 1> ... <seed 10>" \
        DRC_DEF=build/eco/dpd_adapt.def DRC_CELLS=build/eco/instances.rpt

``DRC_CELLS`` names the ECO's instance report, whose ``added`` lines give
the 132 cells that the ECO placed; the script then also counts the windows
that hold them (by each cell's placed origin in the DEF) and how many of
those the runs drew. It stops with an error when a named cell is not placed
in the DEF, or when the report names no cell (both seen on purpose once, on
a copy of the report with a made-up name and on one with no ``added``
line).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Stock markers, not judged
     - Windows together
     - ECO windows drawn (of 8), cells in them (of 132)
   * - whole sign-off, default draw
     - PASS, 3 of 3 items
     - 104,210
     - 107 (20.1%)
     - 3, 11
   * - seed 1
     - PASS
     - 106,218
     - 177 (33.3%)
     - 4, 28
   * - seed 2
     - PASS
     - 100,454
     - 229 (43.0%)
     - 4, 28
   * - seed 3
     - PASS
     - 101,302
     - 263 (49.4%)
     - 5, 126
   * - seed 4
     - PASS
     - 100,547
     - 287 (53.9%)
     - 5, 126
   * - seed 5
     - PASS
     - 104,774
     - 301 (56.6%)
     - 7, 131
   * - seed 6
     - PASS
     - 103,224
     - 314 (59.0%)
     - 7, 131
   * - seed 7
     - PASS
     - 100,490 (in 14 stock rules)
     - 327 (61.5%)
     - 7, 131
   * - seed 8
     - PASS
     - 103,090
     - 336 (63.2%)
     - 8, 132
   * - seed 9
     - PASS
     - 102,363
     - 347 (65.2%)
     - 8, 132
   * - seed 10
     - PASS
     - 103,625 (in 14 stock rules)
     - 351 (66.0%)
     - 8, 132

The eleven runs together judged 351 of the 532 windows (66.0%), among them
all eight windows that hold the ECO's cells, and no judged rule had a marker
in any run. Seeds 7 and 10 drew a window in which a fourteenth rule of the
stock list has markers; sign-off does not judge those rules in any run.

DRC windows of release 1.1
==========================

Release 1.1 has a new base layout, and its rounded revision has the ECO's
cells in new places, so both were drawn again. The whole sign-off of the
release run (``runs/signoff.rst``) gave the default draw of each. Four seeds
ran on the base and nine on the rounded revision, with the drc group alone
and three cores each, four or five at a time (19 to 22 minutes a seed), on
the layouts of commit ``d5d41e0``, which equal those of the release run byte
for byte.

Base:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Stock markers, not judged (13 rules unless noted)
     - Windows together
   * - whole sign-off, default draw
     - PASS, 3 of 3 items
     - 103,254 (12 rules)
     - 107 (20.1%)
   * - seed 1
     - PASS, 3 of 3 items
     - 104,872
     - 178 (33.5%)
   * - seed 2
     - PASS, 3 of 3 items
     - 98,801
     - 230 (43.2%)
   * - seed 3
     - PASS, 3 of 3 items
     - 101,391
     - 264 (49.6%)
   * - seed 4
     - PASS, 3 of 3 items
     - 100,466
     - 288 (54.1%)

Rounded revision, with the ECO's 132 cells taken from ``build/eco/instances.rpt``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Stock markers, not judged (13 rules unless noted)
     - Windows together
     - ECO windows drawn (of 8), cells in them (of 132)
   * - whole sign-off, default draw
     - PASS, 3 of 3 items
     - 103,005 (12 rules)
     - 107 (20.1%)
     - 4, 30
   * - seed 5
     - PASS, 3 of 3 items
     - 104,073
     - 170 (32.0%)
     - 6, 35
   * - seed 6
     - PASS, 3 of 3 items
     - 103,150 (12 rules)
     - 215 (40.4%)
     - 6, 35
   * - seed 7
     - PASS, 3 of 3 items
     - 100,765
     - 251 (47.2%)
     - 6, 35
   * - seed 8
     - PASS, 3 of 3 items
     - 102,464
     - 277 (52.1%)
     - 7, 36
   * - seed 9
     - PASS, 3 of 3 items
     - 101,318
     - 298 (56.0%)
     - 7, 36
   * - seed 10
     - PASS, 3 of 3 items
     - 102,747
     - 311 (58.5%)
     - 7, 36
   * - seed 11
     - PASS, 3 of 3 items
     - 103,455
     - 322 (60.5%)
     - 7, 36
   * - seed 12
     - PASS, 3 of 3 items
     - 103,800
     - 337 (63.3%)
     - 8, 132
   * - seed 13
     - PASS, 3 of 3 items
     - 104,681
     - 344 (64.7%)
     - 8, 132

The base runs together judged 288 of the 532 windows (54.1%), and the
rounded revision's 344 (64.7%), among them all eight windows that hold the
ECO's cells. The window that holds 96 of them, around the root unit's fence,
came only with seed 12. No judged rule had a marker in any run. Seeds 1 to 4
drew no ECO window beyond the default draw when their windows were laid over
the rounded layout, so the rounded revision took seeds 5 on. In all, 244
windows of the base and 188 of the rounded revision were never drawn, and
rerouted nets that leave an ECO cell's window may cross windows that no draw
took.
