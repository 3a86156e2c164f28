Integration notes
=================

The engine is one flat block, and the transceiver places eight copies of the
same database, one per transmit chain. The four-lane derivative
``dpd_adapt_x4`` is the same RTL with four correlation lanes on a die of its
own, for a transceiver that must retrain twice as fast. These notes give
what the chip level needs to place, power, clock and test each copy of
either. Every figure is that of release 1.4, whose base layouts are those of
release 1.2 (block) and release 1.3 (derivative) byte for byte.

Revisions
---------

Each lane count has two revisions, which share one floorplan, power grid,
clock tree and pin order.

.. list-table::
   :header-rows: 1

   * - Level
     - Lanes
     - Revision
     - ID register
     - Reciprocal in the solver
     - Database
   * - ``dpd_adapt``
     - 2
     - base
     - 0xD9DA0002
     - truncated, ``floor(2^47 / D)``
     - ``make final``, in ``build/final``
   * - ``dpd_adapt_eco``
     - 2
     - rounded
     - 0xD9DA0102
     - rounded to nearest, halves up, saturating at ``2^24 - 1``
     - ``make eco``, in ``build/eco``
   * - ``dpd_adapt_x4``
     - 4
     - base
     - 0xD9DA0004
     - truncated
     - ``make LANES=4 final``, in ``build/x4/final``
   * - ``dpd_adapt_x4_eco``
     - 4
     - rounded
     - 0xD9DA0104
     - rounded
     - ``make LANES=4 eco``, in ``build/x4/eco``

The rounded revision is a metal-only ECO on the base's routed database. At
each lane count it rewires 173 of the base's spare gates and one spare
constant cell, adds, removes, moves and resizes no cell, and leaves the
ports, pins, outline, clock tree and power grid as they are. Only M1 to M4
and V1 to V3 change, and every mask from V4 up is the base's. Sign-off's
frozen check holds V4 to M9 unchanged on both rounded revisions in the
release 1.4 run (``runs/signoff.rst``), and ``make eco-layers`` lists the
layers that change (``runs/eco.rst``). For further changes the block's base
holds 1,094 spare cells and the derivative's 1,430 (``runs/spare_cells.rst``,
``runs/derivative.rst``). The rounded RTL is the base RTL with
``eco/rounding.patch`` applied to a copy. Software tells the revisions and
lane counts apart by the ID register, and the latency of every operation is
the same in both revisions.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - die
     - 271.782 x 183.600 um (49,899 um2)
     - 299.160 x 200.880 um (60,095 um2)
   * - core
     - 2.16 um inside the die on every side
     - the same
   * - RAM macros
     - 30: 8 snapshot, 20 accumulator, 2 coefficient
     - 34: 8 snapshot, 24 accumulator, 2 coefficient

Die and core are fixed numbers of the flow, so a new synthesis never moves
them. Signal pins are on M4 (west and east edges) and M5 (north and south
edges), grouped by edge as the data flows, at both lane counts:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``cap_valid``, ``cap_data[255:0]``, ``clk_sample``, ``rst_sample_n``
   * - east
     - ``coef_valid``, ``coef_ready``, ``coef_index``, ``coef_i``, ``coef_q``
   * - south
     - ``reg_*``, ``clk_cfg``, ``rst_cfg_n``
   * - north
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``

The exact order and coordinates of every pin are written from the final DEF
into ``pin_order.csv`` of each hand-off folder by ``make handoff``.

Power
-----

Power and ground are VDD and VSS. The grid is the same at both lane counts:
M1 and M2 rails, vertical M5 straps (0.12 um every 2.16 um per net),
horizontal M8 straps of 1.5 um every 5 um per net, and vertical M9 straps of
2.0 um, the widest line that the deck allows, every 10 um per net. Signals
use M2 to M7 only, so the chip level may route over the block on M8 and M9
between the straps only where its own grid allows.

The chip's bump array has one VDD and one VSS bump every 50 um in each
direction. Every copy of either level must sit at the same offset on that
array: VDD bumps at (8.16 + 50 i, 5 + 50 j) um and VSS bumps at
(33.16 + 50 i, 30 + 50 j) um from the block's origin. Each bump then lands on
the center line of an M9 strap of its own net. The block takes 24 VDD and 20
VSS bumps, the derivative 24 of each. Sign-off's static IR-drop analysis is
given exactly these bumps as its power sources, each feeding a square as
wide as the strap, so the drop figure holds only for that offset. The chip
level's own drop from bump to strap adds to the block's.

The limit of 2% per rail assumes 3.0 mW per 256 x 128 snapshot RAM, 1.5 mW
per 128 x 64 accumulator RAM and 0.5 mW per 32 x 46 coefficient RAM. Sign-off
adds these figures to the power that the kit's RAM views state themselves
(7.5 mW for each accumulator RAM in the workload), and it has no setting
that puts the stated figures in their place. Its drop figure therefore rests
on about three times the assumed RAM power and reads over the limit, so no
level is signed off on static IR drop. The item stays open as a tool row in
``tb/pending``. The project's own check (``make ir-check``) stands in for
it. It runs the same static analysis with each RAM at the stated power and
every other instance at the power of sign-off's own power run. Figures of
the release 1.4 run, the same for both revisions of a level
(``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Power, workload at TT (sign-off)
     - Own check, VDD and VSS
     - Sign-off, VDD and VSS
   * - block
     - 281.9 mW
     - 1.34%, 1.55%
     - 3.68%, 5.54%
   * - derivative
     - 329.0 mW
     - 1.92%, 1.58%
     - 6.25%, 5.65%

The derivative's own check leaves little room on VDD. The RAM views of the
kit are typical only, so every timing and power figure that rests on them is
an estimate.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each enters at its own pin
and has its own tree inside the block, and the chip level must not balance
them against each other. Port budgets count from the mean arrival of each
clock at the registers of its domain, so the chip level times its side of
every port against the block's Liberty view, which includes that latency.

The trees of the released layouts, from the clock pin to the registers and
RAM clock pins of each domain, as ``make layout_checks`` reads them
(the block's ``final/clock_check.rpt``, and the derivative's check log,
since that check fails on skew before it writes the report;
``runs/handoff.rst``, release 1.4). The rounded
revisions have the same trees, which their sign-off holds frozen.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - Insertion at SS, earliest and latest (ps)
     - Skew at SS (ps)
     - Insertion at FF, earliest and latest (ps)
     - Skew at FF (ps)
   * - block
     - ``clk_core``
     - 22,042 registers, 50 RAM pins
     - 268.6, 289.9
     - 21.3
     - 171.9, 193.9
     - 22.0
   * - block
     - ``clk_sample``
     - 2,329 registers
     - 226.2, 236.2
     - 9.9
     - 145.8, 154.3
     - 8.6
   * - block
     - ``clk_cfg``
     - 139 registers
     - 154.4, 156.6
     - 2.3
     - 97.2, 101.9
     - 4.7
   * - derivative
     - ``clk_core``
     - 31,063 registers, 58 RAM pins
     - 292.8, 323.8
     - 31.0
     - 192.3, 222.3
     - 30.0
   * - derivative
     - ``clk_sample``
     - 2,329 registers
     - 199.5, 211.7
     - 12.2
     - 123.9, 135.5
     - 11.6
   * - derivative
     - ``clk_cfg``
     - 139 registers
     - 201.1, 205.5
     - 4.5
     - 133.1, 136.6
     - 3.5

The derivative's core tree misses the project's own skew target of 30 ps at
SS by 1.0 ps, where sign-off's own skew figure reads 29.4 ps.

Each reset is asynchronous at its pin and is synchronized inside, with a
minimum assertion of 64 ns with all three clocks running.

Test
----

Every flop is a scan flop of the kit's SDFH family (SDFHx1 to SDFHx3). The
32 chains stay inside one clock domain (28 on ``clk_core``, 3 on
``clk_sample``, 1 on ``clk_cfg``), each from ``scan_in[k]`` to
``scan_out[k]``. The block has no test mode port. ``scan_en`` selects the
scan input of every flop and also holds every clock gate open, since it
drives their test enable.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Functional operation
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``, ``clk_sample``, ``clk_cfg``
     - the tester's shift clock, 100 MHz at most
     - their own clocks
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_cfg_n``
     - 1
     - as the reset sequence requires

No flop has an asynchronous reset, and the scan shift simulation (``make
check-scan``) ran with the three reset ports held at 1. Sign-off times the
shift mode with every clock at a period of 10 ns (``constraints/shift.sdc``),
with 40% of that period outside the block at ``scan_in`` and ``scan_out``,
so the shift clock must not run faster than 100 MHz. The hand-off SDC of the
shift mode holds the same constraints as numbers. The three clocks have
their own trees and no chain crosses between them, so the tester may drive
them from one shift clock.

Chain lengths of the released layouts, the same in both revisions of a
level, since the rounding ECO adds no flop (``scan_chains.tsv`` of ``make
handoff``; ``runs/handoff.rst``, release 1.4):

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_core`` chains
     - ``clk_sample`` chains
     - ``clk_cfg`` chain
     - Flops
   * - block
     - 785 and 786
     - 776 and 777
     - 139
     - 24,460
   * - derivative
     - 1,107 and 1,108
     - 776 and 777
     - 139
     - 33,473

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes ``scan_chains.tsv`` into the hand-off folder of
each revision. The chains are traced from that revision's routed DEF, so
the file always matches the netlist beside it, and it must not be taken
from another revision, level or layout, because the chain order can change
from one layout to the next. The file is tab-separated with one header row.
Each chain has one row per flop, in shift order from ``scan_in``, and then
one row for its ``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - chain index ``k``
   * - ``scan_in``, ``scan_out``
     - the chain's ports, ``scan_in[k]`` and ``scan_out[k]``
   * - ``clock``
     - the clock port of every flop on the chain
   * - ``length``
     - number of flops on the chain
   * - ``position``
     - 0 for the flop next to ``scan_in``, up to ``length - 1``, and
       ``length`` on the ``scan_out`` row
   * - ``instance``
     - the flop's instance name as in the routed DEF, without escapes (in
       the hand-off netlist it is the same name as an escaped identifier),
       or the ``scan_out`` port on the last row
   * - ``cell``
     - the flop's cell, or ``-`` on the ``scan_out`` row
   * - ``link_inversion``
     - 1 where the link from the previous element into this one inverts
   * - ``parity``
     - 1 where this flop holds, or ``scan_out`` gives, the complement of
       the bit that entered at ``scan_in``

The SDFH flops have only an inverted output (QN), which feeds the next
flop's SI pin. Every link from one flop to the next, and from the last flop
to ``scan_out``, therefore inverts, and the link from ``scan_in`` to the
first flop does not. An inverter cell on a link would flip its
``link_inversion``. In the files of all four levels of release 1.4 every
link from a flop inverts and no link from ``scan_in`` does.
``parity`` is the running sum of ``link_inversion`` modulo 2, so a chain of
odd length gives its data inverted at ``scan_out``. A bit applied at
``scan_in[k]`` reaches ``scan_out[k]`` after ``length`` shift clocks,
inverted where the ``scan_out`` row has parity 1.

``scripts/scan_chains.py`` writes the file. It fails, and writes nothing,
where a chain cannot be traced from ``scan_out`` back to its ``scan_in``,
where a ``scan_in`` or ``scan_out`` port is missing, where a register lies
on no chain or on two, where a chain mixes clocks or exceeds its domain's
bound (1,000 flops, and 1,120 on the derivative's core chains), or where
the chains per clock differ from the flow's settings. It then reads the file
back and compares it with the trace, including the length of each chain.

Hand-off views
--------------

``make handoff`` writes the views of both revisions of the block, the base
into ``build/handoff`` and the rounded revision into ``build/eco/handoff``,
and ``make LANES=4 handoff`` those of the derivative into
``build/x4/handoff`` and ``build/x4/eco/handoff``. Each folder holds the
routed database, the routed DEF, the merged GDS, the LEF abstract, the
Liberty views at the slow, typical and fast corners, the final netlist, the
SPEF of the slow and fast corners, the stand-alone SDC of each mode at each
of those two corners (``func_slow.sdc``, ``func_fast.sdc``,
``shift_slow.sdc``, ``shift_fast.sdc``), the pin order and the scan chain
description. None of them is committed, and each rebuilds from the
repository.

The chip level should time the block with the hand-off SDC of the mode and
corner at hand, or with the Liberty view of that corner, never with the
project constraints in ``constraints/``, which need the sign-off command's
helper. The hand-off SDC holds the clocks, uncertainty, derates, loads,
driving cells and exceptions of the project constraints, with ``scan_en``
held at 0 in functional mode and at 1 in shift mode. Every port delay is a
number counted from the clock edge at the block's clock pin, so it includes
the clock tree's arrival at the register nearest the mean arrival of its
domain, late for -max and early for -min. That arrival differs between
corners, which is why each corner has a file of its own. The core clock's
late arrival at its reference register is 296.7 ps at the slow corner and
194.9 ps at the fast one in the block (296.0 ps and 194.7 ps in its rounded
revision), and 328.4 ps and 216.9 ps in the derivative (328.8 ps and
216.9 ps rounded). The SPEF is extracted as sign-off extracts it, and each
SDC is written with its own corner's libraries alone, so a session that
loads only that corner reads it. Read back in such a session with the
hand-off netlist and SPEF, each file gives the worst slacks of the project
constraints within 0.14 ps on the block and 0.66 ps on the derivative
(``runs/handoff.rst``, release 1.4).

Hold margin
-----------

The worst hold slack is at the fast corner, in both modes alike, on a RAM
input. The slacks are those of the whole sign-off of the release 1.4 run
(``runs/signoff.rst``), and sign-off's slack group on the rebuilt bases
gave the same figures and named the paths (``runs/handoff.rst``, release
1.4):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold slack, both revisions
     - Path
   * - block
     - +10.4 ps
     - ``u_capture.wr_data[0]`` to ``wd_in[0]`` of snapshot RAM 3
       (``u_snapshot.g_ram[3].u_sram.u_ram``)
   * - derivative
     - +9.8 ps
     - ``u_lane[1].u_lane.read_address[4]`` to ``raddr_in[4]`` of the lane's
       first accumulator RAM (``u_lane[1].u_lane.g_bank[0].u_real.u_ram``)

The flow's routed repair aims at 10 ps of hold (``REPAIR_HOLD_MARGIN``).
Flat timing of a block inside a chip can read internal hold a few
picoseconds worse than the block alone, where the chip's own clock
distribution, extraction or derates differ from the block's, so little of
that margin is left for the chip level. Time the block flat with the
hand-off netlist and SPEF at the fast corner before tape-out, rather than
from its Liberty view alone. Each Liberty view was written in a timing
session that held only its own corner, and from the functional constraints
without ``set_driving_cell``, so the fast view carries the fast corner's
clock-to-output and no driver delay of the clock port.
