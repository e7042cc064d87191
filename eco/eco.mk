# ============================================================================
# eco.mk : timing ECO of the second stepping on the routed base
# ============================================================================

ECO_BUILD    ?= build/eco
ECO_RESULTS   = $(ECO_BUILD)/results
ECO_REPORTS   = $(ECO_BUILD)/reports

# Round settings (ps). The target is 10 ps on the flow's extraction: with 5 ps
# (eco-2) the round left the link SRAM reads into the tracker at +6.7 ps in
# the flow's view, and sign-off's extraction read them at +2.9 ps. The round
# stops below the target where every cell of the worst path is already at
# its fastest threshold or keeps its master (eco-3: 7.06 ps).
ECO_PERIOD        = 833.3
ECO_SETUP_TARGET  = 10.0
ECO_HOLD_FLOOR    = 5.0
ECO_HOLD_GUARD    = 15.0
ECO_ROUNDS        = 10

# The stock flow's run target gives the round its kit and corner settings,
# with the ECO's own folders in place of the base's.
ECO_FLOW = $(STOCK_FLOW) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
	LOG_DIR=$(abspath $(ECO_BUILD)/logs) \
	OBJECTS_DIR=$(abspath $(ECO_BUILD)/objects)

.PHONY: eco eco-gds

eco: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

$(eval $(call stage_stamp,eco,,eco/timing_eco.tcl eco/eco.mk))

# The swaps keep every wire, so the base's extracted parasitics serve the
# ECO database too.
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/eco.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_BUILD)/logs $(ECO_BUILD)/objects
	ECO_BASE=$(abspath $(FLOW_RESULTS)) ECO_SDC=$(abspath $(FLOW_SDC)) \
	  ECO_CORE_PERIOD=$(ECO_PERIOD) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
	  ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/timing_eco.tcl) RUN_LOG_NAME_STEM=eco \
	  > $(ECO_BUILD)/logs/eco.out 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco.out; exit 1; }
	grep '^eco:' $(ECO_BUILD)/logs/eco.out
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.spef
	printf 'set core_period %s\nsource %s\n' $(ECO_PERIOD) $(abspath $(FLOW_SDC)) > $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW) do-gds

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------

# The same checks as the base's, on the ECO's netlist, layout and period, in
# folders of their own
ECO_CHECK_INPUTS = LAYOUT_NETLIST=$(ECO_RESULTS)/6_final.v LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef NETSIM_DIR=$(ECO_BUILD)/netsim \
	POWER_PERIOD_NS=$(shell awk 'BEGIN { printf "%.4f", $(ECO_PERIOD) / 1000 }') \
	FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
	LAYOUT_CHECKS=$(ECO_BUILD)/layoutchk

.PHONY: eco-own-checks

eco-own-checks: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_INPUTS)

# Equivalence of the ECO netlist with the RTL
.PHONY: eco-equiv

eco-equiv: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_BUILD)/equiv

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each case runs the round with one setting that must stop it, in a folder of
# its own, and the round must fail with the message that the case names. The
# base may already meet 833.3 ps before any swap, so the setup case asks for
# a period that threshold swaps cannot reach.
ECO_CASES = short_period:ECO_PERIOD=780.0:setup_still_misses high_floor:ECO_HOLD_FLOOR=50.0:below_the

.PHONY: eco-cases

eco-cases: $(FLOW_RESULTS)/6_final.odb
	@for entry in $(ECO_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  folder=$(ECO_BUILD)-cases/$$name; rm -rf $$folder; \
	  if $(MAKE) --no-print-directory $$folder/results/6_final.odb ECO_BUILD=$$folder $$setting > /dev/null 2>&1; then \
	    echo "$$name: the round passed with $$setting"; exit 1; \
	  fi; \
	  grep -F -q "$$expect" $$folder/logs/eco.out \
	    || { echo "$$name: the round failed without '$$expect'"; tail -n 3 $$folder/logs/eco.out; exit 1; }; \
	  echo "$$name: failed as expected"; grep -F "$$expect" $$folder/logs/eco.out | head -n 1; \
	done
