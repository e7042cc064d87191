# ============================================================================
# coverage.mk : line and branch coverage of the testbench runs
# ============================================================================

# Works included after tb/bench.mk, or alone with make -f tb/coverage.mk.
ifndef BENCH_TOP
include tb/bench.mk
.DEFAULT_GOAL := coverage
endif

comma := ,

COVERAGE_DIR        := build/coverage
COVERAGE_BIN        := $(COVERAGE_DIR)/verilator/bench
COVERAGE_DATA       := $(COVERAGE_DIR)/runs
COVERAGE_EXCLUSIONS := tb/coverage_exclusions.txt
COVERAGE_THRESHOLD  ?= 90
COVERAGE_CASES      := $(wildcard tests/cases/coverage_*.tcl)
COVERAGE_NAMES      := $(subst :,$(comma),$(BENCH_RUNS))
COVERAGE_REPORT     := tclsh scripts/coverage_report.tcl -runs "$(COVERAGE_NAMES)" -files "$(BENCH_RTL)"

.PHONY: coverage coverage-data coverage-cases

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(COVERAGE_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(COVERAGE_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(BENCH_THREADS) --coverage-line \
	  --top-module $(BENCH_TOP) -Mdir $(COVERAGE_DIR)/verilator -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run counts, failing ones too, so the verdicts are only printed. Old
# data is removed first, so that a run that dies leaves no data behind.
coverage-data: $(COVERAGE_BIN)
	@mkdir -p $(COVERAGE_DATA); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  log=$(COVERAGE_DATA)/$$name.log; \
	  rm -f $(COVERAGE_DATA)/$$name.dat; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(COVERAGE_BIN) +$$(echo $$run | sed 's/:/ +/g') +period_ns=$(CORE_PERIOD_NS) \
	    +verilator+coverage+file+$(COVERAGE_DATA)/$$name.dat > $$log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  last=$$(grep -v -e '^FIGURE ' -e '^SIGNOFF ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	    printf 'pass  %-42s %6.2f s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL  %-42s %6.2f s  %s\n' $$name $$seconds "$$last"; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

coverage: coverage-data
	@$(COVERAGE_REPORT) -data $(COVERAGE_DATA) -exclusions $(COVERAGE_EXCLUSIONS) \
	  -threshold $(COVERAGE_THRESHOLD) -uncovered $(COVERAGE_DIR)/uncovered.txt \
	  > $(COVERAGE_DIR)/report.txt; \
	status=$$?; \
	cat $(COVERAGE_DIR)/report.txt; \
	exit $$status

# Each case writes a bad copy of the data, and the report must fail on it
# with the text of its expect line.
coverage-cases: coverage-data
	@for case in $(COVERAGE_CASES); do \
	  name=$$(basename $$case .tcl); \
	  dir=$(COVERAGE_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  CASE_INPUT=$(COVERAGE_DATA) CASE_OUTPUT=$$dir CASE_EXCLUSIONS=$(COVERAGE_EXCLUSIONS) tclsh $$case \
	    > $$dir/edit.log 2>&1 || { echo "$$name: the case could not be written"; exit 1; }; \
	  exclusions=$(COVERAGE_EXCLUSIONS); \
	  if [ -f $$dir/exclusions.txt ]; then exclusions=$$dir/exclusions.txt; fi; \
	  if $(COVERAGE_REPORT) -data $$dir -exclusions $$exclusions -threshold $(COVERAGE_THRESHOLD) \
	      > $$dir/report.txt 2>&1; then \
	    echo "$$name: the report passed bad data"; exit 1; \
	  fi; \
	  grep -F -q -- "$$expect" $$dir/report.txt \
	    || { echo "$$name: the report failed without '$$expect'"; tail -n 3 $$dir/report.txt; exit 1; }; \
	  echo "$$name: failed as expected"; \
	  grep -F -- "$$expect" $$dir/report.txt; \
	done
