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
# The power check of the final netlist reads its extracted parasitics
LAYOUT_SPEF ?= build/flow/results/6_final.spef
include scripts/netlist.mk
include tools/xcheck.mk

.PHONY: help ci function early routed lock signoff own-checks

SIGNOFF_THREADS ?= 4
FINAL_ODB       := build/flow/results/6_final.odb

help:
	@echo "make sim | sim-team | model | synth | place | route | gds | eco | handoff | equiv | check-floorplan | ci | signoff"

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
ci: function place early check-floorplan check-floorplan-cases routed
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
# signoff-base and signoff-eco make one stepping each: a whole run took 6
# hours 14 and 6 hours 42 minutes on 6 threads (runs signoff-3 and
# signoff-4), 48 minutes of timing sessions and checks and then the
# constraint audit, two single-threaded sessions of about 5.2 GB that take
# five and a half to six hours. Alone, a run's memory peaked at 32 GB in its first 20 minutes: its
# driver holds up to 10.9 GB and each timing session up to 5.3 GB. Through
# the audit it holds about 19 GB.
#
# signoff runs both steppings side by side, each on SIGNOFF_PAIR_THREADS
# cores, so that both audits start within the first hour and run at the same
# time. At 2 threads a run should hold about 20 GB before its audit (its
# driver and two timing sessions), so the pair about 40 GB of the machine's
# 47, and about 38 GB once both are in their audits. The own checks of both
# steppings (42 and 48 minutes, 4.6 GB at most) start SIGNOFF_OWN_AFTER
# seconds in, when both runs should have ended their other checks, so that
# the whole target ends with the runs. These figures and the time they give
# (about six and a half hours) are estimates from the profile of signoff-4
# and of a 2-thread run of the timing checks; the pair has not been measured.
# The logs of the two runs go beside their folders, which each run empties.
ECO_CONFIG           := signoff/fault_stall_queue_eco.toml
RECORD               ?=
SIGNOFF_PAIR_THREADS ?= 2
SIGNOFF_OWN_AFTER    ?= 10800

.PHONY: signoff-base signoff-eco

signoff: gds eco-gds handoff
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_PAIR_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue \
	  > $(SIGNOFF_OUT)/fault_stall_queue.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_PAIR_THREADS) $(RECORD) --out $(SIGNOFF_OUT)/fault_stall_queue_eco \
	  > $(SIGNOFF_OUT)/fault_stall_queue_eco.log 2>&1 & eco=$$!; \
	sleep $(SIGNOFF_OWN_AFTER); \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -n 2 $(SIGNOFF_OUT)/fault_stall_queue.log $(SIGNOFF_OUT)/fault_stall_queue_eco.log; \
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

# Each own check with the key under which signoff/pending lists it while missed
OWN_CHECKS = scan-shift:scan_shift xcheck:four_state idle-power:idle_power slvt-share:slvt_share \
	floorplan-util:floorplan_util clock-tree:clock_tree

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
