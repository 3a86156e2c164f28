include flow/config.mk
include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# digests and arrival tables made by pattern rules are kept, or every call would redo them
.SECONDARY:

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v

export DESIGN LANES THREADS BUILD PLATFORM_DIR SDC_FILE RTL_FILES SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS \
       DONT_USE_CELLS SYNTH_EFFORT SYNTH_NETLIST LANE_PATTERN
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE SCAN_CELL MACRO_HALO MACRO_PIN_LAYER SNAPSHOT_TIERS FIFO_STRIP \
       SNAPSHOT_CHANNEL LANE_CHANNEL PIN_WINDOW TAP_CELL TAP_DISTANCE PIN_LAYER_HOR PIN_LAYER_VER \
       PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export DIE_AREA CORE_AREA UTILIZATION_TOLERANCE
export FAST_LIB_FILES CLOCK_ROUTING_LAYERS CLOCK_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_DIAMETER CTS_BUFFERS HOLD_MARGIN HOLD_CELLS SCAN_ORDER_TOLERANCE \
       ROUTE_TIME_LIMIT FILL_CELLS
export PDN_M5_WIDTH PDN_M5_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH \
       PDN_CUT_PITCH_M6_M7 PDN_CUT_PITCH_M8_M9 PDN_ROWS_M5_M8
export PLACE_DENSITY PLACE_SEED LANE_SEED UNIT_SEEDS ROOT_INSTANCE ROOT_PADDING_DENSITY ROOT_FENCE_DENSITY ROOT_REMAINDER SETUP_MARGIN \
       REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN \
       SCAN_CHAINS SCAN_MAX_LENGTH SCAN_BAND SCAN_SYNC_FIRST \
       SCAN_EN_BUFFER SCAN_EN_LEAF_FANOUT SCAN_EN_TRUNK_FANOUT
export SPARE_FLAVOR SPARE_CLUSTER_FLAVOR SPARE_MODULE SPARE_CLUSTER SPARE_CLUSTER_MODULES SPARE_ROWS SPARE_PITCH SPARE_REACH \
       SPARE_CLEARANCE SPARE_CHANNEL SPARE_FENCE_GAP

COMMON_SETTINGS    = DESIGN LANES THREADS TOOL_VERSION
SYNTH_SETTINGS     = $(COMMON_SETTINGS) SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS SYNTH_EFFORT
LAYOUT_SETTINGS    = $(COMMON_SETTINGS) SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS PLATFORM_DIR
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) LANE_PATTERN CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE SCAN_CELL \
                     DIE_AREA CORE_AREA UTILIZATION_TOLERANCE \
                     MACRO_HALO MACRO_PIN_LAYER SNAPSHOT_TIERS FIFO_STRIP SNAPSHOT_CHANNEL LANE_CHANNEL PIN_WINDOW TAP_CELL \
                     TAP_DISTANCE PIN_LAYER_HOR PIN_LAYER_VER PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH
SCAN_SETTINGS      = $(LAYOUT_SETTINGS)
PDN_SETTINGS       = $(LAYOUT_SETTINGS) MACRO_HALO PDN_M5_WIDTH PDN_M5_PITCH PDN_M8_WIDTH PDN_M8_PITCH \
                     PDN_M9_WIDTH PDN_M9_PITCH PDN_CUT_PITCH_M6_M7 PDN_CUT_PITCH_M8_M9 PDN_ROWS_M5_M8
PLACE_SETTINGS     = $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED LANE_SEED UNIT_SEEDS LANE_PATTERN \
                     ROOT_INSTANCE ROOT_PADDING_DENSITY ROOT_FENCE_DENSITY SETUP_MARGIN \
                     SCAN_CHAINS SCAN_MAX_LENGTH SCAN_BAND SCAN_SYNC_FIRST SCAN_EN_BUFFER SCAN_EN_LEAF_FANOUT \
                     SCAN_EN_TRUNK_FANOUT SPARE_FLAVOR SPARE_CLUSTER_FLAVOR SPARE_MODULE SPARE_CLUSTER SPARE_CLUSTER_MODULES SPARE_ROWS \
                     SPARE_PITCH SPARE_REACH SPARE_CLEARANCE SPARE_CHANNEL SPARE_FENCE_GAP
CTS_SETTINGS       = $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS \
                     CLOCK_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_DIAMETER CTS_BUFFERS CTS_TOOL_ARGS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
ROUTE_SETTINGS     = $(CTS_SETTINGS) ROUTE_TIME_LIMIT ROUTE_TOOL_ARGS
FINAL_SETTINGS     = $(ROUTE_SETTINGS) FILL_CELLS
REPORT_SETTINGS    = $(LAYOUT_SETTINGS) ROOT_INSTANCE ROOT_REMAINDER FAST_LIB_FILES CLOCK_WIRE_LAYER

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl
SCAN_INPUTS      = $(BUILD)/floorplan/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/scan_swap.tcl
PDN_INPUTS       = $(BUILD)/scan/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS     = $(BUILD)/pdn/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_links.tcl flow/scan_enable.tcl
CTS_INPUTS       = $(BUILD)/place/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/cts.tcl
ORDER_INPUTS     = $(BUILD)/cts/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/scan_order.tcl flow/scan_links.tcl
CTS_REPAIR_INPUTS = $(BUILD)/scan_order/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/cts_repair.tcl
GRT_INPUTS       = $(BUILD)/cts_repair/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/grt.tcl
ROUTE_INPUTS     = $(BUILD)/grt/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/route.tcl
REPAIR_INPUTS    = $(BUILD)/route/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/repair.tcl
FINAL_INPUTS     = $(BUILD)/repair/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/final.tcl
REPORT_INPUTS    = $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/report.tcl flow/clocks.tcl

.PHONY: all synth floorplan scan pdn place cts scan_order cts_repair grt route repair final reports checks layout_checks clean FORCE
all: reports checks

synth:     $(SYNTH_NETLIST) $(BUILD)/synth/size.rpt
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan:      $(BUILD)/scan/$(DESIGN).odb
pdn:       $(BUILD)/pdn/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
cts:       $(BUILD)/cts/$(DESIGN).odb
scan_order: $(BUILD)/scan_order/$(DESIGN).odb
cts_repair: $(BUILD)/cts_repair/$(DESIGN).odb
grt:       $(BUILD)/grt/$(DESIGN).odb
route:     $(BUILD)/route/$(DESIGN).odb
repair:    $(BUILD)/repair/$(DESIGN).odb
final:     $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/layout.png
reports:   $(BUILD)/place/reports.done
checks:    $(BUILD)/synth/size.rpt $(BUILD)/scan/floorplan_check.rpt $(BUILD)/place/floorplan_check.rpt

# DIGESTS
# A stage reruns only when the digest of its input files and settings changes:
# the digest file is rewritten only then, so make's dates follow content.
# $(call digest,files,settings)
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The design description and the flow give the same lane count; one without
# DPD_LANES takes the RTL's default of two lanes.
$(BUILD)/synth/inputs.sha: FORCE
	python3 -c 'import json, sys; lanes = str(json.load(open("$(DESIGN_FILE)")).get("defines", {}).get("DPD_LANES", 2)); \
	  sys.exit(0 if lanes == "$(LANES)" else "$(DESIGN_FILE) gives " + lanes + " lanes, the flow $(LANES)")'
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/size.rpt FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call digest,$(SCAN_INPUTS),$(SCAN_SETTINGS))
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call digest,$(PDN_INPUTS),$(PDN_SETTINGS))
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call digest,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call digest,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD)/scan_order/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call digest,$(ORDER_INPUTS),$(CTS_SETTINGS) SCAN_CHAINS SCAN_MAX_LENGTH SCAN_SYNC_FIRST SCAN_ORDER_TOLERANCE)
$(BUILD)/cts_repair/inputs.sha: $(BUILD)/scan_order/$(DESIGN).odb FORCE
	$(call digest,$(CTS_REPAIR_INPUTS),$(CTS_SETTINGS))

$(BUILD)/grt/inputs.sha: $(BUILD)/cts_repair/$(DESIGN).odb FORCE
	$(call digest,$(GRT_INPUTS),$(CTS_SETTINGS))
$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call digest,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
$(BUILD)/repair/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call digest,$(REPAIR_INPUTS),$(ROUTE_SETTINGS) REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN)
$(BUILD)/final/inputs.sha: $(BUILD)/repair/$(DESIGN).odb FORCE
	$(call digest,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(BUILD)/%/report.sha: $(BUILD)/%/$(DESIGN).odb FORCE
	$(call digest,$< $(REPORT_INPUTS),$(REPORT_SETTINGS))

# STAGES
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log) || { tail -20 $(@D)/synth.log; exit 1; }

$(BUILD)/synth/size.rpt: $(SYNTH_NETLIST) scripts/check_size.py
	python3 scripts/check_size.py $< --top $(DESIGN) --lanes $(LANES) --lane-pattern '$(LANE_PATTERN)' > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.sha
	$(call layout,flow/$(STAGE_SCRIPT_$*),$(@D)/$*.log) || { tail -20 $(@D)/$*.log; exit 1; }

$(BUILD)/%/reports.done: $(BUILD)/%/report.sha
	REPORT_STAGE=$* $(call layout,flow/report.tcl,$(@D)/report.log) || { tail -20 $(@D)/report.log; exit 1; }
	touch $@

STAGE_SCRIPT_floorplan = floorplan.tcl
STAGE_SCRIPT_scan      = scan_swap.tcl
STAGE_SCRIPT_pdn       = pdn.tcl
STAGE_SCRIPT_place     = place.tcl
STAGE_SCRIPT_cts       = cts.tcl
STAGE_SCRIPT_scan_order = scan_order.tcl
STAGE_SCRIPT_cts_repair = cts_repair.tcl
STAGE_SCRIPT_grt       = grt.tcl
STAGE_SCRIPT_route     = route.tcl
STAGE_SCRIPT_repair    = repair.tcl
STAGE_SCRIPT_final     = final.tcl

# OWN CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --lanes $(LANES) \
                  --aspect $(CORE_ASPECT) --core-margin $(CORE_MARGIN) \
                  --halo $(MACRO_HALO) --channel $(LEAST_CHANNEL) --max-layer $(MAX_ROUTING_LAYER) --lane-pattern '$(LANE_PATTERN)' \
                  --west '$(PINS_WEST)' --east '$(PINS_EAST)' --south '$(PINS_SOUTH)' --north '$(PINS_NORTH)'

$(BUILD)/scan/floorplan_check.rpt: $(BUILD)/scan/$(DESIGN).odb scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) --utilization $(CORE_UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --scan $(BUILD)/scan/$(DESIGN).def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Chains are stitched at placement and ordered anew once the tree is built.
# $(call chain_check,description)
chain_check = --scan --chains $(1) --chain-counts '$(SCAN_CHAINS)' \
              --chain-max '$(SCAN_MAX_LENGTH)' --sync-first '$(SCAN_SYNC_FIRST)'

$(BUILD)/place/floorplan_check.rpt: $(BUILD)/place/$(DESIGN).odb scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) --root $(ROOT_INSTANCE) --root-density $(ROOT_DENSITY) $(call chain_check,$(BUILD)/place/scan_chains.tsv) \
	  $(BUILD)/place/$(DESIGN).def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# HOLD REPAIR TABLE
# Hold buffers of any routed build, classed by the pin that each chain ends on.
# HOLD_OUT lets the table of a build that may not be written go elsewhere.
# HOLD_EXTRA_STAGES takes NAME=DEF pairs after the flow's own, such as an ECO.
HOLD_BUILD        ?= $(BUILD)
HOLD_OUT          ?= $(HOLD_BUILD)/final
HOLD_STAGES       ?= cts cts_repair grt route repair final
HOLD_EXTRA_STAGES ?=
HOLD_PREFIX       ?= hold
HOLD_STAGE_DEFS    = $(foreach stage,$(HOLD_STAGES),$(HOLD_BUILD)/$(stage)/$(DESIGN).def)

.PHONY: hold-table
hold-table: $(HOLD_OUT)/hold_table.rpt

$(HOLD_OUT)/hold_table.rpt: $(HOLD_BUILD)/final/$(DESIGN).def $(HOLD_BUILD)/final/clocks_func.tsv $(HOLD_STAGE_DEFS) \
                            scripts/hold_table.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/hold_table.py $(HOLD_BUILD)/final/$(DESIGN).def --lef $(CELL_LEFS) --macro-lef $(MACRO_LEFS) \
	  --macro-lib $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) --arrivals $(HOLD_BUILD)/final/clocks_func.tsv \
	  $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_BUILD)/$(stage)/$(DESIGN).def) \
	  $(foreach stage,$(HOLD_EXTRA_STAGES),--stage $(stage)) --prefix $(HOLD_PREFIX) \
	  --table $(@D)/hold_table.tsv.tmp --summary $@.tmp > $(@D)/hold_table.log 2>&1 || { cat $(@D)/hold_table.log; exit 1; }
	mv $(@D)/hold_table.tsv.tmp $(@D)/hold_table.tsv
	mv $@.tmp $@
	cat $@

# CLOCK TREES
# Arrivals at every register and RAM clock pin, for each mode and corner.
$(BUILD)/%/clocks_func.tsv: $(BUILD)/%/report.sha
	REPORT_STAGE=$* REPORT_MODE=func SDC_FILE=$(SDC_FILE) \
	  $(call layout,flow/clocks.tcl,$(@D)/clocks_func.log) || { tail -20 $(@D)/clocks_func.log; exit 1; }

$(BUILD)/%/clocks_shift.tsv: $(BUILD)/%/report.sha
	REPORT_STAGE=$* REPORT_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(call layout,flow/clocks.tcl,$(@D)/clocks_shift.log) || { tail -20 $(@D)/clocks_shift.log; exit 1; }

$(BUILD)/%/clock_check.rpt: $(BUILD)/%/clocks_func.tsv $(BUILD)/%/clocks_shift.tsv scripts/check_clocks.py
	python3 scripts/check_clocks.py $(filter %.tsv,$^) --modes 'func shift' --corners 'slow fast' \
	  --clocks '$(CLOCK_NAMES)' $(if $(filter $(CLOCK_TARGET_STAGES),$*),$(foreach target,$(CLOCK_TARGETS),--target $(target))) \
	  --ram-pins '$(RAM_CLOCK_PINS)' > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# CELLS
$(BUILD)/%/cells_check.rpt: $(BUILD)/%/$(DESIGN).odb scripts/check_cells.py scripts/check_floorplan.py
	python3 scripts/check_cells.py $(BUILD)/$*/$(DESIGN).def --platform $(PLATFORM_DIR) --core-margin $(CORE_MARGIN) \
	  --stage $* --max-utilization $(UTILIZATION_CEILING) --max-slvt $(SLVT_SHARE) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# FINAL LAYOUT
# The GDS and the pictures follow the content of the final DEF, their script
# and settings, as the stages do, so a newer database alone redoes nothing.
FINAL_DEF      = $(BUILD)/final/$(DESIGN).def
GDS_INPUTS     = $(FINAL_DEF) flow/gds.py
GDS_SETTINGS   = DESIGN KLAYOUT_PYTHON KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_ALLOW_EMPTY
IMAGE_INPUTS   = $(FINAL_DEF) flow/image.tcl
IMAGE_SETTINGS = TECH_LEF CELL_LEFS MACRO_LEFS IMAGE_WIDTH

$(BUILD)/final/gds.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call digest,$(GDS_INPUTS),$(GDS_SETTINGS))
$(BUILD)/final/image.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call digest,$(IMAGE_INPUTS),$(IMAGE_SETTINGS))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $@.tmp --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/final/layout.png: $(BUILD)/final/image.sha
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Standard cells coloured by unit, with the RAMs and the root fence. The
# final DEF is read as it stands, so that drawing it never remakes a layout
# stage.
ROOT_FENCE = root_fence
PICTURE_INPUTS   = $(FINAL_DEF) scripts/floorplan_picture.py scripts/check_floorplan.py
PICTURE_SETTINGS = KLAYOUT_PYTHON CELL_LEFS MACRO_LEFS ROOT_FENCE IMAGE_WIDTH LANES

.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/final/floorplan.png

$(BUILD)/final/picture.sha: $(FINAL_DEF) FORCE
	$(call digest,$(PICTURE_INPUTS),$(PICTURE_SETTINGS))

$(BUILD)/final/floorplan.png: $(BUILD)/final/picture.sha
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py $(FINAL_DEF) $(@D)/floorplan.tmp.png --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --fence $(ROOT_FENCE) --lanes $(LANES) --width $(IMAGE_WIDTH) > $(@D)/floorplan.log 2>&1 || { cat $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.log
	mv $(@D)/floorplan.tmp.png $@

$(BUILD)/final/floorplan_check.rpt: $(BUILD)/final/$(DESIGN).odb scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) $(call chain_check,$(BUILD)/scan_order/scan_chains.tsv) $(BUILD)/final/$(DESIGN).def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Slew, capacitance and fanout limits on the final layout, as the flow reports them
$(BUILD)/final/limits_check.rpt: $(BUILD)/final/reports.done
	test -f $(BUILD)/final/limits.rpt || { echo "no limits report $(BUILD)/final/limits.rpt"; exit 1; }
	if grep VIOLATED $(BUILD)/final/limits.rpt; then echo "FAIL design rule violations on the final layout"; exit 1; fi
	echo "PASS no slew, capacitance or fanout violations in $(BUILD)/final/limits.rpt" | tee $@

TREE_STAGES = cts cts_repair grt route repair final
layout_checks: $(BUILD)/final/limits_check.rpt $(foreach stage,place $(TREE_STAGES),$(BUILD)/$(stage)/cells_check.rpt) \
               $(foreach stage,$(TREE_STAGES),$(BUILD)/$(stage)/clock_check.rpt $(BUILD)/$(stage)/reports.done) \
               $(BUILD)/final/floorplan_check.rpt $(BUILD)/final/spare_report.rpt

# SPARE CELLS
# Counts by cell and region, area, leakage at the power corner with every
# input tied low, and each register's distance to the nearest spare module.
# SPARE_DEF takes another layout, such as the rounded revision, which then
# shows the spares in use.
SPARE_DEF     ?= $(BUILD)/final/$(DESIGN).def
SPARE_OUT     ?= $(BUILD)/final
SPARE_LIBERTY  = $(foreach vt,$(VT_NAMES),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst _SS_,_TT_,$(subst %,$(vt),$(group)))))

.PHONY: spare-report
spare-report: $(SPARE_OUT)/spare_report.rpt

$(SPARE_OUT)/spare_report.rpt: $(SPARE_DEF) scripts/spare_report.py scripts/check_floorplan.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $(SPARE_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SPARE_LIBERTY) \
	  --reach $(SPARE_REACH) --channel $(SPARE_CHANNEL) --table $(@D)/spares.tsv > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# SCAN ENABLE TREE
# Cells, depth and max-delay slack of scan_en in each mode, at any stage from
# the clock tree on.
SCAN_ENABLE_STAGE ?= final

.PHONY: scan-enable-report
scan-enable-report: $(BUILD)/$(SCAN_ENABLE_STAGE)/$(DESIGN).odb flow/scan_enable_report.tcl
	REPORT_STAGE=$(SCAN_ENABLE_STAGE) REPORT_MODE=func SDC_FILE=$(SDC_FILE) \
	  $(call layout,flow/scan_enable_report.tcl,$(BUILD)/$(SCAN_ENABLE_STAGE)/scan_enable_func.log)
	REPORT_STAGE=$(SCAN_ENABLE_STAGE) REPORT_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(call layout,flow/scan_enable_report.tcl,$(BUILD)/$(SCAN_ENABLE_STAGE)/scan_enable_shift.log)
	head -20 $(BUILD)/$(SCAN_ENABLE_STAGE)/scan_enable_func.rpt $(BUILD)/$(SCAN_ENABLE_STAGE)/scan_enable_shift.rpt

# ROUTING CONGESTION
# The stage's placement is routed again for its guides, which are counted
# per gcell and layer against the tracks that the RAM obstructions leave,
# and the channels between RAMs are tabled. The stage is read as it stands,
# so that the map never remakes a layout stage.
CONGESTION_STAGE ?= grt
CONGESTION_DIR    = $(BUILD)/$(CONGESTION_STAGE)

.PHONY: congestion-map
congestion-map: $(CONGESTION_DIR)/congestion_map.rpt

$(CONGESTION_DIR)/congestion.guide: $(CONGESTION_DIR)/$(DESIGN).def flow/setup.tcl flow/congestion.tcl
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_GUIDES=$@.tmp CONGESTION_GRID=$(@D)/gcell_grid.txt \
	  $(call layout,flow/congestion.tcl,$(@D)/congestion.log) || { tail -20 $(@D)/congestion.log; exit 1; }
	mv $@.tmp $@

$(CONGESTION_DIR)/congestion_map.rpt: $(CONGESTION_DIR)/congestion.guide scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $< --grid $(@D)/gcell_grid.txt --def $(@D)/$(DESIGN).def \
	  --tech-lef $(TECH_LEF) --macro-lef $(MACRO_LEFS) --layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
	  --halo $(MACRO_HALO) --channel $(SPARE_CHANNEL) \
	  --png $(@D)/congestion_map.png --tsv $(@D)/congestion_map.tsv > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/scan_order $(addprefix $(BUILD)/,$(TREE_STAGES))

FORCE:

# EQUIVALENCE
# The synthesized netlist is compared register by register with the
# word-level reference that synthesis writes of the RTL as read, then with a
# reference of the RTL written apart from synthesis, whose registers are
# matched by behaviour. The routed netlist is compared register by register
# with the synthesized one, with scan_en held low, scan_out left out of both,
# and the tap and fill cells passed over. An empty EQUIV_LAYOUT leaves out the
# last job. equiv-negative swaps one gate before a register of the root unit
# and passes only if the first job reports a difference.
EQUIV_LAYOUT   ?= $(BUILD)/handoff/$(DESIGN).v
EQUIV_DIR       = $(BUILD)/equiv
NEGATIVE_DIR    = $(BUILD)/equiv_negative
SCAN_ENABLE     = scan_en
SCAN_OUTPUTS    = scan_out
# the AND2 nearest its data pin becomes an OR2
MUTANT_REGISTER = u_solver.u_root.partial_result[0]

.PHONY: equiv equiv-negative
equiv: $(SYNTH_NETLIST) $(EQUIV_LAYOUT)
	rm -rf $(EQUIV_DIR)
	$(call equiv_words,$(EQUIV_DIR)/words)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/words/inputs/netlist.v
	$(call equiv_job,words,$(EQUIV_DIR)/words)
	$(call equiv_check,$(EQUIV_DIR)/words)
	mkdir -p $(EQUIV_DIR)/rtl/inputs
	$(call equiv_reference,$(EQUIV_DIR)/rtl/inputs) || { tail -20 $(EQUIV_DIR)/rtl/inputs/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/rtl/inputs/netlist.v
	cp -rl $(BUILD)/synth/stages $(EQUIV_DIR)/rtl/inputs/stages
	$(call equiv_job,rtl,$(EQUIV_DIR)/rtl)
	$(call equiv_check,$(EQUIV_DIR)/rtl)
ifneq ($(EQUIV_LAYOUT),)
	mkdir -p $(EQUIV_DIR)/layout/inputs
	python3 tools/equiv.py strip $(SYNTH_NETLIST) $(EQUIV_DIR)/layout/inputs/golden.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	python3 tools/equiv.py strip $(EQUIV_LAYOUT) $(EQUIV_DIR)/layout/inputs/netlist.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	$(call equiv_job,layout,$(EQUIV_DIR)/layout,$(SCAN_ENABLE)=0,$(TAP_CELL) $(FILL_CELLS))
	$(call equiv_check,$(EQUIV_DIR)/layout)
endif

equiv-negative: $(SYNTH_NETLIST)
	rm -rf $(NEGATIVE_DIR)
	$(call equiv_words,$(NEGATIVE_DIR))
	python3 tools/equiv.py mutate $(SYNTH_NETLIST) $(NEGATIVE_DIR)/inputs/netlist.v --register '$(MUTANT_REGISTER)' \
	  --lib $(SLOW_LIB_FILES)
	$(call equiv_job,words,$(NEGATIVE_DIR))
	$(call equiv_check,$(NEGATIVE_DIR),difference)

# ROUNDING ECO TRIAL
# The rounding patch is applied to a copy of the RTL and checked with the root
# unit testbench. Its logic is synthesized alone and inserted into a copy of
# the placed database, where the new path and the root loop are timed.
ECO_BASE ?= $(BUILD)/place/$(DESIGN).odb
ECO_DIR   = $(BUILD)/eco_trial

.PHONY: eco_trial
eco_trial: $(ECO_DIR)/trial.done

$(ECO_DIR)/rtl/root_reciprocal.sv: eco/rounding.patch $(RTL_FILES)
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	patch -d $(ECO_DIR) -p1 --quiet < eco/rounding.patch

$(ECO_DIR)/bench.done: $(ECO_DIR)/rtl/root_reciprocal.sv tb/tb_root_reciprocal.sv scripts/bench_root.sh
	ROOT_RTL=$< scripts/bench_root.sh $(ECO_DIR)/bench +rounded=1
	touch $@

$(ECO_DIR)/root_rounding.v: eco/root_rounding.sv eco/root_rounding.sdc tools/synth_eco.tcl
	mkdir -p $(@D)
	ECO_DIR=$(@D) $(call synthesize_eco,$(@D)/root_rounding.log) || { tail -20 $(@D)/root_rounding.log; exit 1; }

$(ECO_DIR)/trial.done: $(ECO_BASE) $(ECO_DIR)/root_rounding.v $(ECO_DIR)/bench.done eco/rounding_trial.tcl $(SDC_FILE)
	ECO_BASE=$(ECO_BASE) ECO_NETLIST=$(ECO_DIR)/root_rounding.v ECO_DIR=$(ECO_DIR) \
	  $(call layout,eco/rounding_trial.tcl,$(ECO_DIR)/trial.log) || { tail -20 $(ECO_DIR)/trial.log; exit 1; }
	cat $(ECO_DIR)/eco.rpt $(ECO_DIR)/after.rpt
	touch $@

# ROUNDING ECO
# The rounded revision is built from the signed-off layout in metal alone.
# The patch is applied to a copy of the RTL, which is synthesized as the base
# is and stands as the reference of the change. The layout takes the logic
# that the patch adds, synthesized alone from the spare cells' types, on
# spares of the base, and the revision bit moves to the spare constant cell
# beside it. Every product lands in $(BUILD)/eco, and the base stages are
# only read.
ECO_BUILD     = $(BUILD)/eco
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL_FILES)))
ECO_NETLIST   = $(ECO_BUILD)/synth/$(DESIGN).v
ECO_ADDED     = $(ECO_BUILD)/added/root_rounding.v
# the patched REVISION, which the ID register's constant cells must give
ECO_REVISION  = 1
# the root cluster's cells, which are all that the added logic may use
ECO_CELLS     = $(sort $(foreach entry,$(SPARE_CLUSTER),$(firstword $(subst :, ,$(entry)))_ASAP7_75t_$(SPARE_CLUSTER_FLAVOR)))
# New wires stay on M2 to M4, so that V4 and every layer above keep their
# masks. With M1 open to the router, a new M1 wire on a cell's pin broke the
# deck's V0.M1.AUX.3 at sign-off, which the router does not check.
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER    = M4
# with 1, a gate may also take a spare of the same cell in another flavor
ECO_ANY_FLAVOR ?= 1
export ECO_REVISION ECO_CELLS ECO_BOTTOM_LAYER ECO_TOP_LAYER ECO_ANY_FLAVOR

.PHONY: eco eco-synth
eco: $(ECO_BUILD)/$(DESIGN).gds $(ECO_BUILD)/eco.rpt $(ECO_BUILD)/design.json $(ECO_NETLIST)
eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/rtl/patched: eco/rounding.patch $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	patch -d $(ECO_BUILD) -p1 --quiet < eco/rounding.patch
	touch $@

# the design description for sign-off, naming the patched copy
$(ECO_BUILD)/design.json: $(DESIGN_FILE) $(ECO_BUILD)/rtl/patched
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_FILE)")); \
	  design["files"] = ["$(ECO_BUILD)/rtl/" + name.split("/")[-1] for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

$(ECO_NETLIST): $(ECO_BUILD)/rtl/patched $(SDC_FILE) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES='$(ECO_RTL_FILES)' $(call synthesize,$(@D)/synth.log) || { tail -20 $(@D)/synth.log; exit 1; }

# ROOT UNIT BENCH
# The patched unit must meet the rounded expectations, and the base's
# truncating unit must miss them, or the bench would not see the change.
.PHONY: eco-bench
eco-bench: $(ECO_BUILD)/rtl/patched tb/tb_root_reciprocal.sv scripts/bench_root.sh
	ROOT_RTL=$(ECO_BUILD)/rtl/root_reciprocal.sv scripts/bench_root.sh $(ECO_BUILD)/bench/rounded +rounded=1
	if scripts/bench_root.sh $(ECO_BUILD)/bench/truncating +rounded=1; then \
	  echo "eco-bench: the unpatched unit met the rounded expectations"; exit 1; fi
	grep -q '^ROOT MISMATCHES [1-9]' $(ECO_BUILD)/bench/truncating/bench_root.log || \
	  { echo "eco-bench: the unpatched run failed without mismatches"; exit 1; }

# ADDED LOGIC
$(ECO_BUILD)/added/%.v: eco/%.sv eco/%.sdc tools/synth_eco.tcl
	mkdir -p $(@D)
	ECO_DIR=$(@D) ECO_MODULE=$* $(call synthesize_eco,$(@D)/$*.log) || { tail -20 $(@D)/$*.log; exit 1; }

# LAYOUT
# The edit rewires spares in the signed-off database and writes it as DEF
# with the changed nets unrouted. Each changed net then takes back the base
# wiring that still joins the pins that it keeps (scripts/eco_trim.py trim);
# a net that gains pins gets a join net from them to a pin drawn on one of
# its kept wires. The router sees every other net as fixed metal, with
# blockages that keep new wires at a held net's rule spacing, and routes the
# new and join nets on ECO_BOTTOM_LAYER to ECO_TOP_LAYER. Where it leaves a
# violation on a routed net, the changed nets whose kept wiring lies beside
# it are routed whole in the next round (ECO_ROUNDS at most). The splice
# takes the routed nets back, the merge gives each joined net its join
# wiring and fails on any change of a changed net on V4 and above but for a
# net routed whole, and the whole layout goes through the router's own rule
# check. The signed-off database enters by its digest alone, so that no call
# of this target can remake a base stage.
ECO_ROUNDS = 8
ECO_INPUTS = $(BUILD)/final/$(DESIGN).odb $(ECO_ADDED) $(SDC_FILE) flow/setup.tcl flow/worst_slack.tcl flow/eco.tcl \
             flow/eco_route.tcl flow/eco_check.tcl flow/eco_finish.tcl scripts/def_hold.py scripts/def_nets_diff.py \
             scripts/eco_trim.py

$(ECO_BUILD)/inputs.sha: $(ECO_ADDED) FORCE
	test -s $(BUILD)/final/$(DESIGN).odb || { echo "no final database $(BUILD)/final/$(DESIGN).odb"; exit 1; }
	$(call digest,$(ECO_INPUTS),$(FINAL_SETTINGS) ROOT_INSTANCE SPARE_CLUSTER_FLAVOR ECO_CELLS ECO_REVISION ECO_BOTTOM_LAYER ECO_TOP_LAYER ECO_ANY_FLAVOR ECO_ROUNDS ROUTE_CHECK_ARGS)

ECO_TRIM = python3 scripts/eco_trim.py
$(ECO_BUILD)/$(DESIGN).odb $(ECO_BUILD)/$(DESIGN).v $(ECO_BUILD)/eco.rpt &: $(ECO_BUILD)/inputs.sha
	rm -f $(ECO_BUILD)/routed.def $(ECO_BUILD)/routed.ok
	ECO_ROUNDING=$(ECO_BUILD)/added/root_rounding.v \
	  $(call layout,flow/eco.tcl,$(ECO_BUILD)/eco.log) || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	: > $(ECO_BUILD)/released.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_TRIM) trim $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/patched.def --route $(ECO_BUILD)/route_nets.txt \
	    --release $(ECO_BUILD)/released.txt -o $(ECO_BUILD)/trimmed.def --scratch $(ECO_BUILD)/scratch_in.def \
	    --route-out $(ECO_BUILD)/scratch_nets.txt --joins $(ECO_BUILD)/joins.txt --report $(ECO_BUILD)/trim.rpt \
	    > $(ECO_BUILD)/trim.log 2>&1 || { cat $(ECO_BUILD)/trim.log; exit 1; }; \
	  python3 scripts/def_hold.py hold $(ECO_BUILD)/scratch_in.def --route $(ECO_BUILD)/scratch_nets.txt --rule-keepouts \
	    -o $(ECO_BUILD)/scratch.def > $(ECO_BUILD)/hold.log 2>&1 || { cat $(ECO_BUILD)/hold.log; exit 1; }; \
	  if ! ECO_SCRATCH_DEF=$(ECO_BUILD)/scratch.def ECO_ROUTED_DEF=$(ECO_BUILD)/scratch_routed.def \
	       ECO_ROUTE_NETS=$(ECO_BUILD)/scratch_nets.txt ECO_ROUTE_DIR=$(ECO_BUILD) \
	       $(call layout,flow/eco_route.tcl,$(ECO_BUILD)/route.log); then \
	    cp $(ECO_BUILD)/eco_route.rpt $(ECO_BUILD)/eco_route_round$$round.rpt; \
	    $(ECO_TRIM) release $(ECO_BUILD)/trimmed.def $(ECO_BUILD)/markers.txt --route $(ECO_BUILD)/route_nets.txt \
	      --release $(ECO_BUILD)/released.txt || { tail -5 $(ECO_BUILD)/route.log; exit 1; }; \
	    continue; \
	  fi; \
	  python3 scripts/def_hold.py splice $(ECO_BUILD)/scratch_in.def $(ECO_BUILD)/scratch_routed.def \
	    --route $(ECO_BUILD)/scratch_nets.txt --top-layer $(ECO_TOP_LAYER) \
	    -o $(ECO_BUILD)/spliced.def > $(ECO_BUILD)/splice.log 2>&1 || { tail -20 $(ECO_BUILD)/splice.log; exit 1; }; \
	  $(ECO_TRIM) merge $(ECO_BUILD)/spliced.def $(ECO_BUILD)/trimmed.def $(BUILD)/final/$(DESIGN).def \
	    --joins $(ECO_BUILD)/joins.txt --route $(ECO_BUILD)/route_nets.txt --release $(ECO_BUILD)/released.txt \
	    --report $(ECO_BUILD)/layers.rpt -o $(ECO_BUILD)/routed.def > $(ECO_BUILD)/merge.log 2>&1 \
	    || { cat $(ECO_BUILD)/merge.log; exit 1; }; \
	  $(ECO_TRIM) connected $(ECO_BUILD)/routed.def --nets $(ECO_BUILD)/route_nets.txt > $(ECO_BUILD)/connected.rpt \
	    || { tail -20 $(ECO_BUILD)/connected.rpt; exit 1; }; \
	  python3 scripts/def_nets_diff.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routed.def $(ECO_BUILD)/route_nets.txt \
	    > $(ECO_BUILD)/nets_diff.rpt || { cat $(ECO_BUILD)/nets_diff.rpt; exit 1; }; \
	  $(call layout,flow/eco_check.tcl,$(ECO_BUILD)/check.log) || { tail -20 $(ECO_BUILD)/check.log; exit 1; }; \
	  if $(ECO_TRIM) final-check $(ECO_BUILD)/final_check.rpt --stubs $(ECO_BUILD)/trim.rpt -o $(ECO_BUILD)/drc.rpt \
	       --markers $(ECO_BUILD)/final_markers.txt > $(ECO_BUILD)/final_check.log; then \
	    touch $(ECO_BUILD)/routed.ok; break; \
	  fi; \
	  cp $(ECO_BUILD)/final_check.log $(ECO_BUILD)/final_check_round$$round.log; \
	  $(ECO_TRIM) release $(ECO_BUILD)/trimmed.def $(ECO_BUILD)/final_markers.txt --route $(ECO_BUILD)/route_nets.txt \
	    --release $(ECO_BUILD)/released.txt || { cat $(ECO_BUILD)/final_check.log; exit 1; }; \
	done
	test -f $(ECO_BUILD)/routed.ok || { echo "the ECO left violations after $(ECO_ROUNDS) rounds"; exit 1; }
	$(call layout,flow/eco_finish.tcl,$(ECO_BUILD)/finish.log) || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	cat $(ECO_BUILD)/edit.rpt $(ECO_BUILD)/eco.rpt $(ECO_BUILD)/layers.rpt $(ECO_BUILD)/base_slack.rpt $(ECO_BUILD)/slack.rpt

$(ECO_BUILD)/gds.sha: $(ECO_BUILD)/$(DESIGN).odb FORCE
	$(call digest,$(ECO_BUILD)/$(DESIGN).def flow/gds.py,$(GDS_SETTINGS))

$(ECO_BUILD)/$(DESIGN).gds: $(ECO_BUILD)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_BUILD)/$(DESIGN).def $@.tmp --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	mv $@.tmp $@

# ECO EQUIVALENCE
# The patched netlist is compared with the word-level reference of its own
# synthesis, and the ECO's routed netlist with the patched netlist, both as
# make equiv does for the base. ECO_EQUIV_LAYOUT can name another layout
# netlist, such as the base's, which must then differ. It is read as it
# stands and never made here, so that naming a base file cannot start the
# base's rules.
ECO_EQUIV_LAYOUT ?= $(ECO_BUILD)/$(DESIGN).v
ECO_EQUIV_DIR     = $(ECO_BUILD)/equiv

.PHONY: equiv-eco
equiv-eco: $(ECO_NETLIST) $(ECO_BUILD)/$(DESIGN).v
	test -s $(ECO_EQUIV_LAYOUT) || { echo "no layout netlist $(ECO_EQUIV_LAYOUT)"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR)
	$(call equiv_words,$(ECO_EQUIV_DIR)/words,$(ECO_BUILD)/synth)
	cp $(ECO_NETLIST) $(ECO_EQUIV_DIR)/words/inputs/netlist.v
	$(call equiv_job,words,$(ECO_EQUIV_DIR)/words)
	$(call equiv_check,$(ECO_EQUIV_DIR)/words)
	mkdir -p $(ECO_EQUIV_DIR)/layout/inputs
	python3 tools/equiv.py strip $(ECO_NETLIST) $(ECO_EQUIV_DIR)/layout/inputs/golden.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	python3 tools/equiv.py strip $(ECO_EQUIV_LAYOUT) $(ECO_EQUIV_DIR)/layout/inputs/netlist.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	$(call equiv_job,layout,$(ECO_EQUIV_DIR)/layout,$(SCAN_ENABLE)=0,$(TAP_CELL) $(FILL_CELLS))
	$(call equiv_check,$(ECO_EQUIV_DIR)/layout)

# CHANGED REGISTERS
# A sweep over every register of the base and the patched netlists lists
# those whose next state differs, which must be exactly the ones whose data
# input the ECO changed.
ECO_CHANGES_DIR = $(ECO_BUILD)/changes

.PHONY: eco-changes
eco-changes: $(ECO_NETLIST) $(ECO_BUILD)/eco.rpt
	test -s $(SYNTH_NETLIST) || { echo "no base netlist $(SYNTH_NETLIST)"; exit 1; }
	rm -rf $(ECO_CHANGES_DIR) && mkdir -p $(ECO_CHANGES_DIR)/inputs
	python3 tools/equiv.py strip $(SYNTH_NETLIST) $(ECO_CHANGES_DIR)/inputs/golden.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	python3 tools/equiv.py strip $(ECO_NETLIST) $(ECO_CHANGES_DIR)/inputs/netlist.v --top $(DESIGN) --port $(SCAN_OUTPUTS)
	$(call equiv_job,layout,$(ECO_CHANGES_DIR),$(SCAN_ENABLE)=0,,1000)
	$(call equiv_points,$(ECO_CHANGES_DIR),$(ECO_CHANGES_DIR)/registers.txt)
	diff $(ECO_CHANGES_DIR)/registers.txt $(ECO_BUILD)/registers.txt
	echo "eco-changes: $$(wc -l < $(ECO_BUILD)/registers.txt) registers differ, and the ECO changed exactly those"

# RESET AND SCAN SIMULATION
# check-reset runs the reset testbench on the RTL and on the synthesized
# netlist. check-scan traces the chains of the stitched layout from its DEF
# and shifts every chain in the simulator. Netlists take the kit's RVT cell
# models, which generated wrappers give the names of the flavors in use.
CELL_MODELS       = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
RAM_MODELS        = $(sort $(wildcard sim/fake*.sv))
SIM_SEED         ?= 1
RESET_DIR         = $(BUILD)/check_reset
RESET_NETLIST    ?= $(SYNTH_NETLIST)
RESET_RTL        ?= $(RTL_FILES)
# the expected lane count, which the reset testbench checks the ID against
RESET_LANES      ?= $(LANES)
RESET_PLUSARGS   ?=
SCAN_DIR          = $(BUILD)/check_scan
SCAN_DEF         ?= $(BUILD)/final/$(DESIGN).def
SCAN_DESCRIPTION ?= $(BUILD)/scan_order/scan_chains.tsv

# $(call bench_passed,log,pass line)
bench_passed = grep '^$(2)' $(1) || { tail -30 $(1); echo "$(1): no $(2) line"; exit 1; }

# the RTL reads the lane count from DPD_LANES, as the design description sets it
RESET_OPTIONS = $(call sim_define,DPD_LANES=$(LANES)) +lanes=$(RESET_LANES) $(RESET_PLUSARGS)

.PHONY: check-reset check-scan
check-reset: $(RESET_NETLIST) tb/reset/tb_reset_check.sv scripts/cell_models.py
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	printf '%s\n' $(abspath $(RESET_RTL) $(wildcard sim/*.sv) tb/reset/tb_reset_check.sv) > $(RESET_DIR)/rtl.f
	$(call simulate,$(RESET_DIR)/rtl.f,tb_reset_check,$(SIM_SEED),$(RESET_DIR)/rtl.log,$(RESET_OPTIONS)) || \
	  { tail -30 $(RESET_DIR)/rtl.log; exit 1; }
	$(call bench_passed,$(RESET_DIR)/rtl.log,RESET PASS)
	python3 scripts/cell_models.py $(CELL_MODELS) --flavors '$(VT_LIST)' --out $(RESET_DIR)/cells.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(RESET_DIR)/cells.v $(RAM_MODELS) $(RESET_NETLIST) tb/reset/tb_reset_check.sv) \
	  > $(RESET_DIR)/netlist.f
	$(call simulate_netlist,$(RESET_DIR)/netlist.f,tb_reset_check,$(SIM_SEED),$(RESET_DIR)/netlist.log,$(RESET_OPTIONS)) || \
	  { tail -30 $(RESET_DIR)/netlist.log; exit 1; }
	$(call bench_passed,$(RESET_DIR)/netlist.log,RESET PASS)

check-scan: $(SCAN_DEF) scripts/scan_chains.py scripts/cell_models.py tb/scan/tb_scan_shift.sv
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --chain-counts '$(SCAN_CHAINS)' \
	  --max-length '$(SCAN_MAX_LENGTH)' --sync-first '$(SCAN_SYNC_FIRST)' $(if $(SCAN_DESCRIPTION),--description $(SCAN_DESCRIPTION)) \
	  --verilog $(SCAN_DIR)/netlist.v --table $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.rpt || { cat $(SCAN_DIR)/chains.rpt; exit 1; }
	python3 scripts/cell_models.py $(CELL_MODELS) --flavors '$(VT_LIST)' --out $(SCAN_DIR)/cells.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(SCAN_DIR)/cells.v $(RAM_MODELS) $(SCAN_DIR)/netlist.v tb/scan/tb_scan_shift.sv) \
	  > $(SCAN_DIR)/files.f
	$(call simulate_netlist,$(SCAN_DIR)/files.f,tb_scan_shift,$(SIM_SEED),$(SCAN_DIR)/sim.log,+chains=$(abspath $(SCAN_DIR)/chains.txt)) || \
	  { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	$(call bench_passed,$(SCAN_DIR)/sim.log,SCAN PASS)

# CYCLE-EXACT COMPARE
# Every root and reciprocal operation of one revision (REVISION=base or
# rounded) is checked against that revision's expectations: by the root unit
# testbench on the unit's RTL, and by the root monitor of the top testbench in
# its runs that solve, on the RTL and on the routed netlist. The netlist is
# flat, so the unit cannot be cut out and run alone at gate level. The routed
# netlists and the patched copy of the RTL are read as they stand and never
# made here. The controls run the unit testbench, and one top run on the RTL
# and on the netlist, against the other revision's expectations, where they
# must fail on mismatches. Every run goes on when an earlier one fails, and
# the target fails if any did.
REVISION            ?= base
COMPARE_DIR          = $(BUILD)/compare/$(REVISION)
COMPARE_SUMMARY      = $(COMPARE_DIR)/summary.txt
# runs of the top testbench that start the root unit
COMPARE_RUNS        ?= workload chain pivot refuse abort resets coef_port
COMPARE_GATE_RUNS   ?= $(COMPARE_RUNS)
COMPARE_CONTROL_RUN ?= pivot
COMPARE_OPTIONS      = $(call sim_define,ROOT_MONITOR) $(call sim_define,DPD_LANES=$(LANES)) $(call sim_include,$(abspath tb))

ifeq ($(REVISION),rounded)
COMPARE_RTL      = $(ECO_RTL_FILES)
COMPARE_NETLIST  = $(ECO_BUILD)/$(DESIGN).v
COMPARE_DATABASE = $(ECO_BUILD)/$(DESIGN).odb
COMPARE_ROUNDED  = 1
else
COMPARE_RTL      = $(RTL_FILES)
COMPARE_NETLIST  = $(HANDOFF_DIR)/$(DESIGN).v
COMPARE_DATABASE = $(BUILD)/final/$(DESIGN).odb
COMPARE_ROUNDED  = 0
endif
COMPARE_UNIT  = $(filter %/root_reciprocal.sv,$(COMPARE_RTL))
COMPARE_OTHER = $(if $(filter 1,$(COMPARE_ROUNDED)),0,1)

# the resets run takes seed 7, as its sign-off entry does
compare_seed = case $$run in resets) seed=7 ;; *) seed=$(SIM_SEED) ;; esac

# $(call compare_counts,log,label,extra options)
compare_counts = python3 scripts/root_counts.py $(1) --label "$(2)" --status $$status --seconds $$((SECONDS - start)) $(3) \
  | tee -a $(COMPARE_SUMMARY) || \
  touch $(COMPARE_DIR)/failed

.PHONY: compare
compare: tb/tb_dpd_adapt.sv tb/root_monitor.svh tb/tb_root_reciprocal.sv scripts/bench_root.sh scripts/root_counts.py scripts/root_probes.py \
         scripts/cell_models.py
	case '$(REVISION)' in base|rounded) ;; *) echo "compare: REVISION must be base or rounded, not $(REVISION)"; exit 1 ;; esac
	test -n '$(strip $(COMPARE_RUNS))' && test -n '$(strip $(COMPARE_GATE_RUNS))' || { echo "compare: no runs listed"; exit 1; }
	test -s $(COMPARE_NETLIST) || { echo "compare: no routed netlist $(COMPARE_NETLIST)"; exit 1; }
	if [ $(COMPARE_DATABASE) -nt $(COMPARE_NETLIST) ]; then \
	  echo "compare: $(COMPARE_NETLIST) is older than $(COMPARE_DATABASE)"; exit 1; fi
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	$(if $(filter rounded,$(REVISION)),mkdir -p $(COMPARE_DIR)/patch/rtl && cp $(RTL_FILES) $(COMPARE_DIR)/patch/rtl/ && \
	  patch -d $(COMPARE_DIR)/patch -p1 --quiet < eco/rounding.patch && diff -r -x patched $(COMPARE_DIR)/patch/rtl $(ECO_BUILD)/rtl)
	date -u '+start %F %T' > $(COMPARE_DIR)/times.txt

# root unit
	start=$$SECONDS; status=0; ROOT_RTL=$(abspath $(COMPARE_UNIT)) scripts/bench_root.sh $(COMPARE_DIR)/unit +rounded=$(COMPARE_ROUNDED) \
	  > $(COMPARE_DIR)/unit.out 2>&1 || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/unit/bench_root.log,$(REVISION) unit rtl)
	start=$$SECONDS; status=0; ROOT_RTL=$(abspath $(COMPARE_UNIT)) scripts/bench_root.sh $(COMPARE_DIR)/unit_control +rounded=$(COMPARE_OTHER) \
	  > $(COMPARE_DIR)/unit_control.out 2>&1 || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/unit_control/bench_root.log,$(REVISION) unit rtl control,--control)
	date -u '+unit %F %T' >> $(COMPARE_DIR)/times.txt

# top runs on the RTL
	printf '%s\n' $(abspath $(COMPARE_RTL) $(wildcard sim/*.sv) tb/tb_dpd_adapt.sv) > $(COMPARE_DIR)/rtl.f
	for run in $(COMPARE_RUNS); do $(compare_seed); start=$$SECONDS; status=0; \
	  $(call simulate,$(COMPARE_DIR)/rtl.f,tb_dpd_adapt,$$seed,$(COMPARE_DIR)/rtl_$$run.log,$(COMPARE_OPTIONS) +test=$$run) || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/rtl_$$run.log,$(REVISION) rtl $$run); done
	run=$(COMPARE_CONTROL_RUN); $(compare_seed); start=$$SECONDS; status=0; \
	  $(call simulate,$(COMPARE_DIR)/rtl.f,tb_dpd_adapt,$$seed,$(COMPARE_DIR)/rtl_control.log,$(COMPARE_OPTIONS) +test=$$run \
	  +expect_revision=$(COMPARE_OTHER)) || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/rtl_control.log,$(REVISION) rtl $$run control,--control)
	date -u '+rtl %F %T' >> $(COMPARE_DIR)/times.txt

# top runs on the routed netlist
	python3 scripts/cell_models.py $(CELL_MODELS) --flavors '$(VT_LIST)' --out $(COMPARE_DIR)/cells.v
	python3 scripts/root_probes.py $(COMPARE_NETLIST) --top $(DESIGN) --out $(COMPARE_DIR)/netlist.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(COMPARE_DIR)/cells.v $(RAM_MODELS) $(COMPARE_DIR)/netlist.v tb/tb_dpd_adapt.sv) \
	  > $(COMPARE_DIR)/netlist.f
	for run in $(COMPARE_GATE_RUNS); do $(compare_seed); start=$$SECONDS; status=0; \
	  $(call simulate_netlist,$(COMPARE_DIR)/netlist.f,tb_dpd_adapt,$$seed,$(COMPARE_DIR)/netlist_$$run.log,$(COMPARE_OPTIONS) \
	  $(call sim_define,GATE_LEVEL) +test=$$run) || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/netlist_$$run.log,$(REVISION) netlist $$run); done
	run=$(COMPARE_CONTROL_RUN); $(compare_seed); start=$$SECONDS; status=0; \
	  $(call simulate_netlist,$(COMPARE_DIR)/netlist.f,tb_dpd_adapt,$$seed,$(COMPARE_DIR)/netlist_control.log,$(COMPARE_OPTIONS) \
	  $(call sim_define,GATE_LEVEL) +test=$$run +expect_revision=$(COMPARE_OTHER)) || status=$$?; \
	  $(call compare_counts,$(COMPARE_DIR)/netlist_control.log,$(REVISION) netlist $$run control,--control)
	date -u '+netlist %F %T' >> $(COMPARE_DIR)/times.txt

	cat $(COMPARE_DIR)/times.txt
	if [ -e $(COMPARE_DIR)/failed ]; then echo "compare: $(REVISION) failed, see $(COMPARE_SUMMARY)"; exit 1; fi
	echo "compare: $(REVISION) passed, $$(wc -l < $(COMPARE_SUMMARY)) runs"

# CONTINUOUS INTEGRATION
# The landing check. The block: the model and the benches, the sign-off
# groups that need only the sources, the flow at full size to the final
# layout with its own checks, sign-off's early check on the placed design,
# equivalence of the netlist with the RTL, the reset and scan simulations,
# and the rounding ECO with its proof, changed registers and root unit
# testbench. The four-lane derivative, side by side with it: the lock, its
# design description and bench, and its flow at full size through detailed
# routing, with its log in its own build folder.
SIGNOFF_CONFIG  = signoff/$(LEVEL).toml
SIGNOFF_CORES   = 4
SIGNOFF_SOURCES = lock,design,bench,coverage,mutants
CI_BLOCK        = model-check bench-root signoff-function all final layout_checks signoff-early signoff-slack equiv \
                  equiv-negative check-reset check-scan eco equiv-eco eco-changes eco-bench
CI_DERIVATIVE   = signoff-function route
CI_DERIVATIVE_SETTINGS = LANES=4 SIGNOFF_SOURCES=lock,design,bench

.PHONY: ci ci-block ci-derivative model-check bench-root signoff-function signoff-early signoff-slack
model-check:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 model/test_model.py
	python3 model/gen_cases.py --check

bench-root:
	scripts/bench_root.sh $(BUILD)/bench_root

# FIT PRECISION
.PHONY: fit-precision
fit-precision:
	mkdir -p $(BUILD)
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/fit_precision.py > $(BUILD)/fit_precision.txt
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/fit_precision.py --counts 512 --diag-load 256 \
	  >> $(BUILD)/fit_precision.txt
	cat $(BUILD)/fit_precision.txt

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(SIGNOFF_SOURCES) -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(BUILD)/place/$(DESIGN).def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/early

# Slack at every corner and mode on the routed layout, where a miss fails
# unless tb/pending lists it.
signoff-slack: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only slack -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/slack

ci-block: $(CI_BLOCK)

ci-derivative:
	$(MAKE) --no-print-directory $(CI_DERIVATIVE_SETTINGS) $(CI_DERIVATIVE)

ci:
	test '$(LANES)' = 2 || { echo "ci: runs from the block's settings, not LANES=$(LANES)"; exit 1; }
	mkdir -p $(BUILD)
	status=0; log=$(BUILD)/ci_derivative.log; \
	$(MAKE) --no-print-directory ci-derivative > $$log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory ci-block || status=1; \
	if wait $$derivative; then echo "ci: four-lane derivative passed"; tail -5 $$log; \
	else status=1; tail -40 $$log; echo "ci: four-lane derivative failed, see $$log"; fi; \
	exit $$status

# SIGN-OFF
# The whole sign-off of both revisions, the base on the final layout and the
# rounded one on the ECO's, then the project's own checks and the cycle-exact
# compare on each. The two runs go one after the other: side by side on
# 48 GB, the router's rule check of one run was killed for want of memory.
# Every run and check goes on when an earlier one fails, and the target fails
# if any did.
SIGNOFF_DIR        = $(BUILD)/signoff/full
SIGNOFF_FLAGS      = --record
ECO_SIGNOFF_CONFIG = signoff/$(LEVEL)_eco.toml
ECO_SIGNOFF_DIR    = $(BUILD)/signoff/eco_full
ECO_CHECKS         = RESET_NETLIST=$(ECO_NETLIST) RESET_RTL='$(ECO_RTL_FILES)' RESET_DIR=$(ECO_BUILD)/check_reset \
                     RESET_PLUSARGS=+revision=1 \
                     SCAN_DEF=$(ECO_BUILD)/$(DESIGN).def SCAN_DIR=$(ECO_BUILD)/check_scan \
                     IR_CONFIG=$(ECO_SIGNOFF_CONFIG) IR_LAYOUT=$(ECO_BUILD)/$(DESIGN) IR_DIR=$(ECO_BUILD)/ir \
                     IR_POWER_TABLE=$(ECO_SIGNOFF_DIR)/power/instances.tsv

.PHONY: signoff
# SIGNOFF_REVISIONS=rounded signs off the rounded revision alone, as after a
# change of the ECO stage that leaves the base as it is.
SIGNOFF_REVISIONS ?= base rounded

# The compare reads the base's routed netlist, which the hand-off rules
# write. The layout's own checks run first and, like every later check, do
# not stop the sign-off runs when they fail.
signoff: final eco $(BUILD)/handoff/$(DESIGN).v
	status=0; \
	$(MAKE) --no-print-directory layout_checks || status=1; \
	$(if $(filter base,$(SIGNOFF_REVISIONS)),signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1;) \
	$(if $(filter rounded,$(SIGNOFF_REVISIONS)),signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) \
	  --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1;) \
	$(if $(filter base,$(SIGNOFF_REVISIONS)),for check in check-reset check-scan ir-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; done;) \
	$(if $(filter rounded,$(SIGNOFF_REVISIONS)),for check in check-reset check-scan ir-check; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || status=1; done;) \
	for revision in $(SIGNOFF_REVISIONS); do $(MAKE) --no-print-directory compare REVISION=$$revision || status=1; done; \
	exit $$status

# THE BASE LAYOUTS AGAINST THEIR RELEASES
# The final layout, DEF and GDS, against the digests of the release that
# made it: the block's of release 1.2 (runs/release_1_2.sha), the
# derivative's of release 1.3 (runs/release_1_3_x4.sha, from a clean build of
# commit 2777606). A GDS digest leaves out the dates that the writer stamps.
BASE_REFERENCE    ?= $(if $(filter 4,$(LANES)),runs/release_1_3_x4.sha,runs/release_1_2.sha)
ROUNDED_REFERENCE ?= runs/release_1_4.sha

.PHONY: check-block-layout check-rounded-layout
check-block-layout: $(BUILD)/final/$(DESIGN).gds scripts/layout_digest.py
	python3 scripts/layout_digest.py base_def=$(BUILD)/final/$(DESIGN).def base_gds=$(BUILD)/final/$(DESIGN).gds \
	  --expect $(BASE_REFERENCE)

# The rounded revision against the digests of the release that last changed
# it, with labels by lane count.
check-rounded-layout: $(ECO_BUILD)/$(DESIGN).gds scripts/layout_digest.py
	test -f $(ROUNDED_REFERENCE) || { echo "no digests of a rounded release in $(ROUNDED_REFERENCE)"; exit 1; }
	python3 scripts/layout_digest.py rounded_def_$(LANES)=$(ECO_BUILD)/$(DESIGN).def \
	  rounded_gds_$(LANES)=$(ECO_BUILD)/$(DESIGN).gds --expect $(ROUNDED_REFERENCE)

# DRC WINDOWS
# Sign-off's DRC runs on a draw of the die's 10 um windows; this counts the
# windows that the runs in DRC_RUNS drew, alone and together. DRC_DEF names
# the layout, and DRC_CELLS a report whose 'added NAME' lines name cells
# (the ECO's instances.rpt) whose windows are counted too. DRC_WINDOWS names
# the list of windows that the ECO changed (make eco-windows), which are
# then counted and listed where no run drew them; runs on the base layout in
# DRC_BASE_RUNS count only outside those windows.
DRC_RUNS  ?= $(SIGNOFF_DIR)
DRC_DEF   ?= $(BUILD)/final/$(DESIGN).def
DRC_CELLS ?=
DRC_WINDOWS ?=
DRC_BASE_RUNS ?=

.PHONY: drc-windows
drc-windows: $(DRC_DEF) scripts/drc_windows.py
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_RUNS) --def $(DRC_DEF) $(if $(DRC_CELLS),--cells $(DRC_CELLS)) \
	  $(if $(DRC_WINDOWS),--windows $(DRC_WINDOWS)) $(if $(DRC_BASE_RUNS),--base-runs $(DRC_BASE_RUNS))

# The ECO's changes by layer against the base: shapes and wire added and
# removed by the changed nets, and the layers that change.
.PHONY: eco-layers
eco-layers: $(ECO_BUILD)/layers_base.rpt
$(ECO_BUILD)/layers_base.rpt: $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).odb scripts/eco_trim.py
	python3 scripts/eco_trim.py layers $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).def \
	  --nets $(ECO_BUILD)/route_nets.txt > $@.tmp
	mv $@.tmp $@

# The windows that hold a shape that the ECO added or removed, from the base
# and rounded DEFs, for DRC_WINDOWS; runs on the base (DRC_BASE_RUNS) then
# count only outside them.
.PHONY: eco-windows
eco-windows: $(ECO_BUILD)/windows.txt
$(ECO_BUILD)/windows.txt: $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).def \
	  --nets $(ECO_BUILD)/route_nets.txt -o $@.tmp
	mv $@.tmp $@

# STATIC DROP AT THE STATED RAM POWERS
# Each RAM draws the power that the requirements state, in place of its
# Liberty view's; every other instance draws what sign-off's power run gave
# it, so IR_POWER_TABLE names that run's per-instance table. The supply is
# the typical corner's.
IR_POWER_TABLE ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_DIR          = $(BUILD)/ir
IR_CONFIG      ?= $(SIGNOFF_CONFIG)
IR_LAYOUT      ?= $(BUILD)/final/$(DESIGN)
IR_VOLTS        = 0.7
IR_STRAP_WIDTH  = $(PDN_M9_WIDTH)

.PHONY: ir-check
ir-check: $(IR_LAYOUT).odb scripts/ir_inputs.py scripts/ir_check.tcl
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	python3 scripts/ir_inputs.py $(IR_CONFIG) signoff/$(LEVEL).limits.toml $(IR_POWER_TABLE) --out $(IR_DIR)/inputs.tcl
	IR_DEF=$(IR_LAYOUT).def IR_INPUTS=$(IR_DIR)/inputs.tcl IR_OUT=$(IR_DIR) IR_VOLTS=$(IR_VOLTS) \
	  IR_STRAP_WIDTH=$(IR_STRAP_WIDTH) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/ir_check.tcl \
	  > $(IR_DIR)/ir.log 2>&1 || { grep -E '^IR |Error' $(IR_DIR)/ir.log; exit 1; }
	grep '^IR ' $(IR_DIR)/ir.log

# HAND-OFF VIEWS
# Views of each revision's routed layout for the chip level: the base from
# the final stage in $(BUILD)/handoff, the rounded one from the ECO in
# $(ECO_BUILD)/handoff. HANDOFF_REVISION picks one, and make handoff builds
# both. Each corner's timing model is written in a session of its own,
# because with several corners loaded every model takes the slow corner's
# clock-to-output. The models are written from a copy of the functional
# constraints without set_driving_cell, whose driver would otherwise add its
# delay to every arc.
HANDOFF_REVISIONS    = base eco
HANDOFF_REVISION    ?= base
HANDOFF_STAGE_base   = final
HANDOFF_STAGE_eco    = eco
HANDOFF_DIR_base     = $(BUILD)/handoff
HANDOFF_DIR_eco      = $(ECO_BUILD)/handoff
HANDOFF_STAGE        = $(HANDOFF_STAGE_$(HANDOFF_REVISION))
HANDOFF_DIR          = $(HANDOFF_DIR_$(HANDOFF_REVISION))
HANDOFF_LAYOUT       = $(BUILD)/$(HANDOFF_STAGE)/$(DESIGN)
HANDOFF_WORK         = $(HANDOFF_DIR)/work
HANDOFF_CORNERS      = slow typical fast
# the corners that the flow extracts and times
HANDOFF_SPEF_CORNERS = slow fast
HANDOFF_MODES        = func shift
# one stand-alone SDC for each mode at each corner that the flow times
HANDOFF_SDC_FILES    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(mode)_$(corner).sdc))
# the RAMs keep their one view here too
TYPICAL_LIB_FILES    = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
export TYPICAL_LIB_FILES

ifeq ($(HANDOFF_STAGE),)
$(error HANDOFF_REVISION must be one of: $(HANDOFF_REVISIONS))
endif

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(DESIGN).odb $(DESIGN).def $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
                  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN)_$(corner).spef) \
                  $(HANDOFF_SDC_FILES) pin_order.csv scan_chains.tsv)
PHYSICAL_CELLS = (FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+

# The chip level reads the SDC alone, so it may neither source a file, nor
# name a folder of this machine, nor call sign-off's helper.
define check_standalone
	if grep -n -F -e source -e /opt/ -e /work/ -e /var/ -e ::env -e at_mean_arrival $(1); then \
	  echo "$(1): hand-off constraints that do not stand alone"; exit 1; fi
endef

# Every view must be there and hold data, the netlist no fill, decap or tap
# cell, and each SDC must stand alone.
define check_handoff
	missing=; for view in $(HANDOFF_VIEWS); do [ -s $$view ] || missing="$$missing $$view"; done; \
	  if [ -n "$$missing" ]; then echo "missing or empty views:$$missing"; exit 1; fi
	if grep -m 3 -E '^\s*$(PHYSICAL_CELLS)\s' $(HANDOFF_DIR)/$(DESIGN).v; then \
	  echo "$(HANDOFF_DIR)/$(DESIGN).v: physical cells in the netlist"; exit 1; fi
	$(call check_standalone,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_FILES)))
	ls -l $(HANDOFF_VIEWS)
endef

.PHONY: handoff handoff-views check-handoff
handoff:
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=$$revision || exit 1; done

handoff-views: $(HANDOFF_VIEWS)
	$(check_handoff)

check-handoff:
	$(check_handoff)

$(HANDOFF_DIR)/$(DESIGN).odb: $(HANDOFF_LAYOUT).odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).def: $(HANDOFF_LAYOUT).odb
	mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT).def $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_LAYOUT).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_LAYOUT).odb scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(HANDOFF_LAYOUT).def > $@.tmp
	mv $@.tmp $@

# SCAN CHAINS
# Traced from the routed DEF of the revision, never taken from the placement
# stage's description, since the chains may be reordered after that stage.
$(HANDOFF_DIR)/scan_chains.tsv: $(HANDOFF_LAYOUT).odb scripts/scan_chains.py
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/scan_chains.py $(HANDOFF_LAYOUT).def --lef $(CELL_LEFS) $(MACRO_LEFS) --chain-counts '$(SCAN_CHAINS)' \
	  --max-length '$(SCAN_MAX_LENGTH)' --sync-first '$(SCAN_SYNC_FIRST)' --write-description $@.tmp \
	  > $(HANDOFF_WORK)/scan_chains.rpt || { cat $(HANDOFF_WORK)/scan_chains.rpt; exit 1; }
	mv $@.tmp $@

$(HANDOFF_WORK)/func_views.sdc: $(SDC_FILE)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	if grep -n set_driving_cell $@.tmp; then echo "$@: set_driving_cell left in"; exit 1; fi
	mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_LAYOUT).odb flow/setup.tcl flow/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/abstract.log) || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# PARASITICS
# Extracted once by OpenROAD from the revision's DEF, with the via resistance
# that sign-off uses. The layout tool's own extractor gave 9.5% more
# capacitance than sign-off's on the same layout, and fast-corner hold read
# 2.7 ps kinder on it. The platform has one rule set, so every corner gets a
# copy of the same SPEF.
$(HANDOFF_WORK)/$(DESIGN).spef: $(HANDOFF_LAYOUT).odb flow/handoff_spef.tcl
	mkdir -p $(@D)
	HANDOFF_DEF=$(HANDOFF_LAYOUT).def HANDOFF_SPEF=$@.tmp \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	mv $@.tmp $@

# The typical corner is not extracted for the chip level, so its session keeps its SPEF in the work folder.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/$(DESIGN).spef $(HANDOFF_LAYOUT).odb \
                                                                $(HANDOFF_WORK)/func_views.sdc flow/setup.tcl flow/handoff.tcl
	cp $(HANDOFF_WORK)/$(DESIGN).spef $(if $(filter $*,$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR),$(HANDOFF_WORK))/$(DESIGN)_$*.spef
	HANDOFF_VIEW=$* HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) SDC_FILE=$(HANDOFF_WORK)/func_views.sdc \
	  HANDOFF_SPEF=$(if $(filter $*,$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR),$(HANDOFF_WORK))/$(DESIGN)_$*.spef \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/$*.log) || { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }

# STAND-ALONE SDC
# Each mode's constraints are read on the routed layout and the hand-off SPEF
# with scan_en held by case analysis, as in sign-off, and written out for
# each corner in a session of its own, with every port delay as a number from
# the clock edge at the block's clock port. Each session also records the
# worst slacks that the layout tool gives them.
MODE_SDC_func  = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)

$(HANDOFF_DIR)/func_slow.sdc $(HANDOFF_DIR)/func_fast.sdc: $(SDC_FILE)
$(HANDOFF_DIR)/shift_slow.sdc $(HANDOFF_DIR)/shift_fast.sdc: $(SHIFT_SDC_FILE)
$(HANDOFF_DIR)/%_slow.sdc $(HANDOFF_DIR)/%_fast.sdc: $(HANDOFF_LAYOUT).odb $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
                                                     $(HANDOFF_DIR)/$(DESIGN)_fast.spef flow/setup.tcl flow/worst_slack.tcl \
                                                     flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	for corner in $(HANDOFF_SPEF_CORNERS); do \
	  HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_MODE=$* HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef SDC_FILE=$(MODE_SDC_$*) SIGNOFF_MODE=$* \
	    HANDOFF_SDC_PREFIX=$(HANDOFF_DIR)/$* HANDOFF_FLOW_SLACK=$(HANDOFF_WORK)/flow_$*_$$corner.rpt \
	    $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*_$$corner.log) || \
	    { tail -20 $(HANDOFF_WORK)/sdc_$*_$$corner.log; exit 1; }; \
	  $(call check_standalone,$(HANDOFF_DIR)/$*_$$corner.sdc.tmp); \
	  mv $(HANDOFF_DIR)/$*_$$corner.sdc.tmp $(HANDOFF_DIR)/$*_$$corner.sdc; done

# SDC READ-BACK
# A clean timing session reads the hand-off netlist, the kit's Liberty at
# the SDC's corner alone, that corner's hand-off SPEF and the stand-alone
# SDC. Its worst slacks must equal, within READBACK_TOLERANCE, those of a
# session on the project constraints with scan_en held as in sign-off, which
# loads both corners. The layout tool's
# figures are listed beside them and not compared, since the two timers
# differ by a few ps on the same constraints. READBACK_SDC_DIR can point at
# other SDC files of the same names, and READBACK_DIR keeps their results
# apart.
READBACK_SDC_DIR  ?= $(HANDOFF_DIR)
READBACK_DIR      ?= $(HANDOFF_WORK)/readback
READBACK_TOLERANCE = 1.0
READBACK_THREADS   = 4
READBACK_INPUTS    = $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef \
                     flow/worst_slack.tcl flow/handoff_readback.tcl

# $(call readback,mode,sdc,slack table,log[,corner])
readback = HANDOFF_MODE=$(1) READBACK_SDC=$(2) READBACK_SLACK=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
           $(if $(5),READBACK_CORNER=$(5)) \
           HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
           sta -no_init -no_splash -threads $(READBACK_THREADS) -exit flow/handoff_readback.tcl > $(4) 2>&1 || \
           { tail -20 $(4); exit 1; }

$(HANDOFF_WORK)/reference_func.rpt: $(SDC_FILE)
$(HANDOFF_WORK)/reference_shift.rpt: $(SHIFT_SDC_FILE)
$(HANDOFF_WORK)/reference_%.rpt: $(READBACK_INPUTS)
	mkdir -p $(@D)
	SIGNOFF_MODE=$* READBACK_PROJECT=1 $(call readback,$*,$(MODE_SDC_$*),$@.tmp,$(HANDOFF_WORK)/reference_$*.log)
	mv $@.tmp $@

.PHONY: check-handoff-sdc handoff-sdc-readback
check-handoff-sdc:
	status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-sdc-readback HANDOFF_REVISION=$$revision || status=1; done; \
	exit $$status

handoff-sdc-readback: $(HANDOFF_VIEWS) $(READBACK_INPUTS) scripts/compare_slack.py \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/reference_$(mode).rpt)
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SPEF_CORNERS); do \
	  $(call readback,$$mode,$(READBACK_SDC_DIR)/$${mode}_$$corner.sdc,$(READBACK_DIR)/$${mode}_$$corner.rpt,$(READBACK_DIR)/$${mode}_$$corner.log,$$corner); \
	done; done
	python3 scripts/compare_slack.py --revision $(HANDOFF_REVISION) --tolerance $(READBACK_TOLERANCE) \
	  --flow $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_WORK)/flow_$(mode)_$(corner).rpt)) \
	  --reference $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/reference_$(mode).rpt) \
	  --handoff $(addprefix $(READBACK_DIR)/,$(HANDOFF_SDC_FILES:.sdc=.rpt)) | tee $(READBACK_DIR)/compare.rpt
