Cycle-exact compare of the root unit
====================================

The root and reciprocal unit of the solver computes one result bit per cycle
and has its result registered 26 cycles after its start cycle. The base
revision truncates the reciprocal, and the rounded revision rounds it to
nearest in the final cycle and reads REVISION = 1 in the ID register. Their
function differs in nothing else. We compared every operation of the unit
with the expectations of its own revision, cycle by cycle, on the RTL and on
each revision's routed netlist:

* base: ``rtl/`` and the hand-off netlist ``build/handoff/dpd_adapt.v``
* rounded: the patched copy in ``build/eco/rtl/`` and the ECO's netlist
  ``build/eco/dpd_adapt.v``

Method
------

``make compare REVISION=base`` and ``make compare REVISION=rounded`` each run
three parts, and every run prints an operation count and a mismatch count
that ``scripts/root_counts.py`` checks. A run fails on a nonzero exit, a
missing ``BENCH PASS`` line, a missing count line, zero operations or any
mismatch.

* The root unit testbench on the unit's RTL, with the revision's operation
  file (``root_ops.hex`` or ``root_ops_rounded.hex``) and rounding.
* The top testbench's runs that start the root unit, on the RTL. A monitor
  in the testbench follows each operation from its load cycle. The result
  must appear exactly in the start cycle + 26 and equal the bench's square
  root or reciprocal. The start cycle must follow the solve schedule, and
  after a solve that is compared with a case, the mode, start cycle, operand
  and result of every operation must equal the model's row in
  ``tests/cases/root_ops.txt``. The monitor is described in *Top-level
  testbench*, section How it works. It is compiled only with the macro
  ``ROOT_MONITOR``, so the sign-off bench behaves as before.
* The same runs on the routed netlist with the kit's cell models and without
  their specify blocks. The testbench holds ``scan_en`` low throughout.

The monitor reads registers only (the unit's ``iterate``, ``finish``,
``square_root``, ``bits_left`` and ``result``, the solver's ``root_operand``,
SOLVE_CYCLES, ``solver_start`` and the synchronized core reset), because the
routed netlist has no ``start`` or ``done`` net of the unit. On the netlist
they come from a copy that ``scripts/root_probes.py`` writes with one more
output port, ``root_probes``, driven from the flops' QN nets. Nothing else in
the copy changes, which we checked once by a diff against the hand-off
netlist. A first gate-level pivot run that read the registers by
hierarchical names took 9 min 27 s, against about 50 s without the monitor,
hence the port.

For the rounded revision the target first applies the patch to a fresh copy
of ``rtl/`` and compares it with ``build/eco/rtl/``. Both netlists are read
as they stand, and the target stops if a netlist is older than its layout
database.

Results
-------

Both revisions passed with zero mismatches at both levels. The counts come
from the last ``make compare`` of each revision on a build of the final
layouts, and they were the same in three earlier runs of each, made while
the monitor was still being written. Both targets passed again, with the
same counts and control mismatches, in the clean checkout of the whole
sign-off (commit ``c8b7abb``, ``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Operations
     - Compared with the model
     - Base, RTL
     - Base, netlist
     - Rounded, RTL
     - Rounded, netlist
   * - root unit testbench
     - 7,682
     - 1,656 from the operation file
     - 0 (13 s)
     - not possible
     - 0 (12 s)
     - not possible
   * - ``test=workload``
     - 96
     - 96
     - 0 (2 s)
     - 0 (50 s)
     - 0 (0 s)
     - 0 (39 s)
   * - ``test=chain``
     - 96
     - 96
     - 0 (0 s)
     - 0 (15 s)
     - 0 (0 s)
     - 0 (13 s)
   * - ``test=pivot``
     - 206
     - 14
     - 0 (1 s)
     - 0 (51 s)
     - 0 (1 s)
     - 0 (44 s)
   * - ``test=refuse``
     - 96
     - 96
     - 0 (1 s)
     - 0 (31 s)
     - 0 (0 s)
     - 0 (18 s)
   * - ``test=abort``
     - 218
     - 96
     - 0 (1 s)
     - 0 (47 s)
     - 0 (1 s)
     - 0 (31 s)
   * - ``test=resets``
     - 192
     - 192
     - 0 (1 s)
     - 0 (34 s)
     - 0 (1 s)
     - 0 (23 s)
   * - ``test=coef_port``
     - 96
     - 96
     - 0 (1 s)
     - 0 (17 s)
     - 0 (0 s)
     - 0 (18 s)

The cells give the mismatches and the time of each run. Operation counts
were the same on both revisions and at both levels. No operation was cut
short by a reset in any run. In ``test=pivot`` the model's list covers the
14 operations of the pivot case. The 96 operations of the recovery solve and
the 96 of case divisor, which has no rows in the list, are checked against
the bench's arithmetic and the schedule only. ``test=abort`` has 122
operations outside compared solves in the same way.

The whole target took 5 min 26 s for the base and 4 min 19 s for the rounded
revision, with four simulator threads, while two whole sign-off runs and DRC
runs shared the machine.

Controls
--------

Each revision was also run against the other revision's expectations. The
unit testbench takes ``+rounded`` of the other revision, and the top run
takes ``+expect_revision``, which loads the other expectation files and
rounding. Every control must fail with mismatches, and each did:

.. list-table::
   :header-rows: 1

   * - Control
     - Base design, rounded expectations
     - Rounded design, base expectations
   * - root unit testbench, RTL
     - 1,904 of 7,682 operations
     - 1,904 of 7,682 operations
   * - ``test=pivot``, RTL
     - 53 of 206 operations
     - 53 of 206 operations
   * - ``test=pivot``, netlist
     - 53 of 206 operations (44 s)
     - 53 of 206 operations (36 s)

The pivot run sees the change through the monitor alone, since cases pivot
and divisor have the same expected words in both revisions, and every error
of these runs came from the monitor. With the other expectations,
``test=workload`` on the RTL failed on each revision with 20 of 96
operations and on COEF_I0, the one expected word of workload_b that the
revisions do not share (run by hand, not in the target).

Two faults planted in a copy of the base RTL were run once by hand in
``test=pivot``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - reciprocal started one cycle late (``ROOT_RECIPROCAL_START`` 25)
     - 109 of 206 operations, first message "started in solve cycle 48, the
       schedule gives 47" (the solver's own assertion fired too)
   * - result registered one cycle late
     - 206 of 206 operations, "result xxxxxx in cycle start + 26"

``scripts/root_counts.py`` failed on a log without count lines, on a run
with zero operations, on a missing log and on a passing run given as a
control. ``scripts/root_probes.py`` failed on a netlist in which the
``finish`` register was renamed.

Limits
------

* The root unit cannot be run alone at gate level, since the netlist is
  flat. The top runs on the netlists and the equivalence proofs stand in
  (``make equiv`` for the base and ``make equiv-eco`` for the rounded
  revision). Neither proof was run for this compare, and we only read their
  logs in the build folder. Both jobs of ``make equiv-eco`` report EQUIVALENT
  and were run after the ECO's netlist was written. The base's layout proof
  was made from the layout before the ``scan_en`` buffers were renamed, so it
  does not cover the hand-off netlist compared here, and ``make equiv`` has
  to be run again.
* The hand-off netlist in the build folder was older than the final layout
  when we started (it still had the old ``scan_en`` names). We wrote it again
  with ``make build/handoff/dpd_adapt.v``, which took 11 s.
* Five runs of the sign-off bench start no root operation and are not part
  of the compare: ``reg_reset``, ``capture_reset``, ``registers``,
  ``snapshot`` and ``overflow``. The monitor counted 0 operations in each on
  the RTL of both revisions, in runs by hand.
* Each run used one seed (1, and 7 for ``test=resets``). The netlist runs
  have no delays beyond 10 ps on the flop outputs, so they check function
  and cycle timing, not path delays.
* The bench's square root and reciprocal are its own arithmetic, the same as
  in the unit testbench. They are checked against the model only through the
  unit testbench's operation file and the model rows of the case solves.
* The mode of an operation is taken from the unit's ``square_root`` flop. A
  wrong mode would still be caught by the schedule check (square roots at
  even places of a solve) and by the model rows.
* The monitor is not part of the sign-off bench, whose rules forbid a bench
  that reaches inside ``dut`` and whose gate-level runs would not find the
  RTL names. Sign-off's bench, coverage and mutant figures therefore do not
  include it.
* Built with Verilator on the base RTL, the testbench passed all twelve runs
  with the sign-off bench's plusargs, once with the monitor compiled in (an
  earlier form, in which it was always on) and once without it, as sign-off
  builds it (about 19 s for the twelve). The testbench without the monitor
  also compiled and passed ``test=registers`` on the hand-off netlist in the
  simulator. The sign-off bench itself was not run.
