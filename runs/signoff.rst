Whole sign-off on the routed layout
===================================

These runs took the whole sign-off, every group in both modes at SS, TT and
FF, on the final DEF and GDS of the flow at two lanes, one run at a time
with ``signoff run signoff/dpd_adapt.toml -j 4 --record``. Each took about
65 minutes. The layout of each run came from ``make final layout_checks`` on
the commit named below.

First run
---------

The layout was built from the flow of commit ``9440a90`` (M8 and M9 straps
of 1.6 um), and the run read the sources of commit ``a5674a4``. Every item
passed except
static IR drop. The other failures were rows of ``signoff/pending`` that
nothing failed under any more, which were then removed.

::

   PASS  slack        36 of 36 items passed, 925 s
   PASS  clocks       22 of 22 items passed, 2074 s
   FAIL  power        5 of 6 items passed, 2437 s
           fail pending/*: nothing fails under the pending row dpd_adapt:power: remove the row
   OPEN  ir           0 of 2 items passed, 2810 s
           fail drop/VDD: 7.5586 % (at most 2), 52.9 mV at u_lane[0].u_lane.g_bank[3].u_imaginary.u_ram (179.54, 164.784)
           fail drop/VSS: 8.1099 % (at most 2), 56.8 mV at u_lane[0].u_lane.g_bank[2].u_real.u_ram (171.18, 164.4)
   figures: ... power_mw=281.47 period_ns=0.714 setup_slack_ns=0.024496 hold_slack_ns=0.006707 ...

The power run gives 281.5 mW in the workload. Of that, the RAMs take
247 mW: 192 mW that their Liberty views state (7.5 mW for each 128 x 64
accumulator RAM, which is read and written every cycle, and 3.8 mW for each
32 x 46 coefficient RAM) and the 55 mW of the locked RAM powers, which
sign-off adds to the views' figures. Flops, clock tree and logic take 34 mW.
The limit of 2% assumes the RAMs at the stated 55 mW alone, about 89 mW in
all.

The worst drop sits under the accumulator RAMs along the north and south
edges, 45 to 53 mV, against 10 to 15 mV over the snapshot RAMs and about
22 mV over the logic in the middle. A static analysis of our own on the
same layout, with the grid built again in trial settings and each RAM at
its stated power, showed where the drop comes from:

.. list-table::
   :header-rows: 1

   * - Grid (M8, M9)
     - VDD at sign-off's power
     - VDD at the stated RAM powers
   * - 1.6 um every 10 um, 1.6 um every 10 um (the run)
     - 7.56%
     - 2.20%
   * - M9 at 2.0 um
     - --
     - 1.68%
   * - M8 at 1.5 um every 5 um, M9 at 2.0 um
     - 3.67%
     - 1.35%
   * - the same with M5 every 1.08 um over the RAMs
     - 3.57%
     - 1.32%

Denser M5 over the RAMs changes little, so the drop is lateral on M8 and M9
between bumps 50 um apart. M9 cannot be denser, since its pitch must divide
the bump pitch with the nets half a pitch apart, and the deck allows lines
of at most 2 um on M8 and M9. M8 every 5 um halved the drop, but its extra
via stacks through M6 and M7 changed placement, and the core clock tree's
insertion delay rose from 289 to 316 ps at SS, over the 300 ps target. The
flow therefore took M9 at 2.0 um and kept M8 every 10 um.

Second run
----------

Commit ``3b124d0`` (M9 at 2.0 um, M8 at 1.6 um). Every item passed except
static IR drop, which ``signoff/pending`` lists::

   PASS  slack        36 of 36 items passed, 741 s
   PASS  drc          3 of 3 items passed, 3607 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 89091 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3781 s
           note: survivor 3 (all): rtl/feature_generator.sv:92: u_control.features_start stuck at 0 ...
   OPEN  ir           0 of 2 items passed, 2637 s
           fail drop/VDD: 6.7621 % (at most 2), 47.3 mV at u_lane[0].u_lane.g_bank[3].u_imaginary.u_ram (179.54, 164.784)
           fail drop/VSS: 7.3174 % (at most 2), 51.2 mV at u_lane[0].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 164.4)
   figures: ... power_mw=281.47 period_ns=0.714 setup_slack_ns=0.023525 hold_slack_ns=0.006234 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make ir-check`` on this layout, with the power table of this run, read
14.0 mV (1.99%) on VDD and 14.2 mV (2.03%) on VSS, more than the 1.68% of
the trial on the first layout, so the trial figures are a guide only. VSS
was over the limit, so M8 was widened to 2.0 um as well. With the grid of
this layout built again in the trial analysis, 1.6 um gave the same 1.99%
and 2.03%, and 2.0 um gave 1.90% and 1.93%.

Third run
---------

Commit ``e2c1e7b`` (M8 and M9 straps of 2.0 um), layout from ``make final
layout_checks`` on that commit. Every item passed except static IR drop, which
``signoff/pending`` lists. This run wrote ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 3919 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4102 s
           note: survivor 3 (all): rtl/feature_generator.sv:92: u_control.features_start stuck at 0 ...
   OPEN  ir           0 of 2 items passed, 2115 s
           fail drop/VDD: 6.268 % (at most 2), 43.9 mV at u_lane[0].u_lane.g_bank[3].u_imaginary.u_ram (179.54, 164.784)
           fail drop/VSS: 6.8996 % (at most 2), 48.3 mV at u_lane[0].u_lane.g_bank[2].u_real.u_ram (171.18, 164.4)
   figures: ... power_mw=281.47 period_ns=0.714 setup_slack_ns=0.02359 hold_slack_ns=0.005838 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make ir-check`` with this run's power table::

   IR VDD worst drop 13.3 mV, 1.90 % of 0.70 V, limit 2.0 %: pass
   IR VSS worst drop 13.5 mV, 1.93 % of 0.70 V, limit 2.0 %: pass

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Sign-off drop VDD / VSS
     - Own check VDD / VSS
   * - first (M8, M9 1.6 um)
     - +24.5
     - +6.7
     - 7.56% / 8.11%
     - 2.20% / 2.30%
   * - second (M9 2.0 um)
     - +23.5
     - +6.2
     - 6.76% / 7.32%
     - 1.99% / 2.03%
   * - third (M8, M9 2.0 um)
     - +23.6
     - +5.8
     - 6.27% / 6.90%
     - 1.90% / 1.93%

The margin of the own check is 0.07 points, and it rests on the workload's
activity and on the stated RAM powers.

Final layouts of both revisions
-------------------------------

The flow from commit ``ac5d178`` on builds the final base layout (M8 of
1.5 um every 5 um, the planned ``scan_en`` tree, synthesis with open values
fixed as read), and ``make eco`` builds the rounded revision from it. Both
whole runs read a clean checkout whose ``build/`` linked to an empty folder,
with an empty ``HOME``, and wrote ``runs/signoff.csv``.

Two earlier attempts on these layouts did not finish:

* The first (commit ``a939086``) stopped on the names of the ``scan_en``
  tree. Each buffer and its output net shared a name (``scan_en_l0_0``),
  which a Verilog netlist forbids: the gate-level read failed, and the
  parasitics check found 556 nets without parasitics. The tree now names
  its buffers ``scan_en_buffer_l<level>_<index>`` (commit ``ac5d178``). The
  rebuilt layout equals the old one apart from those names.
* The second ran both revisions side by side. The base run's router rule
  check (an 11.5 GB process) was killed for want of memory, and a clean
  build had not made the patched netlist that the rounded run reads. ``make
  eco`` now makes it (commit ``aec1eea``), and ``make signoff`` runs the two
  revisions one after the other (commit ``212620b``).

The rounded revision then ran at commit ``aec1eea`` and the base at commit
``212620b``, started by hand with the commands of ``make signoff``, one
overlapping the other by about 20 minutes. Neither commit changed a file
that the base layout or the base sign-off reads.

Base, commit ``212620b``, 64 minutes::

   PASS  slack        36 of 36 items passed, 895 s
   PASS  equiv        6 of 6 items passed, 876 s
   PASS  routing      6 of 6 items passed, 2355 s
   PASS  gatesim      24 of 24 items passed, 3292 s
   PASS  drc          3 of 3 items passed, 3719 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 104210 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3875 s
   OPEN  ir           0 of 2 items passed, 2324 s
           fail drop/VDD: 3.6699 % (at most 2), 25.7 mV at clkbuf_leaf_111_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4329 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=49899 ... power_mw=281.33 period_ns=0.714 setup_slack_ns=0.026383 hold_slack_ns=0.004731 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rounded revision, commit ``aec1eea``, 74 minutes::

   PASS  frozen       9 of 9 items passed, 441 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  slack        36 of 36 items passed, 1685 s
   PASS  rtl          7 of 7 items passed, 2450 s
   OPEN  ir           0 of 2 items passed, 2840 s
           fail drop/VDD: 3.6699 % (at most 2), 25.7 mV at clkbuf_leaf_111_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4329 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 2941 s
   PASS  gatesim      24 of 24 items passed, 3970 s
   PASS  drc          3 of 3 items passed, 4246 s
   PASS  mutants      2 of 2 items passed, 4410 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=49899 ... power_mw=281.33 ... setup_slack_ns=0.026383 hold_slack_ns=0.004731 ... eco_cells=132
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] check of the rounded revision gives 132 cells added, 1
removed, 0 resized, 0 moved and 258 nets rerouted, with the clock tree,
ports, pins, pin order, outline and the M8 and M9 grid unchanged. Its
worst setup and hold are those of the base, on paths away from the ECO's
cells.

The project's own checks, run afterwards in the same checkout::

   base     RESET PASS 2904 output samples, 1420 ns        (RTL and synthesized netlist)
   base     SCAN PASS chains 32 cycles 2355 longest 785
   base     IR VDD worst drop 9.4 mV, 1.35 % of 0.70 V, limit 2.0 %: pass
   base     IR VSS worst drop 10.3 mV, 1.48 % of 0.70 V, limit 2.0 %: pass
   rounded  RESET PASS 2904 output samples, 1420 ns        (with +revision=1)
   rounded  SCAN PASS chains 32 cycles 2355 longest 785
   rounded  IR VDD worst drop 9.4 mV, 1.35 % of 0.70 V, limit 2.0 %: pass
   rounded  IR VSS worst drop 10.3 mV, 1.48 % of 0.70 V, limit 2.0 %: pass

The rounded revision's reset check first failed on the ID value alone
(``0xd9da0102`` read, ``0xd9da0002`` expected), since the check took
REVISION = 0 as given. It now takes ``+revision=1`` (commit ``6f00ba5``).
The cycle-exact compare of both revisions is in ``runs/compare.rst``.

The M8 straps every 5 um brought sign-off's drop from 6.27% and 6.90% to
3.67% and 5.43%, and the own check from 1.90% and 1.93% to 1.35% and 1.48%.
The worst VSS point of sign-off's analysis sits on an accumulator RAM of the
south row, as before, and the worst VDD point has moved to a clock buffer
on the north edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Sign-off drop VDD / VSS
     - Own check VDD / VSS
   * - third (M8, M9 2.0 um every 10 um)
     - +23.6
     - +5.8
     - 6.27% / 6.90%
     - 1.90% / 1.93%
   * - base, final (M8 1.5 um every 5 um)
     - +26.4
     - +4.7
     - 3.67% / 5.43%
     - 1.35% / 1.48%
   * - rounded revision
     - +26.4
     - +4.7
     - 3.67% / 5.43%
     - 1.35% / 1.48%

Release 1.0: make signoff in one piece, commit ``1a92ea4``
----------------------------------------------------------

``make signoff`` ran end to end on a clean clone of commit ``1a92ea4``,
with ``build/`` linked to an empty folder, an empty ``HOME`` and four
threads for OpenMP and BLAS. It synthesized and laid out both revisions
from the committed files, ran the whole sign-off of the base and then of the
rounded revision, then the reset, scan and drop checks of each and the
cycle-exact compare of each, and exited 0 after 2 hours 22 minutes (flow and
ECO about 10 minutes, the base's sign-off 62 and the rounded revision's 61,
own checks and compare about 10).

The rebuilt final DEF, ECO DEF and synthesized netlist are byte for byte
those of the build that the earlier runs of this record read (same MD5), and
both runs wrote ``runs/signoff.csv`` with every figure unchanged.

Base, excerpt of the report::

   PASS  equiv        6 of 6 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  slack        36 of 36 items passed, 850 s
   PASS  rtl          7 of 7 items passed, 1738 s
   PASS  bench        17 of 17 items passed, 1804 s
   PASS  clocks       22 of 22 items passed, 1859 s
   OPEN  ir           0 of 2 items passed, 2340 s
           fail drop/VDD: 3.6699 % (at most 2), 25.7 mV at clkbuf_leaf_111_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4329 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 2538 s
   PASS  gatesim      24 of 24 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 3548 s
   PASS  mutants      2 of 2 items passed, 3726 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=71132 die_area_um2=49899 ... power_mw=281.33 period_ns=0.714 setup_slack_ns=0.026383 hold_slack_ns=0.004731 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rounded revision, excerpt of the report::

   PASS  frozen       9 of 9 items passed, 349 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  slack        36 of 36 items passed, 900 s
   PASS  bench        17 of 17 items passed, 927 s
   PASS  routing      6 of 6 items passed, 2244 s
   OPEN  ir           0 of 2 items passed, 2332 s
           fail drop/VDD: 3.6699 % (at most 2), 25.7 mV at clkbuf_leaf_111_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4329 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  gatesim      24 of 24 items passed, 3124 s
   PASS  drc          3 of 3 items passed, 3505 s
   PASS  mutants      2 of 2 items passed, 3639 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=71078 die_area_um2=49899 ... power_mw=281.33 ... setup_slack_ns=0.026383 hold_slack_ns=0.004731 ... eco_cells=132
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] items of the rounded revision (ports, pins, pin order, outline,
clock tree, placement, M8, M9, and the except list) each read 0 changes, and
the ECO's own report reads 132 cells added, 1 removed, 0 moved, 0 router
violations and +64.7 ps on the new path (root loop +44.1 ps). The own checks
and the compare in the same run::

   base     RESET PASS 2904 output samples, 1420 ns        (RTL and synthesized netlist)
   base     SCAN PASS chains 32 cycles 2355 longest 785
   base     IR VDD worst drop 9.4 mV, 1.35 % of 0.70 V, limit 2.0 %: pass
   base     IR VSS worst drop 10.3 mV, 1.48 % of 0.70 V, limit 2.0 %: pass
   rounded  RESET PASS 2904 output samples, 1420 ns        (with +revision=1)
   rounded  SCAN PASS chains 32 cycles 2355 longest 785
   rounded  IR VDD worst drop 9.4 mV, 1.35 % of 0.70 V, limit 2.0 %: pass
   rounded  IR VSS worst drop 10.3 mV, 1.48 % of 0.70 V, limit 2.0 %: pass
   compare: base passed, 18 runs      (unit 7,682 operations, top 1,000 on RTL and netlist, 0 mismatches; controls 1,904 and 53)
   compare: rounded passed, 18 runs   (the same counts, 0 mismatches; controls 1,904 and 53)

Every figure of the README's targets table that these runs give was read
against them and is unchanged. Before this run, the ir item alone was run
again on the final base layout with sign-off 1.6d (``--only ir``); it read
3.67% and 5.43% again, at the same 281 mW, so the tool row stays.

Release 1.1: make signoff in one piece, commit ``ba3d907``
----------------------------------------------------------

The base layout of release 1.1 is new: the scan chains are ordered by the
clock tree after it is built, hold repair may use the delay cells, and setup
repair aims 10 ps past zero (``runs/hold_recovery.rst``). ``make signoff``
ran end to end on a clean clone of commit ``ba3d907``, with ``build/``
linked to an empty folder, an empty ``HOME`` and four threads for OpenMP
and BLAS, and exited 0 after 2 hours 20 minutes. Synthesis to the final
layout took 3 minutes, the ECO, checks and hand-off netlist 5, the base's
sign-off 60 and the rounded revision's 60, own checks and compare 12. The
final DEF, ECO DEF and synthesized netlist are byte for byte those of the
build on which ``make handoff`` and ``make check-handoff-sdc`` ran. This run
wrote ``runs/signoff.csv``.

Base, excerpt of the report::

   PASS  equiv        6 of 6 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  bench        17 of 17 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 1010 s
   PASS  slack        36 of 36 items passed, 1257 s
   PASS  routing      6 of 6 items passed, 2065 s
   OPEN  ir           0 of 2 items passed, 2383 s
           fail drop/VDD: 3.6546 % (at most 2), 25.6 mV at clkbuf_leaf_170_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4267 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  clocks       22 of 22 items passed, 2513 s
   PASS  gatesim      24 of 24 items passed, 3210 s
   PASS  drc          3 of 3 items passed, 3444 s
   PASS  mutants      2 of 2 items passed, 3604 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=71132 die_area_um2=49899 ... cell_area_um2=15929 wire_length_um=7.3287e+05 power_mw=281.17 period_ns=0.714 setup_slack_ns=0.028774 hold_slack_ns=0.006473 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rounded revision, excerpt of the report::

   PASS  frozen       9 of 9 items passed, 249 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  slack        36 of 36 items passed, 942 s
   PASS  rtl          7 of 7 items passed, 1448 s
   PASS  bench        17 of 17 items passed, 1683 s
   OPEN  ir           0 of 2 items passed, 1837 s
           fail drop/VDD: 3.6546 % (at most 2), 25.6 mV at clkbuf_leaf_170_clk_core (161.136, 179.55)
           fail drop/VSS: 5.4267 % (at most 2), 38 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 2223 s
   PASS  gatesim      24 of 24 items passed, 3062 s
   PASS  drc          3 of 3 items passed, 3396 s
   PASS  mutants      2 of 2 items passed, 3584 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=71078 die_area_um2=49899 ... cell_area_um2=15940 power_mw=281.18 ... setup_slack_ns=0.028774 hold_slack_ns=0.006474 ... eco_cells=132
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The frozen exception came from the ECO stage's own file
(``build/eco/frozen.toml``, ``_119676_``, the same generated name as in
1.0, since synthesis did not change). Every [frozen] item read 0 changes.
The ECO's report reads 132 cells added, 1 removed, 0 moved, 0 router
violations and +51.8 ps on the new path (root loop +49.5 ps, base +59.2 ps).
The own checks and the compare in the same run::

   base     RESET PASS 2904 output samples, 1420 ns        (RTL and synthesized netlist)
   base     SCAN PASS chains 32 cycles 2355 longest 785
   base     IR VDD worst drop 9.3 mV, 1.33 % of 0.70 V, limit 2.0 %: pass
   base     IR VSS worst drop 9.8 mV, 1.41 % of 0.70 V, limit 2.0 %: pass
   rounded  RESET PASS 2904 output samples, 1420 ns        (with +revision=1)
   rounded  SCAN PASS chains 32 cycles 2355 longest 785
   rounded  IR VDD worst drop 9.3 mV, 1.33 % of 0.70 V, limit 2.0 %: pass
   rounded  IR VSS worst drop 9.8 mV, 1.41 % of 0.70 V, limit 2.0 %: pass
   compare: base passed, 18 runs      (unit 7,682 operations, top 1,000 on RTL and netlist, 0 mismatches; controls 1,904 and 53)
   compare: rounded passed, 18 runs   (the same counts, 0 mismatches; controls 1,904 and 53)

Worst slack at each corner, the same in both modes for hold (from the
report of each run, ``report.json``):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func, release 1.0
     - +26.4 ps
     - +159.9 ps
     - +213.9 ps
   * - setup, func, release 1.1
     - +28.8 ps
     - +168.9 ps
     - +219.7 ps
   * - hold, release 1.0
     - +23.8 ps
     - +11.4 ps
     - +4.7 ps
   * - hold, release 1.1
     - +27.7 ps
     - +16.3 ps
     - +6.5 ps

The worst FF hold path is now a RAM write data input
(``u_lane[1].u_lane.write_data_re[46]`` to ``wdata_in[46]``), no longer a
scan link. The sign-off drop reads 3.65% and 5.43% on this layout, against
3.67% and 5.43% before, at the same 281 mW, so the tool row stays.

Release 1.2: spare cells and the metal-only ECO
-----------------------------------------------

The base of release 1.2 carries 1,094 spare cells, takes REVISION from kept
constant cells, and repairs the routed layout against sign-off's margins
(``runs/spare_cells.rst``). The rounded revision is a metal-only ECO on
the spares (``runs/eco.rst``).

``make signoff`` ran end to end on a clean clone of commit ``a398980``, with
``build/`` linked to an empty folder. It took 2 hours 45 minutes, beside
runs in the working build, and exited 2 for the fault below.
The base ended SIGNOFF OPEN on the ir tool row alone. The rounded revision
failed one DRC rule, V0.M1.AUX.3 at (239.73, 39.55): its router could draw
on M1, and a new M1 wire on a cell's pin met the cell's V0. The ECO now
routes on M2 to M4 (commit ``acb7708``), which leaves the base as it was,
and ``make signoff SIGNOFF_REVISIONS=rounded`` then signed off the rounded
revision alone on a clean clone of that commit. The clone of the first run
stood outside the workspace, so the lock group did not apply there
(``N/A lock``). ``signoff run --only lock`` passes on both configurations
(3 of 3 and 2 of 2), and the second run ran inside it. ``runs/signoff.csv``
holds the base's figures of the first run and the rounded revision's of the
second.

Base, excerpt of the report of the first run::

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 712 s
   PASS  slack        36 of 36 items passed, 725 s
   PASS  bench        17 of 17 items passed, 1023 s
   PASS  power        5 of 5 items passed, 1590 s
   OPEN  ir           0 of 2 items passed, 2160 s
           fail drop/VDD: 3.6843 % (at most 2), 25.8 mV at clkbuf_leaf_332_clk_core (189.594, 179.55)
           fail drop/VSS: 5.5376 % (at most 2), 38.8 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 2245 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 3095 s
   PASS  mutants      2 of 2 items passed, 3251 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=71578 die_area_um2=49899 ... cell_area_um2=16104 wire_length_um=7.3904e+05 power_mw=281.85 period_ns=0.714 setup_slack_ns=0.025845 hold_slack_ns=0.010359 ...
   SIGNOFF OPEN dpd_adapt (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks of the base in the same run::

   RESET PASS 2904 output samples, 1420 ns        (RTL and synthesized netlist)
   SCAN PASS chains 32 cycles 2358 longest 786
   IR VDD worst drop 9.4 mV, 1.34 % of 0.70 V, limit 2.0 %: pass
   IR VSS worst drop 10.9 mV, 1.55 % of 0.70 V, limit 2.0 %: pass
   compare: base passed, 18 runs      (unit 7,682 operations, top 1,000 on RTL and netlist, 0 mismatches; controls 1,904 and 53)

Worst slack of the base at each corner, the same in both modes for hold:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func, release 1.1
     - +28.8 ps
     - +168.9 ps
     - +219.7 ps
   * - setup, func, release 1.2
     - +25.8 ps
     - +168.8 ps
     - +220.2 ps
   * - hold, release 1.1
     - +27.7 ps
     - +16.3 ps
     - +6.5 ps
   * - hold, release 1.2
     - +30.0 ps
     - +18.4 ps
     - +10.4 ps

The worst setup path runs inside the solver's multiplier
(``slice_middle[1][0]`` to ``real_product[1][44]``), and the worst FF hold
path is a snapshot RAM's write data (``u_capture.wr_data[0]`` to
``wd_in[0]``).

The rounded revision of the first run failed one item::

   FAIL  drc          3 of 4 items passed, 3065 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (239.73, 39.55) in dpd_adapt; stock blocks have none

Rounded revision, excerpt of the report of the second run (``make signoff
SIGNOFF_REVISIONS=rounded``, clean clone of ``acb7708``, the same base
layout byte for byte)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  rtl          7 of 7 items passed, 831 s
   PASS  slack        36 of 36 items passed, 1055 s
   OPEN  ir           0 of 2 items passed, 1390 s
           fail drop/VDD: 3.6843 % (at most 2), 25.8 mV at clkbuf_leaf_332_clk_core (189.594, 179.55)
           fail drop/VSS: 5.5376 % (at most 2), 38.8 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 1769 s
   PASS  bench        17 of 17 items passed, 1843 s
   PASS  gatesim      24 of 24 items passed, 2475 s
   PASS  drc          3 of 3 items passed, 2867 s
   PASS  mutants      2 of 2 items passed, 2992 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=71406 ... cell_area_um2=16104 wire_length_um=7.4182e+05 power_mw=281.86 period_ns=0.714 setup_slack_ns=0.025965 hold_slack_ns=0.010359 ... eco_cells=0
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The frozen items are base_layers, placement, clock_tree, ports, pins,
pin_order, outline and the layers V6 to M9, all at 0 changes, with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0 and ``nets_rerouted`` at 286. The rounded revision's worst slacks are
+26.0 ps (SS), +169.8 ps (TT) and +221.1 ps (FF) for setup and the base's
for hold.

Own checks and compare of the rounded revision in the second run::

   RESET PASS 2904 output samples, 1420 ns        (with +revision=1, RTL and synthesized netlist)
   SCAN PASS chains 32 cycles 2358 longest 786
   IR VDD worst drop 9.4 mV, 1.34 % of 0.70 V, limit 2.0 %: pass
   IR VSS worst drop 10.9 mV, 1.55 % of 0.70 V, limit 2.0 %: pass
   compare: rounded passed, 18 runs   (the same counts as the base, 0 mismatches; controls 1,904 and 53)

The second run took 1 hour 23 minutes and exited 0. The own checks of the
rounded revision in the first run, on its M1 route, also passed.

What was not checked
--------------------

* The deck ran on a draw of 107 of 532 windows in each run, and 12 or 13
  rules that the kit's own blocks break are not judged. More draws on each
  base layout and on the rounded revision are in ``runs/drc_windows.rst``.
* The RAMs have no layout, so DRC and LVS take them as their LEF pins, and
  their timing and power views are typical only.
* Mutant 3 of the draw survives and is equivalent (``tb/README.rst``).

Release 1.3: the four-lane derivative beside the block
------------------------------------------------------

Release 1.3 adds the four-lane derivative (``runs/derivative.rst``). All
four levels ran from one clean clone of commit ``2777606``, inside the
workspace, with ``build/`` linked to an empty folder: ``make signoff`` and
``make LANES=4 signoff`` side by side, each with its two revisions one after
the other and ``-j 4``. The first start stopped after 23 minutes, when the
session's shell was restarted for want of disk space (the working folders of
earlier runs had filled the disk). Both were started again in the same clone
at 01:53, and went on from the stages and views that they had built; the
sign-off runs began anew, since each empties its folder. The block's layouts
equal release 1.2's byte for byte (``make check-block-layout`` in the clone:
``PASS 4 layouts equal their expected digests``), and so do its sign-off
figures. ``runs/signoff.csv`` holds the figures of all four levels.

Verdicts::

   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_x4 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_x4_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The lock group passed on all four (3 of 3 on the bases, 2 of 2 on the
rounded revisions). The ir rows fail as the tool rows in ``tb/pending``
say, with sign-off 1.6d, which was tried again in this run:

=================  =========  =========  =====================  ======================
level              VDD drop   VSS drop   power (sign-off, TT)   own check, VDD / VSS
=================  =========  =========  =====================  ======================
dpd_adapt          3.68%      5.54%      281.8 mW               1.34% / 1.55%
dpd_adapt_eco      3.68%      5.54%      281.9 mW               1.34% / 1.55%
dpd_adapt_x4       6.25%      5.65%      329.0 mW               1.92% / 1.58%
dpd_adapt_x4_eco   6.25%      5.65%      329.0 mW               1.92% / 1.58%
=================  =========  =========  =====================  ======================

Derivative, base, excerpt of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 900 s
   PASS  coverage     3 of 3 items passed, 1002 s
   PASS  electrical   13 of 13 items passed, 1325 s
   PASS  slack        36 of 36 items passed, 1332 s
   PASS  rtl          7 of 7 items passed, 1372 s
   PASS  bench        17 of 17 items passed, 1817 s
   PASS  clocks       22 of 22 items passed, 2675 s
   OPEN  ir           0 of 2 items passed, 2691 s
           fail drop/VDD: 6.2547 % (at most 2), 43.8 mV at clkbuf_leaf_210_clk_core (161.298, 196.83)
           fail drop/VSS: 5.6531 % (at most 2), 39.6 mV at u_lane[2].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72)
   PASS  routing      6 of 6 items passed, 3642 s
   PASS  gatesim      24 of 24 items passed, 3693 s
   PASS  drc          3 of 3 items passed, 4208 s
   PASS  mutants      2 of 2 items passed, 4461 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_sample=306 bench_lanes=4 synth_cells=97736 die_area_um2=60095 core_area_um2=57954 cell_area_um2=22415 wire_length_um=1.0706e+06 power_mw=328.99 period_ns=0.714 setup_slack_ns=0.031953 hold_slack_ns=0.009752 ...

Derivative, rounded revision: the same groups pass, and ``frozen`` passes
13 of 13 items (base_layers, placement, clock_tree, ports, pins, pin_order,
outline and V6 to M9 at 0 changes), with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0,
``nets_rerouted`` at 285 and goal ``eco_cells`` at 0. Its worst slacks are
those of the base: setup +32.0 ps (SS), +152.8 ps (TT), +193.1 ps (FF), and
hold +9.8 ps (FF).

Worst slack of the derivative's base at each corner, the same in both modes
for hold:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +32.0 ps
     - +152.6 ps
     - +194.2 ps
   * - hold
     - +29.9 ps
     - +17.9 ps
     - +9.8 ps

The make targets' own checks in the same run:

* Block, both revisions (``make signoff`` took 2 hours 53 minutes from the
  restart, beside the derivative's run, and exited 0): ``RESET PASS 2904 output samples`` (RTL and
  synthesized netlist, with ``+lanes=2``, and ``+revision=1`` on the
  rounded one), ``SCAN PASS chains 32 cycles 2358 longest 786``, own drop
  1.34% and 1.55%, and the cycle-exact compare of each revision (``compare: base passed, 18 runs``, ``compare: rounded passed, 18 runs``: 7,682 unit operations and 1,000 top operations on RTL and routed netlist, 0 mismatches, controls failing with 1,904 and 53 mismatches as they must).
* Derivative: ``RESET PASS 2904 output samples`` on both revisions (RTL and synthesized netlist, ``+lanes=4``, and ``+revision=1`` on the rounded one), ``SCAN PASS chains 32 cycles 3324 longest 1108`` on both, own drop ``IR VDD worst drop 13.5 mV, 1.92 %`` and ``IR VSS worst drop 11.1 mV, 1.58 %`` on both, and the cycle-exact compare of each revision with the block's counts (``compare: base passed, 18 runs``, ``compare: rounded passed, 18 runs``, 0 mismatches, controls 1,904 and 53). ``make LANES=4 signoff`` took 2 hours 42 minutes from the restart and exited 2, for the skew check below.
* The derivative's ``layout_checks`` failed on the core tree's skew (31.0 ps
  against the 30 ps target at route, repair and final), and stopped there,
  so its later layout checks ran only in the working build on the same
  layout (identical DEF): every other cell, clock, floorplan, scan chain,
  limits and spare check passes.

Release 1.4: the ECO fit for a mask order
-----------------------------------------

All four levels ran from one clean clone of commit ``d3d5df2``, inside the
workspace, with ``build/`` linked to an empty folder: ``make signoff`` and
``make LANES=4 signoff`` side by side from 07:43, each with ``--record``.
The flow, both ECOs and the block's base sign-off ran through; the other
three sign-off runs did not. At about 09:25 the machine ran out of memory
and the kernel stopped the derivative's runs (``Killed``); at about 09:55
the disk filled with the folders of the extra DRC draws of
``runs/drc_windows.rst``, which ran beside the release, and the block's
rounded run stopped on ``OSError: [Errno 28]``. The draws were stopped and the
disk cleared, and the three runs started again at 10:03 in the same clone
on the same layouts, side by side with ``-j 2`` to keep within memory: the
block's rounded revision by ``make signoff SIGNOFF_REVISIONS=rounded
SIGNOFF_CORES=2``, the derivative's two revisions by ``signoff run ... -j 2
--record``. Swap files, 28 GB in all, were added at 10:12 and 10:48. With two
jobs a run the derivative's rounded run would not have ended in the time
left, so it was stopped at 11:36 and started once more with ``-j 5``.
The own checks that the first ``make`` runs had not reached (the block's
base checks, the derivative base's drop check) ran by ``make`` in the
clone after them.

The base layouts equal their releases' (``make check-block-layout`` at both
lane counts in the clone: block against release 1.2, derivative against
the clean build of ``2777606``), and the rounded layouts equal those of the
working build that the records of ``runs/eco.rst`` read (digests in
``runs/release_1_4.sha``). ``runs/signoff.csv`` holds the figures that the
runs wrote.

Verdicts::

   SIGNOFF OPEN dpd_adapt (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_x4 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpd_adapt_x4_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The lock group passed on every level that ran it (3 of 3 on the bases, 2
of 2 on the rounded revisions), with the reset testbench under the lock in
release 1.3's form. The ir rows fail as the tool rows in ``tb/pending``
say, with the same figures as in release 1.3 (block 3.68% VDD and 5.54% VSS
at 281.9 mW; derivative 6.25% and 5.65% at 329.0 mW); the project's own
drop check passes on all four (block 1.34% / 1.55%, derivative 1.92% /
1.58%).

Block, rounded revision, excerpt of the report::

   PASS  frozen       17 of 17 items passed, 1380 s
   PASS  slack        36 of 36 items passed, 1587 s
   PASS  equiv        6 of 6 items passed, 2310 s
   OPEN  ir           0 of 2 items passed, 2507 s
           fail drop/VDD: 3.6843 % (at most 2), 25.8 mV at clkbuf_leaf_332_clk_core (189.594, 179.55) [open: tool: ...]
           fail drop/VSS: 5.5376 % (at most 2), 38.8 mV at u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram (154.18, 18.72) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 4847 s
   PASS  gatesim      24 of 24 items passed, 6200 s
   PASS  drc          3 of 3 items passed, 7233 s
           note: 102591 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7586 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=281.86 period_ns=0.714 setup_slack_ns=0.025886 hold_slack_ns=0.010359 ... eco_cells=0

Its frozen items hold base_layers, placement, clock_tree, ports, pins,
pin_order, outline and V4 to M9 at 0 changes, with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at 286. Setup +25.9 ps and hold +10.4 ps (release 1.3:
+26.0 ps and +10.4 ps).

Derivative, rounded revision (the run of 11:36 with ``-j 5``): frozen 17 of
17 items (V4 to M9 among them) at 0 changes, ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0,
``nets_rerouted`` at 285, goal ``eco_cells`` at 0; drc 3 of 3 items (131,311
stock markers in 12 rules, not judged); setup +32.0 ps and hold +9.8 ps, as
in release 1.3. Derivative, base: the same groups as in release 1.3 pass,
setup +32.0 ps and hold +9.8 ps, drc 3 of 3 items (131,318 stock markers).

Own checks in the clone: reset (RTL and routed netlist, 2,904 samples),
scan shift (block 32 chains, 2,358 cycles, longest 786; derivative 3,324
cycles, longest 1,108), drop and the cycle-exact compare (18 runs, 0
mismatches) pass on both revisions of both levels. ``make LANES=4
layout_checks`` fails on the derivative's own skew target as in release
1.3, so ``make LANES=4 signoff`` exits 2.
