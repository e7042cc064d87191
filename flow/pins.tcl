# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_boxes {args} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $args [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# ----------------------------------------------------------------------------
# South: register port, clocks, resets and scan
# ----------------------------------------------------------------------------

# They enter through the widest gap in the bank row.
set bank_row [macro_boxes fakeram_256x128 fakeram7_256x32]
set gap_width 0
for {set i 1} {$i < [llength $bank_row]} {incr i} {
  set west_edge [lindex $bank_row [expr {$i - 1}] 1]
  set east_edge [lindex $bank_row $i 0]
  if {$east_edge - $west_edge > $gap_width} {
    set gap_width [expr {$east_edge - $west_edge}]
    set south_x0  [expr {double($west_edge) / $dbu}]
    set south_x1  [expr {double($east_edge) / $dbu}]
  }
}
# The pins keep 2 um from each macro: at the macros' corners the global
# router found too few horizontal tracks for the wires that leave the
# outermost pins.
set south_inset 2.0
set_io_pin_constraint \
  -pin_names [ports_like csr_* core_clk core_rst_n reg_clk reg_rst_n scan_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$south_x0 + $south_inset}] [expr {$south_x1 - $south_inset}]]

# ----------------------------------------------------------------------------
# North: TLB and page-request links, west of the tag row
# ----------------------------------------------------------------------------

# The tag row starts at the first tag or link macro east of the group table.
set north_row [macro_boxes fakeram_256x64 fakeram7_256x34]
set north_x1 [expr {double([lindex $north_row 1 0]) / $dbu}]
set_io_pin_constraint \
  -pin_names [ports_like tlb_* page_*] \
  -region [format "top:%.3f-%.3f" $die_x0 $north_x1]

# ----------------------------------------------------------------------------
# West and east: AXI4 slave and master
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_like s_axi_*] -region left:*
set_io_pin_constraint -pin_names [ports_like m_axi_*] -region right:*
