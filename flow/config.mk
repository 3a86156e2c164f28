# GENERAL
DESIGN       = dpd_adapt
LANES        = 2
THREADS      = 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD        = build

SDC_FILE  ?= constraints/func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# LIBRARIES
# LVT first: it sets the units and gives the flops and clock buffers
LIB_DIR     = $(PLATFORM_DIR)/lib/NLDM
VT_LIST     = L SL
VT_NAMES    = LVT SLVT
CELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
MACROS      = fakeram_256x128 fakeregfile_128x64 fakeram_32x46

SLOW_LIB_FILES = $(foreach vt,$(VT_NAMES),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                 $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 and DFFLQx4 have no scan twin, and no flop may have an asynchronous reset
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*

# SYNTHESIS
SYNTH_EFFORT = high

# FLOORPLAN
# a lane's index in an instance name, such as u_lane[2]
LANE_PATTERN     = lane\w*\[(\d+)\]
CORE_UTILIZATION = 0.66
CORE_ASPECT      = 1.5
CORE_MARGIN      = 2.16
SITE             = asap7sc7p5t
SCAN_CELL        = SDFHx1_ASAP7_75t_L
MACRO_HALO       = 2.0
SNAPSHOT_TIERS   = 2
FIFO_STRIP       = 12.96
SNAPSHOT_CHANNEL = 8.64
LANE_CHANNEL     = 8.64
# least channel between the pin edges of facing RAMs
LEAST_CHANNEL    = 8.0
PIN_WINDOW       = 12.96
TAP_CELL         = TAPCELL_ASAP7_75t_L
TAP_DISTANCE     = 25

# PINS
PIN_LAYER_HOR = M4
PIN_LAYER_VER = M5
PINS_WEST     = cap_* clk_sample rst_sample_n
PINS_EAST     = coef_*
PINS_SOUTH    = reg_* clk_cfg rst_cfg_n
PINS_NORTH    = clk_core rst_core_n scan_*

# ROUTING
# M1 holds the cell pins and rails only
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# POWER GRID
# M9 pitch divides the 50 um bump pitch, so every bump lands on a strap of its net
PDN_M5_WIDTH  = 0.12
PDN_M5_PITCH  = 2.16
PDN_M8_WIDTH  = 1.6
PDN_M8_PITCH  = 10.0
PDN_M9_WIDTH  = 1.6
PDN_M9_PITCH  = 10.0
PDN_CUT_PITCH_M6_M7 = 0.078
PDN_CUT_PITCH_M8_M9 = 0.114

# PLACEMENT
PLACE_DENSITY        = 0.70
PLACE_SEED           = 1
ROOT_INSTANCE        = u_solver.u_root
ROOT_DENSITY         = 0.55
ROOT_PADDING_DENSITY = 0.5
ROOT_FENCE_DENSITY   = 0.33
ROOT_REMAINDER       = remainder*
SETUP_MARGIN         = 0
