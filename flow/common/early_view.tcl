# EARLY TIMING VIEW
# write_timing_model keeps only the late arrival at each output, from the max
# delay calculation, while hold at the level above needs the early one. The
# min calculation of the same path is earlier, mainly because the kit gives
# smaller pin capacitances for it. A second view moves each clock-to-output
# delay table to the early arrival, for read_liberty -min at that level, and
# keeps the slew tables. Source it in the views session after
# write_timing_model, with views, level and corner set.
set late_view $views/${level}_$corner.lib
set early_view $views/${level}_${corner}_early.lib

proc early_view_error {text} {
  error "early view $::level $::corner: $text"
}

# READ THE VIEW
# One statement a line, as OpenSTA writes it. Anything else stops the run.
set channel [open $late_view]
set lines [split [read $channel] \n]
close $channel

set groups {}
set pin ""
set timing {}
set arcs [dict create]
set capacitance [dict create]
set line_number 0
foreach line $lines {
  incr line_number
  if {[regexp {^\s*$} $line]} continue

  if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group argument]} {
    set argument [string trim $argument {" }]
    lappend groups [list $group $argument]
    switch $group {
      pin {
        set pin $argument
      }
      timing {
        set timing [dict create line $line_number]
      }
      cell_rise - cell_fall {
        if {![dict size $timing]} {
          early_view_error "$group outside a timing group at line $line_number"
        }
        dict set timing table $group
      }
    }
    continue
  }

  if {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $groups]} {
      early_view_error "unmatched brace at line $line_number"
    }
    set group [lindex $groups end 0]
    set groups [lrange $groups 0 end-1]
    if {$group eq "timing"} {
      set type [expr {[dict exists $timing type] ? [dict get $timing type] : ""}]
      set related [expr {[dict exists $timing related] ? [dict get $timing related] : ""}]
      switch $type {
        rising_edge {
          foreach key {related cell_rise,index_1 cell_rise,values cell_fall,index_1 cell_fall,values} {
            if {![dict exists $timing $key]} {
              early_view_error "$pin has no $key in its arc at line [dict get $timing line]"
            }
          }
          if {[dict exists $arcs $pin]} {
            early_view_error "$pin has a second clock-to-output arc at line [dict get $timing line]"
          }
          dict set arcs $pin $timing
        }
        setup_rising - hold_rising - min_clock_tree_path - max_clock_tree_path {}
        default {
          early_view_error "$pin has a $type arc from $related at line [dict get $timing line], which has no early form here"
        }
      }
      set timing {}
    } elseif {$group in {cell_rise cell_fall}} {
      dict unset timing table
    } elseif {$group eq "pin"} {
      set pin ""
    }
    continue
  }

  # The cell's area is written without a semicolon.
  if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$} $line -> name value]} {
    if {[dict size $timing]} {
      switch $name {
        related_pin {
          dict set timing related [string trim $value {"}]
        }
        timing_type {
          dict set timing type $value
        }
      }
    } elseif {$pin ne "" && $name eq "capacitance"} {
      dict set capacitance $pin $value
    }
    continue
  }

  if {[regexp {^\s*(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> name value]
      || [regexp {^\s*(\w+)\s*\(([^()"]*)\)\s*;\s*$} $line -> name value]} {
    if {[dict exists $timing table]} {
      set table [dict get $timing table]
      set numbers [lmap number [split $value ,] {string trim $number}]
      foreach number $numbers {
        if {![string is double -strict $number]} {
          early_view_error "not a number in $name at line $line_number"
        }
      }
      dict set timing $table,$name $numbers
      if {$name eq "values"} {
        dict set timing $table,line $line_number
      }
    }
    continue
  }

  early_view_error "can't parse line $line_number: [string trim $line]"
}
if {[llength $groups]} {
  early_view_error "[llength $groups] groups left open at the end, the last [lindex $groups end]"
}
if {![dict size $arcs]} {
  early_view_error "no clock-to-output arcs in $late_view"
}

# ARRIVALS AT THE OUTPUTS
# By transition and delay calculation, over every register, as
# write_timing_model collects them.
proc interpolate {axis values x} {
  if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
    early_view_error "table of [llength $values] values on an axis of [llength $axis]"
  }
  set i 0
  while {$i < [llength $axis] - 2 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

sta::worst_slack_cmd max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator rise max]
  set timed [$paths has_next]
  $paths finish
  if {$timed && ![dict exists $arcs $name]} {
    early_view_error "$name is timed here but has no clock-to-output arc in the view"
  }
}

set shifts {}
set shift_at [dict create]
dict for {pin arc} $arcs {
  set port_pin [sta::find_pin $pin]
  if {$port_pin eq "NULL"} {
    early_view_error "$pin is not a port of the design"
  }
  set vertex [lindex [$port_pin vertices] 0]
  foreach edge {rise fall} {
    set arrival [dict create]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> scene clock clock_edge]} {
          $paths finish
          early_view_error "unclocked or unreadable path at $pin: [$path tag]"
        }
        set clock_pins [lmap source [[sta::find_clock $clock] sources] {get_full_name $source}]
        if {$scene ne $corner || $clock_edge ne "^" || [dict get $arc related] ni $clock_pins} {
          $paths finish
          early_view_error "path at $pin from $clock $clock_edge at $scene, which the view has no arc for"
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrival $side]} {
          dict set arrival $side $time
        } else {
          dict set arrival $side [tcl::mathfunc::$side [dict get $arrival $side] $time]
        }
      }
      $paths finish
    }
    if {[dict size $arrival] != 2} {
      early_view_error "$pin $edge has no early and late arrival in this session"
    }

    # The view's table at the pin's own load must be the late arrival, or the
    # view and this session differ and the move would be wrong.
    set table cell_$edge
    set written [interpolate [dict get $arc $table,index_1] [dict get $arc $table,values] \
      [dict get $capacitance $pin]]
    set late [dict get $arrival max]
    if {abs($written - $late) > 0.01} {
      early_view_error [format "%s %s reads %.3f in the view but arrives at %.3f here" $pin $table $written $late]
    }

    set shift [expr {[dict get $arrival min] - $late}]
    if {$shift > 0} {
      early_view_error [format "%s %s arrives %.3f later in the min calculation" $pin $edge $shift]
    }
    dict set shift_at [dict get $arc $table,line] $shift
    lappend shifts $shift
  }
}

# WRITE THE EARLY VIEW
set line_number 0
set text {}
foreach line $lines {
  incr line_number
  if {[dict exists $shift_at $line_number]} {
    if {![regexp {^(\s*values\(\s*")([^"]*)(".*)$} $line -> head numbers tail]} {
      early_view_error "line $line_number holds no values"
    }
    set moved [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + [dict get $shift_at $line_number]}]}]
    set line $head[join $moved ,]$tail
  } elseif {$line_number == 1} {
    if {![regsub {^library\s*\(\s*"?([^")]+)"?\s*\)} $line "library (${level}_${corner}_early)" line]} {
      early_view_error "the first line names no library"
    }
  }
  lappend text $line
}
set channel [open $early_view.tmp w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $early_view.tmp $early_view

set shifts [lsort -real $shifts]
puts [format "early view %s %s: %d arcs moved by %.2f to %.2f ps (median %.2f) in %s" $level $corner \
  [dict size $arcs] [lindex $shifts 0] [lindex $shifts end] [lindex $shifts [expr {[llength $shifts] / 2}]] $early_view]
