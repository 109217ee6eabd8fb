source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/common/legalize.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db [stage_input $build/7_route.odb]
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
# A later session of the top times shift, whose clock is scan_clk, so the
# reference report, which names clk, is left out there.
if {[info exists ::env(FLOW_MODE)]} {
  set ::SIGNOFF_MODE $::env(FLOW_MODE)
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  puts "mode $::SIGNOFF_MODE"
} else {
  read_flow_sdc $corners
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
# threshold layers, so a swap keeps every pin where it was. But a swap in this
# session also takes the wires off the cell's nets: the global router's
# database callback removes them (release-3's first tile lost 39 nets so, and
# sign-off found them open), and without an open incremental route the
# callback crashes the session. So the swaps chosen here are made again on a
# second copy of the routed database, which no router watches, and that copy
# is written when nothing else needs mending.
proc slack_met {corners margin} {
  set setup [corner_worst_slack $corners max]
  set hold [corner_worst_slack $corners min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
    $setup $hold $slews $caps]
  expr {$setup >= $margin && $hold >= $margin && $slews == 0 && $caps == 0}
}
set block [ord::get_db_block]
set masters [cell_masters]
global_route -start_incremental
if {$setup < $margin} {
  repair_timing -setup -sequence vt_swap -setup_margin 8 -repair_tns 100 -verbose
  puts "after threshold swaps"
  report_corner_slack $corners
  slack_met $corners $margin
}
# Drivers of pins over the slew limit go to SLVT too (see legalize.tcl).
if {[sta::max_slew_violation_count] > 0} {
  swap_slew_drivers $build/reports/8_eco.slew.rpt
  slack_met $corners $margin
}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    lappend swaps $name $master
  }
}
puts "ECO: [expr {[llength $swaps] / 2}] threshold swaps"

proc write_swapped {input swaps output} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $input
  set block [[$db getChip] getBlock]
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [$db findMaster $master]
    if {$new eq "NULL" || ![$inst swapMaster $new]} {
      error "threshold swap of $name to $master failed"
    }
  }
  # Every swapped cell keeps the wires of all its pins.
  foreach {name master} $swaps {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] eq "NULL"} {
        error "net [$net getName] of swapped cell $name has lost its wires"
      }
    }
  }
  odb::write_db $db $output
  odb::dbDatabase_destroy $db
}

# STEP 2: NEW AND RESIZED CELLS
# A hold miss brings hold buffers, and a slew or capacitance miss that the
# swaps leave brings repeaters and larger drivers. A detailed route of a few
# changed nets settles (route-2's eleven went from 227 violations to none in
# four rounds, release-3's top 336 in six), but a larger one does not:
# release-2's 102 changed nets left 2,361 violations after 14 rounds. The
# global router leaves out every net that has wires, so an incremental route
# opened on the routed database starts from an empty grid, and the nets it
# routes again ignore all the others. Routing every net again does not serve
# either: a fresh global route of release-2's final placement, wires removed,
# was still in its overflow iterations after 17 minutes.
# Hold is judged with the same margin as at the entry: a session that read
# +1.0 ps of hold here once passed it on, since this test took any hold at or
# above zero as met.
set hold [corner_worst_slack $corners min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
if {$hold >= $margin && $slews == 0 && $caps == 0} {
  puts "ECO: no hold, slew or capacitance miss, so no new cells; what is left:"
  slack_met $corners $margin
  write_swapped [stage_input $build/7_route.odb] $swaps $build/8_eco.odb
  exit
}

# Here the session's own database is changed and routed, and the nets that
# the swaps left without wires are routed again with the rest. The nets that
# repair changes are timed on placement estimates, the others keep the
# extraction.
set before [cell_masters]
remove_fillers
est::set_parasitics_src placement
if {$slews + $caps > 0} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "after slew and capacitance repair"
  slack_met $corners $margin
}
if {[corner_worst_slack $corners min] < $margin} {
  repair_timing -hold -hold_margin 8 -verbose
}

# Only new cells are legalized: every other cell is locked where it stands.
legalize_new_cells $before

# Every net on a new or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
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
set route_args [list -output_drc $build/reports/8_eco.drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "ECO: detailed route stopped ($message), so every signal net is routed again"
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
