# The kit reader silences messages by OpenROAD's command, which sta lacks.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/common/asap7.tcl
source flow/common/analysis.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set run "flat $corner $mode"
file mkdir $reports

set problems {}
proc problem {text} {
  global problems run
  lappend problems $text
  puts "$run: FAIL $text"
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# A name that the netlist lacks is only a warning in read_spef, so every
# warning fails the run.
proc read_parasitics {args} {
  global spef_warnings
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    puts $spef_warnings [join $warnings \n]
    problem "read_spef $args: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# INPUTS
# FLAT_TOP_SPEF=none times the tiles' parasitics under a top without its
# own, to try the linking before the top is routed. Such a run never passes.
set top_spef $::env(FLAT_TOP_SPEF)
set inputs {FLAT_SDC FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF}
if {$top_spef eq "none"} {
  problem "no top parasitics (FLAT_TOP_SPEF=none)"
} else {
  lappend inputs FLAT_TOP_SPEF
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    problem "$name $::env($name) is missing"
    puts "$run: FAIL"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
read_kit_corners [list $corner]
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mouhoun_sq

set tiles [get_cells -filter "ref_name == sq_tile" *]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  problem "[llength $tiles] instances of sq_tile, expected $::env(FLAT_TILES)"
}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]

# PARASITICS
# Each copy reads the tile's own extraction below its instance path, named
# plainly (g_segment[0].u_tile) as sta prints it. The top's file goes first: a
# net that crosses a tile pin belongs to the top's network, and the tile's
# part of it joins that network. Read the other way round, the top's file
# would replace the tiles' parts.
set spef_warnings [open $reports/spef_warnings.rpt w]
if {$top_spef ne "none"} {
  read_parasitics $top_spef
}
foreach name $tile_names {
  read_parasitics -path $name $::env(FLAT_TILE_SPEF)
}
close $spef_warnings

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel

# Unannotated drivers by level. The report escapes the brackets in names and
# lists each partly annotated driver's missing loads below it, indented
# further. Drivers without a load (the tree's dummy loads, unread input bits)
# have no wire to extract and are left out.
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  problem "report_parasitic_annotation gave no count"
}
set missing [dict create]
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> pin]} continue
  if {![drives_load $pin]} {
    incr unloaded
    continue
  }
  set path [string map {\\ ""} $pin]
  set level top
  foreach name $tile_names {
    if {[string first "$name/" $path] == 0} {
      set level $name
      break
    }
  }
  dict incr missing $level
}
if {$unloaded} {
  puts "$run: $unloaded drivers without a load left out of the annotation count"
}
if {[dict size $missing]} {
  set counts {}
  dict for {level count} $missing {
    lappend counts "$level $count"
  }
  problem "unannotated drivers: [join $counts {, }] (see $reports/annotation.rpt)"
}

# PORT REFERENCE
# Sign-off times the top with the tiles as views, so at_mean_arrival ranks only
# the top's own registers, and the port budgets count from the one nearest
# their mean. Here the tiles' 21,000 registers are in the netlist too and would
# move both. top_reference ranks as at_mean_arrival does, over the registers
# outside the tiles.
proc in_tile {path} {
  global tile_names
  foreach name $tile_names {
    if {[string first "$name/" $path] == 0} {
      return 1
    }
  }
  return 0
}
proc top_reference {clock_name} {
  global run
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[in_tile [get_full_name $pin]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $times $clock_name]} {
      dict set arrivals $pin [dict get $times $clock_name]
    }
  }
  if {![dict size $arrivals]} {
    error "top_reference: $clock_name reaches no register outside the tiles"
  }
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {name time} $corners {
      dict lappend sums $name $time
    }
  }
  set means [dict map {name values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $arrivals {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock_name]} continue
    set off 0
    dict for {name time} [dict get $rising $clock_name] {
      set off [expr {max($off, abs($time - [dict get $means $name]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_reference: $clock_name reaches every register outside the tiles inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {name mean} $means {
    puts [format "%s: %s port reference %s, %.1f from the mean %.1f of %d registers outside the tiles" \
      $run $clock_name $label [sta::time_sta_ui $off] [sta::time_sta_ui $mean] [dict size $arrivals]]
  }
  return [list -clock $clock_name -reference_pin $pin]
}

# CONSTRAINTS
# The top's SDC for the mode, with the tree built, read from a copy whose mode
# files call top_reference in place of at_mean_arrival
set sdc_folder [file dirname $::env(FLAT_SDC)]
set sdc_copy $reports/sdc
file mkdir $sdc_copy
file copy -force $::env(FLAT_SDC) $sdc_copy
set references 0
foreach source [glob -directory $sdc_folder [file rootname [file tail $::env(FLAT_SDC)]]_*.sdc] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  incr references [regsub -all {\mat_mean_arrival\M} $text top_reference text]
  set channel [open $sdc_copy/[file tail $source] w]
  puts -nonewline $channel $text
  close $channel
}
if {!$references} {
  problem "no at_mean_arrival in the mode files beside $::env(FLAT_SDC)"
}
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $::env(FLAT_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# A bad input for the check: FLAT_TAMPER names a script that changes the
# design after its constraints are read.
if {[info exists ::env(FLAT_TAMPER)] && $::env(FLAT_TAMPER) ne ""} {
  puts "$run: tampered by $::env(FLAT_TAMPER)"
  source $::env(FLAT_TAMPER)
}

# SLACK
set scene [sta::find_scene $corner]
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  dict set figures $check [list $wns $tns]
  if {abs($wns) > 1e20} {
    problem "no $check paths"
  }
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $reports/hold.rpt

# TILE BOUNDARY
# Paths through the pins of each copy, into it and out of it. Every tile input
# is registered at the pin edge and every output comes from a register, so
# these are the spine's paths with the tile's own share at both ends.
set boundary_in {}
set boundary_out {}
set crossing [dict create]
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach direction {input output} {
    set pins [get_pins -of_objects $tile -filter "direction == $direction"]
    set pins [lmap pin $pins {expr {[get_name $pin] eq "clk" ? [continue] : $pin}}]
    if {$direction eq "input"} {
      lappend boundary_in {*}$pins
    } else {
      lappend boundary_out {*}$pins
    }
    set line [format "%s %-22s %-6s" $run $name $direction]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      set worst 1e30
      foreach end $ends {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
      }
      append line [format " %s %7s" $check [slack_text $worst]]
      dict set crossing $name $direction $check $worst
    }
    puts $line
  }
}

foreach {check side} {setup max hold min} {
  report_checks -through $boundary_in -path_delay $side -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $reports/crossing_in_$check.rpt
  report_checks -through $boundary_out -path_delay $side -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $reports/crossing_out_$check.rpt
}

# SLEW AT THE TILE PINS
# A tile's view holds its pins to the slew limit, and the level above repairs
# to it, but neither level's sign-off times a tile's own cells behind its
# input pins. Here each input pin of each copy is read at the cells that it
# drives inside the copy: the net inside has the pin's name below the copy.
set slew_limit $::env(FLAT_SLEW_LIMIT)
set tile_pins 0
set over {}
set worst_slew 0.0
set worst_pin ""
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set inner [get_nets -quiet "$name/[get_name $pin]"]
    if {![llength $inner]} {
      problem "no net inside the copy for [get_full_name $pin]"
      continue
    }
    set slew 0.0
    set loads 0
    foreach load [get_pins -of_objects $inner -filter "direction == input"] {
      if {[$load is_hierarchical]} continue
      incr loads
      foreach side {rise fall} {
        set slew [expr {max($slew, [get_property $load slew_max_$side])}]
      }
    }
    if {!$loads} continue
    incr tile_pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
}
set over [lsort -real -decreasing -index 0 $over]
set channel [open $reports/tile_pin_slew.rpt w]
puts $channel "tile input pins above $slew_limit ps at their loads inside the copy, slowest first"
foreach item $over {
  puts $channel [format "%8.1f %s" {*}$item]
}
close $channel
puts [format "%s tile input pins %d, %d above %s ps, worst %.1f at %s" $run $tile_pins [llength $over] \
  $slew_limit $worst_slew $worst_pin]
if {!$tile_pins} {
  problem "no tile input pin drives a cell inside its copy"
}
if {[llength $over]} {
  problem [format "%d tile input pins above %s ps, worst %.1f at %s (see %s/tile_pin_slew.rpt)" \
    [llength $over] $slew_limit $worst_slew $worst_pin $reports]
}

# ELECTRICAL LIMITS OVER THE FLAT DESIGN
# Every cell pin of both levels against the kit's slew and capacitance limits.
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
puts "$run electrical slew violations $slew_violations capacitance violations $capacitance_violations"
if {$slew_violations || $capacitance_violations} {
  problem "$slew_violations slew and $capacitance_violations capacitance violations (see $reports/electrical.rpt)"
}

# SUMMARY
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
puts [format "%s setup wns %s tns %.1f hold wns %s tns %.1f" $run \
  [slack_text $setup_wns] $setup_tns [slack_text $hold_wns] $hold_tns]
set crossing_setup 1e30
set crossing_hold 1e30
dict for {name directions} $crossing {
  dict for {direction checks} $directions {
    set crossing_setup [expr {min($crossing_setup, [dict get $checks setup])}]
    set crossing_hold [expr {min($crossing_hold, [dict get $checks hold])}]
  }
}
puts [format "%s crossing setup wns %s hold wns %s" $run [slack_text $crossing_setup] [slack_text $crossing_hold]]
if {$crossing_setup > 1e20 || $crossing_hold > 1e20} {
  problem "no timed path crosses a tile boundary"
}

# REGISTER AND PORT PATHS
# Ports are timed from the top's own reference (above), as in the top's
# sign-off, and judged with the register paths.
# Each search's paths are read out before the next search, which frees them.
# Paths to the output ports come from the register search; input ports have
# a search of their own.
proc path_text {end} {
  set start [[[$end path] start_path] pin]
  return [format "%.1f from %s to %s" [sta::time_sta_ui [$end slack]] [get_full_name $start] \
    [get_full_name [$end pin]]]
}
proc keep_worst {name end} {
  upvar $name worst
  set slack [sta::time_sta_ui [$end slack]]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack [path_text $end]]
  }
}
proc worst_paths {side} {
  set register {}
  set port {}
  set count [expr {[llength [all_outputs]] + 10}]
  foreach end [find_timing_paths -from [all_registers -clock_pins] -path_delay $side \
                 -group_path_count $count -sort_by_slack] {
    if {[[$end pin] is_top_level_port]} {
      keep_worst port $end
    } else {
      keep_worst register $end
    }
  }
  foreach end [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 1 -sort_by_slack] {
    keep_worst port $end
  }
  return [list $register $port]
}
foreach {check side} {setup max hold min} {
  lassign [worst_paths $side] register port
  if {![llength $register]} {
    problem "no $check paths from register to register"
  } else {
    lassign $register wns text
    puts [format "%s register %s wns %.1f at %s" $run $check $wns $text]
    if {$wns < 0} {
      problem "register $check $text"
    }
  }
  if {[llength $port]} {
    lassign $port wns text
    puts [format "%s port %s wns %.1f at %s" $run $check $wns $text]
    if {$wns < 0} {
      problem "port $check $text"
    }
  }
}
if {[llength $problems]} {
  puts "$run: FAIL"
  exit 1
}
puts "$run: PASS"
exit 0
