# LEGALIZING NEW CELLS ONLY
# A repair on a routed or globally routed database keeps every cell that it
# did not add or resize where it stands: such cells are locked while the
# detailed placer runs, so that only the new and resized cells move and only
# their nets need routing again. cell_masters takes the list before the
# repair; legalize_new_cells locks the cells whose master is unchanged,
# legalizes, and gives each cell its own status back.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  puts "legalized new and resized cells; [expr {[llength $locked] / 2}] cells held in place"
  check_placement -verbose
}

# SLEW MISSES ON LONG ROUTES
# repair_design buffers a net along its Steiner tree, so it does not see a
# net that the router took the long way round: on release-2's globally
# routed tile two such nets kept five pins over the limit after two passes.
# Their drivers are swapped to the SLVT flavour of the same cell, which keeps
# the footprint and the pins and drives faster edges. The pins over the
# limit are read from the checker's own report.
proc slew_violating_pins {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  lsort -unique $pins
}

proc swap_slew_drivers {report} {
  set swapped {}
  foreach name [slew_violating_pins $report] {
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "slew report names pin $name, which the design does not have"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
    if {[dict exists $swapped [$inst getName]]} continue
    set target ${base}_ASAP7_75t_SL
    set new [[ord::get_db] findMaster $target]
    if {$new eq "NULL"} continue
    if {![$inst swapMaster $new]} {
      error "swap of [$inst getName] to $target failed"
    }
    dict set swapped [$inst getName] $target
  }
  puts "slew: [dict size $swapped] drivers of pins over the limit swapped to SLVT"
  return $swapped
}
