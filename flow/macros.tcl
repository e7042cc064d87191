# ============================================================================
# macros.tcl : SRAM rows, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]

# Channel widths (um)
set data_channel    12.0
set narrow_channel   8.0
set middle_channel  20.0
set halo            $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc expect_count {what insts count} {
  if {[llength $insts] != $count} {
    set names {}
    foreach inst $insts { lappend names [$inst getName] }
    utl::error FLW 901 "macros: expected $count $what macros, found [llength $insts]: $names"
  }
}

proc bank_of {inst} {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 902 "macros: no bank index in [$inst getName]"
  }
  return $bank
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set data_macros   [macros_of fakeram_256x128 *u_stall_buffer*]
set strobe_macros [macros_of fakeram7_256x32 *u_stall_buffer*]
set group_macros  [macros_of fakeram_256x64 *page*]
set link_macros   [macros_of fakeram7_256x34]
set tag_macros    {}
foreach inst [macros_of fakeram_256x64] {
  if {[lsearch -exact $group_macros $inst] < 0} { lappend tag_macros $inst }
}
expect_count data   $data_macros   8
expect_count strobe $strobe_macros 4
expect_count group  $group_macros  1
expect_count link   $link_macros   2
expect_count tag    $tag_macros    4

for {set bank 0} {$bank < 4} {incr bank} {
  dict set bank_data   $bank {}
  dict set bank_strobe $bank {}
}
foreach inst $data_macros   { dict lappend bank_data   [bank_of $inst] $inst }
foreach inst $strobe_macros { dict lappend bank_strobe [bank_of $inst] $inst }
for {set bank 0} {$bank < 4} {incr bank} {
  expect_count "bank $bank data"   [dict get $bank_data $bank]   2
  expect_count "bank $bank strobe" [dict get $bank_strobe $bank] 1
}

# ----------------------------------------------------------------------------
# Row plans, west to east
# ----------------------------------------------------------------------------

# Each entry is {instance orientation gap_after}. Fakeram pins sit on the
# left edge, so an MY macro faces the R0 macro east of it across a channel,
# and back-to-back macros abut.
proc facing_pair {west east channel} {
  return [list [list $west MY $channel] [list $east R0 0.0]]
}

set west_half [concat \
  [facing_pair {*}[dict get $bank_data 0] $data_channel] \
  [facing_pair [dict get $bank_strobe 0] [dict get $bank_strobe 1] $narrow_channel] \
  [facing_pair {*}[dict get $bank_data 1] $data_channel]]
set east_half [concat \
  [facing_pair {*}[dict get $bank_data 2] $data_channel] \
  [facing_pair [dict get $bank_strobe 2] [dict get $bank_strobe 3] $narrow_channel] \
  [facing_pair {*}[dict get $bank_data 3] $data_channel]]

lassign $tag_macros tag_00 tag_01 tag_10 tag_11
set north_row [concat \
  [facing_pair $tag_00 $tag_01 $narrow_channel] \
  [facing_pair {*}$link_macros $narrow_channel] \
  [facing_pair $tag_10 $tag_11 $narrow_channel]]

proc row_width {plan} {
  set width 0.0
  foreach entry $plan {
    lassign $entry inst orientation gap
    set width [expr {$width + [width_of $inst] + $gap}]
  }
  return [expr {$width - [lindex $plan end 2]}]
}

# South rows sit on the core's bottom edge, north rows hang from its top.
# The fakeram pins lie on M4 tracks only when a macro's origin is a whole
# number of M4 pitches up, so a north macro drops to the pitch below.
proc place_row {plan x edge_y side} {
  set tech  [[ord::get_db] getTech]
  set pitch [expr {double([[$tech findLayer M4] getPitch]) / [$tech getDbUnitsPerMicron]}]
  foreach entry $plan {
    lassign $entry inst orientation gap
    set y $edge_y
    if {$side eq "north"} {
      set y [expr {floor(($edge_y - [height_of $inst]) / $pitch + 1e-6) * $pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + [width_of $inst] + $gap}]
  }
}

# ----------------------------------------------------------------------------
# Bank row along the south edge
# ----------------------------------------------------------------------------

# Bank 0 is in the west. The middle channel lines up with the core centre,
# where the register, clock and scan pins enter.
set west_width [row_width $west_half]
set east_width [row_width $east_half]
set bank_x0 [expr {$core_middle - $middle_channel / 2.0 - $west_width}]
set bank_x1 [expr {$core_middle + $middle_channel / 2.0 + $east_width}]
if {$bank_x0 < $core_x0 + 2 * $halo || $bank_x1 > $core_x1 - 2 * $halo} {
  utl::error FLW 903 [format "macros: bank row %.1f um wide does not fit the core (%.1f um)" \
    [expr {$bank_x1 - $bank_x0}] [expr {$core_x1 - $core_x0}]]
}

place_row $west_half $bank_x0 $core_y0 south
place_row $east_half [expr {$core_middle + $middle_channel / 2.0}] $core_y0 south

# ----------------------------------------------------------------------------
# Tag and link row along the north edge, group table to its west
# ----------------------------------------------------------------------------

set north_width [row_width $north_row]
set north_x0 [expr {$core_middle - $north_width / 2.0}]
place_row $north_row $north_x0 $core_y1 north

# The group table turns its pins west, toward the page-request pins.
set group [lindex $group_macros 0]
set group_x [expr {$north_x0 - [width_of $group]}]
place_row [list [list $group R0 0.0]] $group_x $core_y1 north

# ----------------------------------------------------------------------------
# Halos and channel blockages
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $data_macros $strobe_macros $tag_macros $link_macros $group_macros] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Pin channels get soft blockages, so that global placement leaves them to
# the wires while repair and hold buffers can still sit next to the pins.
proc channel_blockage {west east} {
  set block [ord::get_db_block]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {min([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

foreach plan [list $west_half $east_half $north_row] {
  foreach {west_entry east_entry} $plan {
    channel_blockage [lindex $west_entry 0] [lindex $east_entry 0]
  }
}

# The middle channel has no macro pins. It stays open, so that the port
# buffers and register-port logic of the south pins can sit beside them.
