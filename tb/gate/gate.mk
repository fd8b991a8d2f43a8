# GATE-LEVEL CHECKS
.PHONY: gate-checks scan-chains scan-flush reset-x reset-x-rtl reset-x-gate \
  bad-tags-rtl bad-tags-gate clean-gate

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
# Both resets start low, as at power-up, and each is held for its minimum length.
# The late runs hold rst_n at power-up until after the AXI reset. The drawn runs start
# every flop and memory word of the design at a value drawn from the seed.
RESET_X_DIR        := $(GATE_DIR)/reset_x
RESET_X_CORE_EDGES ?= 6
RESET_X_AXI_EDGES  ?= 4
RESET_X_LATE_EDGES ?= 12
RESET_X_EXTRA      ?=
RESET_X_PLUSARGS    = +core_reset_edges=$(RESET_X_CORE_EDGES) +axi_reset_edges=$(RESET_X_AXI_EDGES) $(RESET_X_EXTRA)
RESET_X_RUNS       := unknown late drawn
DIVIDER_SEED_0     := 1
DIVIDER_SEED_1     := 2
DIVIDER_TOGGLE     := beira_voq_reset_x_tb.dut.u_clock_div/u_toggle
DESIGN_SCOPE       := beira_voq_reset_x_tb.dut
RTL_CELL_MODELS    := sim/models/ICGx1_ASAP7_75t_R.sv $(addprefix $(CELL_MODEL_DIR)/,dff.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

RESET_X_START_rtl_unknown = $(call sim_start_module,beira_voq_clock_div,$(DIVIDER_SEED_$(1)))
RESET_X_START_rtl_late    = $(call sim_start_module,beira_voq_clock_div,$(DIVIDER_SEED_$(1)))
RESET_X_START_rtl_drawn   = $(call sim_start_module,$(DESIGN_TOP),$(DIVIDER_SEED_$(1)))
RESET_X_START_gate_unknown = $(SIM_GATE_OPTIONS) $(call sim_start_instance,$(DIVIDER_TOGGLE),$(DIVIDER_SEED_$(1)))
RESET_X_START_gate_late    = $(SIM_GATE_OPTIONS) $(call sim_start_instance,$(DIVIDER_TOGGLE),$(DIVIDER_SEED_$(1)))
RESET_X_START_gate_drawn   = $(SIM_GATE_OPTIONS) $(call sim_start_instance,$(DESIGN_SCOPE),$(DIVIDER_SEED_$(1)))
RESET_X_POWERUP_late = +core_powerup_edges=$(RESET_X_LATE_EDGES)

# $(1) rtl or gate, $(2) run, $(3) divider phase
define reset_x_run
	$(call run_sim,$(RESET_X_DIR)/$(1)_$(2)_phase$(3).log,beira_voq_reset_x_tb,$(RESET_X_DIR)/$(1).f,$(call RESET_X_START_$(1)_$(2),$(3)) \
	  $(call sim_include,tb) $(RESET_X_PLUSARGS) $(RESET_X_POWERUP_$(2)) +expect_phase=$(3))
	@grep -E '^(start|reset X)' $(RESET_X_DIR)/$(1)_$(2)_phase$(3).log
	@grep -q '^reset X PASS' $(RESET_X_DIR)/$(1)_$(2)_phase$(3).log
endef

$(RESET_X_DIR)/rtl.f: FORCE $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv > $@

$(RESET_X_DIR)/gate.f: FORCE $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) tb/gate/beira_voq_reset_x_tb.sv
	@mkdir -p $(@D)
	test -f $(GATE_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(GATE_NETLIST) tb/gate/beira_voq_reset_x_tb.sv > $@

RESET_X_RTL_TARGETS  := $(foreach run,$(RESET_X_RUNS),reset-x-rtl-$(run)-0 reset-x-rtl-$(run)-1)
RESET_X_GATE_TARGETS := $(foreach run,$(RESET_X_RUNS),reset-x-gate-$(run)-0 reset-x-gate-$(run)-1)
.PHONY: $(RESET_X_RTL_TARGETS) $(RESET_X_GATE_TARGETS)

$(RESET_X_RTL_TARGETS): reset-x-rtl-%: $(RESET_X_DIR)/rtl.f
	$(call reset_x_run,rtl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

$(RESET_X_GATE_TARGETS): reset-x-gate-%: $(RESET_X_DIR)/gate.f
	$(call reset_x_run,gate,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

reset-x-rtl: $(RESET_X_RTL_TARGETS)
reset-x-gate: $(RESET_X_GATE_TARGETS)
reset-x: reset-x-rtl reset-x-gate

# BAD TAGS IN FOUR STATES
# The bad_tags run of the main testbench, started like the reset runs: every flop
# unknown but the divider's toggle flop. The run fails on an unknown output, a
# mismatch with the reference model or a missing summary line.
BAD_TAGS_DIR      := $(GATE_DIR)/bad_tags
BAD_TAGS_SEED     ?= 1
BAD_TAGS_EXTRA    ?=
BAD_TAGS_PLUSARGS  = +test=bad_tags +seed=$(BAD_TAGS_SEED) +period_ns=0.889 $(BAD_TAGS_EXTRA)

# The RTL runs once with s_axi_aclk high at time zero and once with it low, and the
# netlist only low. With the pin high at time zero the bench counts the change from
# unknown as the first edge of the AXI reset and the netlist does not, so that reset
# is one edge short of its minimum and s_axi_bvalid stays unknown past E3. The
# bench checks the start value that each seed is meant to give.
BAD_TAGS_SEED_HIGH := 1
BAD_TAGS_SEED_LOW  := 4
BAD_TAGS_GATE_SEED := 2
BENCH_FILES       := $(filter-out +incdir+%,$(shell cat tb/beira_voq_tb.f))
BENCH_INCLUDES    := tb/beira_voq_dut.svh tb/beira_voq_test_bad_tags.svh
BENCH_DIVIDER     := beira_voq_tb.dut.u_clock_div/u_toggle

# $(1) run name, $(2) file list, $(3) start options
define bad_tags_run
	$(call run_sim,$(BAD_TAGS_DIR)/$(1).log,beira_voq_tb,$(2),$(3) $(call sim_include,tb) $(BAD_TAGS_PLUSARGS))
	@grep -E '^bad tags|^ERROR|^BENCH' $(BAD_TAGS_DIR)/$(1).log | head -20
	@grep -q '^bad tags: .* edges checked for unknown outputs' $(BAD_TAGS_DIR)/$(1).log
	@grep -q '^BENCH PASS' $(BAD_TAGS_DIR)/$(1).log
endef

$(BAD_TAGS_DIR)/rtl.f: FORCE $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) > $@

$(BAD_TAGS_DIR)/gate.f: FORCE $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	test -f $(GATE_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $(FLAVOR_MODELS) $(MACRO_MODELS) $(GATE_NETLIST) $(BENCH_FILES) > $@

bad-tags-rtl: $(BAD_TAGS_DIR)/rtl.f
	$(call bad_tags_run,rtl_high,$<,$(call sim_start_module,beira_voq_clock_div,$(BAD_TAGS_SEED_HIGH)) +aclk_start=1)
	$(call bad_tags_run,rtl_low,$<,$(call sim_start_module,beira_voq_clock_div,$(BAD_TAGS_SEED_LOW)) +aclk_start=0)

bad-tags-gate: $(BAD_TAGS_DIR)/gate.f
	$(call bad_tags_run,gate,$<,$(SIM_GATE_OPTIONS) $(call sim_start_instance,$(BENCH_DIVIDER),$(BAD_TAGS_GATE_SEED)) +aclk_start=0)

clean-gate:
	rm -rf $(GATE_DIR)
