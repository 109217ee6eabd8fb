source flow/common/asap7.tcl
source flow/sq_tile/analysis.tcl

read_db build/sq_tile/7_route.odb
set corners {SS TT FF}
read_kit_corners $corners
set_kit_rules

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db build/sq_tile/final.odb
write_def build/sq_tile/final.def
write_verilog build/sq_tile/final.v

# EXTRACTION
# The technology LEF gives no via resistance. The values are the platform's,
# as sign-off sets them before it extracts.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/sq_tile/final.spef

# REPORTS
# Timed as sign-off times func, with scan_en held at 0.
read_spef build/sq_tile/final.spef
set ::clock_tree_built 1
read_sdc flow/sq_tile/sq_tile_func.sdc
report_corner_slack $corners
report_clock_tree clk $corners
set report build/sq_tile/reports/final
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $report.hold_$corner.rpt
}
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

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/sq_tile/final.png
