Frozen exception of the rounded revision
========================================

The rounding ECO sweeps one cell of the base, the inverter that drove the
data pin of ``u_control.access_rdata[8]``, because the added logic reads the
bit ahead of it. Sign-off's [frozen] check must list that cell under
``frozen.except``, and the ECO configuration named it by hand
(``_119676_``). That name is the one synthesis gave the inverter, so a
rebuilt base, above all one that is synthesized again, would have failed the
check until someone edited the configuration.

Change
------

``flow/eco.tcl`` already finds the inverter by its connectivity (the driver
of the flop's data pin, which must be an inverter with no other load). It
now keeps that name, stops if the sweep left the cell in place, and writes
``build/eco/frozen.toml`` with a [frozen] table that holds only
``except``. ``signoff/dpd_adapt_eco.toml`` includes that file next to the
locked limits and no longer sets ``except`` itself. Sign-off refuses an
included file that sets a key a second time, so the generated file cannot
change ``start``, ``keep`` or ``layers``.

We did not rename the inverter in a base stage instead. A rename changes the
base, so it could not be proved on release 1.0's layout without running the
base flow again, and another stage script would have to find the same cell
by the same connectivity that the ECO already uses.

Runs
----

On a copy of release 1.0's build, with ``THREADS=4``::

   make eco THREADS=4
   signoff run signoff/dpd_adapt_eco.toml -D build=$PWD/build --only frozen -j 4 --out ...

``make eco`` gave the same result as release 1.0. ``eco.rpt``,
``instances.rpt``, ``registers.txt``, ``slack.rpt``, the ECO's DEF and its
netlist are byte for byte equal to the release's, and the patched netlist of
synthesis is equal too. The generated file reads::

   [frozen]
   except = ["_119676_"]

.. list-table::
   :header-rows: 1

   * - Run
     - frozen
     - Figures
   * - release 1.0, ``except`` written by hand
     - 9 of 9 passed
     - 132 added, 1 removed, 0 resized, 0 moved, 258 nets rerouted
   * - this change
     - 9 of 9 passed, 234 s
     - 132 added, 1 removed, 0 resized, 0 moved, 258 nets rerouted

A second run with ``--only lock,frozen,goals`` passed lock and frozen
(248 s) and gave ``eco_cells=132``. Its goals check ended in error on the
two goals whose figures come from the bench and the placement check, which
that selection does not run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 248 s
   ERROR goals        1 of 3 items passed, 0 s
           error lane_cycles_per_sample: this run measured no figure bench_cycles_per_sample; ...
           error die_area_um2: this run measured no figure die_area_um2; ...

Bad input
---------

With the generated name changed to ``_119677_`` the check failed, and the
file was then restored (``cmp`` equal)::

   FAIL  frozen       7 of 9 items passed, 217 s
           fail placement: 1 changes: _119676_ (removed)
           fail listed: 1 frozen.except names that match no change: _119677_

Without the file, sign-off stops before any check (exit 2)::

   SIGNOFF ERROR: .../build/eco/frozen.toml: [Errno 2] No such file or directory: ...

Not run
-------

* The base flow was not run again, so the change has been seen only on
  release 1.0's layout, where the inverter keeps its old name.
* The two stops in ``flow/eco.tcl`` (a cell left in place by the sweep, and
  a name that cannot be written into the configuration) were not provoked in
  a layout run. The pattern for names was tried alone in tclsh.
* A sign-off run without ``make eco`` before it now fails at the start, as
  does every run on a build folder that has no ECO.
