# METAL FIX 1, LAYOUT HALF
# The same script on each revision's routed base maps the fix's logic onto free spare
# cells and routes only the nets that it touched. Included after eco/metal_fix1/source.mk.
METAL_FIX1_SCRIPTS := flow/common.tcl flow/settings.tcl flow/flow_checks.tcl flow/port_cells.tcl eco/metal_fix1.tcl \
  $(sort $(wildcard eco/metal_fix1/*.tcl eco/metal_fix1/*.py)) tools/tools.mk $(wildcard tools/eco_map.*)
METAL_FIX1_NETLIST := $(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v

# Checksums of the base final DEFs that the fix starts from, written by make
# record-base after the base sign-off and committed
METAL_FIX1_BASE_SUMS := eco/metal_fix1/base.sha256

# $(1) revision, $(2) its base final database, $(3) its constraints
define metal_fix1_revision
$(METAL_FIX1_DIR)/$(1)/inputs.sha: FORCE | $(2) $(METAL_FIX1_NETLIST)
	$$(call stamp,$(2) $(basename $(2)).def $(METAL_FIX1_NETLIST) $(sort $(3) $(SDC_FILE)) $(METAL_FIX1_SCRIPTS),$(FAST_LIB_FILES))

$(METAL_FIX1_DIR)/$(1)/8_final.odb: $(METAL_FIX1_DIR)/$(1)/inputs.sha
	$$(call run_layout,eco/metal_fix1.tcl,$(METAL_FIX1_DIR)/$(1)/metal_fix1.log,$(TWO_CORNERS) ECO_MAP_COMMAND="$(ECO_MAP_COMMAND)" \
	  SDC_FILE=$(3) BASE_ODB=$(2) BASE_DEF=$(basename $(2)).def PATCH_NETLIST=$(METAL_FIX1_NETLIST) STAGE_DIR=$(METAL_FIX1_DIR)/$(1))
	@grep -E "^timing |^spares:|^gates:|^rewired:|^nets rerouted|^router violations" $(METAL_FIX1_DIR)/$(1)/metal_fix1.log

$(METAL_FIX1_DIR)/$(1)/8_final.gds: $(METAL_FIX1_DIR)/$(1)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --def $(METAL_FIX1_DIR)/$(1)/8_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --out $$@ > $(METAL_FIX1_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(METAL_FIX1_DIR)/$(1)/gds.log; exit 1; }
	@tail -3 $(METAL_FIX1_DIR)/$(1)/gds.log

# The layout picture with the spare clusters framed and the spares in use marked
$(METAL_FIX1_DIR)/$(1)/8_final.png: $(METAL_FIX1_DIR)/$(1)/8_final.odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $(METAL_FIX1_DIR)/$(1)/8_final.def --cell-lefs $(CELL_LEFS) \
	  --macro-lefs $(MACRO_LEFS) --spares --out $$@ > $(METAL_FIX1_DIR)/$(1)/picture.log 2>&1 \
	  || { tail -5 $(METAL_FIX1_DIR)/$(1)/picture.log; exit 1; }
	@tail -1 $(METAL_FIX1_DIR)/$(1)/picture.log

.PHONY: metal-fix1-$(1) insertion-fix-$(1) port-nets-fix-$(1) scan-chains-fix-$(1) scan-flush-fix-$(1) reset-x-fix-$(1)
metal-fix1-$(1): $(METAL_FIX1_DIR)/$(1)/8_final.gds $(METAL_FIX1_DIR)/$(1)/8_final.png

# The base's insertion check on the fixed database, whose sinks and tree are the base's
insertion-fix-$(1): $(METAL_FIX1_DIR)/$(1)/8_final.odb flow/insertion.tcl
	$$(call run_layout,flow/insertion.tcl,$(METAL_FIX1_DIR)/$(1)/insertion.log,SDC_FILE=$(3) INSERTION_EXTRACTED=1 \
	  INSERTION_ODB=$(METAL_FIX1_DIR)/$(1)/8_final.odb STAGE_DIR=$(METAL_FIX1_DIR)/$(1))
	grep "^insertion" $(METAL_FIX1_DIR)/$(1)/insertion.log

# Every port net a short stub, the rewired response ports included, since a timing
# model keeps only a port net's capacitance
port-nets-fix-$(1): $(METAL_FIX1_DIR)/$(1)/8_final.odb flow/port_nets.tcl
	$$(call run_layout,flow/port_nets.tcl,$(METAL_FIX1_DIR)/$(1)/port_nets.log,SDC_FILE=$(3) \
	  PORT_NETS_ODB=$(METAL_FIX1_DIR)/$(1)/8_final.odb STAGE_DIR=$(METAL_FIX1_DIR)/$(1))
	grep "^port nets" $(METAL_FIX1_DIR)/$(1)/port_nets.log

scan-chains-fix-$(1) scan-flush-fix-$(1): %-fix-$(1): $(METAL_FIX1_DIR)/$(1)/8_final.odb
	$(MAKE) --no-print-directory $$* GATE_NETLIST=$(METAL_FIX1_DIR)/$(1)/8_final.v GATE_DIR=build/gate_fix_$(1)

# Four-state reset of the patched RTL and of the fixed netlist
reset-x-fix-$(1): $(METAL_FIX1_DIR)/$(1)/8_final.odb $(METAL_FIX1_DIR)/source.ok
	$(MAKE) --no-print-directory reset-x-fix-runs GATE_NETLIST=$(METAL_FIX1_DIR)/$(1)/8_final.v GATE_DIR=build/gate_fix_$(1)
endef

# The reset runs of tb/gate, with the patched copy's reset bench, which reads the
# fixed ID. The file lists are written here, in place of tb/gate's own.
METAL_FIX1_RESET_X_BENCH := $(METAL_FIX1_SRC)/tb/gate/beira_voq_reset_x_tb.sv
METAL_FIX1_RESET_X_TARGETS := $(foreach kind,rtl gate,$(foreach run,$(RESET_X_RUNS), \
  reset-x-fix-$(kind)-$(run)-0 reset-x-fix-$(kind)-$(run)-1))
.PHONY: reset-x-fix-runs reset-x-fix-lists $(METAL_FIX1_RESET_X_TARGETS)

reset-x-fix-lists: $(METAL_FIX1_DIR)/source.ok $(FLAVOR_MODELS)
	@mkdir -p $(RESET_X_DIR)
	test -f $(GATE_NETLIST)
	@printf '%s\n' $(METAL_FIX1_RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) $(METAL_FIX1_RESET_X_BENCH) > $(RESET_X_DIR)/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(GATE_NETLIST) $(METAL_FIX1_RESET_X_BENCH) > $(RESET_X_DIR)/gate.f

$(METAL_FIX1_RESET_X_TARGETS): reset-x-fix-%: reset-x-fix-lists
	$(call reset_x_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

reset-x-fix-runs: $(METAL_FIX1_RESET_X_TARGETS)

$(eval $(call metal_fix1_revision,a,$(FINAL_DIR)/6_final.odb,$(SDC_FILE)))
$(eval $(call metal_fix1_revision,b,$(REVB_FINAL_ODB),$(REVB_SDC)))

# Revision B's fixed layout against revision A's: the same 25 cells apart
.PHONY: revb-changes-fix
revb-changes-fix: $(METAL_FIX1_DIR)/a/8_final.odb $(METAL_FIX1_DIR)/b/8_final.odb eco/revb_targets.py
	$(PYTHON_EXE) eco/revb_targets.py --reference $(METAL_FIX1_DIR)/a/8_final.def --revision $(METAL_FIX1_DIR)/b/8_final.def

# BASE CHECKSUMS
.PHONY: record-base check-base
record-base: $(FINAL_DIR)/6_final.odb $(REVB_FINAL_ODB)
	sha256sum $(FINAL_DIR)/6_final.def $(REVB_DIR)/7_final.def > $(METAL_FIX1_BASE_SUMS)
	@cat $(METAL_FIX1_BASE_SUMS)

check-base: $(FINAL_DIR)/6_final.odb $(REVB_FINAL_ODB)
	sha256sum --check $(METAL_FIX1_BASE_SUMS)

# SIGN-OFF OF THE FIXED REVISIONS
# The sign-off command on each fixed configuration, which proves the fixed netlist
# against the patched RTL and its synthesis, and our own checks beside it: insertion,
# the port nets, the scan chains and shift, and the four-state reset. Revision B's changed cells against revision A are counted on the
# fixed pair after both are built.
METAL_FIX1_CONFIG_a := signoff/beira_voq_metal_fix1.toml
METAL_FIX1_CONFIG_b := signoff/beira_voq_revb_metal_fix1.toml
METAL_FIX1_STEPS = signoff fix_$(1)_insertion fix_$(1)_port_nets fix_$(1)_scan_chains fix_$(1)_scan_flush fix_$(1)_reset_x
METAL_FIX1_OWN = fix_$(1)_insertion=insertion-fix-$(1) fix_$(1)_port_nets=port-nets-fix-$(1) \
  fix_$(1)_scan_chains=scan-chains-fix-$(1) fix_$(1)_scan_flush=scan-flush-fix-$(1) fix_$(1)_reset_x=reset-x-fix-$(1)

.PHONY: signoff-fix-a signoff-fix-b
signoff-fix-a:
	$(MAKE) --no-print-directory metal-fix1-a
	$(call signoff_level,build/signoff_run_fix_a,$(METAL_FIX1_CONFIG_a),$(call METAL_FIX1_OWN,a),,$(call METAL_FIX1_STEPS,a))

signoff-fix-b:
	$(MAKE) --no-print-directory metal-fix1-a metal-fix1-b
	$(call signoff_level,build/signoff_run_fix_b,$(METAL_FIX1_CONFIG_b),$(call METAL_FIX1_OWN,b),fix_revb_changes=revb-changes-fix,$(call METAL_FIX1_STEPS,b) fix_revb_changes)

# HAND-OFF VIEWS OF THE FIXED REVISIONS
# The fixed revisions are what a top receives, so make views and views-timing cover
# them beside the bases, each timed against its own sign-off run.
$(eval $(call revision_views,fix_a,$(METAL_FIX1_DIR)/a/8_final.odb,$(SDC_FILE),build/signoff/beira_voq_metal_fix1/timing))
$(eval $(call revision_views,fix_b,$(METAL_FIX1_DIR)/b/8_final.odb,$(REVB_SDC),build/signoff/beira_voq_revb_metal_fix1/timing))
views: views-fix_a views-fix_b
views-timing: views-timing-fix_a views-timing-fix_b
