Interface of the DPD adaptation engine
======================================

The engine ``dpd_adapt`` is one flat block with three clocks. Software
configures it and issues commands over the register port on the south edge.
Samples arrive on the west edge, and coefficients leave on the east edge.
All figures below are for the default of two correlation lanes
(``LANES = 2``).

Ports
-----

Every input is registered by the clock named in the table before it is used,
and every output comes straight from a flip-flop, with one exception:
``coef_ready`` also selects the next state of the coefficient output
registers (see `Coefficient port`_).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - --
     - north
     - core clock, 1.4 GHz (714 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``clk_sample``
     - in
     - 1
     - --
     - west
     - sample clock, 491.52 MHz
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - west
     - sample domain reset, active low
   * - ``cap_valid``
     - in
     - 1
     - ``clk_sample``
     - west
     - a beat of four sample pairs is on ``cap_data``
   * - ``cap_data``
     - in
     - 256
     - ``clk_sample``
     - west
     - four sample pairs, oldest in bits 63:0
   * - ``clk_cfg``
     - in
     - 1
     - --
     - south
     - configuration clock, 250 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - configuration domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_cfg``
     - south
     - register request level
   * - ``reg_write``
     - in
     - 1
     - ``clk_cfg``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_cfg``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_cfg``
     - south
     - register acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``coef_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a coefficient is presented
   * - ``coef_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the actuator takes the presented coefficient
   * - ``coef_index``
     - out
     - 6
     - ``clk_core``
     - east
     - coefficient index, 0 to 47
   * - ``coef_i``
     - out
     - 22
     - ``clk_core``
     - east
     - real part, signed, 18 fraction bits
   * - ``coef_q``
     - out
     - 22
     - ``clk_core``
     - east
     - imaginary part, signed, 18 fraction bits
   * - ``scan_en``
     - in
     - 1
     - all
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - all
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - all
     - north
     - scan chain outputs, tied low in the RTL and connected when the chains
       are stitched

``scan_en`` must be low in functional operation.

Capture stream
--------------

A beat is transferred in every ``clk_sample`` cycle in which ``cap_valid`` is
high. There is no back-pressure. A beat holds four sample pairs, pair ``j`` in
``cap_data[64*j+63 : 64*j]``, and pair 0 is the oldest. Each pair holds four
signed 16-bit values:

.. list-table::
   :header-rows: 1

   * - Bits of the pair
     - Value
   * - 15:0
     - transmit sample, real part (``x.re``)
   * - 31:16
     - transmit sample, imaginary part (``x.im``)
   * - 47:32
     - observation sample, real part (``y.re``)
   * - 63:48
     - observation sample, imaginary part (``y.im``)

Beats are stored only while a capture runs and the writer is armed (see the
specification), and beats before that are dropped. A capture stores the first
``N`` samples that arrive after the writer is armed, where ``N`` is taken from
LENGTH when CAPTURE is accepted. The writer is armed at most 8 core cycles
plus 3 sample cycles after the core accepts CAPTURE, which is before a read
of STATUS can show the capture phase. A source that must know which samples
were taken keeps ``cap_valid`` low until STATUS shows the capture phase and
then starts its stream.

Register port
-------------

The register port is a four-phase level handshake on ``clk_cfg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, only while ``reg_ack`` is low.
2. It holds all four stable until ``reg_ack`` is high.
3. The engine raises ``reg_ack`` when the access is complete. After a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises until
   ``reg_ack`` falls.
4. The requester lowers ``reg_req``. The engine then lowers ``reg_ack``. A new
   request may start once ``reg_ack`` is low.

An access takes about six configuration cycles from ``reg_req`` to
``reg_ack``, since the request and the acknowledge each cross a two-flop
synchronizer. A write has taken effect in the core domain when ``reg_ack``
rises. The engine does not raise ``reg_ack`` while either domain's internal
reset is held, which begins two to three configuration cycles after
``rst_cfg_n`` or ``rst_core_n`` falls.

Registers
---------

Addresses are word addresses. A read of an address not listed returns 0, and
a write to it is ignored. A write to a read-only register is ignored.
Configuration registers may be written at any time. Each phase samples the
registers that it uses when it starts, so a write during a phase takes effect
at the next phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xD9DA0000 + 256 * REVISION + LANES (0xD9DA0002 for the base
       revision at two lanes)
     - 31:16 block code 0xD9DA; 15:8 REVISION (0: truncated reciprocal,
       1: rounded reciprocal); 7:0 LANES
   * - 0x0001
     - CONTROL
     - WO
     - --
     - 2:0 CMD; 8 CHAIN. Reads 0.
   * - 0x0002
     - STATUS
     - RO
     - 0
     - 2:0 PHASE (0 idle, 1 capture, 2 accumulate, 3 solve, 4 push);
       4 SNAPSHOT_VALID; 5 MATRIX_VALID; 6 COEF_VALID; 7 PUSH_HELD;
       8 CHAINING
   * - 0x0003
     - ERROR
     - RW1C
     - 0x20 (0x30 where the sample reset ends after the core's)
     - 0 REFUSED; 1 PIVOT; 2 OVERFLOW; 3 SATURATED; 4 SAMPLE_RESET;
       5 CORE_RESET; 6 ABORTED. A write of 1 clears a bit. SAMPLE_RESET
       is set in every cycle in which the core sees ``rst_sample_n`` low,
       and OVERFLOW once when the overflow level rises. A bit set in the
       cycle of a clearing write stays set.
   * - 0x0004
     - PIVOT_COLUMN
     - RO
     - 0
     - 5:0 the column at which the last PIVOT error stopped the solver
   * - 0x0005
     - LENGTH
     - RW
     - 63
     - 5:0 snapshot length in blocks of 64 samples, less one
       (N = 64 * (LENGTH + 1))
   * - 0x0006
     - CAPTURED_LENGTH
     - RO
     - 0
     - 12:0 the length N of the held snapshot, 0 while none is valid
   * - 0x0007
     - OBS_GAIN
     - RW
     - 0x8000
     - 15:0 observation gain, unsigned, 15 fraction bits
   * - 0x0008 + k, k = 0..7
     - THRESHOLD\ *k*
     - RW
     - 8192 * (k + 1)
     - 16:0 segment threshold beta_k, unsigned, in magnitude units
   * - 0x0010
     - DIAG_LOAD
     - RW
     - 0
     - 31:0 diagonal load; DIAG_LOAD * 2^16 is added to every pivot
   * - 0x0011
     - ACCUM_CYCLES
     - RO
     - 0
     - 31:0 core cycles of the last accumulate phase
   * - 0x0012
     - SOLVE_CYCLES
     - RO
     - 0
     - 31:0 core cycles of the last solve phase
   * - 0x0100 + k, k = 0..47
     - COEF_I\ *k*
     - RO
     - --
     - 21:0 real part of coefficient k, sign-extended to 32 bits
   * - 0x0140 + k, k = 0..47
     - COEF_Q\ *k*
     - RO
     - --
     - 21:0 imaginary part of coefficient k, sign-extended to 32 bits
   * - 0x2000 + 2s, s = 0..4095
     - SNAP_X\ *s*
     - RO
     - --
     - 15:0 transmit sample s, real part; 31:16 imaginary part
   * - 0x2001 + 2s, s = 0..4095
     - SNAP_Y\ *s*
     - RO
     - --
     - 15:0 observation sample s, real part; 31:16 imaginary part

ACCUM_CYCLES and SOLVE_CYCLES count the core cycles in which STATUS.PHASE
shows that phase, and are cleared when the phase starts. Their values follow
from N and LANES as the specification gives them (Accumulation and
Schedule). A coefficient read returns the content of the coefficient RAM.
It is defined only while
COEF_VALID is 1 or a solve is running. During a solve it returns the old or
the new value of that coefficient; the order is free. A snapshot read
returns the content of the snapshot RAM, which is defined for samples below
CAPTURED_LENGTH while SNAPSHOT_VALID is 1. It is served in a cycle in which
neither the capture nor the feature generator uses the RAM, and during a
capture it returns the old or the new sample.

Commands
--------

A write to CONTROL issues the command in CMD:

.. list-table::
   :header-rows: 1

   * - CMD
     - Command
     - Accepted when
     - Effect
   * - 0
     - none
     - always
     - nothing
   * - 1
     - CAPTURE
     - no phase runs
     - clears SNAPSHOT_VALID and CAPTURED_LENGTH, starts a capture of N
       samples
   * - 2
     - ACCUMULATE
     - no phase runs and SNAPSHOT_VALID
     - clears MATRIX_VALID, accumulates the correlation matrix over the held
       snapshot of CAPTURED_LENGTH samples
   * - 3
     - SOLVE
     - no phase runs and MATRIX_VALID
     - clears MATRIX_VALID and COEF_VALID, factors the matrix and writes the
       coefficients
   * - 4
     - PUSH
     - no phase runs, COEF_VALID and not PUSH_HELD
     - sends coefficients 0 to 47 on the east edge
   * - 7
     - ABORT
     - always
     - ends the running phase and any chain, and sets ERROR.ABORTED if a
       phase ran
   * - 5, 6
     - --
     - never
     - refused

A command that is not accepted is refused: it has no effect except that
ERROR.REFUSED is set. A phase sets its valid flag only when it completes:
SNAPSHOT_VALID and CAPTURED_LENGTH at the end of a capture, MATRIX_VALID at
the end of an accumulate phase, and COEF_VALID at the end of a solve without a
pivot error. A push leaves COEF_VALID set.

With CHAIN set, each phase that completes starts the next one (capture,
accumulate, solve, push) as if its command had been written, and STATUS
shows CHAINING until the chain ends. A chain ends after its push, at ABORT, at
a pivot error, when a sample reset ends its capture, or when the next command
would be refused, which then sets ERROR.REFUSED.

A solve that meets a pivot that is not positive stops, sets ERROR.PIVOT and
PIVOT_COLUMN, and leaves MATRIX_VALID and COEF_VALID clear, because the matrix
is partly factored. Software recovers with a larger DIAG_LOAD, ACCUMULATE over
the held snapshot, and SOLVE.

ABORT ends a capture, accumulate or solve phase at once. The item that the
phase was writing stays invalid. ABORT during a push stops it from presenting
further coefficients, but a coefficient already presented on the east edge
stays presented, with ``coef_valid`` high and the same payload, until the
actuator takes it. STATUS.PUSH_HELD is 1 while this is so. Other commands may
run meanwhile, and PUSH is refused until PUSH_HELD is 0. ABORT while no phase
runs changes nothing.

Coefficient port
----------------

A push presents coefficients in index order, 0 to 47, on a valid/ready
handshake. A coefficient is transferred in a ``clk_core`` cycle in which
``coef_valid`` and ``coef_ready`` are both high. Once ``coef_valid`` is high
it stays high, with ``coef_index``, ``coef_i`` and ``coef_q`` unchanged,
until the transfer. ``coef_ready`` may be high or low in any cycle, and may
change without waiting for ``coef_valid``. The push phase ends in the cycle
after the transfer of coefficient 47, and then ``coef_valid`` is low.

The outputs are flip-flops, and ``coef_ready`` selects their next state
directly: the registers load the next coefficient, or fall to not valid, at
the end of a cycle in which ``coef_valid`` and ``coef_ready`` are both high,
and hold otherwise. This is the one input that is not registered before it
is used. Its path is one multiplexer to the output and skid registers, timed
within the port budget. A three-entry buffer behind the outputs keeps the RAM
read out of this path. With ``coef_ready`` held high the push takes 48
consecutive transfers.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. A clock may be stopped, and
started again without a reset, while its domain has no transfer under way:
``clk_cfg`` with no register access, ``clk_sample`` with no capture running,
and ``clk_core`` with no phase running and no register access.

Each of ``rst_core_n``, ``rst_sample_n`` and ``rst_cfg_n`` may be asserted at
any time, asynchronously, and alone or together. Each must be held low for
at least 64 ns with all three clocks running, which covers the two-stage
synchronizers in every domain that it reaches and the register handshake.
Each domain's logic is held in reset from two to three of its own clock
cycles after its reset port falls until two to three cycles after it rises.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every core register returns to its reset value: no phase runs, every
       valid flag is cleared, ERROR is 0x20 (CORE_RESET), configuration
       registers take their reset values. ``coef_valid`` falls. The capture
       writer is disarmed and both FIFO pointers are cleared. RAM contents are
       kept but are not valid. A register request that the configuration
       side has not seen acknowledged is performed once after the reset.
   * - ``rst_sample_n``
     - The capture input registers, the FIFO write pointer and the writer are
       cleared. The core domain clears its FIFO read pointer, sets
       ERROR.SAMPLE_RESET and, if a capture runs, ends it with
       SNAPSHOT_VALID clear. A CAPTURE accepted while the core still sees
       this reset ends at once in the same way. A snapshot that is already
       valid stays valid, and no other phase is affected.
   * - ``rst_cfg_n``
     - The configuration side drops any request that it has made and lowers
       ``reg_ack``. The core side completes an access that it has already
       started and discards its acknowledge. A write whose request was up
       when ``rst_cfg_n`` fell may or may not have been performed, and
       software repeats it. A request that stays up through the reset is
       taken as a new request when the reset ends and answered once, so a
       write may then be performed twice. Nothing else is affected.

After a core reset alone, a register request on the configuration side that
was in progress gets exactly one acknowledge: either the access completed
before the reset, and its effect on core registers was then cleared, or it is
performed after the reset. A read returns data from one of those two
accesses.

A transfer in the first cycle after a reset ends is treated as follows. A
beat on ``cap_valid`` is dropped while the sample logic is still in reset,
and in any case no capture is armed then. A register request raised in the
first ``clk_cfg`` cycle after ``rst_cfg_n`` rises is held off until the
internal reset ends and is then performed. ``coef_valid`` is low after a
core reset, so the east edge transfers nothing.
