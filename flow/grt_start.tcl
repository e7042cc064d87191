# ============================================================================
# grt_start.tcl : capacity that global routing keeps back, by layer
# ============================================================================

# The platform keeps back a quarter of every layer's tracks. With that, the
# global router ended over the kept capacity on about 1,100 gcell edges,
# nine in ten of them on M6, and the rest on M2 and M4 at the south pin gap,
# where the SRAM read data of the west banks runs east under the macros.
# Every such edge still had free tracks. M2 and M4 keep nothing back. M6 is
# the only horizontal signal layer over the SRAM row, which blocks M1 to M4:
# with nothing kept back there, the detailed router was left with shorts on
# M6 at the pin gap, so it keeps a tenth. The vertical layers keep a little.
#   layer  kept back
#   M2     0.00
#   M3     0.15
#   M4     0.00
#   M5     0.15
#   M6     0.10
#   M7     0.10
foreach {layer share} {M2 0.00 M3 0.15 M4 0.00 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $share
}

# The repair after global routing may use the kit's delay cells for hold
# (HOLD_DELAY_CELLS, flow/cts_end.tcl). The stage runs its repairs in one
# call, so they stay free for it all; setup repair and the design rules'
# repair seek drive, which these weak cells do not give.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}

# The repair after global routing works to the clock tree stage's setup
# margin (flow/cts_end.tcl).
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
