# ============================================================================
# floorplan_pin_moved.tcl : AXI4 slave pin moved to the north edge
# ============================================================================
# expect: s_axi_awid[0] at

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm {s_axi_awid[0]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
write_def $::env(CASE_OUTPUT)
