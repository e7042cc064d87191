# ============================================================================
# bench.mk : testbench build and runs in Verilator
# ============================================================================

BENCH_TOP      := fault_stall_queue_tb
BENCH_DIR      := build/bench
BENCH_THREADS  ?= 2
CORE_PERIOD_NS ?= 0.8696

BENCH_RTL    ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_FILES  := tb/bench_pkg.sv tb/axi_write_checker.sv tb/dma_master.sv tb/tlb_responder.sv \
                tb/page_responder.sv tb/noc_slave.sv tb/register_requester.sv tb/reference_model.sv \
                tb/fault_stall_queue_tb.sv

# One entry a run, plusargs joined by ':'
BENCH_RUNS := test=workload test=latency,park_release,park_mixed test=abort_order,park_one_beat \
              test=hazards,park_one_beat:mode=turns test=groups,group_window,group_rate test=limits \
              test=registers,park_one_beat:mode=turns:page_writes=3 test=reset_core,reset_ack,park_one_beat:mode=turns:turn_streams=16:page_writes=4:turn_draw=1 test=reset_reg,reset_race \
              test=reset_both:verilator+rand+reset+2 test=random,reset_ack_random:seed=1 \
              test=random,reset_ack_random:seed=2

BENCH_BIN := $(BENCH_DIR)/verilator/bench

# A bench at another context count builds in a folder of its own, from a
# copy of the top with that N_CONTEXTS default. The sign-off bench may not
# override the design's parameters, so the testbench itself cannot.
BENCH_CONTEXTS ?= 40

ifneq ($(BENCH_CONTEXTS),40)
BENCH_DIR      := build/bench-$(BENCH_CONTEXTS)
BENCH_BIN      := $(BENCH_DIR)/verilator/bench
BENCH_TOP_COPY := $(BENCH_DIR)/fault_stall_queue.sv
BENCH_RTL      := $(patsubst rtl/fault_stall_queue.sv,$(BENCH_TOP_COPY),$(BENCH_RTL))

$(BENCH_TOP_COPY): rtl/fault_stall_queue.sv
	mkdir -p $(BENCH_DIR)
	sed 's/parameter int N_CONTEXTS = 40$$/parameter int N_CONTEXTS = $(BENCH_CONTEXTS)/' $< > $@
	grep -q 'parameter int N_CONTEXTS = $(BENCH_CONTEXTS)$$' $@
endif

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o bench \
	  +define+BENCH_PROBES \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS and nothing reported an
# error. A run that hangs is stopped and fails.
define run_bench
@failed=0; \
for run in $(1); do \
  name=$$(echo $$run | tr ':' ','); \
  log=$(BENCH_DIR)/$$name.log; \
  timeout 300 $(BENCH_BIN) +$$(echo $$run | sed 's/:/ +/g') +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
  last=$$(grep -v -e '^FIGURE ' -e '^SIGNOFF ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
    echo "pass  $$name"; \
  else \
    echo "FAIL  $$name: $$last"; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

.PHONY: sim sim-random-seeds sim-park-mixed sim-rates
sim: $(BENCH_BIN)
	$(call run_bench,$(BENCH_RUNS))

# The random test over more seeds than the sign-off runs take
RANDOM_SEEDS ?= $(shell seq 3 80)
sim-random-seeds: $(BENCH_BIN)
	$(call run_bench,$(foreach seed,$(RANDOM_SEEDS),test=random:seed=$(seed)))

# One-beat writes of many streams in mixed order, a run for each stream count
PARK_MIXED_STREAMS ?= 8 16 40
PARK_MIXED_ARGS    ?=
sim-park-mixed: $(BENCH_BIN)
	$(call run_bench,$(foreach streams,$(PARK_MIXED_STREAMS),test=park_mixed:mixed_streams=$(streams)$(PARK_MIXED_ARGS)))

# One-beat writes of streams in turn, each row a stream count and the
# writes to a page (8x3 is eight streams, three writes a page), each at every
# draw of stream numbers (0 numbers them from 64 up)
TURN_ROWS  ?= 8x3 8x4 8x8 8x64 16x4 16x64
TURN_DRAWS ?= 0 1 2 3
turn_run    = test=park_one_beat:mode=turns:turn_streams=$(word 1,$(1)):page_writes=$(word 2,$(1)):turn_draw=$(2)
TURN_RUNS  := $(foreach row,$(TURN_ROWS),$(foreach draw,$(TURN_DRAWS),$(call turn_run,$(subst x, ,$(row)),$(draw))))

.PHONY: sim-turns sim-rates-144
sim-turns: $(BENCH_BIN)
	$(call run_bench,$(TURN_RUNS))

# Sustained rates over more seeds and inputs than the sign-off runs take:
# one-beat writes of streams in random order and in turn, and two-beat writes
# that each open a page group
RATE_SEEDS ?= 1 2 3 4 5
RATE_RUNS  := $(foreach seed,$(RATE_SEEDS),test=park_one_beat:mode=random:seed=$(seed)) $(TURN_RUNS) \
              test=group_rate
sim-rates: $(BENCH_BIN)
	$(call run_bench,$(RATE_RUNS))

# The rows in turn on a bench with the most contexts
sim-rates-144:
	$(MAKE) --no-print-directory sim-turns BENCH_CONTEXTS=144
