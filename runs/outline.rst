Fixed outline
=============

The floorplan used to size the core from the synthesized netlist on every
run, at 66% starting utilization and 3:2, with every flop counted as the scan
cell that later replaces it. A new synthesis therefore moved the die. The chip
steps eight copies of the block on a fixed grid, and release 1.0 sits 0.8 um2
under the 49,900 um2 die-area goal, so the die must not move. The die and
core of release 1.0 are now numbers in the flow settings (``DIE_AREA`` and
``CORE_AREA``), and the sizing has become a check in the floorplan stage that
stops the flow when a netlist no longer fits them as sized.

Outline
-------

We read the outline from release 1.0's floorplan DEF. Its DIEAREA is
``( 0 0 ) ( 271782 183600 )`` at 1,000 units per micron, and its 3,898 rows
span x 2.160 to 269.622 um and y 2.160 to 181.440 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 267.462 x 179.280 um, 4,953 sites of 0.054 um by 664 rows of 0.270 um
   * - Core edges
     - south 2.16 um and north 181.44 um, both on the 2.16 um grid shared by
       rows and M4 tracks, which keeps the RAM pins on tracks
   * - Die
     - core plus 2.16 um on each side, 271.782 x 183.600 um, 49,899.2 um2
   * - Starting utilization
     - (14,475.3 um2 of cells with flops as scan cells + 16,990.0 um2 of
       RAMs) / 47,950.6 um2 = 0.6562
   * - Aspect
     - 267.462 / 179.280 = 1.4919

The check in the floorplan stage allows a starting utilization within
``UTILIZATION_TOLERANCE`` (0.005) of ``CORE_UTILIZATION``, so 0.6550 to 0.6650.
It requires a core of whole sites and whole rows with both horizontal edges on
the 2.16 um grid, and a core that is ``CORE_MARGIN`` inside the die on every
side. The old sizing rounded the width up to whole sites and the height to
the 2.16 um grid, so the aspect is held to 3:2 within one step of each, that
is ``|width - 1.5 x height| <= 1.5 x 2.16 + 0.054 um``. That gives 1.4816 to
1.5184 for this core. A single row of 0.27 um would not do as the step,
because release 1.0's core is already 0.972 um (3.6 rows) taller than
width / 1.5. The older check that the snapshot tiers fit the core height
stays.

Release 1.0's netlist
---------------------

We copied the synthesis, floorplan and scan folders of release 1.0's build
into a scratch build and ran::

   make floorplan THREADS=4
   make scan build/scan/floorplan_check.rpt THREADS=4

Release 1.0 was built with 8 threads, which is part of every stage's digest,
so synthesis ran again as well. The new netlist equals release 1.0's byte for
byte, and so do the floorplan and scan-stage DEF and database. The DIEAREA,
the rows and the placement of all 30 RAMs are therefore those of release 1.0.
The floorplan report reads::

   die               271.782 x 183.600 um
   core              267.462 x 179.280 um, 4953 sites by 664 rows
   utilization       0.6562, 0.6550 to 0.6650 allowed
   aspect            1.4919, 1.4816 to 1.5184 allowed
   least height      172.480 um for 2 snapshot tiers

The scan-stage floorplan check now takes the same tolerance and passes with
``utilization pass 0.6563 = (14478.3 cells + 16990.0 macros) / 47950.6 um2``.

A netlist 2% larger
-------------------

We added a chain of ``BUFx2_ASAP7_75t_L`` buffers (0.0729 um2 each) to the
top module of a copy of the synthesized netlist, with this script
(``grow.py``, kept in the scratch folder only)::

   import sys
   source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
   text = open(source).read()
   head, tail = text.rsplit("endmodule", 1)
   lines = [f"  wire grow_net_{i};\n" for i in range(count)]
   for i in range(count):
       driver = "reg_req" if i == 0 else f"grow_net_{i - 1}"
       lines.append(f"  BUFx2_ASAP7_75t_L grow_buffer_{i} (\n    .Y(grow_net_{i}),\n    .A({driver})\n  );\n")
   open(target, "w").write(head + "".join(lines) + "endmodule" + tail)

Each netlist was placed in a synthesis folder of its own scratch build, copied
with ``cp -a`` so that synthesis is not redone, and the floorplan stage was
run on it::

   cp -a build/synth <scratch>/
   python3 grow.py build/synth/dpd_adapt.v <scratch>/synth/dpd_adapt.v 8048
   make floorplan BUILD=<scratch> THREADS=4

Synthesis reports 29,332.6 um2 for release 1.0, RAMs included, and 8,048
buffers add 2% of that (586.7 um2). The size check passed on the larger
netlist, and the floorplan stage stopped with exit status 2 before writing a
database. Its report and the end of the make output were::

   cell area         15062.0 um2 (flops as SDFHx1_ASAP7_75t_L)
   utilization       0.6684, 0.6550 to 0.6650 allowed
   aspect            1.4919, 1.4816 to 1.5184 allowed
   FAIL              starting utilization 0.6684 is outside 0.6550 to 0.6650
   make: *** [Makefile:122: <scratch>/floorplan/dpd_adapt.odb] Error 1

The same test with 2% of the standard-cell area alone (3,971 buffers,
289.5 um2) did not stop the flow. It gave 0.6622, inside the band, because
the RAMs are more than half of the area that the core holds.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with flops as scan cells (um2)
     - Starting utilization
     - Floorplan
   * - release 1.0
     - 14,475.3
     - 0.6562
     - written, equal to release 1.0's
   * - 3,971 buffers added, 2% of the standard cells
     - 14,764.8
     - 0.6622
     - written
   * - 8,048 buffers added, 2% of the synthesized area
     - 15,062.0
     - 0.6684
     - stopped

Bad outlines
------------

The other parts of the check were each seen to fail once, on release 1.0's
netlist with ``DIE_AREA`` and ``CORE_AREA`` given on the make command line.

.. list-table::
   :header-rows: 1

   * - ``CORE_AREA`` (``DIE_AREA`` 2.16 um outside it unless named)
     - Failures reported
   * - 2.16 2.16 269.64 181.44
     - core width 267.480 um is 4953.33 sites, not a whole number
   * - 2.16 2.16 279.666 174.96
     - aspect 1.6059 is outside 1.4809 to 1.5191 (utilization 0.6562 passes)
   * - 2.16 2.16 269.622 181.35
     - core height 179.190 um is 663.67 rows, not a whole number, and core
       ury 181.350 um is off the 2.16 um grid
   * - 2.16 2.16 269.622 181.17, die 271.782 x 183.6 um
     - core is 2.430 um inside the die on the north, and core ury is off the
       2.16 um grid
   * - 2.16 2.16 269.622 172.8
     - aspect 1.5674, starting utilization 0.6894, and no room for two
       snapshot tiers (170.640 um against 172.480 um)

Limits of the check
-------------------

- The band admits a growth of the standard cells of up to 2.9% (421.8 um2).
  A netlist that grows by less stays in the fixed outline at a higher
  utilization, which the cell check after placement still bounds at 0.80.
- Release 1.0 lies 0.0012 above the lower edge of the band. By the report's
  figures a netlist 57.7 um2 smaller (0.4% of the standard cells) stops the
  flow. This was computed, not run.
- The die-area goal is judged by sign-off, not by this check. Sign-off was
  not run on this change.
