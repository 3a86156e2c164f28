include = ["signoff/dpd_adapt_x4.limits.toml", "signoff/dpd_adapt_common.toml", "signoff/dpd_adapt_x4_bumps.toml"]
design = "$build/eco/design.json"

# the build folder, which the flow takes from BUILD
[vars]
build = "build/x4"

# The rounded revision: the patched RTL, its own synthesis, and the layout
# that the ECO made of the signed-off one.
[files]
synth = "$build/eco/synth/dpd_adapt.v"
def = "$build/eco/dpd_adapt.def"
gds = "$build/eco/dpd_adapt.gds"

# FROZEN
# A metal-only change, as in the block's rounded revision: every cell of the
# base stays as and where it is, spares included. New wires and vias stay on
# M2 to M4, the changed nets lose their old routes, and the layers from V6 up
# keep their masks.
[frozen]
start = "$build/final/dpd_adapt.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the rounding ECO on the signed-off layout, made on its spare cells in the lower metal alone"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
