# METAL FIX 1, RTL HALF
# The base sources are frozen, so the fix is a patch applied to a copy of them. The copy
# is synthesized with the base's script and settings, and the patched RTL is proved
# against that netlist. Included from the Makefile after eco/revb.mk; the variables of
# the Makefile's later sections (SDC_FILE, LIB_FILES, stamp, ...) are read only in recipes.
METAL_FIX1_DIR          := build/metal_fix1
METAL_FIX1_SRC          := $(METAL_FIX1_DIR)/src
METAL_FIX1_SYNTH_DIR    := $(METAL_FIX1_DIR)/synth
METAL_FIX1_RTL_PATCH    := eco/metal_fix1/rtl.patch
METAL_FIX1_BENCH_PATCH  := eco/metal_fix1/bench.patch
METAL_FIX1_FOLDERS      := rtl tb sim formal
METAL_FIX1_BASE_FILES   := $(sort $(shell find $(METAL_FIX1_FOLDERS) -type f -not -name '*.pyc'))

# The copy's RTL in the base's order: the package first, then the rest by name
METAL_FIX1_PACKAGE      := rtl/beira_voq_pkg.sv
METAL_FIX1_RTL_FILES    := $(addprefix $(METAL_FIX1_SRC)/,$(METAL_FIX1_PACKAGE) \
  $(filter-out $(METAL_FIX1_PACKAGE),$(sort $(wildcard rtl/*.sv))))

# The checker refuses paths through links, and build/ may be one.
METAL_FIX1_EQUIV_DIR     = $(realpath $(METAL_FIX1_DIR))/equiv

.PHONY: metal-fix1-source metal-fix1-synth metal-fix1-equivalence

# SOURCES
# The copy is made again from scratch when a base file, a patch or this file changes.
# A missing rtl.patch, or a patch that does not apply exactly, stops make. The bench
# patch is applied when it exists.
$(METAL_FIX1_DIR)/source.sha: FORCE
	$(call stamp,$(METAL_FIX1_BASE_FILES) $(METAL_FIX1_RTL_PATCH) $(wildcard $(METAL_FIX1_BENCH_PATCH)) eco/metal_fix1/source.mk,$(METAL_FIX1_FOLDERS))

$(METAL_FIX1_DIR)/source.ok: $(METAL_FIX1_DIR)/source.sha
	@rm -rf $@ $(METAL_FIX1_SRC)
	@test -f $(METAL_FIX1_RTL_PATCH) || { echo "missing $(METAL_FIX1_RTL_PATCH)"; exit 1; }
	mkdir -p $(METAL_FIX1_SRC)
	cp -r $(METAL_FIX1_FOLDERS) $(METAL_FIX1_SRC)/
	patch -p1 -d $(METAL_FIX1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(METAL_FIX1_RTL_PATCH)) > $(METAL_FIX1_DIR)/patch.log 2>&1 \
	  || { cat $(METAL_FIX1_DIR)/patch.log; exit 1; }
	if [ -f $(METAL_FIX1_BENCH_PATCH) ]; then \
	  patch -p1 -d $(METAL_FIX1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $(METAL_FIX1_BENCH_PATCH)) >> $(METAL_FIX1_DIR)/patch.log 2>&1 \
	    || { cat $(METAL_FIX1_DIR)/patch.log; exit 1; }; \
	else echo "no $(METAL_FIX1_BENCH_PATCH): the bench is the base's" >> $(METAL_FIX1_DIR)/patch.log; fi
	@cat $(METAL_FIX1_DIR)/patch.log
	@touch $@

metal-fix1-source: $(METAL_FIX1_DIR)/source.ok

# SYNTHESIS
# The base's script, settings and stamp, with the copy's RTL and its own folder. The
# script reads both from the environment, so they are exported for this target only.
$(METAL_FIX1_SYNTH_DIR)/inputs.sha: FORCE | $(METAL_FIX1_DIR)/source.ok
	$(call stamp,$(METAL_FIX1_RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_PARAMETERS) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v: export SYNTH_DIR := $(METAL_FIX1_SYNTH_DIR)
$(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v: export RTL_FILES := $(METAL_FIX1_RTL_FILES)
$(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v: $(METAL_FIX1_SYNTH_DIR)/inputs.sha
	rm -rf $(METAL_FIX1_SYNTH_DIR)/stages
	$(call run_synthesis,$(METAL_FIX1_SYNTH_DIR))
	@grep -E "Chip area|cells" $(METAL_FIX1_SYNTH_DIR)/synth.log | tail -3

metal-fix1-synth: $(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v

# EQUIVALENCE
# run_equivalence reads RTL_FILES, SYNTH_DIR and EQUIV_DIR when its recipe runs, so
# target values give it the copy's RTL, the copy's synthesis stages and a folder of
# its own.
metal-fix1-equivalence: RTL_FILES := $(METAL_FIX1_RTL_FILES)
metal-fix1-equivalence: SYNTH_DIR := $(METAL_FIX1_SYNTH_DIR)
metal-fix1-equivalence: EQUIV_DIR = $(METAL_FIX1_EQUIV_DIR)
metal-fix1-equivalence: $(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v
	@test -d "$(realpath $(METAL_FIX1_DIR))" || { echo "no $(METAL_FIX1_DIR)"; exit 1; }
	$(call run_equivalence,$(METAL_FIX1_SYNTH_DIR)/$(DESIGN_TOP).v)
