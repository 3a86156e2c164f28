Lane count from the first synthesis
===================================

The lane count is the one of 2, 3, 4 and 6 whose placed instance count comes
nearest 80,000. We synthesized one snapshot of the RTL at each lane count and
took every one that floorplans through placement, with the flow as it stood
then. The RTL snapshot has the digest ``e3c5d8d33e29f3e9`` (the first 16 hex
digits of the SHA-256 over ``sha256sum rtl/*.sv``, 28 files). Each run was made
with::

   make reports checks LANES=N BUILD=<scratch>/N RTL_FILES="<snapshot>/*.sv"

Placed instances are counted as sign-off counts them: macros and standard
cells after placement and repair, without taps.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized instances
     - Flops
     - Synthesized area (um2, macros in)
     - Core (um)
     - Placed instances
     - Distance from 80,000
   * - 2
     - 71,768
     - 24,437
     - 29,382
     - 267.7 x 178.5
     - 78,201
     - 1,799
   * - 3
     - 86,025
     - 28,931
     - 32,994
     - 284.0 x 189.5
     - about 93,600 (estimated)
     - about 13,600
   * - 4
     - 96,327
     - 33,434
     - 35,217
     - 294.0 x 196.0
     - 104,722
     - 24,722
   * - 6
     - 120,794
     - 42,405
     - 39,936
     - 314.1 x 209.5
     - 131,572
     - 51,572

At three lanes the floorplan stops: each lane has four banks, and two lanes of
four facing pairs (101.4 um each) do not fit on the north edge east of the
snapshot RAMs (186.9 um), so no pin window is left. Its placed count is estimated
from its synthesized count and the ratio of placed to synthesized instances at
two and four lanes (1.090 and 1.087). The estimate does not change the choice.

Placement grows the synthesized count by about 9%. Most of the growth is the
buffers that repair puts behind tie cells (each accumulator RAM has 80 tied
pins) and the
buffer tree of ``scan_en``.

Result
------

Two lanes come nearest 80,000, so the rule picks ``LANES = 2``. The RTL
defaults to four lanes and the specification says four, so the flow still
runs with ``LANES = 4`` in ``flow/config.mk``. It follows the top's default
once that changes.

The RTL is larger than the floorplan estimate of the architecture. At four
lanes the core domain has 30,966 flops where about 23,000 were planned, and
the cells take 19,914 um2 (flops counted as scan cells) where 14,400 um2 were
estimated. The lanes hold 17,632 flops and the solver 8,750.

Not checked
-----------

* Placed counts come from placement only. The clock tree and hold repair will
  add instances at every lane count.
* The RTL kept changing while these runs were made, so the current build
  differs from this snapshot (see ``place_l4.rst``).
