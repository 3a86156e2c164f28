# dpd_adapt: DPD adaptation engine

`dpd_adapt` fits the decomposed vector-rotation predistortion coefficients of
one transmit chain of a base-station transceiver by least squares. Software
arms a capture over the register port. The engine stores a snapshot of up to
4,096 time-aligned transmit and observation samples, forms 48 complex features
for every sample, accumulates the augmented correlation matrix in two
correlation lanes, factors it in place by Cholesky with a digit-by-digit
root-and-reciprocal unit, and pushes 48 complex coefficients to the actuator
on its east edge. It is one flat block in ASAP7 with a core clock of 714 ps
(1.4 GHz), and eight copies of its database are placed on the transceiver.
A four-lane derivative, `dpd_adapt_x4`, is the same RTL with four lanes on
an outline of its own, for a transceiver that must retrain twice as fast
(see [Four-lane derivative](#four-lane-derivative)).

![Floorplan by unit](doc/floorplan.png)

The picture is the final base layout, with the standard cells coloured by
unit, the RAMs, the root unit's fence and the spare cell modules, drawn by `make floorplan-picture`
(`scripts/floorplan_picture.py`) and copied to `doc/`. Fill, taps and the
clock and scan-enable tree buffers are left out. Only registers keep their
unit's name in the flat netlist, so every other cell takes the unit of its
labelled neighbours. The snapshot RAMs stand in two tiers on the west side,
the lanes' accumulator RAMs along the north and south edges and the
coefficient RAMs on the east edge. The fence holds the root unit's
registers, and its logic is placed around it (`doc/root_loop.rst`).

## Revisions

The base revision truncates the reciprocal in the solver's root unit. The
rounded revision rounds it to nearest and reads REVISION = 1 in the ID
register. It is built by a metal-only ECO on the base's routed database
(`make eco`): the rounding logic goes onto 173 of the base's 1,094 spare
cells, REVISION bit 0 moves to a spare constant cell, and no cell is added,
removed, moved or resized (`runs/spare_cells.rst`, `runs/eco.rst`). The
changed nets keep their base wiring, new wires lie on M2 to M4 outside
every held net's rule spacing, and no mask from V4 up changes. The
derivative has the same two revisions, `dpd_adapt_x4` and
`dpd_adapt_x4_eco`, made the same way on its own 1,430 spares, which makes
four sign-off levels in all.

## Targets and results

The figures come from the release 1.4 run: `make signoff` and `make LANES=4
signoff` from one clean clone of commit `d3d5df2`, with three of its four
sign-off runs started again in the same clone after the machine ran out of
memory and disk (`runs/signoff.rst`). The base layouts are those of release
1.2 (block) and 1.3 (derivative) byte for byte, and so are their sign-off
figures. `runs/signoff.csv` holds the figures that the runs wrote for all
four levels. Earlier releases' figures stay in `runs/signoff.rst` and
`runs/hold_recovery.rst`. Where a target differs between the block and the
derivative, the derivative's is given after a slash.

| Item | Target | Block base | Block rounded | Derivative base | Derivative rounded | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | OPEN: 27 passed, ir open | OPEN: 28 passed, ir open | OPEN: 27 passed, ir open | OPEN: 28 passed, ir open | whole sign-off |
| Core clock, setup | 714 ps, 3% uncertainty, 5% derates, SS; at least +20 ps | +25.8 ps | +25.9 ps | +32.0 ps | +32.0 ps | whole sign-off, worst over every clock, mode and corner |
| Hold | 8 ps uncertainty, FF; at least +5.0 ps | +10.4 ps | +10.4 ps | +9.8 ps | +9.8 ps | whole sign-off |
| Sample and configuration clocks | 2.0345 ns and 4.0 ns | met | met | met | met | whole sign-off |
| Root loop at SS | inside the core period | +66.1 ps | +23.0 ps | +91.4 ps | +60.5 ps | `build/eco/base_root.rpt`, `build/eco/root.rpt` (flow) |
| Rounding path at SS | inside the core period | -- | +64.9 ps | -- | +101.4 ps | `build/eco/new_path.rpt` (flow; the block's worst rounding path reads +8.9 ps in the flow and +41.9 ps at sign-off, `runs/eco.rst`) |
| ECO cells | added, removed, moved and resized 0 (own goal) | -- | 0; 286 nets changed, 110 of the 111 with base wiring keep it | -- | 0; 285 nets changed, 103 of the 110 with base wiring keep it | goal `eco_cells`, `[frozen]` items, `runs/eco.rst` |
| ECO layers | no layer from V4 up changes | -- | met: M1 to M4 and V1 to V3 change, V4 to M9 held | -- | met: M1 to M4 and V1 to V3 change, V4 to M9 held | `[frozen]` layers, `make eco-layers`, `runs/eco.rst` |
| ECO rule spacing | no new shape inside a held net's rule spacing | -- | 0 (splice fails on any) | -- | 0 | `splice.log`, `runs/eco.rst` |
| DRC windows judged | every window that the ECO changed | 302 of 532 (56.8%) | 304 of 532 (57.1%), ECO windows 10 of 10 | 355 of 630 (56.3%) | 363 of 630 (57.6%), ECO windows 12 of 12 | `make drc-windows`, `runs/drc_windows.rst` |
| Spare cells | about 1% of the placed cells, a module within 25 um of every register outside the RAM channels | 1,094 (1.32%), within 21.3 um | 173 gates and one constant cell used | 1,430 (1.25%), within 21.2 um | 173 SLVT gates and one constant cell used | `make spare-report`, `runs/spare_cells.rst`, `runs/derivative.rst` |
| Routed instances | at most 85,000 / 118,000 | 84,487 | 84,487 | 116,290 | 116,290 | flow, `cells_check.rpt` |
| Hold buffers | at most 5,000 / 6,000, at most 2,000 on scan links | 3,143, 545 on scan links | the same | 3,658, 842 on scan links | the same | `make hold-table` |
| RAM macros | 34 at four lanes | 30 (two lanes) | 30 | 34 | 34 | `runs/lanes.rst`, `runs/derivative.rst` |
| Throughput | 1,224 / lanes cycles per sample; 306 at four lanes | 612 | 612 | 306 | 306 | bench `test=workload`, goals |
| Outline | die at most 49,900 / 60,500 um2, fixed | 271.782 x 183.600 um, 49,899 um2 | the same | 299.160 x 200.880 um, 60,095 um2 | the same | goal `die_area_um2`, `flow/config.mk` |
| Utilization | 66% at the start, 0.655 to 0.665 | 0.6566 at the start, 0.690 final | 0.690 | 0.6569 at the start, 0.699 final | 0.699 | flow, `floorplan.rpt`, `cells_check.rpt` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | the same | signals M2 to M7 | the same | whole sign-off, routing |
| Vt mix | SLVT at most 32% of instances | 13.8% | 13.8% | 15.8% | 15.8% | flow, `cells_check.rpt` |
| Core clock tree at SS | skew 30 ps, insertion 340 ps, own script | 21.3 ps, 289.9 ps | frozen, the same | 31.0 ps (missed by 1.0 ps; sign-off's own figure 29.4 ps), 323.8 ps | frozen, the same | flow, `clock_check.rpt` |
| Static IR drop | 2% per rail at the stated RAM powers | 1.34% VDD, 1.55% VSS (own check); sign-off reads 3.68% and 5.54% | the same | 1.92% VDD, 1.58% VSS (own check); sign-off reads 6.25% and 5.65% | 1.92% VDD, 1.58% VSS (own check); sign-off reads 6.25% and 5.65% | `make ir-check`, whole sign-off |
| Cycle-exact compare | zero mismatches | 7,682 unit operations and 1,000 in seven top runs on RTL and routed netlist, 0 mismatches | the same counts, 0 mismatches | the same counts at four lanes, 0 mismatches | the same counts, 0 mismatches | `make compare`, `runs/compare.rst` |
| Equivalence | netlists equal to the RTL | synthesized = RTL, routed = synthesized | the same, against the patched RTL | the same at four lanes | the same, against the patched RTL | `make equiv`, whole sign-off |
| Scan | 32 chains inside one domain; at most 1,000 flops / core 1,120 | longest 786, shift simulation passes | the same | core 1,108, sample 777, configuration 139, shift simulation passes (3,324 shift cycles) | the same chains, passes | `make check-scan` |
| Reset check | ID against the flow's lane count | passes | passes (REVISION = 1) | passes (ID 0xD9DA_0004) | passes (REVISION = 1) | `make check-reset` |

## Status

Closed, for the block and the four-lane derivative alike: the RTL, its
testbench and reference model; constraints for the functional and shift
modes; the flow from synthesis to a routed, filled layout with GDS at full
size, spare cells included; the rounding ECO in metal on that layout; every
sign-off group of all four levels except the one listed below; scan, reset,
equivalence, the cycle-exact compare and the hand-off views of every
revision.

Open:

- Static IR drop as sign-off reports it (`tb/pending`, one row for each
  of the four levels). Sign-off adds the RAM powers of the requirements to the power
  that the kit's RAM views state themselves, so it computes the drop at
  about three times the RAM power that the 2% limit assumes, and has no
  setting to change that. The project's own check (`make ir-check`) stands
  in for it, at the stated RAM powers, and passes. The design is therefore
  not signed off: both revisions end SIGNOFF OPEN on this item alone. See
  `runs/signoff.rst` and the integration notes.
- The ECO keeps the base wiring of every changed net but eight: one in the
  block and seven in the derivative are routed whole, since their kept
  wiring stood in the way of a new connection or of the rules beside it.
  None of them climbs above M4, so no layer from V4 up changes
  (`runs/eco.rst`).
- Each net that gains pins joins its kept wiring at one kept wire, and 45
  of the block's 76 joins (30 of the derivative's 71) run more than 5 um to
  the new pins. The block keeps six stubs on M5 where a cut branch had
  climbed there (`runs/eco.rst`).
- The flow's extraction of the block's spliced layout reads its worst
  setup at +8.9 ps, on a rounding path that sign-off reads at +41.9 ps; the
  cause of the difference was not found. Sign-off's figures are the ones
  that count (`runs/eco.rst`).
- Sign-off's DRC has judged 56.3% to 57.6% of each layout's 10 um windows,
  every window that the ECO changed among them; 228 to 275 windows of each
  layout were never drawn (`runs/drc_windows.rst`).
- The 2,654 registers that placement puts inside the RAM channels have no
  spare module within 25 um (at most 52.7 um), since spares stay out of
  the channels (`runs/spare_cells.rst`).
- The block holds 30 RAM macros, not 34: the lane count was set to the value
  whose placed instance count comes nearest 80,000, which is two lanes. The
  four-lane derivative holds 34.
- The derivative's core tree misses the project's own skew target by 1.0 ps
  (31.0 ps against 30 ps at SS over registers and RAM pins; sign-off's own
  skew figure is 29.4 ps), and `make LANES=4 layout_checks` fails on it.
  The leaf cluster size was the one setting that moved the skew without
  breaking the insertion target (`runs/derivative.rst`).
- The derivative's own drop check passes with little room on VDD (1.92%
  against 2%).
- The root unit's fence takes its members by name, so it holds the unit's
  registers and not its logic (`doc/root_loop.rst`).
- The RAM inputs keep 685 hold buffers, which clocking the RAMs early
  could save at the cost of the 30 ps skew target and of setup on every
  path into the RAMs (`runs/hold_recovery.rst`).

The block is one flat level, so there is no hierarchy to time flat.

## Release 1.4

Release 1.4 makes the metal-only ECO of both rounded revisions fit for a
mask order. The function is the same (the same rounding patch, the same 173
gates on spares, REVISION = 1), and the base revisions are those of release
1.3 byte for byte. All four levels ran the whole sign-off from one clean
clone of commit `d3d5df2` (`runs/signoff.rst`); none is signed off, since
each ends OPEN on the ir tool row:

- block base: SIGNOFF OPEN, 27 checks passed, open: ir (the tool row) only;
- block rounded: SIGNOFF OPEN, 28 checks passed, open: ir only, every
  [frozen] item at 0 changes (V4 to M9 among them) and goal `eco_cells` at 0;
- derivative base: SIGNOFF OPEN, 27 checks passed, open: ir only;
- derivative rounded: SIGNOFF OPEN, 28 checks passed, open: ir only, every
  [frozen] item at 0 changes (V4 to M9 among them) and goal `eco_cells` at 0;
- share of each layout that sign-off's DRC deck has judged, over the default
  draw and further seeds (`runs/drc_windows.rst`): block base 56.8%, block
  rounded 57.1%, derivative base 56.3%, derivative rounded 57.6% of the 10 um
  windows, with every window that the ECO changed judged on the rounded
  layouts (10 of 10 and 12 of 12), and no judged rule with a marker;
- reset, scan and own drop checks and the cycle-exact compare: all pass at
  both lane counts; the derivative's own skew target fails as in release
  1.3, so `make LANES=4 signoff` exits 2.

The release run ran out of memory and then disk beside the extra DRC draws,
and three of its four sign-off runs were started again in the same clone
(`runs/signoff.rst`).

What changed, in the ECO alone (`runs/eco.rst`):

- Each changed net keeps the base wiring that still joins the pins that it
  keeps; only the branch to a pin that it lost is cut out, from the pin up
  to its lowest V4, and an upper part stays as a stub joined to the net
  (six in the block, all on M5). A net that gains pins joins its kept
  wiring at one kept wire through a pin of the router's own design. Eight
  nets are routed whole where their kept wiring stood in the way (one in
  the block, seven in the derivative, none above M4).
- New wires keep every held net's rule spacing: the route runs with
  blockages round each net that has a non-default rule (the clock trunks),
  and the splice fails on any new shape inside such a spacing; the option
  that only listed them is gone. Release 1.3's route fails it on its 17
  shapes.
- The merge fails on any change on V4 and above of a changed net that kept
  its wiring; a check of our own fails unless each changed net's wiring is
  one connected piece that reaches each of its pins; the router's rule check
  runs over the whole spliced layout. Each was seen to fail on a bad input.
- No layer from V4 up changes at either lane count, so both rounded
  configurations hold V4 to M9 in `[frozen] layers`, and sign-off's frozen
  group passes 17 of 17 items on both.
- The deck's judgement of the ECO's windows is recorded: `make eco-windows`
  lists the windows that the ECO changed, `make drc-windows` counts which
  of them sign-off's draws judged, and `runs/drc_windows.rst` records the
  draws of all four layouts.
- `make check-block-layout` compares both lane counts' bases with their
  releases (the derivative's digests of release 1.3 from a clean build of
  `2777606`, `runs/release_1_3_x4.sha`), and `make check-rounded-layout` the
  rounded revisions with this release's digests (`runs/release_1_4.sha`).

Closed at both lane counts: the ECO's layer aim (only M1 to M4 and V1 to V3
change), its rule spacing (no new shape inside a held net's rule spacing),
and the reset testbench's lock (the locked copy is release 1.3's form).
Open: see [Status](#status).

| Figure | Block 1.3 | Block 1.4 | Derivative 1.3 | Derivative 1.4 |
| --- | --- | --- | --- | --- |
| Changed nets with base wiring: kept or cut, routed whole | 0, 111 | 110, 1 | 0, 110 | 103, 7 |
| Layers that change | M1 to M6, V1 to V5 | M1 to M4, V1 to V3 | M1 to M5, V1 to V4 | M1 to M4, V1 to V3 |
| New shapes inside a rule's spacing | 17 | 0 | 8 | 0 |
| Wire removed on M2 to M5 (um) | 985.1 | 103.1 | 761.6 | 154.5 |
| Root loop, rounding path at SS (flow) | +30.3, +67.6 ps | +23.0, +64.9 ps | +57.2, +105.0 ps | +60.5, +101.4 ps |
| Sign-off setup, hold of the rounded revision | +26.0, +10.4 ps | +25.9, +10.4 ps | +32.0, +9.8 ps | +32.0, +9.8 ps |
| ECO windows judged by the deck | -- | 10 of 10 | -- | 12 of 12 |

## Release 1.3

Release 1.3 adds the four-lane derivative `dpd_adapt_x4` and its rounded
revision `dpd_adapt_x4_eco` beside the block, which stays as it is. All four
levels were signed off by `make signoff` and `make LANES=4 signoff` from one
clean clone of commit `2777606` (`runs/signoff.rst`):

- block base: SIGNOFF OPEN, 27 checks passed, open: ir (the tool row) only;
- block rounded: SIGNOFF OPEN, 28 checks passed, open: ir only, every
  [frozen] item at 0 changes and goal `eco_cells` at 0;
- derivative base: SIGNOFF OPEN, 27 checks passed, open: ir only;
- derivative rounded: SIGNOFF OPEN, 28 checks passed, open: ir only, every [frozen] item at 0 changes and goal `eco_cells` at 0;
- reset, scan and own drop checks and the cycle-exact compare: all pass at both lane counts, except the derivative's own skew target (31.0 ps against 30 ps), which fails `make LANES=4 layout_checks` and so makes `make LANES=4 signoff` exit 2.

The block's final and ECO layouts equal release 1.2's, the DEF byte for byte
and the GDS without the writer's dates (`make check-block-layout` in the
release clone). Every shared script that changed was run on the block, and
none moved its layouts.

What changed:

- The top's `LANES` default reads the define `DPD_LANES` (two unless a
  design description sets it), and synthesis, the equivalence reference and
  the simulations take the define in place of a parameter override.
- `make LANES=4` chooses the derivative: its level names, design
  description, build folder, outline, scan bounds, bumps, placement seeds,
  leaf cluster size and ECO flavor rule (`flow/config.mk`). The sign-off
  settings shared by all four levels are in `signoff/dpd_adapt_common.toml`,
  and each level's bumps in a file of its own.
- The floorplan packs the lanes of an edge back to back from the snapshot
  RAMs and leaves the rest of the edge to the pins, as at two lanes.
- The reset testbench checks the ID against the lane count that the flow
  gives it (`+lanes`), and fails without it or on a wrong one.
- Scan chain bounds may differ by clock domain (`SCAN_MAX_LENGTH`).
- The routed repair stage repairs design rules after hold repair, and
  `make layout_checks` fails on any slew, capacitance or fanout violation
  of the final layout.
- The ECO's walk from `result` follows hold delay cells, clock inverters
  and gates that read a net on two pins; the scan order follows clock
  inverters.
- `make signoff` runs the layout checks inside its recipe, so that a
  failing check no longer stops the sign-off runs.
- CI runs the derivative's lock, design and bench groups and its flow
  through detailed routing beside the block.
- New records: `runs/derivative.rst`, the derivative's sections in
  `runs/eco.rst` and `runs/handoff.rst`, the review table rows 17 to 20.

| Figure | Block (1.2 and 1.3) | Derivative |
| --- | --- | --- |
| Lanes, cycles per sample, RAMs | 2, 612, 30 | 4, 306, 34 |
| Die | 49,899 um2 | 60,095 um2 |
| Routed instances | 84,487 | 116,290 |
| Spare cells | 1,094 (1.32%) | 1,430 (1.25%) |
| Hold buffers, on scan links | 3,143, 545 | 3,658, 842 |
| Setup at SS (sign-off) | +25.8 ps base, +26.0 ps rounded | +32.0 ps base, +32.0 ps rounded |
| Hold at FF (sign-off) | +10.4 ps both | +9.8 ps base, +9.8 ps rounded |
| Power, total (sign-off, TT) | 281.8 mW | 329.0 mW |
| Longest scan chain | 786 | 1,108 (core) |

## Release 1.2

Release 1.2 puts spare cells into the base and makes the rounded revision a
metal-only ECO on them. The base was signed off by `make signoff` on a clean
clone of commit `a398980`, the rounded revision by `make signoff
SIGNOFF_REVISIONS=rounded` on a clean clone of commit `acb7708`, which
changes only the ECO's routing layers:

- base: SIGNOFF OPEN, 26 checks passed, open: ir (the tool row) only; the
  lock group did not apply in that clone, and `signoff run --only lock`
  passes on both configurations;
- rounded: SIGNOFF OPEN, 28 checks passed, open: ir (the tool row) only, every [frozen] item at 0 changes and goal `eco_cells` at 0;
- reset, scan and drop checks pass on both revisions, and the cycle-exact
  compare finds 0 mismatches on both.

What changed since release 1.1:

- Spare cells (`flow/spares.tcl`, `runs/spare_cells.rst`): 34 grid modules
  of 19 LVT gates, a scan flop and a tie cell, placed so that every register
  outside the RAM channels has one within 25 um; 12 SLVT datapath modules on
  a ring outside the root fence; a constant cell of the other value beside
  each REVISION bit. Inputs are tied and gates and ties carry dont_touch.
  The spare flops are clocked from clk_core before the tree is built and
  sit on the scan chains.
- REVISION comes from one kept constant cell a bit (`rtl/revision_code.sv`),
  because a metal-only revision needs the field in cells that metal can
  reach.
- The ECO is metal-only: synthesis to the spare types, assignment by
  distance, rewiring, and a route of the changed nets alone with every other
  net held as fixed metal (`flow/eco.tcl`, `flow/eco_route.tcl`,
  `scripts/def_hold.py`). The placement-based ECO of 1.1 is gone.
- The routed repair aims at 17 ps of setup and 10 ps of hold, because the
  flow's extraction read setup 5.3 ps worse and hold 3.6 ps better than
  sign-off.
- The hand-off SPEF is extracted as sign-off extracts, and the hand-off SDC
  and its read-back run one corner a session. The read-back's FF hold now
  equals sign-off's (`runs/handoff.rst`).

| Figure | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Routed instances (base) | 82,032 | 84,487 |
| Spare cells | none | 1,094 (116 um2) |
| Hold buffers, on scan links | 2,061, 270 | 3,143, 545 |
| Standard cell area | 15,929 um2 | 16,104 um2 |
| Final utilization | 0.687 | 0.690 |
| Setup at SS (sign-off) | +28.8 ps | +25.8 ps base, +26.0 ps rounded |
| Hold at FF (sign-off) | +6.5 ps | +10.4 ps base, +10.4 ps rounded |
| Power, total (sign-off, TT) | 281.2 mW | 281.8 mW |
| Power without the RAMs | 33.8 mW | 34.5 mW, of which spares 0.06 mW |
| ECO cells added, removed, moved | 132, 1, 0 | 0, 0, 0 (173 spares rewired) |
| Layers that the ECO changes | all, with the cells | V1 to V5 and M2 to M6 (V6 and above unchanged) |

## Release 1.1

Release 1.1 is commit `ba3d907`. It takes back the hold buffers of the scan
links with no RTL change, and fixes the outline. On a clean clone, with
`build/` linked to an empty folder and an empty `HOME`, `make signoff`
rebuilt both revisions and exited 0 after 2 hours 20 minutes:

- base: SIGNOFF OPEN, 27 checks passed, open: ir (the tool row) only;
- rounded: SIGNOFF OPEN, 28 checks passed, open: ir (the tool row) only,
  every [frozen] item at 0 changes and goal `eco_cells` at 132;
- reset, scan and drop checks pass on both revisions, and the cycle-exact
  compare finds 0 mismatches on both.

What changed since release 1.0:

- After the clock tree, a stage of its own (`flow/scan_order.tcl`) stitches
  the chains again, walking each domain down its tree, so that a link stays
  within one leaf where it can and is otherwise captured no later than
  launched. Hold repair may use the kit's delay cells, and setup repair aims
  10 ps past zero.
- Die and core are fixed numbers of the flow (`DIE_AREA`, `CORE_AREA`). The
  floorplan stage checks that a netlist still fits them at 66% within 0.5
  points and 3:2 on the row and site grid, and stops otherwise.
- The ECO stage writes the name of the cell that it sweeps, which the
  rounded revision's sign-off configuration reads, so a new base needs no
  hand edit. `make handoff` ships a scan chain description of each
  revision, traced from its routed layout.
- The pending list moved to `tb/pending`, beside the testbench, which is now
  locked.
- The final GDS, the ECO's GDS and the pictures are redone on a change of
  content, as the stages are.

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Routed instances (base) | 94,579 | 82,032 |
| Hold buffers | 14,836 | 2,061 |
| on scan links | 12,700 | 270 |
| Standard cell area | 16,975 um2 | 15,929 um2 |
| Final utilization | 0.708 | 0.687 |
| Routed wire length | 690.9 mm | 732.5 mm |
| Setup at SS (sign-off) | +26.4 ps | +28.8 ps |
| Hold at FF (sign-off) | +4.7 ps | +6.5 ps |
| Core tree skew and insertion at SS | 27.3 ps, 299.5 ps | 22.8 ps, 304.7 ps |
| Power without the RAMs (sign-off, TT) | 34.0 mW | 33.8 mW |

The scan links are longer (76 mm against 35 mm as stitched at placement),
which is most of the extra wire. `runs/hold_recovery.rst` has the hold
table before and after and the whole comparison. The design is still not
signed off: the static IR drop item stays open as a tool row (see Status).

## Release 1.0

Release 1.0 is commit `1a92ea4`. On a clean clone of it, with `build/`
linked to an empty folder and an empty `HOME`, `make signoff` rebuilt both
revisions from the committed files and exited 0 after 2 hours 22 minutes:

- base: SIGNOFF OPEN, 27 checks passed, open: ir (the tool row) only;
- rounded: SIGNOFF OPEN, 28 checks passed, open: ir (the tool row) only,
  every [frozen] item at 0 changes and goal `eco_cells` at 132;
- reset, scan and drop checks pass on both revisions, and the cycle-exact
  compare finds 0 mismatches on both.

The rebuilt layouts equalled, byte for byte, those of the earlier recorded
runs, with setup +26.4 ps and hold +4.7 ps at sign-off, 94,579 routed
instances and a final utilization of 0.708 (`runs/signoff.rst`).

## RTL freeze

The RTL is frozen at commit `ce50f4f`, the last change that the whole
sign-off and the testbench asked for. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Four-lane derivative

![Floorplan of the derivative by unit](doc/floorplan_x4.png)

`dpd_adapt_x4` sets `DPD_LANES` to 4 in its design description
(`designs/dpd_adapt_x4.json`), which the top's `LANES` default reads: 306
cycles per sample, about 0.9 ms for a full snapshot, and 34 RAMs (8
snapshot, 24 accumulator, 2 coefficient). Its rounded revision is
`dpd_adapt_x4_eco`. `make LANES=4 TARGET` builds and checks it in
`build/x4` with every target of the block; the settings that differ are at
the end of `flow/config.mk`, and the plan and the runs that decided the
layout are in `runs/derivative.rst`.

- Outline: 299.16 x 200.88 um die (60,095 um2), core 294.84 x 196.56 um at
  exactly 3:2, 0.6569 starting utilization of the four-lane netlist.
- RAMs follow the data flow: snapshot RAMs west beside the capture input,
  each lane's six accumulator RAMs as three facing pairs on the north
  (lanes 0 and 1) or south edge (lanes 2 and 3), the coefficient RAMs east.
  The pins are in the block's windows. Each lane's logic, the feature
  generator and the solver are seeded where the plan puts them, and the
  solver and the root fence stand between the lanes and the east edge.
- Channels stay at the block's 8.64 um, sized from a congestion map of the
  derivative's global route (`make LANES=4 congestion-map`).
- Grid and bumps extend over the larger die at the block's pitch and
  offsets (`signoff/dpd_adapt_x4_bumps.toml`).
- Scan: 32 chains, core chains of at most 1,120 flops (1,108 used), sample
  and configuration chains of at most 1,000.
- Spare cells follow the block's plan: 1,430 (1.25%), every register
  outside the RAM channels within 21.2 um of a module.
- The rounded revision takes only the root cluster's SLVT spares.

The base layouts stay as released: `make check-block-layout` compares the
final layout with the digests of the release that made it (the block's of
release 1.2 in `runs/release_1_2.sha`, the derivative's of release 1.3 in
`runs/release_1_3_x4.sha`, taken from a clean build of commit `2777606`),
the DEF byte for byte and the GDS without the writer's dates. `make
check-rounded-layout` does the same for the rounded revision against
release 1.4's digests (`runs/release_1_4.sha`).

## Building and testing

The project needs the machine's sign-off command `signoff`, the tools listed
in `tools/README.rst` (synthesis, layout, simulation and equivalence, with
their versions and the steps that each one runs), OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`). Sign-off is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

The test command, which `.ci/run` runs, is:

    make ci

For the block it runs the reference model's checks and the root unit's
testbench, the sign-off groups on the sources (lock, design, bench,
coverage, mutants), the flow to the final layout with its own checks,
sign-off's early check on the placed design, sign-off's slack check on the
routed layout, equivalence of both netlists with the one-gate negative case,
the reset and scan simulations, and the rounding ECO with its equivalence,
changed registers and root unit testbench. Beside it, the four-lane
derivative runs sign-off's lock, design and bench groups and its flow at
full size through detailed routing, with its log in
`build/ci_derivative.log`. From a clean clone of commit `fceaa90` it took
36 minutes on 15 cores and passed both parts. The
cycle-exact compare (about ten minutes for both revisions) and the hand-off
read-back run outside CI, in `make signoff` and `make check-handoff-sdc`.

Other targets:

| Command | Result |
| --- | --- |
| `make LANES=4 ...` | any target for the four-lane derivative, in `build/x4` |
| `make final layout_checks` | routed, filled layout, GDS and picture in `build/final`, with the clock, cell and floorplan checks of each stage and the design rule limits of the final layout |
| `make check-block-layout` | the final layout, DEF and GDS, against the digests of its release (1.2 for the block, 1.3 for the derivative) |
| `make check-rounded-layout` | the ECO's layout, DEF and GDS, against release 1.4's digests |
| `make eco-layers` | shapes and wire that the ECO added and removed on each layer, and the layers that change, in `build/eco/layers_base.rpt` |
| `make eco-windows` | the 10 um windows that hold a shape that the ECO added or removed, with their margins, in `build/eco/windows.txt` |
| `make drc-windows DRC_RUNS=... [DRC_WINDOWS=... DRC_BASE_RUNS=...]` | the windows that sign-off's DRC runs drew, alone and together, and which of the ECO's windows they judged (`runs/drc_windows.rst`) |
| `make congestion-map` | the global route's guides counted per gcell and layer against the free tracks, with a table of the channels between RAMs and a picture, in `build/grt/congestion_map.*` |
| `make handoff` | database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, stand-alone SDC per mode and corner, pin order and scan chain description of the base in `build/handoff` and of the rounded revision in `build/eco/handoff` |
| `make check-handoff-sdc` | each hand-off SDC read back in a clean timing session, against the project constraints in the same session |
| `make eco_trial` | the rounding ECO's logic timed on the placed database |
| `make eco` | the rounded revision in `build/eco`: patched RTL and its synthesis, and the metal-only ECO on the final database's spare cells, which keeps the changed nets' base wiring and new wires on M2 to M4, with its GDS, netlist and reports (`ECO_NEW_CELL=1` makes the variant with a new cell that the frozen check refuses) |
| `make equiv-eco eco-changes eco-bench` | equivalence of the rounded revision, the registers that the patch changes, and the root unit testbench on the patched RTL |
| `make compare REVISION=base` (or `rounded`) | the cycle-exact compare of the root unit's operations on the revision's RTL and routed netlist, with controls against the other revision's expectations, in `build/compare` |
| `make fit-precision` | fit error of the reference model's coefficients against float64 least squares at a small and a full-scale observation level (`runs/fit_precision.rst`), in `build/fit_precision.txt` |
| `make ir-check` | static drop at the stated RAM powers, with the power table of the last `make signoff` (or `IR_POWER_TABLE`) |
| `make signoff` | both revisions rebuilt as needed, the whole sign-off of the base and then of the rounded revision (about an hour each with `-j 4`), then the reset, scan and drop checks and the cycle-exact compare of each; 2 hours 20 minutes from a clean clone for release 1.1; `SIGNOFF_REVISIONS=rounded` (or `base`) takes one revision |
| `make spare-report` | spare cells by cell and region, area, leakage and reach, in `build/final/spare_report.rpt` (`SPARE_DEF` and `SPARE_OUT` for the rounded revision) |
| `make floorplan-picture` | the floorplan picture coloured by unit, in `build/final/floorplan.png` |
| `make hold-table` (`HOLD_BUILD=` any routed build) | hold-repair buffers classed by the pin that each chain ends on, with clock arrivals of the scan and RAM links, in `final/hold_table.tsv` and `hold_table.rpt` of that build (`HOLD_OUT` moves them) |

`build/` may be a link to a scratch folder. Every stage saves its database
and is redone only when the content of its inputs or settings changes. The
GDS and the pictures of the final layout follow the same rule.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the RAMs and the clock gate |
| `model/` | Python reference model; `tests/cases/` holds the cases that it writes |
| `tb/` | top and root-unit testbenches, reset and scan simulations (locked), and the list of open sign-off items (`tb/pending`) |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts and settings (`config.mk`) |
| `scripts/` | the project's own checks |
| `eco/` | the rounding patch, the logic that the ECO adds, and the trial |
| `designs/` | design description of the four-lane derivative |
| `signoff/` | sign-off configurations of both levels and revisions, their shared settings and bumps, and the locked limits |
| `runs/` | records of the runs that decided something |
| `tools/` | tool include, synthesis script and tool notes |
