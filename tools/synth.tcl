# ============================================================================
# synth.tcl : gatesyn script for fault_stall_queue
# ============================================================================

lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set top fault_stall_queue

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# SYNTH_LIBS holds the SS cell libraries, first Vt first, then the SRAM views.
# The first library sets the units, and the SRAM views are in ns and pF.
read_liberty $::env(SYNTH_LIBS)

# Weak cells as the platform bars them, flops without a scan twin, latches,
# and the scan flops themselves, which the layout swaps in.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*     DFFLQx4_*     DFFASRHQNx1_*
    DHLx*         DLLx*
    SDFH*         SDFL*
    ICGx*DC_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# SYNTH_PARAMETERS (such as N_CONTEXTS=64) serves trial runs of other sizes.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $top {*}$parameters {*}$sources

# SYNTH_UNITS keeps the units named in it apart, so that report_cell_usage
# counts each; such a netlist is for the count only and the layout never
# reads it.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy $::env(SYNTH_UNITS)
}
set_reset_inputs {core_rst_n reg_rst_n}

# Registers keep their names, values and polarity, so that the RTL check of
# sign-off and equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every SRAM stays, so the floorplan finds all of them while parts of the RTL
# are still unread.
set_design_rules -keep_macros

set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : "ICGx1_ASAP7_75t_L"}]
if {$clock_gate ne "none"} {
    set_clock_gating -cells $clock_gate
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results           > $out_dir/results.txt
report_cell_usage        > $out_dir/cell_usage.txt
report_estimate          > $out_dir/estimate.txt
report_checks            > $out_dir/worst_path.txt
report_memories          > $out_dir/memories.txt
report_check_types -violators > $out_dir/electrical.txt
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    report_cell_usage > $out_dir/units.txt
}

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------
# The scan area adds, for each flop, the area of its SDF twin over its own.
set counts {}
foreach name {cells buffers inverters flops clock_gates ties macros L R SL} { dict set counts $name 0 }
set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
set twin_delta {}

foreach cell [get_cells *] {
    set ref  [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match fakeram* $ref]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} { dict incr counts $vt }

    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $ref -> edge size vt]} {
        dict incr counts flops
        if {![dict exists $twin_delta $ref]} {
            set twin [get_lib_cells */SDF${edge}x${size}_ASAP7_75t_$vt]
            dict set twin_delta $ref [expr {[get_property $twin area] - $area}]
        }
        set scan_delta [expr {$scan_delta + [dict get $twin_delta $ref]}]
    } elseif {[string match ICG* $ref]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $ref]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}

set cells [dict get $counts cells]
set share [expr {$cells ? 100.0 / $cells : 0.0}]
set summary [open $out_dir/summary.txt w]
foreach {label value} [list \
        "standard cells"           $cells \
        "buffers"                  [dict get $counts buffers] \
        "inverters"                [dict get $counts inverters] \
        "flops"                    [dict get $counts flops] \
        "clock gates"              [dict get $counts clock_gates] \
        "tie cells"                [dict get $counts ties] \
        "macros"                   [dict get $counts macros] \
        "LVT share %"              [format %.1f [expr {$share * [dict get $counts L]}]] \
        "RVT share %"              [format %.1f [expr {$share * [dict get $counts R]}]] \
        "SLVT share %"             [format %.1f [expr {$share * [dict get $counts SL]}]] \
        "cell area um2"            [format %.1f $cell_area] \
        "scan flop delta um2"      [format %.1f $scan_delta] \
        "cell area after scan um2" [format %.1f [expr {$cell_area + $scan_delta}]] \
        "macro area um2"           [format %.1f $macro_area]] {
    puts $summary [format "%-26s %s" $label $value]
}
close $summary
