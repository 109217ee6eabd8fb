source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

set grt_input [stage_input $build/6_cts.odb]
if {$grt_input ne "$build/6_cts.odb"} {
  set grt_parasitics {estimate_parasitics -global_routing}
}
source flow/common/grt_open.tcl

# GLOBAL ROUTE
# On overflow the database and the congestion map are kept for a look, and
# the stage fails.
file mkdir $build/reports
set congestion $build/reports/7_grt.congestion.rpt
set picture [list save_image -width $picture_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Heat Maps/Routing Congestion} true} \
  $build/7_grt_congestion.png]
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  write_db $build/7_grt_failed.odb
  {*}$picture
  error "global route overflows: $message"
}
{*}$picture

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack $corners

# Repair runs inside an incremental global route, so that each net it
# changes is routed again before it is timed. Repaired outside it, the new
# nets had no route: the repair read setup at +26 ps and the route after it
# -174 ps, and the incremental route after legalization took 45 minutes to
# two hours a round. So the legalized design is routed again whole, in 2.5
# to 6 minutes on the tile. A second repair after that route stayed at its
# first step for over seven minutes, so there is one repair here; the slew
# misses that the new route makes are mended in a session of its own
# (grt_slew.tcl), and what it loses in setup (-25 ps on a trial tile) is
# left to the ECO stage on the extracted route.
# Extraction read slews up to 390 ps on nets that repair had left just under
# the 320 ps limit, so repair keeps a fifth in hand. The setup margin covers
# the part of the loss from global route to extraction that the capacitance
# scale leaves.
proc now {} {
  clock format [clock seconds] -format %H:%M:%S
}
puts "repair from [now]"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
puts "global route, repaired before legalization"
report_corner_slack $corners

detailed_placement
puts "global route again from [now]"
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion} message]} {
  write_db $build/7_grt_failed.odb
  {*}$picture
  error "global route after repair overflows: $message"
}
puts "global route again done at [now]"
check_placement -verbose

write_db $build/7_grt.odb
estimate_parasitics -global_routing
puts "global route, after repair and a new route"
report_corner_slack $corners
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
