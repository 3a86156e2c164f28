# Settings that the block and the four-lane derivative share, in both
# revisions: modes, port budgets of the scan ports and of shift mode, the
# RAMs' models, the scan insertion and the clock crossings.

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
