include Makefile

.PHONY: fault-weak-clock-root

# CLOCK ROOT
fault-weak-clock-root:
	$(call run_layout,tests/faults/weak_clock_root.tcl,$(FINAL_DIR)/fault.log,FAULT_ODB=$(FINAL_DIR)/6_final.odb)
	@grep "^fault:" $(FINAL_DIR)/fault.log
