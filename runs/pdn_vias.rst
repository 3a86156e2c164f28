Via cut pitch of the power grid
===============================

The grid joins the M5 straps to the M8 straps through a via stack over M6 and
M7, and M8 to M9. The deck of the kit wants 45 nm between V6 cuts, 45 nm
between V7 cuts and 57 nm between V8 cuts. We built the grid of the
``place_l4.rst`` floorplan twice and measured the cut spacing of the DEF with
a scratch KLayout script (LEF and DEF read by KLayout, spacing of each cut
layer by ``Region.space_check``). The script is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - V5 under 33 nm
     - V6 under 45 nm
     - V7 under 45 nm
     - V8 under 57 nm
   * - no ``-cut_pitch``
     - 0
     - 375,904 pairs (34 nm apart)
     - 0
     - 0
   * - ``-cut_pitch 0.078`` on M5 to M8, ``0.114`` on M8 to M9
     - 0
     - 0
     - 0
     - 0

The flow keeps the second grid. All cuts have the widths that the deck
expects (V5 24 x 32 nm, V6 and V7 32 x 32 nm, V8 40 x 40 nm). Every macro has
at least 28 VDD and 30 VSS vias from its M4 pins to the M5 straps, counted in
the database (the fewest are on a coefficient RAM), and the grid check finds
all shapes of VDD and VSS connected.

Not checked
-----------

* Only cut spacing and cut size were measured. Enclosure and the other rules
  of the deck are left to sign-off's DRC, which has not run on this layout.
* Static drop was not analysed.
