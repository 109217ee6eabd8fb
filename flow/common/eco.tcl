source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/7_route.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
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

# PLACEMENT BEFORE THE ECO
# A cell's footprint and place. The kit's L, R and SL flavours of a cell share
# their layout apart from the threshold layers, so a swap between them keeps
# every pin where it was and needs no new wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  list $base {*}[$inst getLocation]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells are legalized: every other cell is locked where
# it stands. Legalized freely, a tile ECO of 46 new cells and 11 resized ones
# moved enough neighbours to put 1,547 nets on the detailed router, which
# still had 29,000 violations after four rounds of 13 minutes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [footprint $inst]} continue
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

# Every net on a new, resized or moved cell loses its wires, and is routed
# again from the incremental global route. A threshold swap keeps its wires,
# since its pins stay where they were. Counted as changes, the tile's swaps
# brought the nets to route again to 126, and the router still held 3,600
# violations after nine rounds.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
# The router can stop on a pin of a net that the ECO did not touch (DRT-1231,
# no access point), as it did on the top's first hold ECO. Every signal net
# then loses its wires and is routed again on the guides.
# ECO_FULL_ROUTE=1 takes that path at once, so that it can be tried.
set route_args [list -output_drc $build/reports/8_eco.drc.rpt -verbose 1]
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
if {$full_route || [catch {detailed_route {*}$route_args} message]} {
  if {$full_route} {
    set message "ECO_FULL_ROUTE=1"
  }
  puts "ECO: detailed route stopped or skipped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/8_eco.odb
