# GENERAL
# LANES chooses the product: 2 is the block, 4 the four-lane derivative,
# which has level names, a build folder, an outline and bounds of its own
# (PRODUCTS, at the end of this file).
DESIGN       = dpd_adapt
LANES        = 2
THREADS      = 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD        = build

SDC_FILE       ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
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
# the RAMs have one view, which serves both corners
FAST_LIB_FILES = $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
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
# Release 1.0's outline, kept whatever synthesis gives, since the chip steps
# eight copies of the block on a fixed grid
DIE_AREA         = 0 0 271.782 183.600
CORE_AREA        = 2.16 2.16 269.622 181.440
CORE_UTILIZATION = 0.66
# allowed distance of the starting utilization from CORE_UTILIZATION
UTILIZATION_TOLERANCE = 0.005
CORE_ASPECT      = 1.5
CORE_MARGIN      = 2.16
SITE             = asap7sc7p5t
SCAN_CELL        = SDFHx1_ASAP7_75t_L
MACRO_HALO       = 2.0
MACRO_PIN_LAYER  = M4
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
# M9 pitch divides the 50 um bump pitch, so every bump lands on a strap of its
# net. The bumps feed the grid at points 50 um apart, so the drop is mostly
# lateral on M8 and M9. M9 runs at the deck's widest line (2 um). M8 runs at
# half the M9 pitch, where 1.5 um is the widest line that keeps its spacing
# to the other net, since 2 um straps 0.5 um apart break it.
PDN_M5_WIDTH  = 0.12
PDN_M5_PITCH  = 2.16
PDN_M8_WIDTH  = 1.5
PDN_M8_PITCH  = 5.0
PDN_M9_WIDTH  = 2.0
PDN_M9_PITCH  = 10.0
PDN_CUT_PITCH_M6_M7 = 0.078
PDN_CUT_PITCH_M8_M9 = 0.114
# M6 pads of the M5 to M8 stack stay under the deck's 0.64 um: six rows of
# cuts at 0.078 um make them 0.444 um tall
PDN_ROWS_M5_M8      = 6

# SCAN CHAINS
# chains per clock port: one for each scan_in and scan_out bit, in port order
SCAN_CHAINS     = clk_core:28 clk_sample:3 clk_cfg:1
SCAN_MAX_LENGTH = 1000
# height of the bands that a chain walks back and forth, four rows
SCAN_BAND       = 1.08
# a synchronizer's first stage, on which no chain may end
SCAN_SYNC_FIRST = *first_stage*
# scan_en reaches about 24,000 SE pins through a planned tree: leaf buffers
# of 48 pins each and trunk buffers of 16
SCAN_EN_BUFFER       = BUFx8_ASAP7_75t_L
SCAN_EN_LEAF_FANOUT  = 48
SCAN_EN_TRUNK_FANOUT = 16

# PLACEMENT
PLACE_DENSITY        = 0.70
PLACE_SEED           = 1
# Cells of each lane start placement this far (um) in front of the lane's own
# accumulator RAMs, and UNIT_SEEDS (PREFIX:X:Y, um) start a unit's cells at a
# point; 0 and empty leave global placement to start from nothing.
LANE_SEED            = 0
UNIT_SEEDS           =
ROOT_INSTANCE        = u_solver.u_root
ROOT_DENSITY         = 0.55
ROOT_PADDING_DENSITY = 0.5
ROOT_FENCE_DENSITY   = 0.33
ROOT_REMAINDER       = remainder*
# Setup repair aims 10 ps past zero. Without it the routed layout read
# +14.3 ps in the flow and +19.6 ps at sign-off, short of the 20 ps aim.
SETUP_MARGIN         = 10
# Margins of the repair on extracted wires. Against sign-off on the layout of
# commit 53242ea with the revision cells' nets, the flow's extraction read
# setup 5.3 ps worse (14.5 against 19.8 ps) and hold 3.6 ps better (6.1
# against 2.5 ps), so the routed repair aims at 17 ps of setup and 10 ps of
# hold.
REPAIR_SETUP_MARGIN  = 17
REPAIR_HOLD_MARGIN   = 10

# SPARE CELLS
# Modules of spare gates, each with a scan flop and a tie-low cell, go on a
# grid after global placement so that every register has one within reach.
# The root unit gets a cluster of datapath gates on a ring outside its fence,
# in SLVT, since a change there lands on the root loop's critical paths. Its
# mix holds the rounding change (about 175 gates) with room in every cell.
SPARE_FLAVOR          = L
SPARE_MODULE          = INVx1:3 BUFx2:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI21x1:1 OAI21x1:1 AO21x1:1 \
                        OA21x2:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 MAJx2:1 SDFHx1:1
SPARE_CLUSTER_FLAVOR  = SL
SPARE_CLUSTER         = INVx1:5 INVx2:1 BUFx2:1 NAND2x1:2 NAND2x2:1 NOR2x1:3 AND2x2:2 OR2x2:1 AOI21x1:2 \
                        OAI21x1:1 AO21x1:2 OA21x2:2 AOI22x1:2 OAI22x1:2 XOR2x1:1 XNOR2x1:1 MAJx2:1
SPARE_CLUSTER_MODULES = 12
SPARE_ROWS            = 4
SPARE_PITCH           = 30
SPARE_REACH           = 25
# from RAM halos and the core edge
SPARE_CLEARANCE       = 1
# gaps between RAMs under this width are routing channels and get no spares
SPARE_CHANNEL         = 12
SPARE_FENCE_GAP       = 1

# CLOCK TREES
# Trunks route on M5 and M6, and their wires are estimated as M5. The skew
# bound leaves the rest of the 30 ps target to routing.
CLOCK_ROUTING_LAYERS = M5-M6
CLOCK_WIRE_LAYER     = M5
CTS_MAX_SKEW         = 20
CTS_MAX_SLEW         = 40
# Wide leaf clusters let the registers behind one clock gate share a single
# level of buffers, which sets the insertion delay of the whole tree.
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFERS          = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
HOLD_MARGIN          = 5
# delay cells for hold repair, of the threshold that gives the most delay
HOLD_CELLS           = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# SCAN ORDER
# After the tree, each chain is ordered leaf by leaf, latest leaf first. Leaves
# whose arrivals lie within this window (ps, fast corner) count as equal.
SCAN_ORDER_TOLERANCE = 3

# DETAILED ROUTE
# wall time after which detailed routing stops with violations left
ROUTE_TIME_LIMIT = 5400

# FINISHING
# fillers of each threshold flavor, since a gap takes the flavor of its neighbours
FILL_CELLS      = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit ships no layout of its RAMs
GDS_ALLOW_EMPTY = fake.*
IMAGE_WIDTH     = 600

# OWN CHECKS
# Skew and insertion targets, CLOCK:CORNER:SKEW:INSERTION in ps, over the
# registers and the RAM clock pins. The insertion target allows for the
# tree builder's spread from one placement to the next (289 to 318 ps routed).
CLOCK_NAMES    = clk_core clk_sample clk_cfg
CLOCK_TARGETS  = clk_core:slow:30:340
# The targets are held on extracted wires. Placement estimates read the tree
# about 10 ps slower and global routes about 11 ps slower, and are reported only.
CLOCK_TARGET_STAGES = route repair final
RAM_CLOCK_PINS = clk_core:50
SLVT_SHARE     = 0.32
# Above this share of the core the rows lack room for hold buffers and legalization.
UTILIZATION_CEILING = 0.80

# PRODUCTS
# LEVEL names the sign-off configuration and the locked limits, and
# DESIGN_FILE the design description, whose DPD_LANES define sets the lane
# count (the RTL's default is two lanes). The derivative's outline is 3:2 at
# 66% starting utilization of the four-lane netlist, fixed here as the
# block's is; the plan is in runs/derivative.rst. Its core domain holds about
# 31,000 flops, which 28 chains cannot keep within 1,000 each.
ifeq ($(LANES),2)
LEVEL       = dpd_adapt
DESIGN_FILE = design.json
else ifeq ($(LANES),4)
LEVEL           = dpd_adapt_x4
DESIGN_FILE     = designs/dpd_adapt_x4.json
BUILD           = build/x4
DIE_AREA        = 0 0 299.160 200.880
CORE_AREA       = 2.16 2.16 297.000 198.720
SCAN_MAX_LENGTH = clk_core:1120 clk_sample:1000 clk_cfg:1000
# 8 snapshot RAMs, 24 accumulator register files with two clock pins each, 2 coefficient RAMs
RAM_CLOCK_PINS  = clk_core:58
# Unseeded, the placer put lanes 2 and 3 each beside the other's RAMs. With
# the lanes seeded alone, the solver went to the middle of the die, and with
# the solver seeded too, lane 0 filled the corridor between the snapshot
# tiers. Each lane now starts in front of its own RAMs, the feature
# generator in that corridor and the solver between the lanes and the east
# edge, beside the coefficient RAMs (runs/derivative.rst).
LANE_SEED       = 20
UNIT_SEEDS      = u_features.:70:100 u_solver.:272:100
# Leaf clusters of 60 um gave 41 ps of skew and 372 ps of insertion on this
# placement, 40 um gave 31 and 324 ps, and 30 um 29 and 351 ps.
CTS_CLUSTER_DIAMETER = 40
# The root unit's result registers are clocked up to 47 ps before its
# partial result registers. With LVT grid spares on the rounding path the
# rounded revision missed setup by 10 ps in the flow, so the change takes
# only the cluster's SLVT spares (+24.5 ps).
ECO_ANY_FLAVOR  = 0
else
$(error LANES is 2 for the block or 4 for the four-lane derivative, not $(LANES))
endif
