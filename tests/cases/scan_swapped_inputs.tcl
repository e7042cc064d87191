# ============================================================================
# scan_swapped_inputs.tcl : two scan inputs of one chain swapped
# ============================================================================
# expect: scan flops are on no chain

# Usage: tclsh scan_swapped_inputs.tcl NETLIST OUTPUT
#
# Flop B follows flop A directly in a chain. With their scan inputs swapped, A
# shifts into itself and B takes A's place, so the chain loses A.

lassign $argv input output
set file [open $input r]
set text [read $file]
close $file

set pattern {\n\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s+(\S+)\s*\(([^;]*)\);}
set scan_input {}
set driver_of  {}
foreach {whole name pins} [regexp -all -inline -indices $pattern $text] {
  set connections [string range $text {*}$pins]
  set pins_start  [lindex $pins 0]
  if {[regexp -indices {\.SI\(([^)]*)\)} $connections -> net]} {
    dict set scan_input [string range $text {*}$name] \
      [list [expr {$pins_start + [lindex $net 0]}] [expr {$pins_start + [lindex $net 1]}]]
  }
  if {[regexp {\.QN\(([^)]*)\)} $connections -> net]} {
    dict set driver_of $net [string range $text {*}$name]
  }
}

# First pair of neighbours in file order
set pair {}
dict for {follower range} $scan_input {
  set net [string range $text {*}$range]
  if {[dict exists $driver_of $net] && [dict get $driver_of $net] ne $follower} {
    set pair [list [dict get $driver_of $net] $follower]
    break
  }
}
if {$pair eq {}} {
  puts stderr "no two neighbouring scan flops found in $input"
  exit 1
}
lassign $pair leader follower
set leader_range   [dict get $scan_input $leader]
set follower_range [dict get $scan_input $follower]
set leader_net     [string range $text {*}$leader_range]
set follower_net   [string range $text {*}$follower_range]

# The later range is replaced first, so the earlier one keeps its place.
set edits [lsort -integer -decreasing -index 0 [list \
  [list {*}$leader_range $follower_net] [list {*}$follower_range $leader_net]]]
foreach edit $edits {
  lassign $edit first last net
  set text [string replace $text $first $last $net]
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "swapped the scan inputs of $leader ($leader_net) and $follower ($follower_net)"
