Fit precision of the pushed coefficients
========================================

The engine's coefficients are those of the integer arithmetic of the
specification, bit for bit, and not the least-squares solution to the
precision of the 22-bit coefficient. The factor entries are integers with no
fraction bits, so their relative precision falls with the signal level and
with the snapshot length, and the fit is worst along directions that the
signal hardly excites. This run measures how far the pushed coefficients
stay from float64 least squares of the same matrix.

``make fit-precision`` (``scripts/fit_precision.py``) runs the reference
model on snapshots built for the purpose, at commit ``fff2a2f``. Each
snapshot has complex Gaussian observation samples of a given rms magnitude,
OBS_GAIN 0x8000 and thresholds spread over the observation's range (midpoints
of eight equal bands up to the largest magnitude). Its transmit samples are
a random combination of the observation's 48 features, scaled to rms 5,000
and rounded to 16 bits, so that float64 least squares fits them to the
rounding alone. The fit error is the residual power of the pushed
coefficients over the target power. We took an observation rms of 2,000 as
the small level and 10,000 (about 10 dB below the 16-bit peak) as the full
scale, four seeds each, at N = 512 and N = 4,096.

With DIAG_LOAD 0, in dB (base revision; the rounded revision is within
0.4 dB of it in every case):

.. list-table::
   :header-rows: 1

   * - N
     - Observation rms
     - Pushed coefficients, seeds 1 to 4
     - float64 least squares
     - Largest coefficient error (LSB)
   * - 512
     - 2,000
     - -43.7, -33.6, pivot error, -40.5
     - -82.1 to -82.3
     - 1,589,424
   * - 512
     - 10,000
     - -53.0, -54.6, -53.8, -54.1
     - -81.8 to -82.2
     - 28,763
   * - 4,096
     - 2,000
     - -43.4, -44.7, -35.4, -44.0
     - -81.8
     - 2,369,016
   * - 4,096
     - 10,000
     - -60.0, -57.7, -58.6, -58.7
     - -81.7 to -81.9
     - 52,683

At the small level single coefficients differ from least squares by up to
2.4M LSB (about 9, where the largest least-squares coefficient is 1.6), and
seed 3 at N = 512 stops with a pivot error at column 43 in both revisions.
Seed 3 at N = 4,096 sets SATURATED. The full-scale level fits to -53 to
-60 dB.

With DIAG_LOAD 256 at N = 512 the load dominates the small pivots, and the
pushed coefficients fit within 0.3 dB of float64 least squares of the loaded
system at both levels (-26.3 to -30.8 dB at rms 2,000, -39.4 to -43.6 dB at
10,000), with coefficient errors below 2,800 LSB.

Lines of ``build/fit_precision.txt``::

     N    rms seed base (dB) rounded (dB) float64 (dB) max error (LSB) largest |w| SATURATED
   512   2000    2     -33.6        -33.6        -82.2         1589424        0.92         0
   512   2000    3 pivot error at column 43 (base), 43 (rounded)
  4096  10000    1     -60.0        -60.0        -81.9           33983        0.32         0

Not run: these snapshots on the RTL or the routed netlists. The model is the
one that the testbench's expected coefficients come from, bit for bit, so
the figures hold for the design only as far as that match holds
(``runs/compare.rst``). Real observation signals, whose features are far more
correlated than Gaussian noise, were not measured here.
