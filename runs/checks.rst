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
