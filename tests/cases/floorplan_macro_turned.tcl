# ============================================================================
# floorplan_macro_turned.tcl : bank macro turned R180
# ============================================================================
# expect: is turned R180

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}
write_def $::env(CASE_OUTPUT)
