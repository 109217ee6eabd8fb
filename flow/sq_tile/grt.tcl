source flow/common/asap7.tcl
source flow/sq_tile/analysis.tcl

read_db build/sq_tile/6_cts.odb
set corners {SS TT FF}
read_kit_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5

set flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc flow/sq_tile/sq_tile_func.sdc

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signals start on M2. The M6 bands are
# routing obstructions from the power grid stage, and M7 and above belong to
# the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# On overflow the database and the congestion map are kept for a look, and
# the stage fails.
file mkdir build/sq_tile/reports
set congestion build/sq_tile/reports/7_grt.congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  write_db build/sq_tile/7_grt_failed.odb
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} build/sq_tile/7_grt_congestion.png
  error "global route overflows: $message"
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} build/sq_tile/7_grt_congestion.png

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack $corners

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

write_db build/sq_tile/7_grt.odb

# REPORTS
estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slack $corners
set_case_analysis 0 [get_ports scan_en]
report_clock_tree clk $corners
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > build/sq_tile/reports/7_grt.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > build/sq_tile/reports/7_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
