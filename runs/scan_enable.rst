Scan enable tree
================

``scan_en`` drives the SE pins of 24,426 scan flops and 308 clock gates.
Until now it had no tree of its own. Timing-driven placement, repair_design
and repair_timing buffered it as they went, and the routed result was a
string of inverter pairs 19 levels deep, with 1,017 buffers and inverters
between the port and the pins.

The flow now builds the tree in the placement step, right after the chains
are stitched (``flow/scan_enable.tcl``). The SE pins are found by query on
the net and grouped by the fence that holds their cell. Each group is cut in
two along the longer side of its bounding box until a part has at most 48
pins, and each part gets a ``BUFx8_ASAP7_75t_L`` on the pin nearest its
centroid. The leaf buffers are then taken in parts of 16 in the same way,
level by level, until the port drives at most 16. Until the tree exists,
``scan_en`` is marked dont_touch and false so that placement neither buffers
nor chases it. repair_design then fixes the slew of the long trunk nets, and
after that the tree's nets are held, because repair_timing otherwise
restrings them for slack that they do not need.

Results
-------

Figures are from ``make scan-enable-report`` on the routed layout
(``flow/scan_enable_report.tcl``), at both corners, with the flow's SDC of
each mode, where ``scan_en`` is bounded by a max delay of 714 ps (func) and
10 ns (shift).

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Levels
     - Func slack SS / FF (ps)
     - Shift slack SS / FF (ps)
   * - before, commit ``e2c1e7b``
     - 1,017
     - 19
     - +190.0 / +391.8
     - +9,476.0 / +9,677.8
   * - tree built, then left to repair_timing
     - 830
     - 16
     - +228.8 / +425.6
     - +9,514.8 / +9,711.6
   * - tree held after repair_design, commit ``e830dd7``
     - 559
     - 6
     - +266.4 / +442.6
     - +9,552.4 / +9,728.6

The held tree has 516 leaf buffers, 40 trunk buffers and three buffers that
repair_design added on long trunk nets. The worst path runs to a clock
gate's SE pin, whose setup time at SS is 96 ps. Every pin sees
``scan_en`` uninverted.

The second row's layout missed nothing but left the tree to be restrung.
Its placement also came out slightly different, and the core clock tree on
the layout of the third row with the old grid was 318.3 ps routed, over the
300 ps target of that time (``runs/grid_m8.rst``).

Not checked
-----------

* The tree is not balanced for skew, since ``scan_en`` is static in both
  modes. Sign-off holds it by case analysis, so only the flow's max-delay
  bound times it.
* The shift simulation on the routed netlist of commit ``e830dd7`` (``make
  check-scan``) passed through the held tree::

     SCAN PASS chains 32 cycles 2355 longest 785
