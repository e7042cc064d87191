# ============================================================================
# slvt_all_swapped.tcl : every logic cell swapped to SLVT
# ============================================================================
# expect: is over the limit of 35%

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_def $::env(CASE_OUTPUT)
