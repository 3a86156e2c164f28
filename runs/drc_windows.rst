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
* The rounded revision's layout was judged only in the default draw of its
  whole sign-off (PASS, 104,210 stock markers). Its 132 new cells lie inside
  or beside the root unit's fence.
