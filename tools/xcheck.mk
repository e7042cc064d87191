# ============================================================================
# xcheck.mk : four-state run of the RTL after reset, in Poppy
# ============================================================================

XCHECK_DIR     := build/xcheck
XCHECK_THREADS ?= 2
XCHECK_TIMEOUT ?= 900
XCHECK_RTL     ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
XCHECK_FILES   := $(XCHECK_RTL) $(wildcard tb/models/*.sv) tests/xcheck/xcheck_tb.sv
XCHECK_CASES   := $(wildcard tests/cases/xcheck_*.sv)

# Every register starts unknown, as it does in Poppy's four states unless
# -initreg or --x-initial says otherwise.
XCHECK_SIM = timeout $(XCHECK_TIMEOUT) poppy sim --timescale 1ns/1ps \
	--threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) --cache $(XCHECK_DIR)/cache

.PHONY: xcheck xcheck-cases

$(XCHECK_DIR)/files.f: $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $^ > $@

# A pass needs exit 0 and the testbench's own last word, so a run that stops
# early or hangs fails.
xcheck: $(XCHECK_DIR)/files.f
	@$(XCHECK_SIM) -f $< --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^XCHECK ' $(XCHECK_DIR)/xcheck.log | head -n 60; \
	if [ $$status -eq 0 ] && grep -q -x 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck: pass"; \
	else \
	  echo "xcheck: FAIL, exit $$status, log $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# Each case is a top of its own around the testbench that makes one output
# unknown, and the run must fail and name the output of its expect line.
xcheck-cases: $(XCHECK_DIR)/files.f
	@for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .sv); \
	  expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  log=$(XCHECK_DIR)/$$name.log; \
	  if $(XCHECK_SIM) -f $< $$case --top $$name > $$log 2>&1; then \
	    echo "$$name: the check passed a bad run"; exit 1; \
	  fi; \
	  grep -F -q -- "$$expect" $$log || { echo "$$name: the check failed without '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; grep -F -- "$$expect" $$log | head -n 3; \
	done
