DESIGN_TOP := beira_voq
NUM_VOQ    ?= 48
THREADS    := 8
LAYOUT_CPUS := 0-7

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD       := build/flow
SYNTH_DIR   := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR   := $(BUILD)/place
CTS_DIR     := $(BUILD)/cts
ROUTE_DIR   := $(BUILD)/route
ECO_DIR     := $(BUILD)/eco
FINAL_DIR   := $(BUILD)/final

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco final gds check-floorplan picture congestion equivalence ci-flow clean-flow ci FORCE

all: gds final views

include tools/tools.mk
include tools/sim.mk
-include model/model.mk
include formal/formal.mk
include eco/revb.mk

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
# Fast corner, for the steps from the clock tree on
FAST_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
TWO_CORNERS := FAST_LIB_FILES="$(FAST_LIB_FILES)"
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Small and fractional drive strengths crowd the pins, DFFHQx4 has no scan twin,
# and scan flops, latches and hold cells are placed by the layout steps.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* HB*

export DESIGN_TOP THREADS LAYOUT_CPUS SDC_FILE RTL_FILES LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS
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
PLACE_SCRIPTS := $(FLOORPLAN_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/channels.tcl flow/port_cells.tcl flow/spares.tcl

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/2_floorplan.odb
	$(call stamp,$(FLOORPLAN_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) tools/tools.mk,$(DONT_USE_CELLS))

$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/inputs.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log,FLOORPLAN_ODB=$(FLOORPLAN_DIR)/2_floorplan.odb STAGE_DIR=$(PLACE_DIR))

place: $(PLACE_DIR)/3_place.odb

# CLOCK TREE
# The tree, the constraints read again for it, and timing repair at both corners.
# The insertion check then reads the saved tree at the slow corner alone.
CTS_SCRIPTS := flow/common.tcl flow/settings.tcl flow/cts.tcl flow/channels.tcl flow/flow_checks.tcl flow/port_cells.tcl \
  flow/scan_stitch.tcl flow/scan_order.tcl

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DIR)/3_place.odb
	$(call stamp,$(PLACE_DIR)/3_place.odb $(SDC_FILE) $(CTS_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES) $(DONT_USE_CELLS))

$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/inputs.sha
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log,$(TWO_CORNERS) PLACE_ODB=$(PLACE_DIR)/3_place.odb STAGE_DIR=$(CTS_DIR))
	@grep -E "^timing |^cells:|^spare cells:|^macro clock" $(CTS_DIR)/cts.log

$(CTS_DIR)/insertion.ok: $(CTS_DIR)/4_cts.odb flow/insertion.tcl flow/common.tcl flow/settings.tcl
	$(call run_layout,flow/insertion.tcl,$(CTS_DIR)/insertion.log,INSERTION_ODB=$(CTS_DIR)/4_cts.odb STAGE_DIR=$(CTS_DIR))
	grep "^insertion" $(CTS_DIR)/insertion.log | tee $@

cts: $(CTS_DIR)/insertion.ok

# ROUTING
# Global routing, with a repair on its wires, stops on overflow or on setup slack
# under the floor in the settings, and detailed routing starts only after it.
GRT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/global_route.tcl flow/channels.tcl flow/flow_checks.tcl flow/port_cells.tcl
ROUTE_SCRIPTS := flow/common.tcl flow/settings.tcl flow/detailed_route.tcl flow/flow_checks.tcl

$(ROUTE_DIR)/grt_inputs.sha: FORCE | $(CTS_DIR)/insertion.ok
	$(call stamp,$(CTS_DIR)/4_cts.odb $(SDC_FILE) $(GRT_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES) $(DONT_USE_CELLS))

$(ROUTE_DIR)/5_1_grt.odb: $(ROUTE_DIR)/grt_inputs.sha
	$(call run_layout,flow/global_route.tcl,$(ROUTE_DIR)/global_route.log,$(TWO_CORNERS) CTS_ODB=$(CTS_DIR)/4_cts.odb STAGE_DIR=$(ROUTE_DIR))
	@grep -E "^timing |^cells:|^spare cells:" $(ROUTE_DIR)/global_route.log

$(ROUTE_DIR)/route_inputs.sha: FORCE | $(ROUTE_DIR)/5_1_grt.odb
	$(call stamp,$(ROUTE_DIR)/5_1_grt.odb $(ROUTE_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES))

$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/route_inputs.sha
	$(call run_layout,flow/detailed_route.tcl,$(ROUTE_DIR)/detailed_route.log,$(TWO_CORNERS) GRT_ODB=$(ROUTE_DIR)/5_1_grt.odb STAGE_DIR=$(ROUTE_DIR))
	@echo "router violations left: $$(grep -c '^violation type' $(ROUTE_DIR)/route_drc.rpt || true)"

route: $(ROUTE_DIR)/5_2_route.odb

# ECO
# Slew, load, setup and hold repaired on the extracted wires of the routed design,
# and the changed nets routed again.
ECO_SCRIPTS := flow/common.tcl flow/settings.tcl flow/eco.tcl flow/flow_checks.tcl

$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_DIR)/5_2_route.odb
	$(call stamp,$(ROUTE_DIR)/5_2_route.odb $(SDC_FILE) $(ECO_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES) $(DONT_USE_CELLS))

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/inputs.sha
	$(call run_layout,flow/eco.tcl,$(ECO_DIR)/eco.log,$(TWO_CORNERS) ROUTE_ODB=$(ROUTE_DIR)/5_2_route.odb STAGE_DIR=$(ECO_DIR))
	@grep -E "^timing |^cells:|^spare cells:" $(ECO_DIR)/eco.log
	@echo "router violations left: $$(grep -c '^violation type' $(ECO_DIR)/eco_drc.rpt || true)"

eco: $(ECO_DIR)/5_3_eco.odb

# FINAL
FINAL_SCRIPTS := flow/common.tcl flow/settings.tcl flow/final.tcl flow/flow_checks.tcl

$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_DIR)/5_3_eco.odb
	$(call stamp,$(ECO_DIR)/5_3_eco.odb $(SDC_FILE) $(FINAL_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES))

$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/inputs.sha
	$(call run_layout,flow/final.tcl,$(FINAL_DIR)/final.log,$(TWO_CORNERS) ROUTE_ODB=$(ECO_DIR)/5_3_eco.odb STAGE_DIR=$(FINAL_DIR))
	@grep -E "^timing |^cells:|^spare cells:" $(FINAL_DIR)/final.log

# Static drop at the slow corner, with the macros' powers of the limits
$(FINAL_DIR)/ir.ok: $(FINAL_DIR)/6_final.odb flow/ir.tcl flow/common.tcl flow/settings.tcl
	$(call run_layout,flow/ir.tcl,$(FINAL_DIR)/ir.log,IR_ODB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(FINAL_DIR))
	grep "^ir " $(FINAL_DIR)/ir.log | tee $@

# Pictures of the layout and of the global router's congestion, small enough for a page
$(FINAL_DIR)/6_final.png: $(FINAL_DIR)/6_final.odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $(FINAL_DIR)/6_final.def --cell-lefs $(CELL_LEFS) \
	  --macro-lefs $(MACRO_LEFS) --out $@ > $(FINAL_DIR)/picture.log 2>&1 || { tail -5 $(FINAL_DIR)/picture.log; exit 1; }
	@tail -1 $(FINAL_DIR)/picture.log

$(ROUTE_DIR)/congestion.png: $(ROUTE_DIR)/5_1_grt.odb flow/congestion_map.py scripts/def_components.py
	$(PYTHON_EXE) flow/congestion_map.py --def $(ROUTE_DIR)/5_1_grt.def --report $(ROUTE_DIR)/congestion.rpt \
	  --macro-lefs $(MACRO_LEFS) --width 800 --out $@

final: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/ir.ok $(FINAL_DIR)/6_final.png $(ROUTE_DIR)/congestion.png

# GDS
# The final DEF streamed with the cells' layouts by KLayout. The macros have no
# layout in the kit and keep their LEF views.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --def $(FINAL_DIR)/6_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(FINAL_DIR)/gds.log

gds: $(FINAL_DIR)/6_final.gds

# HAND-OFF VIEWS
# Each revision gets a folder of its own: the routed database with its DEF, the GDS,
# the final netlist, the abstract, the pin order, an SDC for each mode, and a timing
# model and SPEF for each corner. The DEF, GDS and netlist are taken from beside the
# database, under its name. Each corner is written in a session of its own with only
# its libraries loaded, because with both loaded the fast model took the slow minimum
# period.
VIEWS_DIR := build/views
VIEWS_SCRIPTS := flow/common.tcl flow/settings.tcl flow/views.tcl
VIEW_SUFFIXES := .odb .def .gds .v .lef .pins _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef
OPEN_TIMER := sta
VIEW_TOLERANCE := 5.0

REVA_FINAL_ODB := $(FINAL_DIR)/6_final.odb
REVA_SDC := $(SDC_FILE)
REVA_SIGNOFF_TIMING := build/signoff/$(DESIGN_TOP)/timing

# Revision B's database and constraints come from eco/revb.mk, which must be read
# above this section, because the rules below are made while the Makefile is read.
VIEW_REVISIONS := a
ifdef REVB_FINAL_ODB
VIEW_REVISIONS += b
REVB_SIGNOFF_TIMING ?= $(or $(REVB_SIGNOFF_DIR),build/signoff/$(DESIGN_TOP)_revb)/timing
endif

view_session = VIEW_SDC=$(3) VIEW_ODB=$(2) STAGE_DIR=$(VIEWS_DIR)/$(1)

# $(1) revision, $(2) corner, $(3) session, $(4) sign-off timing
view_timer = env VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_CORNER=$(2) VIEW_SESSION=$(3) SIGNOFF_TIMING=$(4) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
  $(if $(filter ff,$(2)),LIB_FILES="$(FAST_LIB_FILES)") $(OPEN_TIMER) -no_splash -exit flow/views_timing.tcl \
  > $(VIEWS_DIR)/$(1)/run/$(3)_$(2).log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1)/run/$(3)_$(2).log; exit 1; }

# $(1) revision, $(2) its final database, $(3) its constraints, $(4) its sign-off timing
define revision_views
$(VIEWS_DIR)/$(1)/inputs.sha: FORCE | $(2) $(basename $(2)).gds
	$$(call stamp,$(addprefix $(basename $(2)),.odb .def .v .gds) $(sort $(3) $(SDC_FILE)) $(VIEWS_SCRIPTS) tools/tools.mk,$(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) $(TECH_LEF))

$(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_ss.lib: $(VIEWS_DIR)/$(1)/inputs.sha
	@mkdir -p $(VIEWS_DIR)/$(1)/run
	$$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/$(1)/run/views_ss.log,$(call view_session,$(1),$(2),$(3)) VIEW_CORNER=ss BEIRA_MODE=func)
	@grep "^view " $(VIEWS_DIR)/$(1)/run/views_ss.log

$(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_ff.lib: $(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_ss.lib
	$$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/$(1)/run/views_ff.log,$(call view_session,$(1),$(2),$(3)) VIEW_CORNER=ff BEIRA_MODE=func \
	  LIB_FILES="$(FAST_LIB_FILES)" VIEW_SLOW_LIB=$(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_ss.lib)
	@grep "^view " $(VIEWS_DIR)/$(1)/run/views_ff.log

$(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_shift.sdc: $(VIEWS_DIR)/$(1)/$(DESIGN_TOP)_ss.lib
	$$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/$(1)/run/views_shift.log,$(call view_session,$(1),$(2),$(3)) VIEW_CORNER=ss BEIRA_MODE=shift)
	@grep "^view " $(VIEWS_DIR)/$(1)/run/views_shift.log

$(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_TOP).,odb def gds v): $(VIEWS_DIR)/$(1)/$(DESIGN_TOP).%: $(VIEWS_DIR)/$(1)/inputs.sha
	cp $(basename $(2)).$$* $$@

.PHONY: views-$(1)
views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_TOP),.odb .def .gds .v _ff.lib _shift.sdc)
	@for file in $(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_TOP),$(VIEW_SUFFIXES)); do \
	   test -s $$$$file || { echo "missing or empty: $$$$file"; exit 1; }; done
	@ls -l $(VIEWS_DIR)/$(1)

# The flat block and the models as a cell of a top, each in the open timer at each
# corner, beside the sign-off's port slacks. The models must agree with the flat block.
.PHONY: views-timing-$(1)
views-timing-$(1): views-$(1) flow/views_timing.tcl
	$(call view_timer,$(1),ss,flat,$(4))
	$(call view_timer,$(1),ff,flat,$(4))
	$(call view_timer,$(1),ss,abstract,$(4))
	$(call view_timer,$(1),ff,abstract,$(4))
	@grep -h "^flat\|^compare\|^corner" $(VIEWS_DIR)/$(1)/run/flat_ss.log $(VIEWS_DIR)/$(1)/run/flat_ff.log \
	  $(VIEWS_DIR)/$(1)/run/abstract_ss.log $(VIEWS_DIR)/$(1)/run/abstract_ff.log
endef

$(eval $(call revision_views,a,$(REVA_FINAL_ODB),$(REVA_SDC),$(REVA_SIGNOFF_TIMING)))
ifdef REVB_FINAL_ODB
$(eval $(call revision_views,b,$(REVB_FINAL_ODB),$(REVB_SDC),$(REVB_SIGNOFF_TIMING)))
endif

.PHONY: views views-timing
views: $(addprefix views-,$(VIEW_REVISIONS))
	@if [ -n "$(REVB_FINAL_ODB)" ] && [ "$(VIEW_REVISIONS)" = a ]; then \
	   echo "REVB_FINAL_ODB is set below the hand-off views, so revision B has none"; exit 1; fi

views-timing: $(addprefix views-timing-,$(VIEW_REVISIONS))

# MACRO CLOCK LEADS
# The macro clock leads that a revision's routed database reaches, read from its
# hand-off view at each corner (netlist, SPEF and functional constraints), one
# corner to a session. They are figures for the documents, not a check.
MACRO_LEADS := $(addprefix macro-leads-,$(VIEW_REVISIONS))
macro_lead_timer = env VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_CORNER=$(2) \
  $(if $(filter ff,$(2)),LIB_FILES="$(FAST_LIB_FILES)") $(OPEN_TIMER) -no_splash -exit scripts/macro_leads.tcl \
  > $(VIEWS_DIR)/$(1)/run/leads_$(2).log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1)/run/leads_$(2).log; exit 1; }

.PHONY: $(MACRO_LEADS)
$(MACRO_LEADS): macro-leads-%: views-% scripts/macro_leads.tcl
	$(call macro_lead_timer,$*,ss)
	$(call macro_lead_timer,$*,ff)
	@grep -h -E "^(corner|ss|ff) " $(VIEWS_DIR)/$*/run/leads_ss.log $(VIEWS_DIR)/$*/run/leads_ff.log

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

# FLOW STEPS OF CI
# Synthesis through global and detailed placement. Each stage stops on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or an unconnected supply.
# The floorplan check and the equivalence of the placed netlist follow, and the placed
# DEF is left for the early sign-off.
ci-flow: check-floorplan equivalence
	@grep -E "^timing |^worst slack|^tns|^cells:|^spare cells:|^spares:" $(PLACE_DIR)/place.log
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

# The final netlist against the RTL, for make signoff
equivalence-final: $(FINAL_DIR)/6_final.odb
	$(call run_equivalence,$(FINAL_DIR)/6_final.v)

clean-flow:
	rm -rf $(BUILD)

# TARGETS ON THE FINAL DATABASE
# Insertion on the extracted tree at SS, and the outline and threshold-flavor targets
# of the final layout, which the sign-off command does not measure.
# The die in um, fixed at RTL freeze
FROZEN_DIE ?= 311.310 259.740

$(FINAL_DIR)/insertion.ok: $(FINAL_DIR)/6_final.odb flow/insertion.tcl flow/common.tcl flow/settings.tcl
	$(call run_layout,flow/insertion.tcl,$(FINAL_DIR)/insertion.log,INSERTION_EXTRACTED=1 INSERTION_ODB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(FINAL_DIR))
	grep "^insertion" $(FINAL_DIR)/insertion.log | tee $@

insertion: $(FINAL_DIR)/insertion.ok
	@cat $<

targets: $(FINAL_DIR)/6_final.odb flow/targets.tcl flow/check_common.tcl
	env $(LAYOUT_VIEWS) DEF_FILE=$(FINAL_DIR)/6_final.def FROZEN_DIE="$(FROZEN_DIE)" \
	  $(OPENROAD) -no_splash -exit flow/targets.tcl > $(FINAL_DIR)/targets.log 2>&1 \
	  || { grep -E "^(ok|FAIL|note)|targets|Error" $(FINAL_DIR)/targets.log; exit 1; }
	@grep -E "^(ok|FAIL|note)|targets" $(FINAL_DIR)/targets.log

# FLOW AGAINST SIGN-OFF
# Setup at SS and hold at FF of every endpoint, on the flow's own extraction of the
# final database and in the sign-off command's tables, in both modes. The sign-off
# tables must be of the same final DEF, so this follows a make signoff.
SPREAD_DIR := $(BUILD)/spread
SIGNOFF_TIMING ?= build/signoff/$(DESIGN_TOP)/timing
SPREAD_SESSION := $(TWO_CORNERS) SPREAD_ODB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(SPREAD_DIR)

.PHONY: spread
spread: $(FINAL_DIR)/6_final.odb flow/spread.tcl flow/common.tcl flow/settings.tcl scripts/timing_spread.py
	@mkdir -p $(SPREAD_DIR)
	$(call run_layout,flow/spread.tcl,$(SPREAD_DIR)/spread_func.log,$(SPREAD_SESSION) BEIRA_MODE=func)
	$(call run_layout,flow/spread.tcl,$(SPREAD_DIR)/spread_shift.log,$(SPREAD_SESSION) BEIRA_MODE=shift)
	$(PYTHON_EXE) scripts/timing_spread.py --flow-dir $(SPREAD_DIR) --signoff-dir $(SIGNOFF_TIMING) \
	  --modes func shift --out $(SPREAD_DIR) > $(SPREAD_DIR)/spread.rpt
	@cat $(SPREAD_DIR)/spread.rpt

# CELL BREAKDOWN
# The final database's standard cells by the stage that added them and by their role,
# hold cells by the endpoint that their chain ends at, and for every chain its end's FF
# hold slack on the flow's extraction with the part that its own cells add, in both
# modes.
BREAKDOWN_DIR := $(BUILD)/breakdown
BREAKDOWN_SESSION := $(TWO_CORNERS) SAMPLE_ODB=$(FINAL_DIR)/6_final.odb CHAINS_FILE=$(BREAKDOWN_DIR)/chains.tcl STAGE_DIR=$(BREAKDOWN_DIR)

.PHONY: breakdown
breakdown: $(FINAL_DIR)/6_final.odb flow/hold_sample.tcl flow/extracted_timing.tcl scripts/cell_breakdown.py scripts/hold_summary.py scripts/def_components.py scripts/quantiles.py
	@mkdir -p $(BREAKDOWN_DIR)
	$(PYTHON_EXE) scripts/cell_breakdown.py --defs $(PLACE_DIR)/3_place.def $(CTS_DIR)/4_cts.def \
	  $(ROUTE_DIR)/5_1_grt.def $(ECO_DIR)/5_3_eco.def $(FINAL_DIR)/6_final.def --netlist $(FINAL_DIR)/6_final.v \
	  --json $(BREAKDOWN_DIR)/cells.json --chains $(BREAKDOWN_DIR)/chains.tcl > $(BREAKDOWN_DIR)/cells.rpt
	$(call run_layout,flow/hold_sample.tcl,$(BREAKDOWN_DIR)/hold_func.log,$(BREAKDOWN_SESSION) BEIRA_MODE=func SAMPLE_OUT=$(BREAKDOWN_DIR)/hold_func.tsv)
	$(call run_layout,flow/hold_sample.tcl,$(BREAKDOWN_DIR)/hold_shift.log,$(BREAKDOWN_SESSION) BEIRA_MODE=shift SAMPLE_OUT=$(BREAKDOWN_DIR)/hold_shift.tsv)
	$(PYTHON_EXE) scripts/hold_summary.py --func $(BREAKDOWN_DIR)/hold_func.tsv --shift $(BREAKDOWN_DIR)/hold_shift.tsv \
	  >> $(BREAKDOWN_DIR)/cells.rpt
	@cat $(BREAKDOWN_DIR)/cells.rpt

# ESTIMATES AGAINST EXTRACTION
# Every endpoint's slack on the placement estimate, on global routes and on the flow's
# extraction of the same final database, which the tree and global-route margins
# must cover.
ESTIMATE_DIR := $(BUILD)/estimate

.PHONY: estimate-spread
estimate-spread: $(FINAL_DIR)/6_final.odb flow/estimate_spread.tcl scripts/estimate_spread.py
	@mkdir -p $(ESTIMATE_DIR)
	$(call run_layout,flow/estimate_spread.tcl,$(ESTIMATE_DIR)/estimate.log,$(TWO_CORNERS) SPREAD_ODB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(ESTIMATE_DIR))
	$(PYTHON_EXE) scripts/estimate_spread.py --dir $(ESTIMATE_DIR) > $(ESTIMATE_DIR)/estimate.rpt
	@cat $(ESTIMATE_DIR)/estimate.rpt

# SIGN-OFF
# Every stage to GDS, then the sign-off command over every check in both modes, and
# beside it the project's own checks. make signoff does so for revision A and then for
# revision B, which is built from revision A's final database. Each step is a pass, a
# miss that signoff/pending lists under the step's name, or a fail. The command reads
# the list itself, and records its figures in runs/signoff.csv, which is committed
# after the run.
SIGNOFF_RUN_DIR := build/signoff_run
# make signoff records its figures in runs/signoff.csv. make release is make signoff
# with the command's release bars instead: its faults that need a layout run too, an
# open item fails, and the figures must agree with the committed record, so it follows
# a make signoff whose record has been committed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_STEPS := signoff floorplan insertion targets scan_chains scan_flush reset_x bad_tags \
  equivalence_final commit_room
SIGNOFF_OWN_TARGETS := floorplan=check-floorplan insertion=insertion targets=targets \
  scan_chains=scan-chains scan_flush=scan-flush reset_x=reset-x bad_tags=bad-tags-gate \
  equivalence_final=equivalence-final commit_room=prove-commit-room

# $(1) run folder, $(2) configuration, $(3) own steps as name=target, run beside the
# command, $(4) own steps run after it, $(5) every step in the order of the summary
define signoff_level
	@rm -rf $(1) && mkdir -p $(1)
	@( signoff run $(2) $(SIGNOFF_FLAGS) -j 6 > $(1)/signoff.log 2>&1; echo $$? > $(1)/signoff.rc ) &
	@for pair in $(3); do \
	   step=$${pair%%=*}; target=$${pair#*=}; \
	   $(MAKE) --no-print-directory $$target > $(1)/$$step.log 2>&1; echo $$? > $(1)/$$step.rc; \
	 done
	@while [ ! -e $(1)/signoff.rc ]; do sleep 10; done
	@for pair in $(4); do \
	   step=$${pair%%=*}; target=$${pair#*=}; \
	   $(MAKE) --no-print-directory $$target > $(1)/$$step.log 2>&1; echo $$? > $(1)/$$step.rc; \
	 done
	@passed=0; listed=0; failed=0; \
	 for step in $(5); do \
	   echo "== $$step"; tail -n 30 $(1)/$$step.log; \
	   if [ "$$(cat $(1)/$$step.rc)" = 0 ]; then \
	     if [ $$step = signoff ] && ! tail -n 1 $(1)/$$step.log | grep -q "SIGNOFF PASS"; then \
	       listed=$$((listed+1)); echo "MISS $$step: $$(tail -n 1 $(1)/$$step.log)"; \
	     else passed=$$((passed+1)); echo "PASS $$step"; fi; \
	   elif grep -q "^$$step " signoff/pending 2>/dev/null; then listed=$$((listed+1)); \
	     echo "MISS $$step, listed in signoff/pending: $$(grep "^$$step " signoff/pending)"; \
	   else failed=$$((failed+1)); echo "FAIL $$step"; fi; \
	 done; \
	 echo "sign-off of $(2): $$passed passed, $$listed listed misses, $$failed failed"; \
	 [ $$failed = 0 ]
endef

.PHONY: signoff signoff-a signoff-b release insertion targets equivalence-final
signoff:
	@status=0; \
	 $(MAKE) --no-print-directory signoff-a || status=1; \
	 $(MAKE) --no-print-directory signoff-b || status=1; \
	 exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-a:
	$(MAKE) --no-print-directory gds final check-floorplan
	$(call signoff_level,$(SIGNOFF_RUN_DIR),$(SIGNOFF_CONFIG),$(SIGNOFF_OWN_TARGETS),,$(SIGNOFF_STEPS))

# CONTINUOUS INTEGRATION
# Each step is a pass or a fail: the sign-off groups that need only the sources (with
# coverage and mutants), the flow through placement with the floorplan and scan check,
# the equivalence proof of the placed netlist, and the early sign-off on the placed
# DEF. The first runs beside the others to keep CI near 20 minutes. A failing step of
# our own that signoff/pending lists under its name (a key without a colon) is printed
# as a listed miss and does not fail CI; the sign-off steps read that list themselves.
SIGNOFF_CONFIG := signoff/beira_voq.toml
CI_DIR := build/ci
CI_STEPS := signoff_sources flow equivalence signoff_early

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@( signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6 \
	     > $(CI_DIR)/signoff_sources.log 2>&1; echo $$? > $(CI_DIR)/signoff_sources.rc ) &
	@$(MAKE) --no-print-directory check-floorplan > $(CI_DIR)/flow.log 2>&1; echo $$? > $(CI_DIR)/flow.rc
	@if [ "$$(cat $(CI_DIR)/flow.rc)" = 0 ]; then \
	   $(MAKE) --no-print-directory equivalence > $(CI_DIR)/equivalence.log 2>&1; echo $$? > $(CI_DIR)/equivalence.rc; \
	   signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def --out build/signoff/early -j 4 \
	     > $(CI_DIR)/signoff_early.log 2>&1; echo $$? > $(CI_DIR)/signoff_early.rc; \
	 else for step in equivalence signoff_early; do \
	   echo "not run: the flow failed" > $(CI_DIR)/$$step.log; echo 1 > $(CI_DIR)/$$step.rc; done; fi
	@while [ ! -e $(CI_DIR)/signoff_sources.rc ]; do sleep 5; done
	@passed=0; failed=0; \
	 for step in $(CI_STEPS); do \
	   echo "== $$step"; tail -n 25 $(CI_DIR)/$$step.log; \
	   if [ "$$(cat $(CI_DIR)/$$step.rc)" = 0 ]; then passed=$$((passed+1)); echo "PASS $$step"; \
	   elif grep -q "^$$step " signoff/pending 2>/dev/null; then passed=$$((passed+1)); \
	     echo "MISS $$step, listed in signoff/pending: $$(grep "^$$step " signoff/pending)"; \
	   else failed=$$((failed+1)); echo "FAIL $$step"; fi; \
	 done; \
	 echo "$$passed passed, $$failed failed"; \
	 [ $$failed = 0 ]

# GATE-LEVEL CHECKS
include tb/gate/gate.mk
