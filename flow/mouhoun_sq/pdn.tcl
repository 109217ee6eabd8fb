source flow/common/asap7.tcl

read_db build/mouhoun_sq/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MESH
# Bumps lie on a 55 um grid from (27.5, 27.5), VDD where i + j is even. M8
# and M9 straps alternate VDD and VSS every 5.5 um, with a VDD strap 2.75 um
# below and west of each bump centre and a VSS strap as far above and east.
# Ten straps to a bump pitch keeps that order at every bump, so each pad,
# whichever its rail, lies over straps of its own rail. Offsets count to the
# centre line of the first stripe.
set bump_pitch 55.0
set bump_origin 27.5
set strap_pitch [expr {$bump_pitch / 10}]
set pair_pitch [expr {2 * $strap_pitch}]
set first_vdd [expr {$bump_origin - $strap_pitch / 2}]

set mesh_width 1.6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$strap_pitch - $mesh_width}] \
  -pitch $pair_pitch -offset [expr {fmod($first_vdd, $pair_pitch) - $core_y}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$strap_pitch - $mesh_width}] \
  -pitch $pair_pitch -offset [expr {fmod($first_vdd, $pair_pitch) - $core_x}] -starts_with POWER

# M7 STRAPS
# VDD and VSS pairs on the same 11 um pitch, between the M9 straps. They drop
# to the tiles' M6 pins and, in the spine and the die-edge rows, straight to
# the M2 rails, so the spine keeps M3 to M6 for its buses.
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$strap_pitch - $m7_width}] \
  -pitch $pair_pitch -offset [expr {fmod($first_vdd + $strap_pitch / 2, $pair_pitch) - $core_x}] \
  -starts_with POWER

# RAILS
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_connect -grid top -layers {M1 M2}
# The default V6 cuts of these stacks stand 34 nm apart, where the deck wants
# 45 (27,597 markers on the first routed top).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 array breaks the deck's spacing, so its cuts are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' power pins are their M6 straps. The default V6 cuts stand 34 nm
# apart, where the deck wants 45.
define_pdn_grid -name tile -macro -cells sq_tile -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db build/mouhoun_sq/4_pdn.odb
