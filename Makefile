DESIGN_TOP := beira_voq
NUM_VOQ    ?= 64
THREADS    := 8

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD       := build/flow
SYNTH_DIR   := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR   := $(BUILD)/place

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan picture congestion equivalence ci-flow clean-flow FORCE

all: place

include tools/tools.mk
-include model/model.mk

# SOURCES
RTL_PACKAGE := rtl/beira_voq_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SDC_FILE    := constraints/beira_voq.sdc

# LIBRARIES
# Slow corner in all three flavors. The macros come last.
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS    := LVT RVT SLVT
LIB_FILES  := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS     := fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Small and fractional drive strengths crowd the pins, DFFHQx4 has no scan twin,
# and scan flops, latches and hold cells are placed by the layout steps.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* HB*

export DESIGN_TOP THREADS SDC_FILE RTL_FILES LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS
export DESIGN_PARAMETERS := NUM_VOQ $(NUM_VOQ)
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_EFFORT SYNTH_DIR
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp
# holds a hash of the input files and settings, and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_PARAMETERS) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR))
	@grep -E "Chip area|cells" $(SYNTH_DIR)/synth.log | tail -3

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

FORCE:

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/common.tcl flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/flow_checks.tcl

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(call stamp,$(SYNTH_DIR)/$(DESIGN_TOP).v $(SDC_FILE) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(LIB_FILES) $(CELL_LEFS) $(MACRO_LEFS))

$(FLOORPLAN_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log,NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v STAGE_DIR=$(FLOORPLAN_DIR))

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

# PLACEMENT
PLACE_SCRIPTS := $(FLOORPLAN_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/channels.tcl

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/2_floorplan.odb
	$(call stamp,$(FLOORPLAN_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) tools/tools.mk,$(DONT_USE_CELLS))

$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/inputs.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log,FLOORPLAN_ODB=$(FLOORPLAN_DIR)/2_floorplan.odb STAGE_DIR=$(PLACE_DIR))

place: $(PLACE_DIR)/3_place.odb

# FLOORPLAN AND SCAN CHECK
# The script judges the floorplan and placed DEFs, and the flow's settings, against
# the floorplan and scan targets. It runs in the open timer's own session.
OPENROAD := openroad
LAYOUT_VIEWS := TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

check-floorplan: $(PLACE_DIR)/3_place.odb
	env $(LAYOUT_VIEWS) CHECK_STAGE=floorplan DEF_FILE=$(FLOORPLAN_DIR)/2_floorplan.def \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(FLOORPLAN_DIR)/check.log 2>&1 \
	  || { grep -E "^(ok|FAIL|  )|check_floorplan|Error" $(FLOORPLAN_DIR)/check.log; exit 1; }
	@grep -E "^(FAIL|  )|check_floorplan" $(FLOORPLAN_DIR)/check.log
	env $(LAYOUT_VIEWS) CHECK_STAGE=place DEF_FILE=$(PLACE_DIR)/3_place.def \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(PLACE_DIR)/check.log 2>&1 \
	  || { grep -E "^(ok|FAIL|  )|check_floorplan|Error" $(PLACE_DIR)/check.log; exit 1; }
	@grep -E "^(ok|FAIL|  )|check_floorplan" $(PLACE_DIR)/check.log

# PICTURE
picture: $(PLACE_DIR)/3_place.png

$(PLACE_DIR)/3_place.png: $(PLACE_DIR)/3_place.odb flow/render.tcl
	env $(LAYOUT_VIEWS) QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DIR)/3_place.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit flow/render.tcl > $(PLACE_DIR)/render.log 2>&1

# CONTINUOUS INTEGRATION
# Synthesis through global and detailed placement. Each stage stops on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or an unconnected supply.
# The floorplan check and the equivalence of the placed netlist follow, and the placed
# DEF is left for the early sign-off.
ci-flow: check-floorplan equivalence
	@grep -E "^timing |^worst slack|^tns|^cells:" $(PLACE_DIR)/place.log
	@echo "placed DEF for the early sign-off: $(PLACE_DIR)/3_place.def"

# CONGESTION
# Global routing of the placed design, outside CI, to read its congestion
congestion: $(PLACE_DIR)/3_place.odb
	$(call run_layout,flow/congestion.tcl,$(PLACE_DIR)/congestion.log,PLACE_ODB=$(PLACE_DIR)/3_place.odb STAGE_DIR=$(PLACE_DIR))
	@echo "gcells over the adjusted capacity: $$(grep -c '^violation type' $(PLACE_DIR)/congestion.rpt), listed in $(PLACE_DIR)/congestion.rpt"

# EQUIVALENCE
# The last netlist of the placement flow against the RTL
equivalence: $(PLACE_DIR)/3_place.odb
	$(call run_equivalence,$(PLACE_DIR)/3_place.v)

clean-flow:
	rm -rf $(BUILD)
