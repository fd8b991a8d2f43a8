# PROPERTY PROOFS
# Run by hand, not in CI. A proof passes only when the solver closes it by
# induction. A failed, unknown or unfinished proof stops make.
FORMAL_DIR   := build/formal
FORMAL_TOOL  ?= sby
FORMAL_WALL_S := 1800

.PHONY: prove-commit-room
prove-commit-room:
	@mkdir -p $(FORMAL_DIR)
	timeout $(FORMAL_WALL_S) $(FORMAL_TOOL) -f -d $(FORMAL_DIR)/commit_room formal/commit_room.sby \
	  > $(FORMAL_DIR)/commit_room.log 2>&1; status=$$?; \
	  grep -E "summary|DONE" $(FORMAL_DIR)/commit_room.log; \
	  if [ $$status != 0 ] || ! grep -q "successful proof by k-induction" $(FORMAL_DIR)/commit_room.log; then \
	    echo "prove-commit-room: not proven (exit $$status)"; exit 1; fi
	@echo "prove-commit-room: proven"
