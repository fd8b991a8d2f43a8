# Synthesis, layout, simulation and equivalence tools of this project

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# A constraint that names nothing is only a warning in both tools, so their logs are
# searched for it and the step fails.
SYNTH_UNMATCHED  := ^Warning: \[SDC-002\]
LAYOUT_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

# synthesis: netlist, statistics and the stages for the equivalence check
define run_synthesis
	$(SYNTHESIS) --version > $(1)/tool_version.txt
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	! grep -E '$(SYNTH_UNMATCHED)' $(1)/synth.log
endef

# layout: one stage script in a session of its own, pinned, with a log and its own environment
define run_layout
	env $(3) taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(2)
endef

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off and the scan outputs, which
# the RTL ties low, taken off both sides. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real build folder with its inputs below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_WALL_S := 1800
EQUIV_THREADS := 4

# The reference writes x for the unused arm of an indexed read and for a case with no
# match (findings "x Const" and "x Index"). Under golden_x: free the netlist must agree
# for every value of such an x, so a proof shows that none reaches a register or output.
# Any other open value, such as a table read that can pass its end, fails before the proof.
EQUIV_OPEN_VALUES := x:Const x:Index

comma := ,
empty :=
space := $(empty) $(empty)

# The scan outputs leave the port list and stay as wires.
define NETLIST_WITHOUT_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(p for p in ports if p != "scan_out")
rest = re.sub(r"^ *output \[15:0\] scan_out;", " wire [15:0] scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
endef
export NETLIST_WITHOUT_SCAN_OUT

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) -G NUM_VOQ=$(NUM_VOQ) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	test -s $(EQUIV_DIR)/ref.findings
	{ awk '$$1 == "x" {print "x:" $$2}' $(EQUIV_DIR)/ref.findings; \
	  grep -o 'this read of [^ ]* can pass the end' $(EQUIV_DIR)/ref.findings | awk '{print "read:" $$4}'; } \
	  | sort -u > $(EQUIV_DIR)/open_values.txt
	new=$$(printf '%s\n' $(EQUIV_OPEN_VALUES) | sort | comm -23 $(EQUIV_DIR)/open_values.txt -); \
	  if [ -n "$$new" ]; then echo "open values of the reference not in EQUIV_OPEN_VALUES:" $$new; exit 1; fi
	python3 -c "$$NETLIST_WITHOUT_SCAN_OUT" $(1) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_FILES) $(MACRO_LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; echo "equivalence: exit $$status"; exit $$status
endef
