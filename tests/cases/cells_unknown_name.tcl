# ============================================================================
# cells_unknown_name.tcl : one hold buffer under a name of no class
# ============================================================================
# expect: cells fit no class

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    $inst rename mystery1
    break
  }
}
write_def $::env(CASE_OUTPUT)
