# ============================================================================
# pdn.tcl : power grid, M1 rails to the M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Strap widths and pitches (um). M8 and M9 carry only power and are as wide as
# the rules allow. M9 repeats every 8 um, so that every 16 um bump pad covers
# two straps of its own rail. M6 repeats every 10.8 um only: it is the one
# horizontal signal layer over the SRAM row, which blocks M1 to M4, and its
# signal tracks bound global routing there.
#   layer  width  spacing  pitch  offset
#   M5     0.120  0.072     5.4   0.300
#   M6     0.288  0.096    10.8   0.513
#   M7     0.544  0.160    10.8   1.000
#   M8     2.000  3.000    10.0   2.000
#   M9     2.000  2.000     8.0   2.000
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 2.000 -pitch 8.0  -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitches keep pdngen's via arrays within the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across each macro. The core's M5 straps
# run on over the macros and drop onto them here.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO)" -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
