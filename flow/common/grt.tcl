source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/6_cts.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
scale_layer_capacitance $scaled_layers 1.2 [lindex $corners 0]

set flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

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
# first step for over seven minutes, so there is one repair; what the new
# route loses (-25 ps of setup on a trial tile) is left to the ECO stage on
# the extracted route.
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
