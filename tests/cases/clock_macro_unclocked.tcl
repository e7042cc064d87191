# ============================================================================
# clock_macro_unclocked.tcl : one data macro with its clock pin open
# ============================================================================
# expect: has no clock at

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
    break
  }
}
write_def $::env(CASE_OUTPUT)
