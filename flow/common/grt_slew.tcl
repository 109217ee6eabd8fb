source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/common/legalize.tcl
source flow/$::env(LEVEL)/setup.tcl

set grt_input [stage_input $build/7_grt.odb]
set grt_parasitics {estimate_parasitics -global_routing}
source flow/common/grt_open.tcl
set congestion $build/reports/7_grt.congestion.rpt
proc now {} {
  clock format [clock seconds] -format %H:%M:%S
}

# SLEW ON THE NEW ROUTE
# A session of its own, after the global route stage's sessions and on the
# database that they wrote. Their second route takes some nets a longer way
# than the first did: release-2's tile read 84 slew misses there (up to
# 467 ps against 320) that the repair before it had mended, and extraction
# found 86 in the routed tile. So repair_design runs again on that route's
# parasitics, and hold is repaired after it, since on release-2's tile the
# repeaters took FF hold from +4.1 ps to -9.7 ps.
#
# The unchanged nets keep the route's parasitics and the new ones are timed
# on placement estimates (est::set_parasitics_src), inside an incremental
# route that takes up every net the repair touches; only the new and resized
# cells are legalized. Timed on global routes, each repeater had its nets
# routed again before they were timed, each such route ran the maze router
# over the tile's crowded grid, and the repair stayed in its first pass for
# eight minutes. In the stage's own session, the incremental route that
# closes the repair still ran the maze router for over six minutes; in a
# session of its own, which loads the routes from the database's guides, one
# pass took release-2's tile from 84 pins to 5 in 20 seconds. A second pass
# mends what the new routes leave, and the drivers of what is still over
# are swapped to SLVT.
# The margin is the level's (grt_slew_margin in its settings, 20% when it
# gives none). At 20% on release-5's top, where the route left 12 pins over,
# the repair buffered 245 nets on their estimates and took SS setup from
# -27.4 ps to -109.5 ps, which the detailed route stage refused.
if {![info exists grt_slew_margin]} {
  set grt_slew_margin 20
}
proc repair_slew_on_route {congestion} {
  foreach pass {1 2} {
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "slew repair pass $pass from [now]: slew violations $slews, capacitance violations $caps"
    if {$slews + $caps == 0} break
    set before [cell_masters]
    global_route -start_incremental
    est::set_parasitics_src placement
    repair_design -slew_margin $::grt_slew_margin -cap_margin $::grt_slew_margin
    repair_timing -hold -hold_margin 10 -verbose
    legalize_new_cells $before
    global_route -end_incremental -congestion_iterations 100 -congestion_report_file $congestion
    estimate_parasitics -global_routing
  }
  puts "after slew repair at [now]: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# The drivers of what is left keep their footprint and pins, and so their
# routes, when swapped to SLVT. This comes after the hold repair: an
# incremental route started after a swap stopped with EST-0104 (inconsistent
# parasitics state) on release-13's first top.
proc swap_slew_on_route {} {
  if {[sta::max_slew_violation_count] == 0} return
  swap_slew_drivers $::build/reports/7_grt.slew.rpt
  estimate_parasitics -global_routing
  puts "after the swap at [now]: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# HOLD MARGIN AFTER THE LAST GLOBAL ROUTE
# The global route stage repairs hold with 10 ps in hand, then legalizes every
# cell and routes again, and detailed routing then reads hold lower still. So
# each session repairs hold again here, on the last global route, up to the
# level's grt_hold_margin (10 ps unless its setup.tcl says otherwise), with
# only the new cells legalized.
if {![info exists grt_hold_margin]} {
  set grt_hold_margin 10
}
proc repair_hold_on_route {congestion} {
  set hold [corner_worst_slack $::corners min]
  puts [format "hold before the margin repair %.1f ps, margin %.1f ps" $hold $::grt_hold_margin]
  if {$hold >= $::grt_hold_margin} return
  set before [cell_masters]
  global_route -start_incremental
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $::grt_hold_margin -verbose
  legalize_new_cells $before
  global_route -end_incremental -congestion_iterations 100 -congestion_report_file $congestion
  estimate_parasitics -global_routing
  puts "after the hold margin repair at [now]"
  report_corner_slack $::corners
}

# The routes of the stage's sessions stand in the database as guides, and
# the first estimate loads them.
estimate_parasitics -global_routing
puts "global route, before the slew repair"
report_corner_slack $corners
repair_slew_on_route $congestion
repair_hold_on_route $congestion
swap_slew_on_route

write_db $build/7_grt.odb

# REPORTS
estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slack $corners
set_case_analysis 0 [get_ports scan_en]
report_clock_tree clk $corners
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $build/reports/7_grt.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/7_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
