source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/7_route.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
# Nets that the repair changes are timed on the global route, with the same
# capacitance scale as at that stage; every other net keeps its extraction.
scale_layer_capacitance $scaled_layers 1.2 [lindex $corners 0]
set_routing_layers -signal $signal_layers -clock $clock_layers

set flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "routed, before the ECO"
report_corner_slack $corners

# The stage mends only what the extracted route misses, and otherwise passes
# the routed database on as it is.
set setup [corner_worst_slack $corners max]
set hold [corner_worst_slack $corners min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "slew violations $slews, capacitance violations $caps"
# Sign-off's own extraction and timing read a few picoseconds apart from the
# flow's (a top hold path read +3.1 here and -1.3 there), so slack under 5 ps
# is mended too.
set margin 5.0
if {$setup >= $margin && $hold >= $margin && $slews == 0 && $caps == 0} {
  puts "no ECO: setup, hold, slew and capacitance are met with $margin ps in hand"
  write_db $build/8_eco.odb
  exit
}

# STEP 1: THRESHOLD SWAPS
# The kit's L, R and SL flavours of a cell share their layout apart from the
# threshold layers, so a swap keeps every pin and wire where it was, and the
# extraction stays valid. Setup is mended that way first.
proc slack_met {corners margin} {
  set setup [corner_worst_slack $corners max]
  set hold [corner_worst_slack $corners min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
    $setup $hold $slews $caps]
  expr {$setup >= $margin && $hold >= $margin && $slews == 0 && $caps == 0}
}
# The router's database callbacks, which a swap calls, need an open
# incremental route (without one the session crashes). The swapped nets keep
# their wires, so the global router leaves them as they are.
if {$setup < $margin} {
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 8 -repair_tns 100 -verbose
  global_route -end_incremental
  puts "after threshold swaps"
  report_corner_slack $corners
  if {[slack_met $corners $margin]} {
    puts "ECO: threshold swaps alone met the margins; the wires are kept"
    write_db $build/8_eco.odb
    exit
  }
}

# STEP 2: REPAIR AND ROUTE AGAIN
# The global router leaves out every net that has wires, so an incremental
# route opened on the routed database starts from an empty grid: the nets it
# routes again ignore all the others. On release-2's tile that put 12,899
# violations, shorts between untouched nets among them, on the detailed
# router for 102 changed nets, and 2,361 were left after 14 rounds. And the
# repair timed every changed net on wire-load models (EST-0027), so that
# route-2's tile, routed again whole after such a repair, lost 75 ps.
# So the wires go, the design is routed globally again as the global route
# stage left it, and the repair runs inside an incremental route on that,
# timing changed nets on their global routes and the rest on the extraction.
# The detailed router then routes every net again on the guides.
proc now {} {
  clock format [clock seconds] -format %H:%M:%S
}
set block [ord::get_db_block]
remove_fillers
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed; global route from [now]"
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
if {[catch {global_route -congestion_iterations 100} message]} {
  write_db $build/8_eco_failed.odb
  error "ECO global route overflows: $message"
}
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "global route done at [now]; extracted slack before repair"
report_corner_slack $corners

# Only new and resized cells are legalized: every other cell is locked where
# it stands, so that the global routes and the timing of the untouched nets
# hold. Legalized freely, a tile ECO of 46 new cells and 11 resized ones moved
# enough neighbours to change 1,547 nets.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED COVER}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst $status
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
puts "ECO: [expr {[llength $locked] / 2}] cells held in place during legalization"
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "repaired, changed nets on their global routes"
report_corner_slack $corners

# DETAILED ROUTE AND FILL
puts "detailed route from [now]"
detailed_route -output_drc $build/reports/8_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
puts "detailed route done at [now]"
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/8_eco.odb
