Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each row is a failing case they
worked through, the fix taken into the specification, and the test or run
that covers it. Test names are bench runs (``test=NAME``) of the top-level
testbench unless another bench or script is named.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The solver needs ``conj(u_mk) u_mj`` with both entries in one RAM
       with one read port, so one multiply-accumulate per cycle cannot be
       met and a cycle-exact model written that way could never match.
     - serious
     - A 48-entry column register holds ``u_mk`` for ``m < k``, loaded
       while ``d_k`` is summed. The solver issues at most one read per
       cycle, and the schedule is fixed in the specification.
     - ``test=workload`` (SOLVE_CYCLES against the model), the lane's
       assertion of one read per cycle
   * - 2
     - Flat synthesis merges the lanes' equal broadcast copies, so the lane
       count and the floorplan shift and one copy drives every lane's
       reads across the die.
     - serious
     - Register keep policy in synthesis; the flop count of every lane is
       checked after each synthesis.
     - ``scripts/check_size.py`` after every synthesis
   * - 3
     - At 30% less cell area than estimated, the 66% outline is too short
       for two snapshot tiers (168.48 um of RAM plus halos).
     - serious
     - The floorplan script checks the outline height against two tiers at
       every synthesis and stops if it fails. The outline is never enlarged
       to suit the floorplan.
     - floorplan script check, first synthesis run record
   * - 4
     - A core reset 0.3 ns after the acknowledge rises gives a pulse shorter
       than a configuration cycle, so a read returns cleared data, a write
       runs twice or the port hangs.
     - serious
     - Held request fields and read data have no reset, the core gives no
       acknowledge in reset, an unacknowledged request is performed once
       after the reset, and the configuration side takes the core's reset
       state from its port.
     - ``test=reg_reset``
   * - 5
     - A sample reset alone leaves the FIFO pointers out of step, so every
       later snapshot opens with stale samples.
     - serious
     - Each capture starts from the synchronized write pointer, and a reset
       of either domain clears both pointers, ends the capture and sets a
       status bit.
     - ``test=capture_reset``
   * - 6
     - SOLVE after a pivot error factors a mix of old and new entries, PUSH
       after a core reset sends unwritten coefficients, and ACCUMULATE after
       LENGTH changed reads samples never captured.
     - serious
     - Valid flags for snapshot, matrix and coefficients; a command without
       a valid input is refused with a sticky bit; accumulate uses the
       captured length.
     - ``test=pivot``, ``test=refuse``
   * - 7
     - A pivot that is a power of four gives a divisor of 2^23 and a
       reciprocal of 2^24, which does not fit 24 bits; rounding would wrap
       it to zero.
     - serious
     - The quotient format is fixed in the specification, the load cycle
       detects 2^23 and saturates, and the rounded revision rounds in
       divide mode only with a saturating increment.
     - root unit testbench, corner operands 2^23 and 2^24 - 1
   * - 8
     - The slack reserved for the rounding change was put on the final
       cycle's short output path, while rounding adds a new path through a
       guard compare and an increment.
     - moderate
     - The rounding patch is synthesized and timed on the placed base
       database at the first placement, and its registers are kept
       together.
     - ECO trial run record
   * - 9
     - Port delays and uncertainty were rounded to the unsafe side (0.9 ns
       against 45% of 2.0345 ns, 285 ps against 40% of 714.29 ps).
     - moderate
     - The stricter figure binds: 0.916 ns, 0.286 ns and 21.43 ps.
     - sign-off's ``sdc`` check
   * - 10
     - 32 chains of at most 1,000 flops cannot hold six lanes.
     - moderate
     - The chain count follows each domain's flop count.
     - scan target script
   * - 11
     - IR drop proved for one position on the bump grid does not hold for
       copies at other offsets.
     - moderate
     - M9 strap pitch that divides 50 um, one stated offset for every copy,
       and that offset's bumps as sign-off's sources.
     - sign-off's ``ir`` check
   * - 12
     - Applying the 300 ps shift uncertainty to hold would need about
       200,000 hold buffers.
     - moderate
     - 300 ps for setup and 8 ps for hold in shift mode.
     - sign-off's ``sdc`` check
   * - 13
     - ``coef_ready`` held low stalls a push for good, so every later
       command is refused until a core reset.
     - moderate
     - ABORT ends any phase, a stalled push included.
     - ``test=abort``

Second review
-------------

A second reading of the plan against the requirements gave three more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With ``coef_ready`` registered before use and registered outputs,
       the output registers can only act on the previous cycle's ready, so
       a coefficient is lost when ready falls or accepted twice when it
       rises.
     - serious
     - ``coef_ready`` selects the output registers' next state directly
       (one multiplexer level, timed within the port budget), with a
       three-entry buffer behind them.
     - ``test=coef_port``
   * - 15
     - A sample reset during a second capture leaves the flag of the first
       snapshot set, so ACCUMULATE runs over a mix of old and new samples.
     - serious
     - A phase clears the valid flag of the item that it overwrites when it
       starts, and only its successful end sets it.
     - ``test=capture_reset``
   * - 16
     - ABORT of a push stalled by ``coef_ready`` withdraws ``coef_valid``
       before the transfer, against the valid/ready rule, so an actuator
       that reserved a slot writes a stale entry.
     - moderate
     - ABORT stops further entries, the presented entry stays until it is
       accepted (STATUS.PUSH_HELD), other phases may run, and PUSH is
       refused meanwhile.
     - ``test=abort``

Four-lane derivative
--------------------

The plan of the four-lane derivative (``dpd_adapt_x4``) against the block's
bounds gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The reset testbench holds the two-lane ID (0xD9DA_0002) as a
       constant, so at four lanes it fails on a correct design, and a
       bench that read the lane count from the ID itself would check
       nothing.
     - moderate
     - The expected lane count comes from the flow (``+lanes=N``, set from
       the flow's lane count). A run without it fails.
     - ``make check-reset`` at both lane counts, and once with a wrong
       lane count, where it must fail
   * - 18
     - The core domain holds about 31,000 flops at four lanes, and its 28
       chains cannot keep the bound of 1,000 flops each.
     - moderate
     - A bound for each domain: 1,120 flops in a core chain, 1,000 in a
       sample or configuration chain. Shift time grows by about 12%.
     - ``make check-scan`` and the floorplan check's chain length, both
       with the bound of each domain
   * - 19
     - Six lanes meet the throughput goal too (204 cycles per sample,
       1,224 lane cycles), so a six-lane build could pass for the
       derivative.
     - minor
     - The derivative's limits hold the lane count at exactly four.
     - sign-off's goal ``bench_lanes`` (a six-lane bench run fails it)
   * - 20
     - The lane count record gives about 104,700 placed instances at four
       lanes. The tree, hold buffers and spares come on top, and nothing
       bounds the routed count below the cell ceiling of 160,000.
     - moderate
     - A routed budget of 118,000 instances, spares, clock buffers and
       hold buffers included, with at most 6,000 hold buffers of which at
       most 2,000 on scan links.
     - the derivative's cell check and hold table on the final layout

