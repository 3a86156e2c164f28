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

![Routed layout](doc/layout.png)

The picture is the final layout of the run in `runs/signoff.rst`, drawn by
`make final` (`flow/image.tcl`, supply straps hidden) and copied to `doc/`.
The snapshot RAMs stand in two tiers on the west side, the lanes'
accumulator RAMs along the north and south edges, the coefficient RAMs on the
east edge, and the root unit in its fence in the north-east quarter.

## Targets and results

Figures come from the layout and the third whole sign-off run of commit
`e2c1e7b` (`runs/signoff.rst`) and the other runs that the last column names.
Runs records are in `runs/`, and `runs/signoff.csv` holds the figures that
the last whole sign-off run wrote.

| Item | Target | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 714 ps, 3% uncertainty, 5% derates | +23.6 ps worst setup slack over every clock, mode and corner | whole sign-off, `runs/signoff.rst` |
| Hold at FF | 8 ps uncertainty | +5.8 ps worst hold slack | whole sign-off |
| Sample and configuration clocks | 2.0345 ns and 4.0 ns | met at every corner and mode | whole sign-off |
| Root loop at SS | inside the core period | +74.2 ps slack on the remainder loop | flow, `build/final/root.rpt` |
| Placed instances | about 80,000 | 77,651 at placement, 94,056 routed (tree and hold buffers) | flow, `runs/lanes.rst` |
| RAM macros | 34 at four lanes | 30 at two lanes (8 snapshot, 20 accumulator, 2 coefficient) | `runs/lanes.rst` |
| Throughput | 1,224 / lanes cycles per sample | 612 at two lanes | bench, `test=workload` |
| Outline | 3:2 at 66% starting utilization | 271.728 x 183.600 um, 0.656 after the scan swap, 0.706 final | flow, `cells_check.rpt` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, M8 and M9 power only | whole sign-off, routing |
| Vt mix | SLVT at most 32% of instances | 12.2% | flow, `cells_check.rpt` |
| Core clock tree at SS | skew 30 ps, insertion 300 ps | 17.9 ps, 288.7 ps over registers and RAM pins | flow, `clock_check.rpt` |
| Static IR drop | 2% per rail at the stated RAM powers | 1.90% VDD, 1.93% VSS at the stated RAM powers (own check); sign-off reads 6.27% and 6.90% with the RAM views' own power added | `make ir-check`, whole sign-off |
| Root unit compare | zero mismatches | 7,682 operations, 0 mismatches | `make bench-root` |
| Cycle-exact compare of every root and reciprocal operation | zero mismatches on each revision | 0 mismatches in each revision: 7,682 operations in the unit testbench, 1,000 in seven top runs on the RTL and the same 1,000 on the routed netlist | `make compare REVISION=base`, `make compare REVISION=rounded`, `runs/compare.rst` |
| Equivalence | netlists equal to the RTL | synthesized = RTL, routed = synthesized | `make equiv` |
| Scan | chains inside one domain, at most 1,000 flops | 32 chains, 28 x 784-785, 3 x 776-777, 1 x 139 | `make check-scan` |

## Status

Closed: the RTL, its testbench and reference model; constraints for the
functional and shift modes; the flow from synthesis to a routed, filled
layout with GDS at full size; every sign-off group except the one listed
below; scan, reset, equivalence and hand-off views.

Open:

- Static IR drop as sign-off reports it (`signoff/pending`). Sign-off adds
  the RAM powers of the requirements to the power that the kit's RAM views
  state themselves, so it computes the drop at about three times the RAM
  power that the 2% limit assumes. The project's own check (`make ir-check`)
  stands in for it, at the stated RAM powers. See `runs/signoff.rst` and the
  integration notes.
- The block holds 30 RAM macros, not 34: the lane count was set to the value
  whose placed instance count comes nearest 80,000, which is two lanes.
- The rounding ECO of the reciprocal is built on the routed layout by
  `make eco` and proved equal to the patched RTL (`runs/eco.rst`). Its whole
  sign-off has not been recorded yet.

The block is one flat level, so there is no hierarchy to time flat.

## RTL freeze

The RTL is frozen at commit `ce50f4f`, the last change that the whole
sign-off and the testbench asked for. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Building and testing

The project needs the machine's sign-off command `signoff`, the tools listed
in `tools/README.rst` (synthesis, layout, simulation and equivalence, with
their versions and the steps that each one runs), OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`). Sign-off is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off.

The test command, which `.ci/run` runs, is:

    make ci

It runs the reference model's checks and the root unit's testbench, the
sign-off groups on the sources (lock, design, bench, coverage, mutants), the
flow to the final layout with its own checks, sign-off's early check on the
placed design, sign-off's slack check on the routed layout, equivalence of
both netlists, and the reset and scan simulations. From a clean checkout it
took 33 minutes on 15 cores, with another run sharing them.

Other targets:

| Command | Result |
| --- | --- |
| `make final layout_checks` | routed, filled layout, GDS and picture in `build/final`, with the clock, cell and floorplan checks of each stage |
| `make handoff` | database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, stand-alone SDC per mode and corner, and pin order of the base in `build/handoff` and of the rounded revision in `build/eco/handoff` |
| `make check-handoff-sdc` | each hand-off SDC read back in a clean timing session, against the project constraints in the same session |
| `make eco_trial` | the rounding ECO's logic timed on the placed database |
| `make eco` | the rounded revision in `build/eco`: patched RTL and its synthesis, and the ECO on the final database with its GDS, netlist and reports |
| `make equiv-eco eco-changes eco-bench` | equivalence of the rounded revision, the registers that the patch changes, and the root unit testbench on the patched RTL |
| `make compare REVISION=base` (or `rounded`) | the cycle-exact compare of the root unit's operations on the revision's RTL and routed netlist, with controls against the other revision's expectations, in `build/compare` |
| `make ir-check` | static drop at the stated RAM powers, with the power table of the last `make signoff` (or `IR_POWER_TABLE`) |
| `make signoff` | the whole sign-off (about 65 minutes with `-j 4`), then the reset, scan and drop checks beside it |

`build/` may be a link to a scratch folder. Every stage saves its database
and is redone only when the content of its inputs or settings changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the RAMs and the clock gate |
| `model/` | Python reference model; `tests/cases/` holds the cases that it writes |
| `tb/` | top and root-unit testbenches, reset and scan simulations |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts and settings (`config.mk`) |
| `scripts/` | the project's own checks |
| `eco/` | the rounding patch, the logic that the ECO adds, and the trial |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | records of the runs that decided something |
| `tools/` | tool include, synthesis script and tool notes |
