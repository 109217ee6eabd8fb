source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/6_1_tree.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5

# PORT BUDGETS ON THE TREE
# The budgets count from the mean arrival at the registers, so the SDC is read
# once the tree exists.
estimate_parasitics -placement
read_flow_sdc $corners
estimate_parasitics -placement
puts "before repair"
report_corner_slack $corners

# TIMING REPAIR
# Hold gets a margin for the few picoseconds that flat timing of the top reads
# worse inside the tile than the tile alone.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# DETAILED PLACEMENT
# Mirroring follows once the last session has written the stage's database, in
# a session of its own (flow/common/mirror.tcl), so the reports below are from
# before it.
detailed_placement
check_placement -verbose

write_db $build/6_cts.odb

# REPORTS
estimate_parasitics -placement
puts "after repair"
report_corner_slack $corners
set_case_analysis 0 [get_ports scan_en]
report_clock_tree clk $corners
file mkdir $build/reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $build/reports/6_cts.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/6_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
