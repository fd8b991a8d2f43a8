# PROTOCOL MODELS
MODEL_BUILD   := build/model
MODEL_NAMES   := credit pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and a time-out fails as well.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v "states explored\|liveness constraints" $(MODEL_BUILD)/$*.log | tail -n 60; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
