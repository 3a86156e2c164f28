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
