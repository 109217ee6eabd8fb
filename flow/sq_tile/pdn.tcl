source flow/common/asap7.tcl
source flow/sq_tile/grid.tcl

read_db build/sq_tile/3_scan.odb
read_kit_liberty SS
set_kit_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m5_offset [m5_offset [expr {double([[$block getCoreArea] dx]) / $dbu}]]

# M6 BANDS FOR THE TOP
# The height is cut into three periods, and the middle third of each is left
# to the top's buses. The bands are symmetric about the tile's centre line, so
# they lie alike in the R0 and MX rows, and the routing blockages keep the
# tile's own wires out of them.
set periods 3
set period [expr {$die_height / $periods}]
set m6_layer [[ord::get_db_tech] findLayer M6]
set bands {}
for {set index 0} {$index < $periods} {incr index} {
  set bottom [expr {($index + 1.0 / 3) * $period}]
  set top [expr {($index + 2.0 / 3) * $period}]
  lappend bands [list $bottom $top]
  odb::dbObstruction_create $block $m6_layer 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}
puts "M6 bands for the top: $bands"

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails, M5 straps across the whole core, and M6 straps, which are
# the tile's power pins. A VDD and VSS pair of M6 straps is centred in the
# thirds below and above each band. Stripe offsets count to the centre line of
# the first stripe.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

set m6_width 0.288
set m6_spacing 0.096
set pair_half [expr {($m6_width + $m6_spacing) / 2}]
foreach sixths {1 5} {
  set centre [expr {$sixths * $period / 6}]
  add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $period -offset [expr {$centre - $pair_half - $core_y}]
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db build/sq_tile/4_pdn.odb
