source flow/common/asap7.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db build/sq_tile/4_pdn.odb
read_kit_liberty SS
set_kit_rules

# FLOW CONSTRAINTS
# scan_en stays free here, so that repair also sees the enable's hold paths.
set flow_scan_en_free 1
read_sdc flow/sq_tile/sq_tile_func.sdc

# GLOBAL PLACEMENT
# The scan netlist fills nearly 60% of the core. A target density just above
# that spreads the cells over the whole tile, where 0.70 packed them against
# the pin edge and left the north corners empty, with more congestion.
global_placement -timing_driven -routability_driven -density 0.64

# SCAN CHAINS
stitch_scan_chains 8 scan_in scan_out 400

# PORT BUFFERS AND DESIGN REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# SPARE CELLS
# A grid of 4 by 3 groups over the core, each moved within its window off the
# densest rows. They are FIRM from here on.
set core [[ord::get_db_block] getCoreArea]
insert_spare_groups sq_tile 4 3 4.0 6.0 [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {}

# DETAILED PLACEMENT
# Mirroring follows in a session of its own (flow/common/mirror.tcl), so the
# reports below are from before it.
detailed_placement
check_placement -verbose

write_db build/sq_tile/5_place.odb

# REPORTS
# Timed as signoff times func: scan_en held at 0 on top of the flow constraints,
# which then differ from sq_tile_func.sdc only on the held enable's paths.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
file mkdir build/sq_tile/reports
set report build/sq_tile/reports/5_place

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report.endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -digits 1 > $report.classes.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 >> $report.classes.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] -digits 1 >> $report.classes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area

# CELLS BY FLAVOUR
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour [dict keys $counts] {
  puts [format "%-3s %6d cells %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

# The supply nets are hidden, so that the cells and the M6 bands show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/sq_tile/5_place.png
