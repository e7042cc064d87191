# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# 869.6 ps is the base stepping; the second stepping sets core_period to
# 833.3 as a Tcl or environment variable.
if {![info exists core_period]} {
    set core_period [expr {[info exists ::env(core_period)] ? $::env(core_period) : 869.6}]
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.1 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# reg_clk
# ----------------------------------------------------------------------------
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold  8.0   [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so every scan mux and clock gate
# test enable passes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

port_budget $core_outside s_axi_*   [expr {0.40 * $core_period}]
port_budget $core_outside m_axi_*   [expr {0.50 * $core_period}]
port_budget $core_outside tlb_*     [expr {0.45 * $core_period}]
port_budget $core_outside page_*    [expr {0.45 * $core_period}]
port_budget $reg_outside  csr_*     2500.0

# Chains 0 to 14 hold the core_clk flops and chain 15 the reg_clk flops, each
# with 40% of its own clock
set scan_budget [expr {0.40 * $core_period}]
port_budget $core_outside scan_en $scan_budget
for {set chain 0} {$chain < 15} {incr chain} {
    port_budget $core_outside [list scan_in\[$chain\] scan_out\[$chain\]] $scan_budget
}
port_budget $reg_outside {scan_in[15] scan_out[15]} [expr {0.40 * [get_property [get_clocks reg_clk] period]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# core_clk and reg_clk are asynchronous. The register port crosses by a
# synchronized request and acknowledge, with address and data held stable
# while they are high, so every crossing is bounded to one core period and
# its hold check is dropped.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
