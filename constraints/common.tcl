# ============================================================================
# common.tcl : derates, port drive and load, reset bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their own delays get
# twice the cells' margin at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The input delays only name the domain of each reset.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk  [get_ports reg_rst_n]

# Both resets are asynchronous and enter a two-flop synchronizer in their own
# domain, so each is bounded to one period of that domain with no hold check.
set core_bound [get_property [get_clocks core_clk] period]
set reg_bound  [get_property [get_clocks reg_clk] period]
set_max_delay -ignore_clock_latency $core_bound -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reg_bound  -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Port budget helper
# ----------------------------------------------------------------------------
# Delays of one interface: -min 0 and -max at its budget, against the clock
# arrival that at_mean_arrival gives.
proc port_budget {outside pattern max_delay} {
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $max_delay $inputs
        set_input_delay  {*}$outside -min 0.0        $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max_delay $outputs
        set_output_delay {*}$outside -min 0.0        $outputs
    }
}
