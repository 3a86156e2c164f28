Hand-off views of both revisions
================================

The chip level takes ``dpd_adapt`` as a hard block, in two revisions: the
base from the final stage (``build/final``) and the rounded revision from
the ECO (``build/eco``). ``make handoff`` now builds the same views of each,
the base into ``build/handoff`` and the rounded revision into
``build/eco/handoff``. One set of rules serves both, with
``HANDOFF_REVISION`` (``base`` or ``eco``) naming the layout, and
``make handoff`` runs them in turn. The views only read the layouts, so no
stage's input digest changed.

Stand-alone constraints
-----------------------

The project constraints cannot go to the chip level as they are. They source
sign-off's helper and count every port delay from the clock's arrival at a
reference register, the one nearest the mean arrival of its domain, which
the helper picks once the tree is built.

``flow/handoff_sdc.tcl`` now writes the hand-off SDC of each mode. It reads
the project constraints on the routed database as sign-off does, with
``SIGNOFF_MODE`` set, so that ``scan_en`` is held at 0 in ``func.sdc`` and
at 1 in ``shift.sdc``. It times both corners on extracted wires and lets the
timer write the constraints back (``write_sdc``). Each reference pin is then
replaced by the clock's arrival at that register, added to an input delay
and taken from an output delay, late for -max and early for -min, as
OpenSTA counts it. Clocks, uncertainty, derates, loads, driving cells,
exceptions and the case analysis stay as the timer wrote them, and the clocks
are propagated. The rule that writes the file, and ``make check-handoff``,
fail if it holds ``source``, ``/opt/``, ``/work/``, ``/var/``, ``::env`` or
``at_mean_arrival``.

The arrival at the reference registers of the base (ps, early and late):

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Slow corner
     - Fast corner
   * - ``clk_core``
     - ``u_solver.u_column.g_entry[25].value[0]``
     - 267.74, 314.14
     - 176.90, 206.80
   * - ``clk_sample``
     - ``u_capture.u_writer.g_entry[0].data[182]``
     - 184.68, 214.90
     - 115.23, 133.47
   * - ``clk_cfg``
     - ``u_registers_cfg.held_address[11]``
     - 133.56, 155.24
     - 88.49, 102.77

The rounded revision has the same registers, within 0.01 ps. The arrival
differs between corners by up to 107 ps, so each mode gets one file per
corner that the flow times (``func_slow.sdc``, ``func_fast.sdc``,
``shift_slow.sdc``, ``shift_fast.sdc``), each with that corner's numbers.
For example, ``coef_ready`` gets -max 600.14 ps (286 plus the slow corner's
late arrival) and -min 267.74 ps in ``func_slow.sdc``. The session also
writes each port's numbers at both corners into
``work/MODE_port_delays.tsv`` of the hand-off folder.

A first version wrote one file per mode, with each number taken at the
corner that left the chip level the narrower window. It failed the read-back
by 41.32 ps on shift setup at the fast corner in both revisions: the worst
path there ends at ``reg_rdata[24]`` at both corners, and its -max delay
needs 4844.76 ps at the slow corner and 4897.23 ps at the fast one. That is
why the files are per corner.

Views
-----

Sizes in bytes, and lines for the text views, from ``ls -l`` and ``wc -l``
after ``make handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Rounded revision
   * - ``dpd_adapt.odb``
     - 275,512,278
     - 281,699,428
   * - ``dpd_adapt.def``
     - 152,495,274 (2,865,341 lines)
     - 152,622,174 (2,868,141 lines)
   * - ``dpd_adapt.gds``
     - 160,589,700
     - 160,749,634
   * - ``dpd_adapt.lef``
     - 1,497,797 (37,763 lines)
     - 1,500,747 (37,831 lines)
   * - ``dpd_adapt.v``
     - 13,227,855 (498,464 lines)
     - 13,258,395 (499,106 lines)
   * - ``dpd_adapt_slow.lib``
     - 1,250,648 (30,696 lines)
     - 1,250,587 (30,696 lines)
   * - ``dpd_adapt_typical.lib``
     - 1,246,533 (30,920 lines)
     - 1,246,532 (30,920 lines)
   * - ``dpd_adapt_fast.lib``
     - 1,251,441 (31,023 lines)
     - 1,251,472 (31,023 lines)
   * - ``dpd_adapt_slow.spef``
     - 117,956,144 (4,361,390 lines)
     - 118,072,313 (4,365,867 lines)
   * - ``dpd_adapt_fast.spef``
     - 117,956,188 (4,361,392 lines)
     - 118,072,357 (4,365,869 lines)
   * - ``func_slow.sdc``, ``func_fast.sdc``
     - 185,159 and 184,992 (1,780 lines each)
     - the same
   * - ``shift_slow.sdc``, ``shift_fast.sdc``
     - 185,241 and 185,156 (1,779 lines each)
     - the same
   * - ``pin_order.csv``
     - 17,920 (464 lines)
     - 17,920 (464 lines)

The files of the two revisions differ only in the numbers of the core
clock's ports, by less than 0.01 ps.

SDC read-back
-------------

``make check-handoff-sdc`` reads each hand-off SDC once in a clean OpenSTA
session (``sta -no_init``) with the hand-off netlist, the kit's Liberty of
that file's corner alone with the RAM views, and that corner's hand-off
SPEF, and takes the worst slacks of that corner. The
reference is the same session on the project constraints, read as sign-off
reads them. A worst slack that differs by more than 1 ps fails the target.
The layout tool's figures on the project constraints (``flow``) are listed
and not compared.

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Check
     - Flow (ps)
     - Project SDC (ps)
     - Hand-off SDC (ps)
     - Difference (ps)
   * - base
     - func
     - slow
     - setup
     - 20.07
     - 21.27
     - 21.27
     - 0.00
   * - base
     - func
     - slow
     - hold
     - 23.74
     - 23.75
     - 23.75
     - 0.00
   * - base
     - func
     - fast
     - setup
     - 206.56
     - 209.88
     - 209.89
     - 0.01
   * - base
     - func
     - fast
     - hold
     - 4.79
     - 4.79
     - 4.79
     - 0.00
   * - base
     - shift
     - slow
     - setup
     - 4457.35
     - 4466.43
     - 4466.41
     - -0.02
   * - base
     - shift
     - slow
     - hold
     - 23.74
     - 26.92
     - 26.92
     - 0.00
   * - base
     - shift
     - fast
     - setup
     - 4577.30
     - 4584.11
     - 4584.10
     - -0.01
   * - base
     - shift
     - fast
     - hold
     - 4.79
     - 7.13
     - 7.13
     - 0.00
   * - rounded
     - func
     - slow
     - setup
     - 20.07
     - 21.27
     - 21.27
     - 0.00
   * - rounded
     - func
     - slow
     - hold
     - 23.74
     - 23.75
     - 23.75
     - 0.00
   * - rounded
     - func
     - fast
     - setup
     - 206.56
     - 209.89
     - 209.90
     - 0.01
   * - rounded
     - func
     - fast
     - hold
     - 4.79
     - 4.79
     - 4.79
     - 0.00
   * - rounded
     - shift
     - slow
     - setup
     - 4457.35
     - 4466.43
     - 4466.41
     - -0.02
   * - rounded
     - shift
     - slow
     - hold
     - 23.74
     - 26.71
     - 26.71
     - 0.00
   * - rounded
     - shift
     - fast
     - setup
     - 4577.30
     - 4584.11
     - 4584.10
     - -0.01
   * - rounded
     - shift
     - fast
     - hold
     - 4.79
     - 7.25
     - 7.25
     - 0.00

All sixteen figures agree within 0.02 ps, and ``make check-handoff-sdc``
passes on both revisions (run on the layout of commit ``ac5d178`` and its
ECO)::

   base: all 8 worst slacks within 1.0 ps
   eco: all 8 worst slacks within 1.0 ps

Bad input
---------

We ran the read-back of the base's functional mode once, with the first
version's one file per mode, on a copy of ``func.sdc`` whose -min delay on ``reg_wdata[14]`` was lowered by 20 ps
(133.5577 to 113.5577), and then deleted the copy::

   make handoff-sdc-readback HANDOFF_REVISION=base HANDOFF_MODES=func \
     READBACK_SDC_DIR=/tmp/hx/bad READBACK_DIR=/tmp/hx/bad/out

   base      func   slow   hold       23.74       23.75       16.04    -7.71
   FAIL func slow hold differs by -7.71 ps
   base: 1 of 4 worst slacks off by more than 1.0 ps

The stand-alone check was seen to fail once too, on the first version's
files. With a line
``set core_arrival [at_mean_arrival clk_core]`` appended to the base's
``shift.sdc``, ``make check-handoff HANDOFF_REVISION=base`` stopped with::

   build/handoff/shift.sdc:1780:set core_arrival [at_mean_arrival clk_core]
   build/handoff/func.sdc build/handoff/shift.sdc: hand-off constraints that do not stand alone

The file was then restored from its copy (``cmp`` equal), and the check
passed on both revisions.

Commands
--------

::

   make final eco                 # before: settles the dates of a fresh checkout
   make handoff                   # 3 min 18 s for both revisions, 8 threads
   make check-handoff-sdc         # 12 min with the reference sessions, 8 after, 4 threads
   make check-handoff HANDOFF_REVISION=base
   make check-handoff HANDOFF_REVISION=eco
   make final eco                 # after: runs no layout or synthesis

The first ``make final eco`` on the fresh checkout ran only date-based
rules: the size check, both GDS merges, the picture, the synthesis of the
ECO's added logic and the patched RTL copy. The ECO's digest did not change,
so its layout did not run again. The second ran nothing but the test for the
final database.

Release 1.1
-----------

``make handoff`` and ``make check-handoff-sdc`` ran again on the layouts of
release 1.1 (commit ``d5d41e0``, whose final DEF, ECO DEF and netlist equal
those of the release run byte for byte). The hand-off folders of both
revisions now also hold ``scan_chains.tsv``, traced from each revision's
routed DEF (``runs/scan_description.rst``). The two files are identical,
since the ECO adds no flop. The read-back of the base::

   revision  mode   corner check    flow_ps  project_ps  handoff_ps  diff_ps
   base      func   fast   hold        9.20        9.22        9.22     0.00
   base      func   fast   setup     217.96      218.25      218.27     0.02
   base      func   slow   hold       27.95       27.94       27.94     0.00
   base      func   slow   setup      22.21       23.09       23.09     0.00
   base      shift  fast   hold        9.20        9.22        9.22     0.00
   base      shift  fast   setup    4551.15     4557.99     4557.99     0.00
   base      shift  slow   hold       27.95       27.94       27.94     0.00
   base      shift  slow   setup    4396.88     4405.95     4405.95     0.00
   base: all 8 worst slacks within 1.0 ps

The rounded revision read the same within 0.02 ps (``eco: all 8 worst
slacks within 1.0 ps``). The OpenSTA figures here are the flow's
constraints on the hand-off netlist and SPEF. They read fast hold at
9.2 ps, where sign-off reads 6.5 ps. The cause and the fix are in the next
section.

Fast-corner hold against sign-off
---------------------------------

Sign-off's worst fast-corner hold path in functional mode on the release 1.1
layout runs from ``u_lane[1].u_lane.write_data_re[46]`` into the write data
pin ``wdata_in[46]`` of ``u_lane[1].u_lane.g_bank[2].u_real.u_ram`` at
6.47 ps. The read-back gave the same path 9.22 ps. We timed that endpoint in
OpenSTA with the hand-off netlist and ``func_fast.sdc``. A session with the
fast corner alone gave no result, for the reason given below.

.. list-table::
   :header-rows: 1

   * - Session
     - Launch clock at CLK (ps)
     - Data arrival (ps)
     - Capture clock at wclk (ps)
     - Required (ps)
     - Slack (ps)
   * - Sign-off (its own report)
     - 187.1
     - 257.6
     - 210.4
     - 251.1
     - 6.5
   * - Both corners, hand-off SPEF (the read-back)
     - 188.24
     - 260.16
     - 210.25
     - 250.94
     - 9.22
   * - Both corners, sign-off's FF SPEF
     - 187.13
     - 257.60
     - 210.42
     - 251.13
     - 6.47

Uncertainty (8 ps), clock reconvergence pessimism (17.3 ps), the RAM's hold
time (50 ps) and every SDC value are the same in all of them. With sign-off's
SPEF the two-corner session reproduces sign-off to the hundredth, so the
loaded corners are not the cause here. The whole 2.75 ps lies in the
parasitics. On the hand-off SPEF the launch clock arrives 1.11 ps later, the
flop's clock-to-output is 0.55 ps longer, the inverter ``_082299_`` takes
15.59 ps against 14.00 (35.66 fF load against 34.90), and its wire to the
RAM 17.45 ps against 18.16. The capture clock arrives 0.17 ps earlier.

The hand-off SPEF was written by the layout tool's own extractor. On the same
layout it holds 128.7 pF of net capacitance against 117.5 pF in sign-off's
(9.5% more in total, 16% more on the median net), with 2% less resistance.
Sign-off extracts with OpenROAD's extractor, the platform's rules and the
platform's via resistances. OpenROAD with the same rules and no via
resistance gives sign-off's capacitance exactly, and about half its
resistance. More capacitance slows the launch side of a short path more than
the capture side past the common point, so the hand-off views were kinder on
hold than sign-off.

The fast-corner-alone session stopped at line 1419 of ``func_fast.sdc``
(``Error 115: library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found``).
The SDC writer had both corners loaded, so ``write_sdc`` named the slow
library in every ``set_driving_cell``, and the chip level could not read the
fast file with fast libraries alone. The read-back hid this by loading both
corners.

Fix
~~~

* The hand-off SPEF is now extracted by OpenROAD from the revision's DEF
  (``flow/handoff_spef.tcl``) with the via resistances that sign-off uses,
  once a revision, and copied to each corner. The Liberty views and the SDC
  writer read it instead of extracting again. The new base SPEF equals
  sign-off's ``FF.spef`` of release 1.1 line for line except the date line
  (``diff`` after deleting line 3).
* ``flow/handoff_sdc.tcl`` runs one session a corner, so each file names
  only its own corner's cells. The driving cells are now written without a
  library, as ``func.sdc`` gives them.
* ``flow/handoff_readback.tcl`` loads only the SDC's corner when it reads a
  hand-off SDC. The reference session on the project constraints still loads
  both corners.
* Both timing scripts now read the SPEF ahead of the project constraints
  and again after them, as sign-off does. The constraints pick each domain's
  reference register from the arrivals that they find, and before this they
  found no wires at all.

The same endpoint after the new SPEF and the one-corner SDC writer, fast
corner alone (taken before the change of read order, which moves only port
delays)::

   187.13 ^ u_lane[1].u_lane.write_data_re[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   225.45 ^ u_lane[1].u_lane.write_data_re[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   239.45 v _082299_/Y (INVx4_ASAP7_75t_L)
   257.60 v u_lane[1].u_lane.g_bank[2].u_real.u_ram/wdata_in[46] (fakeregfile_128x64)
   210.42 ^ u_lane[1].u_lane.g_bank[2].u_real.u_ram/wclk (fakeregfile_128x64)
     6.47   slack (MET)

The old ``func_fast.sdc`` in the new read-back (fast corner alone) exits
with status 1 on the same Error 115 and writes no slack table, so the
target fails on such a file.

We regenerated the SPEF, the Liberty views and the SDC files of both
revisions and ran the read-back again, at 4 threads. Sign-off's figures are
those of release 1.1 on the base. Before the fix both revisions read the
same within 0.02 ps, so one column serves for both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off (ps)
     - Hand-off before (ps)
     - Base after (ps)
     - Rounded after (ps)
   * - func
     - fast
     - hold
     - 6.47
     - 9.22
     - 6.47
     - 6.47
   * - func
     - fast
     - setup
     - 219.73
     - 218.27
     - 220.24
     - 219.33
   * - func
     - slow
     - hold
     - 27.69
     - 27.94
     - 27.69
     - 27.69
   * - func
     - slow
     - setup
     - 28.77
     - 23.09
     - 28.77
     - 28.77
   * - shift
     - fast
     - hold
     - 6.47
     - 9.22
     - 6.47
     - 6.47
   * - shift
     - fast
     - setup
     - 4562.66
     - 4557.99
     - 4562.66
     - 4562.66
   * - shift
     - slow
     - hold
     - 27.69
     - 27.94
     - 27.69
     - 27.69
   * - shift
     - slow
     - setup
     - 4417.34
     - 4405.95
     - 4417.60
     - 4417.60

Both read-backs pass (``base: all 8 worst slacks within 1.0 ps``, and the
same for ``eco``). Hold now equals sign-off at both corners. Base fast setup
reads 0.51 ps kinder than sign-off and shift slow setup 0.26 ps kinder. Both
come from the reference register. The SDC writer runs in the layout tool,
whose timer picks a register near the mean arrival that differs from the one
that OpenSTA picks (``coef_ready`` counts from
``u_lane[0].u_lane.g_half[0].g_entry[37].value[22]`` at the fast corner,
sign-off from ``u_solver.u_column.g_entry[38].value[47]``). Writing the
numbers from an OpenSTA session would remove this, and was not done.

What failed or was not run
--------------------------

* The runs for the fast-corner fix did not go through make. In the copied
  build the stage digests differ from the checkout, so make would have run
  the whole flow again. The recipes of the SPEF, Liberty, SDC and read-back
  rules were run by hand with make's exported variables, at 4 threads. The
  new and changed Makefile rules themselves were not run, and the LEF
  abstract and netlist were not written again.
* Base fast setup in the hand-off SDC is 0.51 ps kinder than sign-off's, and
  shift slow setup 0.26 ps, because the layout tool's timer picks other
  reference registers than sign-off's (see above).
* Sign-off's figures exist for the base only. The rounded revision is set
  against them because its timing differs from the base's by less than
  1 ps everywhere except fast setup.

* The layout tool and OpenSTA differ on the same constraints by up to 9.1 ps
  (the Flow and Project SDC columns), which is why the read-back compares
  OpenSTA with OpenSTA. For ``reg_rdata[24]`` at the slow corner in shift
  mode, the layout tool counts the output delay from the reference
  register's early arrival (133.56 ps) with 12.61 ps of clock reconvergence
  credit, and OpenSTA from its late arrival (155.24 ps). The other
  differences were not traced.
* The flow's figures here hold ``scan_en`` by case analysis, as sign-off
  does, so slow setup in functional mode reads 20.07 ps against 21.3 ps in
  ``build/eco/slack.rpt``, whose session leaves ``scan_en`` free.
* The read-back compares worst slacks only. Port paths at the corner that
  did not set their number read more slack than with the project
  constraints (up to about 107 ps on ``clk_core``), and no path-by-path
  comparison was run.
* The typical corner was not read back, and the Liberty views were not
  compared with the SDC.
* The timer writes ``set_driving_cell`` with the slow library's name
  (``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``), as the project constraints
  resolve the cell, and each RAM derate twice, because the RAMs' one view is
  read for both corners. A chip-level tool without that library name loaded
  would reject the driving cell lines.
* Sign-off was not run on the hand-off views, and ``make ci`` does not run
  ``make check-handoff-sdc``.
* The Liberty rule still warns that its typical session does not update the
  typical SPEF target, which it keeps in the work folder. That was so before.

Release 1.2
-----------

With the fix above, ``make handoff`` and ``make check-handoff-sdc`` ran on
both revisions of release 1.2 (the base of commit ``a398980`` and the
rounded revision of commit ``acb7708``, whose DEFs equal those of the
release runs byte for byte). The read-back of every stand-alone SDC agrees
with the project constraints within 0.17 ps (base)::

    revision  mode   corner check    flow_ps  project_ps  handoff_ps  diff_ps
    base      func   fast   hold       10.40       10.36       10.36     0.00
    base      func   fast   setup     218.13      220.89      220.81    -0.08
    base      func   slow   hold       30.02       30.00       30.00     0.00
    base      func   slow   setup      23.16       25.84       25.84     0.00
    base      shift  fast   hold       10.40       10.36       10.36     0.00
    base      shift  fast   setup    4598.02     4601.04     4601.02    -0.02
    base      shift  slow   hold       30.02       30.00       30.00     0.00
    base      shift  slow   setup    4498.55     4498.88     4498.94     0.06
    base: all 8 worst slacks within 1.0 ps

The rounded revision reads the same hold figures and setup within 0.17 ps of
its project constraints (``eco: all 8 worst slacks within 1.0 ps``, func
slow setup 25.96 ps, func fast hold 10.36 ps). Sign-off on the same base reads
+25.8 ps of setup and +10.4 ps of hold (``signoff run --only
slack,electrical``), so the hand-off SDC's fast-corner hold equals sign-off's.
The largest kind difference left is shift-mode slow setup, 0.06 ps.

Release 1.3: the four-lane derivative
-------------------------------------

``make LANES=4 handoff`` writes the same views of both revisions of the
derivative into ``build/x4/handoff`` and ``build/x4/eco/handoff``, from
layouts equal byte for byte to those of the release run (commit
``2777606``). The Liberty views are about 1.25 MB a corner, the SPEF
256 MB, the netlist 17.2 MB and the scan description 3.9 MB.
``make LANES=4 check-handoff-sdc`` reads every stand-alone SDC back against
the project constraints, within 0.66 ps on the base::

    revision  mode   corner check    flow_ps  project_ps  handoff_ps  diff_ps
    base      func   fast   hold        9.77        9.75        9.75     0.00
    base      func   fast   setup     194.05      193.43      194.09     0.66
    base      func   slow   hold       29.89       29.87       29.87     0.00
    base      func   slow   setup      31.06       31.95       31.95     0.00
    base      shift  fast   hold        9.77        9.75        9.75     0.00
    base      shift  fast   setup    4529.37     4538.15     4538.14    -0.01
    base      shift  slow   hold       29.89       29.87       29.87     0.00
    base      shift  slow   setup    4380.57     4392.97     4392.95    -0.02
    base: all 8 worst slacks within 1.0 ps

The rounded revision reads the same hold figures and setup within 0.43 ps
of its project constraints (``eco: all 8 worst slacks within 1.0 ps``, func
slow setup 31.95 ps, func fast setup 193.00 ps against 192.57 ps). The
fast-corner functional setup is the largest difference at both lane counts
and in both revisions; we did not trace its cause, since it is far from
critical and inside the tolerance.

Release 1.4: the views of all four levels
-----------------------------------------

``make handoff`` and ``make LANES=4 handoff`` ran side by side at commit
``ed59e48`` with ``build/`` linked to an empty folder, so every stage,
both ECOs and every view were rebuilt from the repository (13 minutes for
the block, 20 for the derivative). The layouts are the released ones:
``make check-block-layout`` and ``make check-rounded-layout`` pass at both
lane counts (``PASS 2 layouts equal their expected digests`` each), the
bases against releases 1.2 and 1.3 and the rounded revisions against
release 1.4. ``make layout_checks`` and ``make LANES=4 layout_checks``
then read the trees of the final layouts. The block passes. The derivative
fails on its core skew as before (``func slow clk_core ... 31.0 FAIL skew
over 30``), and its other checks pass with ``make -k``.

Lines of ``final/clock_check.rpt`` (block, then derivative)::

   mode   corner clock        sinks  rams   min_ps insertion_ps  skew_ps  ram_min  ram_max  verdict
   func   slow   clk_core     22042    50    268.6        289.9     21.3    272.1    280.9  pass (limits 30 and 340)
   func   slow   clk_sample    2329     0    226.2        236.2      9.9        -        -  note
   func   slow   clk_cfg        139     0    154.4        156.6      2.3        -        -  note
   func   fast   clk_core     22042    50    171.9        193.9     22.0    176.1    187.8  note
   func   fast   clk_sample    2329     0    145.8        154.3      8.6        -        -  note
   func   fast   clk_cfg        139     0     97.2        101.9      4.7        -        -  note

   func   slow   clk_core     31063    58    292.8        323.8     31.0    297.6    308.9  FAIL skew over 30
   func   slow   clk_sample    2329     0    199.5        211.7     12.2        -        -  note
   func   slow   clk_cfg        139     0    201.1        205.5      4.5        -        -  note
   func   fast   clk_core     31063    58    192.3        222.3     30.0    194.5    207.0  note
   func   fast   clk_sample    2329     0    123.9        135.5     11.6        -        -  note
   func   fast   clk_cfg        139     0    133.1        136.6      3.5        -        -  note

The shift mode reads the same. The derivative's check stops before it
writes the report, so its lines are taken from the log of the run.

Reference registers
~~~~~~~~~~~~~~~~~~~

The reference register of each clock, chosen per corner, and the arrival
at it (ps, early and late), from ``work/func_CORNER_port_delays.tsv`` of
each hand-off folder, where each port delay less its budget is the
arrival:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Slow corner
     - Fast corner
   * - block
     - ``clk_core``
     - 254.71, 296.73 (``u_lane[1].u_lane.g_half[1].g_entry[35].value[35]``)
     - 168.10, 194.93 (``u_solver.u_scratch.g_entry[39].value[10]``)
   * - block
     - ``clk_sample``
     - 212.07, 248.89
     - 139.00, 159.83
   * - block
     - ``clk_cfg``
     - 143.36, 164.92
     - 91.23, 104.76
   * - block, rounded
     - ``clk_core``
     - 255.43, 296.04
     - 168.32, 194.73
   * - derivative
     - ``clk_core``
     - 281.33, 328.37 (``u_lane[0].u_lane.g_half[1].g_entry[28].value[15]``)
     - 188.04, 216.85 (``u_solver.u_mac.u_multiplier.slice_high[1][8]``)
   * - derivative
     - ``clk_sample``
     - 186.97, 219.31
     - 118.15, 137.90
   * - derivative
     - ``clk_cfg``
     - 189.43, 215.83
     - 125.84, 143.28
   * - derivative, rounded
     - ``clk_core``
     - 280.91, 328.80
     - 187.98, 216.91

The rounded revisions' core reference register is not the base's; we did
not trace why. Their sample and configuration arrivals are the base's
within 0.25 ps. The core clock's late arrival is therefore
no longer the 314 ps and 207 ps of release 1.1.

Scan chains
~~~~~~~~~~~

``scan_chains.rpt`` of each hand-off folder (``PASS``): the block has 24,460
flops on 28 core chains of 785 and 786 flops, 3 sample chains of 776 and 777
and one configuration chain of 139; the derivative 33,473 flops on 28 core
chains of 1,107 and 1,108, and the same sample and configuration chains.
The files of the two revisions of a level are identical (``cmp``). An awk
count over the ``link_inversion`` column of all four files, not a
committed check, found no link from a flop that does not invert and no
link from ``scan_in`` that does.

Read-back and hold
~~~~~~~~~~~~~~~~~~

``make check-handoff-sdc`` and ``make LANES=4 check-handoff-sdc`` read
every stand-alone SDC back against the project constraints (lines of the
four ``compare.rpt`` files, block then derivative)::

    revision  mode   corner check    flow_ps  project_ps  handoff_ps  diff_ps
    base      func   fast   hold       10.40       10.36       10.36     0.00
    base      func   fast   setup     218.13      220.89      220.81    -0.08
    base      func   slow   setup      23.16       25.84       25.84     0.00
    eco       func   fast   setup     220.81      221.17      221.03    -0.14
    eco       func   slow   setup      23.13       25.89       25.89     0.00
    base: all 8 worst slacks within 1.0 ps
    eco: all 8 worst slacks within 1.0 ps

    base      func   fast   hold        9.77        9.75        9.75     0.00
    base      func   fast   setup     194.05      193.43      194.09     0.66
    base      func   slow   setup      31.06       31.95       31.95     0.00
    eco       func   fast   hold        9.77        9.75        9.75     0.00
    eco       func   fast   setup     193.56      192.99      193.60     0.61
    eco       func   slow   setup      31.06       31.95       31.95     0.00
    base: all 8 worst slacks within 1.0 ps
    eco: all 8 worst slacks within 1.0 ps

The largest difference is the derivative's fast-corner functional setup,
0.66 ps on the base and 0.61 ps on the rounded revision, as in release 1.3.
The block reads within 0.14 ps.

Sign-off's slack group on both rebuilt bases (``signoff run ... --only
slack``, sign-off 1.6d) gives the release run's figures and names the worst
hold paths at FF, the same in both modes::

   dpd_adapt     hold/func/FF 0.010359 ns, u_capture.wr_data[0]$_DFF_P_/QN to u_snapshot.g_ram[3].u_sram.u_ram/wd_in[0]
   dpd_adapt_x4  hold/func/FF 0.009752 ns, u_lane[1].u_lane.read_address[4]$_DFF_P_/QN to u_lane[1].u_lane.g_bank[0].u_real.u_ram/raddr_in[4]

Not run here: sign-off's slack group on the rounded revisions (their hold
figures are those of the release run, +10.4 ps and +9.8 ps), and the
typical corner's read-back, which has no hand-off SDC.
