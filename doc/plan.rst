DPD adaptation engine: specification
====================================

The engine fits decomposed vector-rotation predistortion coefficients for one
transmit chain by least squares. Software arms a capture over the register
port. The engine stores a snapshot of time-aligned transmit and observation
samples, forms 48 complex features and one target for every sample,
accumulates the augmented correlation matrix, factors it in place by
Cholesky and pushes 48 complex coefficients to the actuator on the east edge.
It is one flat block, top module ``dpd_adapt``, and eight copies of its
database are placed on the transceiver. The ports, registers and commands are
given in the interface description. The Python reference model in
``model/`` follows this document bit for bit, and cycle for cycle in the
solver.

Sizes
-----

The parameter ``LANES`` sets the number of correlation lanes. It may be 2, 3,
4 or 6 (the divisors of 24 in the accepted range), and each lane owns
``E = 1224 / LANES`` entries of the matrix. The default is ``LANES = 2``,
the lane count whose placed instance count comes nearest 80,000 (78,201
placed instances, against 104,722 at four lanes, ``runs/lanes.rst``).

The top's ``LANES`` default is the define ``DPD_LANES``, two unless a design
description sets it. The four-lane derivative (``dpd_adapt_x4``) is the same
RTL with ``DPD_LANES`` at 4, on an outline of its own, for a transceiver that
must retrain its predistortion twice as fast.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block, two lanes
     - Derivative, four lanes
   * - snapshot
     - 64 to 4,096 samples, 8 RAMs of 256 x 128
     - the same
   * - accumulators
     - 1,224 complex entries, E = 612 per lane in 5 banks, 10 RAMs of
       128 x 64 per lane, 20 in all
     - E = 306 per lane in 3 banks, 6 RAMs per lane, 24 in all
   * - coefficients
     - 48, in 2 RAMs of 32 x 46
     - the same
   * - RAM macros
     - 30
     - 34
   * - accumulate throughput
     - one sample every E = 612 core cycles (1.79 ms at 4,096 samples)
     - one sample every 306 core cycles (0.90 ms at 4,096 samples)
   * - solve
     - 28,844 core cycles when no pivot error stops it
     - the same

The RAM count follows the lane count: 24 accumulator RAMs at three, four or
six lanes (34 macros in all), and 20 at two lanes, where 612 entries need five
banks.

Phases
------

A job runs in four phases, capture, accumulate, solve and push, and at most
one phase runs at a time. Each starts with its command on the register port,
or at the end of the phase before it when the command had CHAIN set. The
interface description gives when a command is accepted and what sets and
clears the three valid flags. The rule is that a phase clears the flag of the
item that it overwrites when it starts, and only its successful end sets the
flag of the item that it produces.

Capture
-------

Sample domain
~~~~~~~~~~~~~

``cap_valid`` and ``cap_data`` are registered at the port. While the writer
is armed, each registered beat is written into an 8-entry, 256-bit FIFO, and
the write pointer advances. The pointers are 4 bits, binary inside their
domain and Gray-coded where they cross. When a beat arrives while the FIFO
is full, the beat is dropped and the sample side raises its overflow level,
which stays up until the writer is next armed. The core domain sees the
level through a synchronizer and sets ERROR.OVERFLOW. At the rates of the
two clocks this cannot happen, since the core drains one 128-bit word in
every core cycle, 1.42 times the fill rate. A capture that overflows still
completes, with the dropped beats missing from the snapshot, so software
discards a snapshot when OVERFLOW is set.

The arm level comes from the core domain through a two-flop synchronizer.
The write pointer is cleared by the sample domain's reset and by the core
domain's reset status, which the sample domain takes from ``rst_core_n``
through its own synchronizer.

Core domain
~~~~~~~~~~~

When CAPTURE is accepted, the core side sets its read pointer to the
synchronized write pointer (the writer is idle then, so the pointer is
stable), clears its sample count and raises the arm level. Each FIFO entry is
read as two 128-bit words, the lower half first, and each word is written to
the snapshot RAMs in one cycle. Sample ``s`` of the snapshot is held in RAM
``s[11:9]``, word ``s[8:1]``, half ``s[0]`` (bits 63:0 for an even sample).
When ``N`` samples are written, the arm level falls, CAPTURED_LENGTH is set
to ``N`` and SNAPSHOT_VALID is set. Beats that the writer stores after the
last one taken are discarded by the next capture, which starts from the
write pointer as it then stands.

A reset of the sample domain alone is seen in the core domain through a
synchronizer from ``rst_sample_n``. It clears the read pointer, lowers the
arm level, ends a capture in progress with SNAPSHOT_VALID clear, and sets
ERROR.SAMPLE_RESET.

Feature generator
-----------------

For each sample ``n`` of the snapshot the feature generator reads the pair
from the snapshot RAM and forms twelve complex tap-zero features ``F_j(n)``
and the target. All arithmetic is on integers, and ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity.

Observation gain
~~~~~~~~~~~~~~~~

With ``G`` = OBS_GAIN, the scaled observation sample is::

   a = (y.re * G) >>> 15        b = (y.im * G) >>> 15

Both lie in [-65535, 65534].

Magnitude and phasor
~~~~~~~~~~~~~~~~~~~~

The magnitude and unit phasor come from a CORDIC of 16 iterations, which
runs in vectoring mode on the sample and in rotation mode on a prescaled unit
vector at the same time, with the same directions::

   neg = (a < 0)
   X = 4 * (neg ? -a : a)       Y = 4 * (neg ? -b : b)
   U = 39797                    V = 0
   for i in 0 .. 15:
      if Y >= 0:
         X, Y, U, V = X + (Y >>> i), Y - (X >>> i), U - (V >>> i), V + (U >>> i)
      else:
         X, Y, U, V = X - (Y >>> i), Y + (X >>> i), U + (V >>> i), V - (U >>> i)
   mag = (X * 39797) >>> 18
   p   = (a == 0 and b == 0) ? (0, 0) : (neg ? (-U, -V) : (U, V))

39797 is round(2^16 / K), where K = 1.64676 is the CORDIC gain of 16
iterations. ``mag`` is below 2^17 and the phasor ``p`` has 16 fraction bits.
The right-hand sides of each assignment use the values from before it.

Features
~~~~~~~~

With thresholds ``beta_k`` = THRESHOLDk and ``mag(n)`` taken as 0 for
``n < 0``::

   seg_k  = max(mag(n) - beta_k, 0)                       k = 0 .. 7
   F_k    = ((seg_k * p.re) >>> 16, (seg_k * p.im) >>> 16)  k = 0 .. 7
   F_8    = (a, b)
   F_8+d  = ((mag(n-d) * p.re) >>> 16, (mag(n-d) * p.im) >>> 16)  d = 1, 2, 3

The feature vector of sample ``n`` is ``f_i(n) = F_j(n - m)`` for
``i = 12 m + j`` with tap ``m = 0 .. 3`` and ``j = 0 .. 11``, where
``F_j(n - m)`` is zero for ``n - m < 0``. The target is ``f_48(n) = x(n)``,
the transmit sample. Every value has 18-bit real and imaginary parts of
magnitude below 2^17. Because the features of tap ``m`` are those of tap zero
``m`` samples earlier, the feature generator computes twelve new values per
sample and keeps the last four sets.

Broadcast
~~~~~~~~~

For each sample the 49 values are broadcast in index order, one per cycle,
as an index and a 36-bit value (real part in bits 17:0). The broadcast is
registered at the feature generator and again at each lane's input. A sample
must be complete in under 204 cycles so that lanes never wait at six lanes.
Every lane writes the values into the free half of its double buffer, and all
lanes swap halves together at the start of each sample's accumulation.

Correlation lanes
-----------------

The lanes accumulate the upper triangle of the Hermitian augmented
correlation matrix::

   R_ij = sum over n of conj(f_i(n)) * f_j(n),     0 <= i <= 47,  i <= j <= 48

that is ``R.re += fi.re*fj.re + fi.im*fj.im`` and
``R.im += fi.re*fj.im - fi.im*fj.re``, in 48-bit two's complement, which
cannot overflow since 4,096 products stay below 2^47.

Entry map
~~~~~~~~~

Pair ``p`` (0 to 23) is rows ``p`` and ``47 - p``, which hold 51 entries
together. Lane ``k`` owns pairs ``k, k + LANES, k + 2*LANES`` and so on. It
numbers its entries ``e`` from 0 in this order: for each owned pair in
increasing order, row ``p`` with ``j = p .. 48``, then row ``47 - p`` with
``j = 47 - p .. 48``. Entry ``e`` is held in bank ``e / 128``, word
``e mod 128``, bits 47:0 of the bank's real RAM and of its imaginary RAM.
Row ``i`` therefore lies in lane ``min(i, 47 - i) mod LANES``.

Accumulation
~~~~~~~~~~~~

A lane visits its entries in order, one per cycle, so a sample takes ``E``
cycles. Each cycle it reads ``f_i`` and ``f_j`` from the current half of its
buffer, forms the product, reads the entry, adds and writes it back. For the
first sample of a job the write does not add the old content. An entry is
visited once per sample, so the read-modify-write pipeline needs no
forwarding. ACCUM_CYCLES is ``(N + 1) * E + 10``, which is 2,507,374 at
N = 4,096 and two lanes.

Each lane keeps its own double buffer (2 x 49 x 36 flip-flops, one clock gate
per entry). The copies are equal in every lane and are kept apart on purpose,
so that each lane's two 49:1 reads stay local and only the broadcast crosses
the die. Synthesis keeps them by a register keep policy, and the flop count of
each lane is checked after every synthesis.

Cholesky solver
---------------

The solver factors ``A = U^H U``, where ``A`` is the 48 x 48 part of the
matrix with the 49th column ``b``, and solves ``A w = b`` for the 48
coefficients. It works in place in the lanes' RAMs, through one read per
cycle (the gather) and one write per cycle. It has one complex
multiply-accumulate datapath and the root-and-reciprocal unit.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - matrix entry ``a_ij``
     - 48-bit signed integer, real and imaginary
   * - factor entry ``u_ij`` and forward result ``z_i = u_i,48``
     - 25-bit signed integer, sign-extended to 48 bits in the RAM
   * - accumulator
     - 58-bit signed, real and imaginary
   * - pivot ``d_k``
     - 58-bit signed
   * - root ``u_kk``
     - 24-bit unsigned, 1 to 2^24 - 1
   * - reciprocal ``q_k``
     - 24-bit unsigned, 2^23 to 2^24 - 1, the value of 2^(47 - s_k) / u_kk
   * - shift ``h_k = 24 - s_k``
     - 1 to 24
   * - coefficient ``w_k`` inside the solver
     - 25-bit signed, 18 fraction bits
   * - coefficient on the port and in the RAM
     - 22-bit signed, 18 fraction bits

``sat25`` and ``sat22`` clamp a value to the range of a 25-bit or 22-bit
signed integer, each part on its own. Every sat25 or sat22 that changes a
value during a solve sets ERROR.SATURATED. The pivot clamp and the
reciprocal's saturation set nothing.

Factorization
~~~~~~~~~~~~~

The solver holds a 48-entry column register ``C`` (25-bit complex), a
48-entry scratch register ``S`` (25-bit complex), and ``q_k`` and ``h_k`` for
every column. For each column ``k = 0 .. 47``:

1. **Load.** Read ``(m, k)`` for ``m = 0 .. k-1``, then ``(k, k)``. Each
   ``u_mk`` goes into ``C[m]``, and ``|u_mk|^2`` is summed. Then
   ``d_k = a_kk.re + DIAG_LOAD * 2^16 - sum``.
2. **Check.** If ``d_k <= 0``, the solve stops with a pivot error at column
   ``k``.
3. **Root.** ``u_kk = isqrt(min(d_k, 2^48 - 1))``. ``s_k`` is the number of
   leading zeros of ``u_kk`` as a 24-bit value, ``D = u_kk << s_k``, and
   ``q_k = recip(D)``. ``(u_kk, 0)`` is written to ``(k, k)``.
4. **Sum.** For ``j = k+1 .. 48``: read ``(m, j)`` for ``m = 0 .. k-1``,
   then ``(k, j)``. ``num = a_kj - sum over m of conj(C[m]) * u_mj``, and
   ``S[j] = sat25(num >>> h_k)``.
5. **Scale.** For ``j = k+1 .. 48``:
   ``u_kj = sat25((S[j] * q_k) >>> 23)``, part by part, written to ``(k, j)``.

Since ``u_kk = D * 2^-s_k`` and ``q_k`` is about ``2^47 / D``, step 5 gives
``num / u_kk`` within about two units. Column 48 is ``b``, so the forward
substitution ``U^H z = b`` comes with the factorization, as ``z_k = u_k,48``.

The coefficients are those of this arithmetic bit for bit, not the
least-squares solution to the precision of the 22-bit coefficient. The
factor entries have no fraction bits, so their precision falls with the
signal level and the snapshot length. On random observation samples at
OBS_GAIN 0x8000, with a target that is an exact combination of their
features, the reference model's coefficients leave a residual of
-34 to -45 dB of the target power at an observation rms of 2,000 and
-53 to -60 dB at 10,000, where float64 least squares reaches -82 dB (``make
fit-precision``, N = 512 and 4,096, four seeds each, recorded in
``runs/fit_precision.rst``). One of the eight snapshots at the small level
stops with a pivot error at DIAG_LOAD 0. A diagonal load that dominates the
small pivots brings the fit within 0.3 dB of least squares of the loaded
system.

Back substitution
~~~~~~~~~~~~~~~~~

During back substitution the column register holds ``w``. For
``k = 47`` down to 0: read ``(k, j)`` for ``j = k+1 .. 47``, then ``(k, 48)``.
``num = z_k * 2^18 - sum over j of u_kj * C[j]`` (no conjugate),
``w_k = sat25((sat25(num >>> h_k) * q_k) >>> 23)``, ``C[k] = w_k``, and
``sat22(w_k)`` is written to the coefficient RAM as coefficient ``k``.

Schedule
~~~~~~~~

The solve is a fixed sequence of steps. A step issues one read or write per
cycle and then waits a fixed drain, so that the cycle count depends only on
whether and where a pivot error stops it. Cycle 0 is the first cycle in which
STATUS.PHASE shows solve.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - start
     - 2
   * - column ``k``: load reads, drain, check
     - ``(k + 1) + 16 + 1``
   * - column ``k``: root
     - 54
   * - column ``k``: sum reads, drain
     - ``(48 - k)(k + 1) + 16``
   * - column ``k``: scale writes, drain
     - ``(48 - k) + 8``
   * - back substitution, row ``k``
     - ``(48 - k) + 16 + 8``
   * - end
     - 2

A column takes ``(48 - k)(k + 1) + 144`` cycles, and the whole solve
``2 + 26,512 + 2,328 + 2 = 28,844``. A pivot error at column ``k`` ends the
solve after the check cycle and the two end cycles. SOLVE_CYCLES counts the
cycles of the solve.

The root step of column ``k`` starts in cycle ``r_k``, which is the start
cycle of the column plus ``(k + 1) + 17``. The square root is started in
cycle ``r_k`` and its result is registered in cycle ``r_k + 26``. The
reciprocal is started in cycle ``r_k + 27`` and its result is registered in
cycle ``r_k + 53``. The model lists every operation with these cycles.

The drains bound the pipelines inside the solver. A read issued in cycle
``t`` has its data in the solver by cycle ``t + 8``, and a sum of products
has left the multiply-accumulate pipeline within 16 cycles of its last read.
Every write lands before any later read of that entry. At most one RAM is read
in any cycle, and none that a lane is reading.

Root-and-reciprocal unit
------------------------

``root_reciprocal`` applies the digit-by-digit extraction of *Optimized
Hardware Algorithm for Integer Cube Root Calculation and Its Efficient
Architecture* (section III, the generic algorithm) to the square root and to
division. Each cycle guesses one result bit, compares the trial factor with
the partial remainder, subtracts when the guess holds and shifts in the next
operand digits. It is in restoring radix-2 form with one result bit per cycle,
a 26-bit remainder ``R`` and a 24-bit partial result ``Q``.

Operation
~~~~~~~~~

The operation starts in the load cycle ``c``, in which ``start`` is high and
the mode and operand are presented. Bit cycles ``c + 1 .. c + 24`` each give
one result bit, from the most significant down. The final cycle ``c + 25``
forms the result, and the result register holds it from cycle ``c + 26``,
with ``done`` high in that cycle only. The result holds until the next start.

Square root, operand ``X`` of 48 bits::

   load:       R = 0, Q = 0
   bit i:      T = 4 R + X[2i+1 : 2i]
               if T >= 4 Q + 1: R = T - (4 Q + 1), Q = 2 Q + 1
               else:            R = T,              Q = 2 Q
   final:      result = Q

Reciprocal, operand ``D`` with ``2^23 <= D < 2^24``::

   load:       R = 2^23, Q = 0, full = (D == 2^23)
   bit i:      T = 2 R
               if T >= D: R = T - D, Q = 2 Q + 1
               else:      R = T,     Q = 2 Q
   final:      result = full ? 2^24 - 1 : Q

Bit ``i`` runs from 23 down to 0. In the square root ``T`` stays below
2^26, and in the reciprocal below 2^25, so the remainder is 26 bits wide in
both. The reciprocal gives ``floor(2^47 / D)``, which lies in
``[2^23, 2^24 - 2]`` for ``D > 2^23``. A divisor of exactly 2^23 would give
2^24, which does not fit, so the load cycle detects it off the loop and the
result saturates to all ones.

Rounded revision
~~~~~~~~~~~~~~~~

The base revision truncates. The rounded revision (REVISION = 1) changes the
final cycle in reciprocal mode only::

   guard  = (2 R >= D)
   result = full ? 2^24 - 1 : min(Q + guard, 2^24 - 1)

which rounds ``2^47 / D`` to nearest, halves up. The square root is
unchanged.

The guard and the increment read only ``R``, ``D`` and ``Q``, which the
final cycle holds in their registers, and they end in the result register.
The final cycle is a full cycle from those registers to the result, so the
rounding adds no flop and no cycle, and ``done`` comes in cycle ``c + 26`` in
both revisions. The rounded revision also reads ``REVISION = 1`` in the ID
register.

Register port
-------------

The configuration side registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` at the port. When it sees a new request, with its synchronized
acknowledge low, it copies the fields into held registers and raises its
request level. The core side sees the level through a two-flop synchronizer,
takes the held fields (which are stable while the level is up), performs the
access, places read data in its held read-data register, and raises its
acknowledge level. The configuration side sees that level through a
synchronizer, copies the read data and raises ``reg_ack``, lowers its request
level, and lowers ``reg_ack`` once ``reg_req`` and the synchronized
acknowledge are both low. The core side lowers its acknowledge when it sees
the request level fall.

The held fields and the held read data have no reset, so a reset on one side
never changes a value that the other side is sampling. Each side's reset
clears only its own level. The core gives no acknowledge while it is in reset,
so a request that was not acknowledged before a core reset stays up and is
performed once after it. The configuration side takes the core's reset state
from ``rst_core_n`` through a synchronizer, and while it shows the core in
reset it does not take an acknowledge.

Coefficient port
----------------

A push reads the coefficient RAM in index order into a three-entry buffer,
which covers the RAM and read register latency at full rate. The
output registers take their next value from the buffer when ``coef_valid``
and ``coef_ready`` are both high, and hold otherwise, so ``coef_ready`` has
one level of logic before the flip-flops. The RAM reader refills the buffer
from a registered count of free entries, which keeps the RAM out of the port
path. Coefficient ``k`` is held in coefficient RAM ``k mod 2``, word
``k / 2``, with the real part in bits 21:0 and the imaginary part in bits
43:22. The solver writes the RAM in back substitution and has priority.
A register read of a coefficient comes next, and the push reader waits for a
free cycle.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function
     - Shift
     - Setup and hold uncertainty
   * - core
     - ``clk_core``
     - 714 ps
     - 10 ns
     - 21.43 ps, 8 ps
   * - sample
     - ``clk_sample``
     - 2.0345 ns
     - 10 ns
     - 61.04 ps, 8 ps
   * - configuration
     - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - 120 ps, 8 ps

In shift mode the setup uncertainty is 300 ps on every clock. The three
clocks are asynchronous to each other in both modes.

Each reset port is asserted asynchronously and is synchronized by a two-flop
reset synchronizer in its own domain. Every flip-flop uses a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset. The minimum
reset length of 64 ns is sixteen configuration cycles. It covers the longest
case, a core reset during a register access, which needs the configuration
side to see the reset (three configuration cycles) and the request level to
reach the core again (three core cycles) while the core is still held.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - FIFO write pointer
     - sample, core
     - Gray code, two-flop synchronizer
   * - FIFO entries
     - sample, core
     - held data, read only behind the synchronized pointer
   * - FIFO read pointer
     - core, sample
     - Gray code, two-flop synchronizer
   * - arm level
     - core, sample
     - two-flop synchronizer
   * - overflow level
     - sample, core
     - two-flop synchronizer
   * - sample reset state
     - ``rst_sample_n``, core
     - two-flop synchronizer
   * - core reset state
     - ``rst_core_n``, sample and configuration
     - two-flop synchronizer in each
   * - request level
     - configuration, core
     - two-flop synchronizer
   * - held request fields
     - configuration, core
     - held data, stable while the request level is up
   * - acknowledge level
     - core, configuration
     - two-flop synchronizer
   * - held read data
     - core, configuration
     - held data, stable while the acknowledge level is up

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` to one
period of the faster clock, and its hold check is removed with
``set_false_path -hold``.

Clock gating and scan
---------------------

Registers with a wide common load enable sit behind the clock gate wrapper, an
ICG cell whose test enable is ``scan_en``: each entry of every lane's double
buffer, each FIFO entry, and each entry of the solver's column and scratch
registers. Every flip-flop is a scan flop. Chains stay inside one clock
domain, hold at most 1,000 flops, are balanced within their domain and never
end on a synchronizer's first stage. The chain count follows each domain's
flop count. They
are stitched by location after global placement, so that placement sees the
scan wires, and stitched again once the clock tree is built. The second
stitch walks each domain down its tree, so that consecutive flops share a
leaf buffer wherever they can and a link between leaves is captured no later
than it is launched. Scan links then need almost no hold buffers. The scan
flops of ASAP7 have only an inverted output, so chains invert.

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a
wrapper module. The RAM wrappers carry the project's own behavioural models,
because the kit's model of ``fakeregfile_128x64`` has the wrong ports.
