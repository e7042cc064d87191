# ============================================================================
# formal.mk : proof that a surviving mutant is equivalent
# ============================================================================

FORMAL_DIR := build/formal/link_pending_reset

# The proof must pass, the case with one-cycle resets must fail, and the
# cover must reach a cycle where the mutant's register differs.
.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(FORMAL_DIR); mkdir -p $(FORMAL_DIR)
	python3 formal/context_copies.py rtl/stream_context.sv $(FORMAL_DIR)
	cp rtl/fsq_pkg.sv formal/link_pending_reset.sv formal/link_pending_reset.sby $(FORMAL_DIR)/
	@cd $(FORMAL_DIR) && for task in prove short_reset cover; do \
	  if ! sby -f link_pending_reset.sby $$task > $$task.log 2>&1; then \
	    tail -n 5 $$task.log; echo "MUTANT PROOF FAIL: task $$task"; exit 1; \
	  fi; \
	  grep -h -E "summary: +(successful|failed assertion|reached cover)" $$task.log | head -n 1; \
	done; \
	echo "MUTANT PROOF PASS"
