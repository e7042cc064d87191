# ============================================================================
# layout_picture.tcl : layout and placement density pictures of a DEF
# ============================================================================

set lef_list [open $::env(LEF_LIST)]
foreach lef [split [string trim [read $lef_list]] \n] {
  read_lef $lef
}
close $lef_list
read_def $::env(LAYOUT_DEF)

set stem [file rootname [file tail $::env(LAYOUT_DEF)]]
set no_supplies [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

# Density in 10 um bins, the bin of the floorplan check
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement rebuild

save_image -resolution 0.25 {*}$no_supplies $::env(PICTURE_DIR)/$stem.png
save_image -resolution 0.25 {*}$no_supplies \
  -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_DIR)/${stem}_density.png
gui::dump_heatmap Placement $::env(PICTURE_DIR)/${stem}_density.csv
