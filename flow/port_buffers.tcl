# ============================================================================
# port_buffers.tcl : keep the buffer at each switching port through repair
# ============================================================================

# The placer puts a buffer on every data port. Setup repair may take such a
# buffer out and hang the logic straight on the port, which leaves the port
# without the buffer that each switching port needs. The buffers are marked
# dont_touch here, and the mark stays in the database, so that no later
# repair removes them. Clock ports feed the tree, so they are left out, and
# so are the ports that match a pattern of skip. The scan_en tree is built
# behind its port buffer, which keeps the port's load to one pin.

proc keep_port_buffers {{skip {}}} {
  set block [ord::get_db_block]
  set kept 0
  set bare {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact {core_clk reg_clk} $name] >= 0} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set buffer ""
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set buffer $inst
        }
      }
    } else {
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
          }
        }
      }
    }
    if {$buffer eq ""} {
      # A port tied to a constant has no cell on its net
      if {[llength $iterms] > 0} {
        lappend bare $name
      }
      continue
    }
    $buffer setDoNotTouch 1
    incr kept
  }
  puts "port_buffers: $kept port buffers kept through repair"
  if {[llength $bare] > 0} {
    puts "port_buffers: [llength $bare] ports with logic and no buffer: [lrange $bare 0 9]"
  }
}
