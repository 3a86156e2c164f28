include = ["signoff/dpd_adapt.limits.toml"]
design = "$build/eco/design.json"

# the build folder, which the flow takes from BUILD
[vars]
build = "build"

# The rounded revision: the patched RTL, its own synthesis, and the layout
# that the ECO made of the signed-off one.
[files]
synth = "$build/eco/synth/dpd_adapt.v"
def = "$build/eco/dpd_adapt.def"
gds = "$build/eco/dpd_adapt.gds"

# FROZEN
# A metal-only change: every cell of the base stays as and where it is,
# spares included. New wires and vias stay on M1 to M4 and V1 to V3, but the
# changed nets lose their old routes, and 29 of them had climbed to M5 or M6
# in the base, so V4 to M6 change too. The layers from V6 up keep their masks.
[frozen]
start = "$build/final/dpd_adapt.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the rounding ECO on the signed-off layout, made on its spare cells in the lower metal alone"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# BUMPS
# The chip's bump array has one VDD and one VSS bump every 50 um in each
# direction and meets every copy of the block at the same offset: VDD bumps
# at (8.16 + 50i, 5 + 50j) um and VSS bumps at (33.16 + 50i, 30 + 50j) um
# from the block's origin. The M9 straps repeat every 10 um, so each bump
# lands on the center line of a strap of its own net, and feeds it there.
[power]
sources.VDD = [
  ["M9", 8.16, 5.0], ["M9", 58.16, 5.0], ["M9", 108.16, 5.0], ["M9", 158.16, 5.0], ["M9", 208.16, 5.0], ["M9", 258.16, 5.0],
  ["M9", 8.16, 55.0], ["M9", 58.16, 55.0], ["M9", 108.16, 55.0], ["M9", 158.16, 55.0], ["M9", 208.16, 55.0], ["M9", 258.16, 55.0],
  ["M9", 8.16, 105.0], ["M9", 58.16, 105.0], ["M9", 108.16, 105.0], ["M9", 158.16, 105.0], ["M9", 208.16, 105.0], ["M9", 258.16, 105.0],
  ["M9", 8.16, 155.0], ["M9", 58.16, 155.0], ["M9", 108.16, 155.0], ["M9", 158.16, 155.0], ["M9", 208.16, 155.0], ["M9", 258.16, 155.0],
]
sources.VSS = [
  ["M9", 33.16, 30.0], ["M9", 83.16, 30.0], ["M9", 133.16, 30.0], ["M9", 183.16, 30.0], ["M9", 233.16, 30.0],
  ["M9", 33.16, 80.0], ["M9", 83.16, 80.0], ["M9", 133.16, 80.0], ["M9", 183.16, 80.0], ["M9", 233.16, 80.0],
  ["M9", 33.16, 130.0], ["M9", 83.16, 130.0], ["M9", 133.16, 130.0], ["M9", 183.16, 130.0], ["M9", 233.16, 130.0],
  ["M9", 33.16, 180.0], ["M9", 83.16, 180.0], ["M9", 133.16, 180.0], ["M9", 183.16, 180.0], ["M9", 233.16, 180.0],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# scan ports, 40% of the period of the chain's clock outside, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# functional ports in shift mode keep their functional share of the period
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_cfg_n"]
reason = "asynchronous reset ports, each into a two-flop reset synchronizer in its own domain and in the domains that follow it"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_writer.write_pointer_gray"]
reason = "FIFO write pointer, Gray code, sample to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.read_pointer_gray"]
reason = "FIFO read pointer, Gray code, core to sample"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.armed"]
reason = "capture arm level, core to sample"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_writer.overflow"]
reason = "FIFO overflow level, sample to core"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_writer.g_entry[*].data"]
reason = "FIFO words, written before the write pointer moves and read only behind the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers_cfg.request"]
reason = "register request level, configuration to core"

[[crossing]]
scheme = "qualified"
from = ["u_registers_cfg.held_write", "u_registers_cfg.held_address", "u_registers_cfg.held_wdata"]
reason = "request fields, held stable while the request level is up and taken when the synchronized level rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers_core.acknowledge"]
reason = "register acknowledge level, core to configuration"

[[crossing]]
scheme = "qualified"
from = ["u_registers_core.held_rdata"]
reason = "read data, held stable while the acknowledge level is up and taken when the synchronized level rises"
