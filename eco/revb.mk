# REVISION B
# An ECO on revision A's final database. The request and grant pins move to the north
# edge, the changed nets are routed again, and the cells of revision B's tighter port
# paths are repaired. Revision A's stages run first if their inputs changed.
REVB_DIR := build/revb
REVB_FINAL_ODB := $(REVB_DIR)/7_final.odb
REVB_SDC := constraints/beira_voq_revb.sdc
REVB_SCRIPTS := flow/common.tcl flow/settings.tcl flow/flow_checks.tcl eco/revb.tcl eco/revb_pins.tcl
REVB_SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)_revb

.PHONY: revb revb-targets

$(REVB_DIR)/inputs.sha: FORCE | $(FINAL_DIR)/6_final.odb
	$(call stamp,$(FINAL_DIR)/6_final.odb $(REVB_SDC) $(SDC_FILE) $(REVB_SCRIPTS) tools/tools.mk,$(FAST_LIB_FILES) $(DONT_USE_CELLS))

$(REVB_FINAL_ODB): $(REVB_DIR)/inputs.sha
	$(call run_layout,eco/revb.tcl,$(REVB_DIR)/revb.log,$(TWO_CORNERS) SDC_FILE=$(REVB_SDC) \
	  REVA_ODB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(REVB_DIR))
	@grep -E "^timing |^port |^changes |^cells:" $(REVB_DIR)/revb.log
	@echo "router violations left: $$(grep -c '^violation type' $(REVB_DIR)/revb_drc.rpt || true)"

$(REVB_DIR)/7_final.gds: $(REVB_FINAL_ODB) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --def $(REVB_DIR)/7_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --out $@ > $(REVB_DIR)/gds.log 2>&1 \
	  || { tail -20 $(REVB_DIR)/gds.log; exit 1; }
	@tail -3 $(REVB_DIR)/gds.log

revb: $(REVB_DIR)/7_final.gds

# INSERTION OF REVISION B
# Revision A's check on revision B's final database and constraints: the ECO keeps the
# tree's cells, but the rerouted nets and resized cells near it can move its delay.
$(REVB_DIR)/insertion.ok: $(REVB_FINAL_ODB) flow/insertion.tcl flow/common.tcl flow/settings.tcl $(REVB_SDC)
	$(call run_layout,flow/insertion.tcl,$(REVB_DIR)/insertion.log,SDC_FILE=$(REVB_SDC) INSERTION_EXTRACTED=1 \
	  INSERTION_ODB=$(REVB_FINAL_ODB) STAGE_DIR=$(REVB_DIR))
	grep "^insertion" $(REVB_DIR)/insertion.log | tee $@

.PHONY: insertion-revb
insertion-revb: $(REVB_DIR)/insertion.ok
	@cat $<

# TARGETS OF REVISION B
# The port budgets as the sign-off command read them in each mode, and the cells
# changed against revision A. Run after the sign-off command on revision B.
revb-targets: eco/revb_targets.py
	$(PYTHON_EXE) eco/revb_targets.py --signoff $(REVB_SIGNOFF_DIR) \
	  --reference $(FINAL_DIR)/6_final.def --revision $(REVB_DIR)/7_final.def

# The changed cells alone, which need no sign-off run
.PHONY: revb-changes
revb-changes: eco/revb_targets.py
	$(PYTHON_EXE) eco/revb_targets.py --reference $(FINAL_DIR)/6_final.def --revision $(REVB_DIR)/7_final.def

# SIGN-OFF OF REVISION B
# The sign-off command on revision B's configuration, and our own checks beside it: the
# insertion delays, and of its final netlist the proof against the RTL, the scan chains
# and shift, and the four-state reset. Its port budgets and changed cells are checked
# once the command has written the constraints as it read them.
REVB_CONFIG := signoff/beira_voq_revb.toml
REVB_SIGNOFF_RUN_DIR := build/signoff_run_revb
REVB_GATE := GATE_NETLIST=$(REVB_DIR)/7_final.v GATE_DIR=build/gate_revb
REVB_SIGNOFF_STEPS := signoff revb_insertion revb_equivalence revb_scan_chains revb_scan_flush revb_reset_x revb_targets
REVB_OWN_TARGETS := revb_insertion=insertion-revb revb_equivalence=equivalence-revb revb_scan_chains=scan-chains-revb \
  revb_scan_flush=scan-flush-revb revb_reset_x=reset-x-revb
REVB_AFTER_TARGETS := revb_targets=revb-targets

.PHONY: equivalence-revb scan-chains-revb scan-flush-revb reset-x-revb
equivalence-revb: $(REVB_FINAL_ODB)
	$(call run_equivalence,$(REVB_DIR)/7_final.v)

scan-chains-revb scan-flush-revb reset-x-revb: %-revb: $(REVB_FINAL_ODB)
	$(MAKE) --no-print-directory $* $(REVB_GATE)

signoff-b:
	$(MAKE) --no-print-directory revb
	$(call signoff_level,$(REVB_SIGNOFF_RUN_DIR),$(REVB_CONFIG),$(REVB_OWN_TARGETS),$(REVB_AFTER_TARGETS),$(REVB_SIGNOFF_STEPS))
