# ============================================================================
# config.mk : layout flow settings, by stage
# ============================================================================

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME      = fault_stall_queue
export DESIGN_NICKNAME  = fault_stall_queue
export PLATFORM         = asap7
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

# Scan flops stay sizable. The platform's list is overridden because it bars
# SDF*, and DFFHQx4 goes because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Setup is repaired at SS and hold at FF. The SRAM views are typical only,
# so the same Liberty serves both corners.
SRAM_VIEWS              = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS  = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef)
export ADDITIONAL_LIBS  = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze: 62% starting utilization at 1.6:1
# gave a core of 293.814 x 184.140 um (682 rows) and a die of
# 298.134 x 188.460 um, the die area that the locked limits bound. It stays
# fixed whatever the netlist; flow/outline.tcl reports the utilization it
# gives and derives an outline from the other three settings only where
# DIE_AREA is empty.
export DIE_AREA              = 0 0 298.134 188.460
export CORE_AREA             = 2.160 2.160 295.974 186.300
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 2.16
export MACRO_HALO            = 2.0
export MACRO_ROWS_HALO_X     = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(MACRO_HALO)
export MACRO_PLACE_HALO      = $(MACRO_HALO) $(MACRO_HALO)

export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/floorplan_end.tcl
export POWER_SOURCES         = $(RESULTS_DIR)/power_sources.toml

# The floorplan stage's setup repair of the netlist works to 10 ps. The
# clock tree and global routing stages repair to LAYOUT_SETUP_MARGIN.
export SETUP_SLACK_MARGIN    = 10

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Local density may not pass 70% anywhere. Global placement aims lower, so
# that repair buffers and legalization have room to grow it.
export PLACE_DENSITY         = 0.56
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

export FINAL_CORE_PERIOD     = 833.3

export SCAN_CHAINS           = 16
export SCAN_BUFFER           = BUFx4f_ASAP7_75t_R

# Each switching port keeps a buffer (flow/place_start.tcl)
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_start.tcl

export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl
export DENSITY_BIN           = 10.0
export SPREAD_DENSITY        = 64
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_spread.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_end.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless it is bounded. Sign-off holds
# the port registers to 30 ps of their mean arrival and clock pins to 60 ps of
# slew at the typical corner. Repair waits for the constraints to be read
# again on the built tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_start.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_end.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SETUP_MARGIN    = 30
export HOLD_SLACK_MARGIN      = 20

# Hold repair uses the kit's delay cells, which the platform bars with its
# other weak cells: one HB4xp67 gives about 42 ps at FF, three BUFx2's worth,
# in the area of one BUFx4 (runs/hold_6.rst). The register port's input
# paths get 20 ps more hold uncertainty in the layout than the constraints'
# 8 ps, and the functional inputs of core_clk a minimum input delay 20 ps
# below the constraints', since the estimates before detailed routing put up
# to 25 ps more delay on such paths than extraction finds.
export HOLD_DELAY_CELLS            = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export LAYOUT_REG_HOLD_UNCERTAINTY = 28
export LAYOUT_PORT_HOLD_MARGIN     = 20

# ----------------------------------------------------------------------------
# Routing and final
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_start.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_start.tcl
