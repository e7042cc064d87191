# ============================================================================
# util_rows_cut.tcl : floorplan with its top 60 rows removed
# ============================================================================
# expect: starting utilization

foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] \n] {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

set rows [lsort -integer -decreasing -index 0 [lmap row [[ord::get_db_block] getRows] {
  list [[$row getBBox] yMin] $row
}]]
foreach entry [lrange $rows 0 59] {
  odb::dbRow_destroy [lindex $entry 1]
}
write_def $::env(CASE_OUTPUT)
