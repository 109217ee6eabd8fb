source flow/common/asap7.tcl

set tile_views build/sq_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

# The placed database by default; the final one, with its parasitics, when
# REPORT_STAGE is final.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
read_db build/mouhoun_sq/$stage.odb
read_kit_liberty SS
read_liberty $tile_views/sq_tile_SS.lib
set_kit_rules
set_routing_layers -signal M2-M7 -clock M4-M7
if {$stage eq "final"} {
  read_spef build/mouhoun_sq/final.spef
  set ::clock_tree_built 1
}
read_sdc flow/mouhoun_sq/mouhoun_sq.sdc
if {$stage ne "final"} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/mouhoun_sq/reports
set report build/mouhoun_sq/reports/$stage

# SLACK
report_worst_slack -max > $report.slack.rpt
report_worst_slack -min >> $report.slack.rpt
report_wns >> $report.slack.rpt
report_tns >> $report.slack.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $report.endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# SPLIT PICK
# S3 to S4: from each group's tiles to its own registers. S4 to S5: from the
# group's registers to the result registers at the west end.
set groups {u_pick_west0 {0 1} u_pick_west1 {2 3} u_pick_east {4 5 6 7}}
set result_data [get_pins -hierarchical u_load_path/result_*/D]
foreach {group segments} $groups {
  set tiles [get_cells [lmap segment $segments {format "g_segment\[%d\].u_tile" $segment}]]
  set group_data [get_pins -hierarchical u_load_path/$group/*/D]
  set group_clocks [get_pins -hierarchical u_load_path/$group/*/CLK]
  report_checks -path_delay max -from $tiles -to $group_data -digits 1 > $report.s3_s4_$group.rpt
  report_checks -path_delay max -from $group_clocks -to $result_data -digits 1 > $report.s4_s5_$group.rpt
}

# CELLS AND UTILIZATION
# Counted over the top's own cells: taps and end caps aside, tiles apart.
set flavours [dict create]
set cell_area 0.0
set spine_area 0.0
set tile_area 0.0
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set tile_area [expr {$tile_area + $area}]
    continue
  }
  set y [[$inst getBBox] yMin]
  if {$y >= $spine_bottom && $y < $spine_top} {
    set spine_area [expr {$spine_area + $area}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}

set row_area 0.0
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  set row_area [expr {$row_area + $area}]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set spine_rows [expr {$spine_rows + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $report.summary.rpt w]
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts $summary "top cells (no taps): $cells"
foreach flavour [lsort [dict keys $flavours]] {
  puts $summary [format "  %-3s %6d cells %5.1f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts $summary [format "top cell area %.1f um2, tiles %.1f um2" $cell_area $tile_area]
puts $summary [format "die utilization %.1f%% (cells, taps and tiles over the core)" \
  [expr {100.0 * ($cell_area + $tile_area) / $core_area}]]
puts $summary [format "row utilization %.1f%% (cells and taps over every row)" \
  [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "spine utilization %.1f%% (%.1f um2 over %.1f um2 of rows)" \
  [expr {100.0 * $spine_area / $spine_rows}] $spine_area $spine_rows]
close $summary

puts [exec cat $report.summary.rpt]
puts [exec cat $report.slack.rpt]

# LAYOUT PICTURE
# Without the supply nets, which would cover the cells, and at a resolution
# fine enough for the spine's cells to be drawn.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/mouhoun_sq/$stage.png
