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
# base stays as and where it is, spares included. The changed nets keep
# their base wiring where it still joins the pins that they keep, new wires
# and vias stay on M2 to M4 and V1 to V3, and V4 and every layer above keep
# their masks.
[frozen]
start = "$build/final/dpd_adapt.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the rounding ECO on the signed-off layout, made on its spare cells in the lower metal alone"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
