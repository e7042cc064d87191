# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester pulses both clocks together at 100 MHz, so they are timed as one
# domain and a chain that passes a lockup latch between them keeps its checks.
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
port_budget $core_outside scan_*    $shift_budget
