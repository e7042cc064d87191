# ============================================================================
# Makefile : simulation, synthesis, layout and sign-off of the queue
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG       := signoff/fault_stall_queue.toml
SIGNOFF_OUT  := build/signoff
PLACED_DEF   := build/flow/results/3_place.def
PLACED_ODB   := build/flow/results/3_place.odb

include tb/bench.mk
include tools/sim.mk
include model/model.mk
include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include eco/eco.mk
include eco/eco_paths.mk
include flow/handoff.mk
include scripts/layout_checks.mk
include formal/formal.mk
# The power check of the final netlist reads its extracted parasitics
LAYOUT_SPEF ?= build/flow/results/6_final.spef
include scripts/netlist.mk
include tools/xcheck.mk

.PHONY: help ci function early routed lock signoff own-checks

SIGNOFF_THREADS ?= 4
FINAL_ODB       := build/flow/results/6_final.odb

help:
	@echo "make sim | sim-random-seeds | mutant-proof | sim-team | model | synth | place | route | gds | eco | handoff | equiv | check-floorplan | ci | signoff | release-base | release-eco"

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

lock:
	signoff lock

# The function checks need only the sources.
function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, before routing
early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Macros, supplies, routing and slack of the routed design. The constraints
# are judged on the placed design by the early run, since their audit on the
# built tree takes over an hour at this size. A miss passes only where
# signoff/pending lists it.
routed: $(FINAL_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) \
	  --only macros,grid,routing,slack --out $(SIGNOFF_OUT)/routed

# The flow runs at full size through detailed routing, then the layout is
# held to its constraints, its floorplan and its RTL. The ECO round of the
# second stepping follows, which stops if setup at 1.2 GHz stays negative,
# and its netlist is held to the RTL as well. The round's own stops are seen
# to fail on bad settings.
ci: function mutant-proof place early check-floorplan check-floorplan-cases routed
	$(MAKE) equiv NETLIST=build/flow/results/6_final.v
	$(MAKE) eco-equiv
	$(MAKE) eco-cases

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The whole run of each stepping, then the project's own checks of what the
# command does not measure. Each goes on when another fails, and the target
# fails at the end if the command failed or an own check failed that
# signoff/pending does not list. RECORD=--record writes the run's figures to
# runs/signoff.csv.
#
# signoff-base and signoff-eco make one stepping each. A whole run is timing
# sessions and other checks first, and then the constraint audit: two
# single-threaded timing sessions that trace each of the 1,128 ports and
# took 5 hours 29 minutes and 5 hours 56 minutes (runs signoff-3 and
# signoff-4). On 8 threads the audit began 32 minutes in, and the run's
# memory peaked at 41 GB 14 minutes in, with its six timing sessions side by
# side (run signoff-5); on 6 threads it began after 48 minutes, with a peak of
# 32 GB. Through the audit a run holds about 21 GB: its driver 11 GB and each
# audit session 5.2 GB.
#
# signoff runs both steppings side by side, each on SIGNOFF_PAIR_THREADS
# cores, so that both audits run at the same time. On 2 threads, beside the
# audit of another run, a run's first audit session began 85 minutes in and
# its processes held 20 GB at most (run pair-probe), so the pair should hold
# about 40 GB of the machine's 47 before the audits and 42 GB through them.
# That leaves no room for the own checks (4.6 GB at most), which therefore
# run after both runs, one stepping after the other (42 and 48 minutes).
# From a clean clone the layouts of both steppings and their views take 14
# minutes (run clean-1), so the target takes about 14 minutes, 85 minutes,
# six hours of audit and 90 minutes of own checks: about nine hours, more
# than a working session. Only its parts have been measured.
# The logs of the two runs go beside their folders, which each run empties.
ECO_CONFIG           := signoff/fault_stall_queue_eco.toml
RECORD               ?=
SIGNOFF_PAIR_THREADS ?= 2

.PHONY: signoff-base signoff-eco

signoff: gds eco-gds handoff
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_PAIR_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue \
	  > $(SIGNOFF_OUT)/fault_stall_queue.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_PAIR_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue_eco \
	  > $(SIGNOFF_OUT)/fault_stall_queue_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -n 2 $(SIGNOFF_OUT)/fault_stall_queue.log $(SIGNOFF_OUT)/fault_stall_queue_eco.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

signoff-base: gds handoff
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-eco: eco-gds handoff
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue_eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# A release run of each stepping: every check with the release bars, where an
# item that signoff/pending lists fails instead of leaving the run open. It
# cannot be limited to some checks, so each is a whole run of about six and a
# half hours; its folder and log are apart from the whole run's.
.PHONY: release-base release-eco

release-base: gds handoff
	@mkdir -p $(SIGNOFF_OUT)/release; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/release/fault_stall_queue \
	  2>&1 | tee $(SIGNOFF_OUT)/release/fault_stall_queue.log; exit $${PIPESTATUS[0]}

release-eco: eco-gds handoff
	@mkdir -p $(SIGNOFF_OUT)/release; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/release/fault_stall_queue_eco \
	  2>&1 | tee $(SIGNOFF_OUT)/release/fault_stall_queue_eco.log; exit $${PIPESTATUS[0]}

# Each own check with the key under which signoff/pending lists it while missed
OWN_CHECKS = scan-shift:scan_shift xcheck:four_state idle-power:idle_power slvt-share:slvt_share \
	floorplan-util:floorplan_util clock-tree:clock_tree sim-random-seeds:random_seeds \
	sim-park-mixed:park_mixed sim-rates:park_turns

own-checks:
	@failed=0; \
	for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry##*:}; \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "own check $$target: PASS"; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "own check $$target: OPEN, listed in signoff/pending as $$key"; \
	  else \
	    echo "own check $$target: FAIL"; failed=1; \
	  fi; \
	done; \
	exit $$failed
