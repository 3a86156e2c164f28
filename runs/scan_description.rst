Scan chain description in the hand-off
======================================

The chip's test insertion needs each chain's ports, clock, length and flop
order for both revisions. The only description so far was the one that the
placement stage writes when it stitches the chains
(``build/place/scan_chains.tsv``). The chains are to be reordered after the
clock tree, and from then on that file would no longer describe the routed
layout.

Change
------

``scripts/scan_chains.py``, which ``make check-scan`` already uses to trace
the chains from a DEF, now also records the inverter cells on every link
and can write the description (``--write-description``). It writes nothing
if any fault is found, and it reads the file back and compares it with the
trace before it passes. ``make handoff`` runs it on the routed DEF of each
revision, the final stage's for the base and the ECO's for the rounded
revision, and ``make check-handoff`` requires the file. The format and the
shift conditions are given in the integration notes (section Test).

The script now also requires ``scan_in[k]`` and ``scan_out[k]`` to pair up
from index 0, and its comparison with a description checks every row's
ports, clock and position, the length column and the running parity where
those columns are present. ``make check-scan`` compares the final DEF with
the placement stage's description in the same way and still passes on both
revisions, with the same ``chains.txt`` and simulation netlist as release
1.0's.

Runs
----

On a copy of release 1.0's build::

   make build/handoff/scan_chains.tsv THREADS=4 -o build/final/dpd_adapt.odb
   make build/eco/handoff/scan_chains.tsv THREADS=4 HANDOFF_REVISION=eco
   make handoff-views THREADS=4 HANDOFF_REVISION=eco       # 1 min 58 s
   make handoff-views THREADS=8 HANDOFF_REVISION=base      # 1 min 49 s
   make check-handoff HANDOFF_REVISION=base
   make check-handoff HANDOFF_REVISION=eco
   make check-scan THREADS=4
   make check-scan THREADS=4 SCAN_DEF=build/eco/dpd_adapt.def SCAN_DIR=build/eco/check_scan

The base views ran with ``THREADS=8`` because release 1.0's stage digests
hold that value. With ``THREADS=4`` every base stage would have run again
from synthesis, and a dry run of ``handoff-views`` with ``-o`` on the final
database still listed every base stage. The stage digests were compared
with those of both settings first. Only the ECO's digest holds
``THREADS=4``, from the ``make eco`` of the run record "Frozen exception of
the rounded revision".

Both files pass, and they are identical, since the ECO adds no flop::

   registers 24426, on chains 24426
   description build/handoff/scan_chains.tsv.tmp: 32 chains, 24426 flops
   PASS

.. list-table::
   :header-rows: 1

   * - Clock
     - Chains
     - Lengths
     - Parity at ``scan_out``
   * - ``clk_core``
     - 28
     - 784 or 785
     - 1 on the chains of 785
   * - ``clk_sample``
     - 3
     - 776 or 777
     - 1 on the chain of 777
   * - ``clk_cfg``
     - 1
     - 139
     - 1

No link holds an inverter cell. Every link from a flop into the next flop
or ``scan_out`` inverts, and the 32 links from ``scan_in`` do not. The
columns that the placement stage's description shares with the new file
(chain, ports, clock, position, instance, parity) are equal on the base.

Bad input
---------

Each of these runs exited 1, and those on a DEF wrote no description:

.. list-table::
   :header-rows: 1

   * - Input
     - Output
   * - base DEF with the SI pin of chain 3's flop at position 10 taken off
       its net
     - ``FAIL chain 3: u_lane[0].u_lane.g_half[0].g_entry[30].value[33]$_DFF_P_
       has its input open`` and ``FAIL 784 of 24426 registers are on no
       chain``
   * - base DEF without the ``scan_out[5]`` pin and its net connection
     - ``FAIL no port scan_out[5]``
   * - base DEF without the ``scan_out[5]`` pin alone
     - ``FAIL net scan_out[5] names port scan_out[5], which the DEF does not
       list``
   * - the base's description with the flops at positions 10 and 11 of
       chain 3 swapped (``--description``)
     - ``FAIL chain 3: the description lists 784 flops, the netlist 784,
       first difference at position 10``
   * - the base's description with the length of one row of chain 7 raised
       by one
     - ``FAIL chain 7: the description gives length 785, 786, the netlist
       785``
   * - the base's description with ``link_inversion`` flipped at position
       20 of chain 5
     - ``FAIL chain 5: the description's parity does not follow its link
       inversions``
   * - the base's description without the rows of chain 31
     - ``FAIL chain 31: the description has no rows for it``

Not run
-------

* No test insertion or ATPG tool has read the file.
* The read-back after writing compares the file with the same trace that
  wrote it, so it guards the writer only.
* The capture cycle and the state of the RAMs during test are not
  described.
* ``make check-handoff-sdc`` was not run again, since the hand-off SDC and
  netlist did not change.
