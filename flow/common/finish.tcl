source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/8_eco.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules

# SPARE SUPPLIES
# global_connect skips a dont_touch cell (ODB-0383), and the spare gates and ties
# are dont_touch from placement on, so their supply pins are joined here.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not on a supply net"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
extract_to $build/final.spef

# REPORTS
# Timed as sign-off times func, with scan_en held at 0.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
report_reference $corners
report_corner_slack $corners
report_clock_tree clk $corners
set report $build/reports/final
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
save_image -width [expr {$picture_width / 2}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png
