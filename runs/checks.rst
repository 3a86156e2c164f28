Own checks on bad inputs
========================

Each of the project's own floorplan, scan and size checks was run once on an
input that is wrong in a known way, to see that it fails. The bad inputs were
made in a scratch folder and are not kept. They come from the first build of
``place_l4.rst`` (RTL ``8fe830584d7776e4``), except the wire on M8, which was
added to the rerun on ``ded966ddd6d6ab93``, and the short core, for which the
RTL of that moment was synthesized again.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py``
     - scan-stage DEF with ``u_lane[1].u_lane.g_bank[2].u_real.u_ram`` moved
       5 um south
     - exit 1: facing pairs, lane RAMs flush and halos fail
   * - ``scripts/check_floorplan.py``
     - good scan-stage DEF, target utilization given as 0.60
     - exit 1: utilization 0.6595 against 0.60
   * - ``scripts/check_floorplan.py --scan``
     - floorplan-stage DEF, before the scan flop swap
     - exit 1: 33,434 plain flops, and utilization 0.6173, since the floorplan
       was sized for scan cells
   * - ``scripts/check_floorplan.py --root``
     - placed DEF of the first run in ``place_l4.rst`` (padding only)
     - exit 1: root density 0.598 against 0.55
   * - ``scripts/check_size.py``
     - synthesized netlist with the 36 flops of
       ``u_lane[2].u_lane.g_half[1].g_entry[48]`` deleted
     - exit 1: lane 2 has 3,492 copy flops against 3,528
   * - ``scripts/check_floorplan.py``
     - placed DEF with one signal net given a wire on M8
     - exit 1: signal wires on M8 against the top layer M7
   * - ``flow/floorplan.tcl``
     - ``CORE_UTILIZATION = 0.9``
     - stops: core height 167.940 um holds no two snapshot tiers (172.480 um)

The same good scan-stage DEF passes with the target of 0.66. The lines of the
moved-macro run were::

   facing pairs              FAIL  2 RAMs face no partner, such as u_lane[1].u_lane.g_bank[2].u_imaginary.u_ram
   lane RAMs flush           FAIL  1 misplaced, such as u_lane[1].u_lane.g_bank[2].u_real.u_ram (not on the north edge)
   halos                     FAIL  19 rows reach into a macro halo

Merged broadcast copies
-----------------------

We also synthesized the RTL snapshot of ``lanes.rst`` with the register policy
set free, the way that would let synthesis join the lanes' equal copies. Every
lane still kept its 3,528 copy flops, because each buffer entry sits behind a
clock gate of its own and so has a clock of its own. This RTL does not need
the keep policy to hold the copies. It stays, as the plan asks, at a cost of
4,283 cells (96,327 against 92,044) for the other registers that it keeps.
The size check stays in the flow for RTL that gates the entries otherwise.

Reset simulation
----------------

``make check-reset`` runs ``tb/reset/tb_reset_check.sv`` in the four-state
simulator, first on the RTL with the RAM and clock gate models of ``sim/``,
then on the synthesized netlist with the kit's cell models. Every flop starts
unknown. The three clocks run at their functional periods from phases that
the seed sets. The three resets are held low for 64 ns from the start and
released together. Each is then pulsed alone for 64 ns while the other two
stay released, the core and sample resets during a capture that waits for
samples.

From the release of the first reset to the end of the run, every edge of
each clock checks the outputs of its domain:

* ``reg_ack`` is known, and high only inside an access of the testbench
* ``coef_valid`` is low, since no push runs
* ``scan_out`` is known

After each reset the testbench reads STATUS, ERROR and LENGTH, and ID after
the first. ``reg_rdata`` must then be known and hold the specified value
while ``reg_ack`` is high. ``reg_rdata`` outside an access and
``coef_index``, ``coef_i`` and ``coef_q`` are not checked, because the
interface leaves them undefined there.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - RTL of ``7378ec1``, seeds 1 to 8
     - pass, 2,929 output samples in 1,431 ns at seed 1
   * - netlist synthesized from it (71,190 cells, sha256 ``1365bf16b1af2839``),
       seeds 1 to 8
     - pass
   * - RTL with ``reg_ack`` taken out of the reset branch of
       ``register_port_cfg``
     - exit 1: ``power-up reset: reg_ack is unknown`` from 64.9 ns on,
       2,955 errors
   * - netlist synthesized from that RTL
     - exit 1: the same message, 3 errors
   * - RTL with ``coef_valid`` taken out of the reset branch of
       ``coefficient_port``
     - exit 1: ``power-up reset: coef_valid is x`` from 64.1 ns on, 4 errors
   * - netlist synthesized from that RTL
     - exit 1: the same message, 4 errors

The RTL run takes 0.1 s and the netlist run 1.5 s. The target synthesizes
first when the RTL has changed, which took 25 s.

In the second bad case ``coef_valid`` is unknown only until the internal
reset ends, because the next state is known once ``coef_ready`` is high. It
is caught because the monitors start when the reset ports rise, while the
synchronized resets are still held.

The RTL run shares the usual weakness of RTL in four states, where an ``if``
on an unknown condition takes its ``else`` branch and can hide an unknown. In
the netlist run unknowns pass through the cells' gates instead. Not covered
are a reset during a register access (the case that sets the 64 ns minimum),
resets during accumulate, solve or push, and resets shorter than the minimum.

Scan shift simulation
---------------------

``make check-scan`` reads the stitched layout from its DEF (``SCAN_DEF``, by
default the final stage). ``scripts/scan_chains.py`` traces each chain from
``scan_out[k]`` back to ``scan_in[k]``, from QN to SI and through buffers and
inverters, and fails on any of these:

* another cell on the path, or a path that reaches another port
* a register on no chain or on two
* a chain with flops of more than one clock, or on an inverted clock
* chain clocks other than those of ``SCAN_CHAINS``
* a chain longer than ``SCAN_MAX_LENGTH``, or one that ends on a
  synchronizer's first stage
* a difference in order or clock from the chain description that the flow
  writes at placement

It then writes the layout's netlist as Verilog, with a table of chain
lengths and parities for ``tb/scan/tb_scan_shift.sv``. The testbench holds
``scan_en`` high and drives one 10 ns clock into all three clock ports. Each
chain gets a 0011 flush as long as the longest chain and then a stream from
a 32-bit LFSR of its own, 2,355 cycles in all for chains of up to 785 flops.
Once a chain of length L is full, ``scan_out[k]`` must equal the bit given
L cycles earlier, inverted when L plus the inverters on the path is odd.
Before that it must be unknown, since every flop starts unknown, so the
simulation measures each length against the trace.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - final DEF of a full flow run (sha256 ``0147c651a8614d84``) with the
       chain description of its placement stage (``f862e7c191ddcd3b``),
       seeds 1 to 3
     - pass: 28 chains of 784 or 785 flops on ``clk_core``, 3 of 776 or 777
       on ``clk_sample`` and 1 of 139 on ``clk_cfg``, all 24,426 registers
       on chains, no inverter on any path
   * - placed DEF of the same run (``f4c0acf43e4a55ca``)
     - pass
   * - final DEF with the SI pins of the flops at positions 100 and 300 of
       chain 5 exchanged
     - exit 1 in the trace: 200 registers on no chain, chain 5 has 584
       flops against 784 in the description. With the good table the
       simulation gave 200 known bits before the length and 508 mismatches
       on chain 5.
   * - final DEF with SI of the flop at position 400 of chain 12 moved to a
       tie-low cell
     - exit 1 in the trace: the path passes through the tie cell, 784
       registers on no chain. With the good table the simulation gave 779
       mismatches on chain 12.
   * - final DEF with SE of the clock gate of
       ``u_lane[0].u_lane.g_half[1].g_entry[4]`` moved to a tie-low cell
     - the trace passes. The simulation exits 1: chains 12, 13, 14 and 16
       give unknown bits from their length on.
   * - good final DEF, a description with two flops of chain 7 exchanged
     - exit 1: first difference at position 10
   * - good final DEF with ``clk_core:27 clk_sample:4``, a length limit of
       780 and ``*coef_i*`` as the synchronizer pattern
     - exit 1, with faults from each of the three rules
   * - good final DEF, no description at the given path
     - exit 1

The simulator ran the 95,291 instances of the final netlist through the
2,355 cycles in 2.2 s, and the whole target took 7.7 s, so no two-state
simulator was needed.

Some weaknesses remain:

* The flow writes no Verilog of the layout. The check writes its own from
  the DEF, and only these runs test that translation.
* The simulation has no delays. Shift timing and hold on the chains are left
  to the shift-mode timing of sign-off.
* All three clock ports take one clock, so a chain that crossed domains would
  still shift. The trace catches that instead.
* The flush repeats every four bits. The chain that was 200 flops short
  matched through the whole flush, and the LFSR stream and the check for
  unknown bits caught it.
* The testbench needs four states. In a two-state simulator the check for
  unknown bits fails on every chain.
* The generated cell wrappers delay register outputs by 10 ps, so that a
  zero-delay clock tree cannot race data. Without the delay both checks gave
  the same results.
* A capture cycle between shifts (``scan_en`` low for one cycle) is not
  simulated.

Equivalence check
-----------------

``make equiv`` runs three jobs and passes only when each proof closes
(``tools/README.rst`` has their keys). The first compares the synthesized
netlist with a word-level reference of the RTL that synthesis writes as it
reads the source; that reference keeps the netlist's register names, so the
24,734 registers are paired one to one and a fault is named at the register
it reaches. The second compares the same netlist with a reading of the RTL
made apart from synthesis, whose registers have no names of their own and are
matched by behaviour once a few clock cycles have passed; where the RTL leaves
a value unknown (case statements without a default, and the read past the
end of the feature registers in ``feature_generator``), the netlist may hold
any value. The third compares the routed netlist with the synthesized one
register by register, with ``scan_en`` held low and ``scan_out`` left out.
Glitches and clock crossings are not checked, and the RAMs are compared at
their pins. ``make equiv-negative`` runs the first job on a netlist with one
gate changed and passes only when the checker reports the difference; it is
part of ``make ci``.

Synthesis fixes the RTL's unknown values as it reads the source, so that the
word-level reference holds the netlist's choice of them. That changed the
netlist from 71,220 to 71,162 cells on the same RTL, and every layout from
commit da1a789 on is built from it.

Runs at commit 9668646, on the layout that ``make final`` built from it, 8
threads, budget 180 s:

.. list-table::
   :header-rows: 1

   * - Job and input
     - Result
   * - words: synthesized netlist
     - pass in 20.5 s (24,734 registers paired, none without partner)
   * - rtl: synthesized netlist
     - pass in 23.4 s
   * - layout: routed netlist (``handoff/dpd_adapt.v``, chains stitched)
     - pass in 1.9 s
   * - words (``make equiv-negative``): ``_120988_``, the AND2x2 one level
       before ``u_solver.u_root.partial_result[0]``, made an OR2x2 on the
       same pins
     - exit 1 in 14.6 s, 16 points named (``u_root.remainder[0]``,
       ``[2]``, ``[3]``, ...); the target passes
   * - rtl, by hand on the same changed netlist
     - exit 2 after 174 s: no answer within the budget (fails, names nothing)
   * - the summary step given the good netlist's report and told to expect a
       difference, and given the exit-2 report above
     - both exit 1

After the scan enable buffers were renamed (commit ``ac5d178``), ``make
equiv equiv-negative`` ran again on the rebuilt layout: words 17.6 s, rtl
21.7 s, layout 2.3 s (24,734 registers paired), and the changed netlist
differed at 16 points in 15.1 s.

Earlier runs, at commit 2cdc790 and before, with the behaviour-matched job
alone and a 300 s budget: an AO332 made an OA332 before
``u_solver.u_root.result[3]`` gave exit 2 after 4 min 40 s, and no proof
after 762 s with a 900 s budget. The ECO trial netlist of ``ecotrial.rst``
against the patched synthesized netlist gave exit 1 in 3 s in the layout
step, with ``u_control.access_rdata[8]`` named as the one point that
differs.

Some weaknesses remain:

* The job that decides reads a reference written by the synthesis tool
  itself. A fault in that tool's reading of the RTL would show only in the
  behaviour-matched job, and there only as no answer when the budget runs
  out, which fails the target but names no gate.
* When unknown values of the RTL had to match exactly, the behaviour-matched
  job gave no answer within 6.6 minutes (earlier runs), so its pass rests on
  the rule above. Whether the read past the end of the feature registers can
  happen was not proved.

Layout checks
-------------

The chain, clock and cell checks of the layout were run on inputs made wrong
in a known way, each from the run of ``route_l2.rst``. The bad inputs were
made in a scratch folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py --chains``
     - chain description with the parity of one flop flipped
     - exit 1: chain parity fails at ``u_snapshot.g_output[5].word[92]``
   * - ``scripts/check_floorplan.py --chains``
     - chain description with two neighbours of chain 0 swapped
     - exit 1: chain links fails, the SI of ``u_capture.wr_data[127]`` comes
       from another flop than listed
   * - ``scripts/check_floorplan.py --chains``
     - final DEF and description with the last flop of chain 31 renamed to a
       synchronizer's first stage
     - exit 1: chain ends fails on chain 31
   * - ``scripts/check_floorplan.py --chains``
     - description with chain 30 (a sample chain) listed on ``clk_core``
     - exit 1: chains per domain, chain domains (776 flops) and chain
       balance fail
   * - ``scripts/check_floorplan.py --chains``
     - good description, limit of 700 flops a chain
     - exit 1: chain length fails at 785
   * - ``scripts/check_clocks.py``
     - final arrival table with one RAM clock pin 40 ps later at the slow
       corner
     - exit 1: skew 46.9 ps over 30 ps and insertion 310.0 ps over 300 ps.
       The same pin 20 ps later stayed under both limits and passed.
   * - ``scripts/check_clocks.py``
     - final arrival table without its RAM rows
     - exit 1: 0 RAM pins against 50
   * - ``scripts/check_clocks.py``
     - final arrival table with one row's tab replaced by a space
     - exit 1: the sixth line has six fields
   * - ``scripts/check_cells.py``
     - final DEF with every LVT buffer and inverter swapped for its SLVT twin
     - exit 1: SLVT share 39.6% against 32%
   * - ``scripts/check_cells.py``
     - final DEF with the die 20% lower
     - exit 1: utilization 0.8895 against 0.80
   * - ``flow/gds.py``
     - final DEF with the SLVT cell GDS left out and only ``fakeram.*``
       allowed without layout
     - exit 1: 91 cells have no layout

The check of the scan enable was not given a bad DEF. The length check was
seen to fail only with a lower limit, not with a longer chain.


Route and drop checks
---------------------

Two checks were added with the routed flow and run on bad inputs in a
scratch folder, on the route-stage database of the run in ``signoff.rst``
before its grid change.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_routes`` in ``flow/setup.tcl``
     - the routed database with an empty router report: the good case
     - passes
   * - ``check_routes``
     - the same with one ``violation type: Metal Spacing`` line in the
       router report
     - stops: 1 routing violation left
   * - ``check_routes``
     - the same with the wires of one signal net destroyed
     - stops: 1 net without wires (``_000001_``)
   * - ``make ir-check``
     - power table of one sign-off run against the layout of a later run
     - exit 1: 124 instances of the power table are not in the layout
   * - ``make ir-check``
     - the layout and power table of the first full sign-off run, with M9
       straps of 1.6 um
     - exit 1: VDD 2.20% and VSS 2.30% against 2%
