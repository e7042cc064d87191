# ============================================================================
# sim.mk : testbench runs in Poppy
# ============================================================================

# Included after tb/bench.mk, whose file lists and runs it shares.

POPPY_DIR     := $(BENCH_DIR)/poppy
POPPY_TIMEOUT ?= 3600

$(POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $^ > $@

# The random start runs the design in two states from random flop values,
# because a four-state start from X is not a random start.
.PHONY: sim-team
sim-team: $(POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  log=$(POPPY_DIR)/$$name.log; \
	  start=""; \
	  case $$run in *rand+reset*) start="--two-state=random:1 --two-state-module fault_stall_queue";; esac; \
	  timeout $(POPPY_TIMEOUT) poppy sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache $$start \
	    +$$(echo $$run | sed 's/:/ +/g') +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name: exit $$status, $$last"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
