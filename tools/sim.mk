# Simulator calls of the gate-level and four-state checks

SIM_THREADS ?= 4
SIM_TIMESCALE := 1ns/1ps

# A netlist runs with the cells' specify blocks off, so every cell is zero-delay.
SIM_GATE_OPTIONS := -nospecify

sim_include = +incdir+$(1)

# A start value drawn from seed $(2) for every instance of module $(1), or for the one
# instance $(1), while the rest of the design starts unknown
sim_start_module = --two-state=random:$(2) --two-state-module $(1)
sim_start_instance = --two-state=random:$(2) --two-state-scope $(1)

# simulation: $(1) log, $(2) top, $(3) file list, $(4) options and plusargs.
# The simulator exits non-zero on $error, $fatal or a failed assertion.
define run_sim
	$(SIMULATOR) --version > $(dir $(1))tool_version.txt
	$(SIMULATOR) sim -f $(3) --top $(2) --timescale $(SIM_TIMESCALE) --seed 1 --threads $(SIM_THREADS) $(4) \
	  > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef
