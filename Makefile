include flow/config.mk
include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v

export DESIGN LANES THREADS BUILD PLATFORM_DIR SDC_FILE RTL_FILES SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS \
       DONT_USE_CELLS SYNTH_EFFORT SYNTH_NETLIST LANE_PATTERN
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE SCAN_CELL MACRO_HALO SNAPSHOT_TIERS FIFO_STRIP \
       SNAPSHOT_CHANNEL LANE_CHANNEL PIN_WINDOW TAP_CELL TAP_DISTANCE PIN_LAYER_HOR PIN_LAYER_VER \
       PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PDN_M5_WIDTH PDN_M5_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH \
       PDN_CUT_PITCH_M6_M7 PDN_CUT_PITCH_M8_M9
export PLACE_DENSITY PLACE_SEED ROOT_INSTANCE ROOT_PADDING_DENSITY ROOT_FENCE_DENSITY ROOT_REMAINDER SETUP_MARGIN

COMMON_SETTINGS    = DESIGN LANES THREADS TOOL_VERSION
SYNTH_SETTINGS     = $(COMMON_SETTINGS) SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS SYNTH_EFFORT
LAYOUT_SETTINGS    = $(COMMON_SETTINGS) SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS PLATFORM_DIR
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) LANE_PATTERN CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE SCAN_CELL \
                     MACRO_HALO SNAPSHOT_TIERS FIFO_STRIP SNAPSHOT_CHANNEL LANE_CHANNEL PIN_WINDOW TAP_CELL \
                     TAP_DISTANCE PIN_LAYER_HOR PIN_LAYER_VER PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH
SCAN_SETTINGS      = $(LAYOUT_SETTINGS)
PDN_SETTINGS       = $(LAYOUT_SETTINGS) MACRO_HALO PDN_M5_WIDTH PDN_M5_PITCH PDN_M8_WIDTH PDN_M8_PITCH \
                     PDN_M9_WIDTH PDN_M9_PITCH PDN_CUT_PITCH_M6_M7 PDN_CUT_PITCH_M8_M9
PLACE_SETTINGS     = $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED \
                     ROOT_INSTANCE ROOT_PADDING_DENSITY ROOT_FENCE_DENSITY SETUP_MARGIN
REPORT_SETTINGS    = $(LAYOUT_SETTINGS) ROOT_INSTANCE ROOT_REMAINDER

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl
SCAN_INPUTS      = $(BUILD)/floorplan/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/scan_swap.tcl
PDN_INPUTS       = $(BUILD)/scan/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS     = $(BUILD)/pdn/$(DESIGN).odb $(SDC_FILE) flow/setup.tcl flow/place.tcl
REPORT_INPUTS    = $(SDC_FILE) flow/setup.tcl flow/report.tcl

.PHONY: all synth floorplan scan pdn place reports checks clean FORCE
all: reports checks

synth:     $(SYNTH_NETLIST) $(BUILD)/synth/size.rpt
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan:      $(BUILD)/scan/$(DESIGN).odb
pdn:       $(BUILD)/pdn/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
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

$(BUILD)/synth/inputs.sha: FORCE
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/size.rpt FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call digest,$(SCAN_INPUTS),$(SCAN_SETTINGS))
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call digest,$(PDN_INPUTS),$(PDN_SETTINGS))
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call digest,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/place/report.sha: $(BUILD)/place/$(DESIGN).odb FORCE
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

# OWN CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --lanes $(LANES) \
                  --aspect $(CORE_ASPECT) --core-margin $(CORE_MARGIN) \
                  --halo $(MACRO_HALO) --channel $(LEAST_CHANNEL) --max-layer $(MAX_ROUTING_LAYER) --lane-pattern '$(LANE_PATTERN)' \
                  --west '$(PINS_WEST)' --east '$(PINS_EAST)' --south '$(PINS_SOUTH)' --north '$(PINS_NORTH)'

$(BUILD)/scan/floorplan_check.rpt: $(BUILD)/scan/$(DESIGN).odb scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) --utilization $(CORE_UTILIZATION) --scan $(BUILD)/scan/$(DESIGN).def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/place/floorplan_check.rpt: $(BUILD)/place/$(DESIGN).odb scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) --root $(ROOT_INSTANCE) --root-density $(ROOT_DENSITY) \
	  $(BUILD)/place/$(DESIGN).def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place

FORCE:
