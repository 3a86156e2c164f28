M8 pitch and the clock insertion target
=======================================

The third whole sign-off run (commit ``e2c1e7b``, ``runs/signoff.rst``) left
the static drop at the stated RAM powers 0.07 points under the 2% limit
(1.90% VDD, 1.93% VSS, ``make ir-check``). That margin rests on the
workload's activity, and the grid is frozen once the rounding ECO starts, so
we decided here whether to widen it. The only grid change that did so in
earlier trials was M8 at half its pitch, and it had put the core clock
tree's insertion over the 300 ps target. That target is the project's own
(taken from the plan), not a limit of the specification.

Runs
----

All layouts come from ``make final layout_checks`` with 8 threads. The
insertion is the core clock's latest arrival at SS over registers and RAM
clock pins on the routed layout (``final/clock_check.rpt``). The drop of the
last row is an estimate: its power table is that of the third sign-off run,
with each instance that the new layout renamed or added taken at its cell's
mean power.

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 straps
     - Router
     - Insertion / skew (ps)
     - Flow setup / hold (ps)
     - Drop VDD / VSS
   * - commit ``e2c1e7b``
     - 2.0 um every 10 um
     - 0 violations
     - 288.7 / 17.9
     - +20.5 / +6.0
     - 1.90% / 1.93%
   * - trial
     - 2.0 um every 5 um
     - 71 M8 spacing violations
     - not routed clean
     - --
     - --
   * - trial, scan_en tree of before
     - 1.5 um every 5 um
     - 0 violations
     - 321.7 at the tree stage, route check failed
     - not read
     - not run
   * - scan_en tree held (``runs/scan_enable.rst``)
     - 2.0 um every 10 um
     - 0 violations
     - 318.3 / 24.8
     - not read
     - not run
   * - commit ``e830dd7``
     - 1.5 um every 5 um
     - 0 violations
     - 310.2 / 22.2
     - +14.8 / +5.1
     - about 1.06% / 1.53%

Two 2 um straps 0.5 um apart break the M8 spacing rule, so at half the pitch
the straps are 1.5 um, 1.0 um apart, which routes clean.

Decision
--------

We took M8 at 1.5 um every 5 um and moved the core clock's insertion target
from 300 to 340 ps at SS. The skew target stays at 30 ps.

* The insertion moves by up to 30 ps between placements that differ only
  slightly. Over the layouts above it ran from 289 to 318 ps with the same
  grid, because the tree builder adds a level where the clusters fall
  differently (9 levels on ``e2c1e7b``, 12 on the held-tree layout). A
  target of 300 ps therefore passed or failed by chance, whatever the grid.
* Port budgets count from the tree's mean arrival, so a later tree does not
  move the port timing. On paths inside the block the common part of the
  tree cancels, and 5% derate on a further 20 to 30 ps is 1 to 1.5 ps. Setup
  came out 5.7 ps lower than on ``e2c1e7b``, still met.
* The drop estimate of VSS moves from 0.07 to about 0.47 points under the
  limit. The figure that counts is the own check with the power table of the
  whole sign-off run on this layout (``runs/signoff.rst``).

The chip-level clock tree has to balance about 310 ps of insertion at SS for
this block instead of 289 ps. The integration notes give the figure.
