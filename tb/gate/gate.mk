# GATE-LEVEL CHECKS
.PHONY: gate-checks scan-chains scan-flush reset-x reset-x-rtl reset-x-gate \
  reset-x-rtl-0 reset-x-rtl-1 reset-x-gate-0 reset-x-gate-1 clean-gate

GATE_DIR     ?= build/gate
GATE_NETLIST ?= $(FINAL_DIR)/6_final.v

gate-checks: scan-flush reset-x

# CELL MODELS
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
MACRO_MODELS   := $(foreach macro,$(MACROS),sim/models/$(macro).sv)

# The kit has models of the RVT cells only. The LVT and SLVT cells share their logic,
# so their models are copies with the flavor in the module names changed.
FLAVOR_MODELS := $(patsubst $(CELL_MODEL_DIR)/%,$(GATE_DIR)/cells/lvt/%,$(CELL_MODELS)) \
  $(patsubst $(CELL_MODEL_DIR)/%,$(GATE_DIR)/cells/slvt/%,$(CELL_MODELS))

$(GATE_DIR)/cells/lvt/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_DIR)/cells/slvt/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# SCAN CHAINS
# The trace writes the chain lengths and inversions as an include for the shift
# bench, and removes it when a chain fails.
SCAN_DIR := $(GATE_DIR)/scan

scan-chains: scripts/scan_chains.py $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(GATE_NETLIST) --cells $(CELL_MODEL_DIR) --macros sim/models \
	  --report $(SCAN_DIR)/chains.txt --include $(SCAN_DIR)/scan_chains.svh

scan-flush: scan-chains $(FLAVOR_MODELS) tb/gate/beira_voq_scan_tb.sv
	@printf '%s\n' $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(GATE_NETLIST) tb/gate/beira_voq_scan_tb.sv \
	  > $(SCAN_DIR)/files.f
	$(call run_sim,$(SCAN_DIR)/shift.log,beira_voq_scan_tb,$(SCAN_DIR)/files.f,$(SIM_GATE_OPTIONS) $(call sim_include,$(SCAN_DIR)) $(call sim_include,tb))
	@grep -E '^chain|^scan shift' $(SCAN_DIR)/shift.log
	@grep -q '^scan shift PASS' $(SCAN_DIR)/shift.log

# FOUR-STATE RESET
# Every flop starts unknown but the divider's toggle flop, which has no reset. Seed 1
# starts it at phase 0 and seed 2 at phase 1, and the bench fails on the other phase.
# Both resets start low, as at power-up, where rst_n stays low for the AXI reset's
# 8 cycles of clk.
RESET_X_DIR        := $(GATE_DIR)/reset_x
RESET_X_CORE_EDGES ?= 8
RESET_X_AXI_EDGES  ?= 4
RESET_X_EXTRA      ?=
RESET_X_PLUSARGS    = +core_reset_edges=$(RESET_X_CORE_EDGES) +axi_reset_edges=$(RESET_X_AXI_EDGES) $(RESET_X_EXTRA)
DIVIDER_SEED_0     := 1
DIVIDER_SEED_1     := 2
DIVIDER_TOGGLE     := beira_voq_reset_x_tb.dut.u_clock_div/u_toggle
RTL_CELL_MODELS    := sim/models/ICGx1_ASAP7_75t_R.sv $(addprefix $(CELL_MODEL_DIR)/,dff.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# $(1) run name, $(2) file list, $(3) start of the divider, $(4) its phase
define reset_x_run
	$(call run_sim,$(RESET_X_DIR)/$(1).log,beira_voq_reset_x_tb,$(2),$(3) $(call sim_include,tb) $(RESET_X_PLUSARGS) +expect_phase=$(4))
	@grep '^reset X' $(RESET_X_DIR)/$(1).log
	@grep -q '^reset X PASS' $(RESET_X_DIR)/$(1).log
endef

$(RESET_X_DIR)/rtl.f: FORCE $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv > $@

$(RESET_X_DIR)/gate.f: FORCE $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv
	@mkdir -p $(@D)
	test -f $(GATE_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(GATE_NETLIST) tb/gate/beira_voq_reset_x_tb.sv > $@

reset-x-rtl-0 reset-x-rtl-1: reset-x-rtl-%: $(RESET_X_DIR)/rtl.f
	$(call reset_x_run,rtl_phase$*,$<,$(call sim_start_module,beira_voq_clock_div,$(DIVIDER_SEED_$*)),$*)

reset-x-gate-0 reset-x-gate-1: reset-x-gate-%: $(RESET_X_DIR)/gate.f
	$(call reset_x_run,gate_phase$*,$<,$(SIM_GATE_OPTIONS) $(call sim_start_instance,$(DIVIDER_TOGGLE),$(DIVIDER_SEED_$*)),$*)

reset-x-rtl: reset-x-rtl-0 reset-x-rtl-1
reset-x-gate: reset-x-gate-0 reset-x-gate-1
reset-x: reset-x-rtl reset-x-gate

clean-gate:
	rm -rf $(GATE_DIR)
