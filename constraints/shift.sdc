# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester pulses both clocks together at 100 MHz.
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk  -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk reg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high, which selects the scan input of every scan flop and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive through shift, so no reset reaches the chains.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

set shift_budget [expr {0.40 * $shift_period}]
port_budget $core_outside s_axi_*   $shift_budget
port_budget $core_outside m_axi_*   $shift_budget
port_budget $core_outside tlb_*     $shift_budget
port_budget $core_outside page_*    $shift_budget
port_budget $reg_outside  csr_*     $shift_budget

# Chains 0 to 14 hold the core_clk flops and chain 15 the reg_clk flops
port_budget $core_outside scan_en $shift_budget
for {set chain 0} {$chain < 15} {incr chain} {
    port_budget $core_outside [list scan_in\[$chain\] scan_out\[$chain\]] $shift_budget
}
port_budget $reg_outside {scan_in[15] scan_out[15]} $shift_budget

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# No chain mixes the two clocks, so every path between them is a functional
# crossing of the register port, which shift does not use. Each is bounded to
# one shift period and its hold check is dropped, as in functional mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
