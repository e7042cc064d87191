# ============================================================================
# Makefile : simulation, synthesis, layout and sign-off of the queue
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG       := signoff/fault_stall_queue.toml
SIGNOFF_OUT  := build/signoff
PLACED_DEF   := build/flow/results/3_place.def

include tb/bench.mk
include tools/sim.mk
include model/model.mk
include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk

.PHONY: help ci function early lock signoff

help:
	@echo "make sim | sim-team | model | synth | floorplan | place | equiv | check-floorplan | ci | signoff"

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

lock:
	signoff lock

# The function checks need only the sources. Mutants join once every
# testbench run passes, since they need a passing bench to judge against.
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, before routing
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow runs at full size as far as it goes, then the placed design is
# held to its constraints, its floorplan and its RTL.
ci: function place early check-floorplan check-floorplan-cases
	$(MAKE) equiv NETLIST=build/flow/results/3_place.v

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The layout does not reach GDS yet, so the whole run fails on what is missing.
signoff: place
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/fault_stall_queue
