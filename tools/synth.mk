# ============================================================================
# synth.mk : synthesis and equivalence checking with gatesyn and eqcheck
# ============================================================================

TOP        := fault_stall_queue
SYNTH_DIR  := build/synth
EQUIV_DIR  := build/equiv
THREADS    ?= 4

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------
RTL_FILES  ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))

# SS corner. The first Vt gives the units and the flops, and the SRAM views,
# which are in ns and pF, come last.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS        ?= LVT RVT SLVT
CELL_LIBS  := $(foreach vt,$(VTS),\
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach name,fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x34,$(LIB_DIR)/$(name).lib)
SYNTH_LIBS := $(strip $(CELL_LIBS) $(MACRO_LIBS))
export SYNTH_LIBS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth equiv

synth: $(SYNTH_DIR)/$(TOP).v

# Synthesis runs again when the content of its inputs changes, not their
# dates: the stamp holds a checksum of the sources, the constraints, the
# libraries' names and this step's files, and is rewritten only when that
# changes.
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc constraints/common.tcl tools/synth.tcl tools/synth.mk

$(SYNTH_DIR)/stamps/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(SYNTH_INPUTS) $(SYNTH_LIBS) $(THREADS); cat $(SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

# The run writes into next/ and replaces the last results only when it ends
# well, since the layout may be reading them.
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/stamps/synth.sha
	rm -rf $(SYNTH_DIR)/next
	mkdir -p $(SYNTH_DIR)/next
	gatesyn --run-record $(SYNTH_DIR)/next/run.json \
	    tools/synth.tcl $(SYNTH_DIR)/next $(THREADS) constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/next/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/next/synth.log; exit 1; }
	mkdir -p $(SYNTH_DIR)/next/sources
	cp $(RTL_FILES) $(SYNTH_DIR)/next/sources/
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/sources
	mv $(SYNTH_DIR)/next/* $(SYNTH_DIR)/
	rmdir $(SYNTH_DIR)/next
	grep -h "\[FLOW-040\]\|\[SEQ-011\]" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# The units kept apart, for the count of cells by unit (units.txt). The run
# has its own folder and leaves the layout's netlist as it is.
UNITS_DIR := build/synth-units
UNITS     := ingress stall_buffer context_tracker release_engine page_request_unit egress csr_port csr_registers

.PHONY: synth-units
synth-units:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	SYNTH_UNITS="$(UNITS)" gatesyn --run-record $(UNITS_DIR)/run.json \
	    tools/synth.tcl $(UNITS_DIR) $(THREADS) constraints/func.sdc $(RTL_FILES) \
	    > $(UNITS_DIR)/synth.log 2>&1 || { tail -n 30 $(UNITS_DIR)/synth.log; exit 1; }
	cat $(UNITS_DIR)/summary.txt $(UNITS_DIR)/units.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# NETLIST defaults to the synthesized netlist, and may name a netlist of the
# layout. The stages of the last synthesis guide the proof. A layout netlist
# whose synthesis was older than the RTL can be checked against the sources
# of that synthesis with RTL_FILES="$(wildcard build/synth/sources/*.sv)".
NETLIST    ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_RUN  := $(EQUIV_DIR)/$(notdir $(basename $(NETLIST)))

equiv: $(NETLIST)
	THREADS=$(THREADS) bash tools/equiv.sh $(TOP) $(NETLIST) $(EQUIV_RUN) $(SYNTH_DIR)/stages $(RTL_FILES)
