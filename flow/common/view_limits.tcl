# VIEW LIMITS
# write_timing_model gives each input's setup and hold constraints for one
# input slew only, as scalars, and writes no slew or load limit on the pins.
# A level that reads the view could then drive an input pin at any slew while
# timing it as if sharp. This script joins two models of the same session into
# the view:
# - setup constraints from the model written at the slew limit, the slowest
#   edge that the level above may drive, so setup is bounded from above;
# - hold constraints from the model written at a sharp input edge, so hold is
#   bounded from below;
# - max_transition at the slew limit on every pin, so the level above repairs
#   and checks the pins, and on each output with an arc max_capacitance at the
#   largest load of its own tables less the pin's capacitance inside, the
#   driver's limit in the kit, so that level keeps the load within the tables.
# Source it in the views session with views, level, corner, slew_limit,
# sharp_model and limit_model set. It writes the view, $views/${level}_$corner.lib.

proc view_limits_error {text} {
  error "view limits $::level $::corner: $text"
}

proc view_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

set sharp_lines [view_lines $sharp_model]
set limit_lines [view_lines $limit_model]
if {[llength $sharp_lines] != [llength $limit_lines]} {
  view_limits_error "$sharp_model has [llength $sharp_lines] lines and $limit_model [llength $limit_lines]"
}

# PINS AND ARCS
# One statement a line, as OpenSTA writes it. The two models may differ only in
# the values of setup and hold constraints.
set pin ""
set direction [dict create]
set table_top [dict create]
set pin_capacitance [dict create]
set timing_type ""
set groups {}
set joined {}
set moved [dict create setup_rising {} hold_rising {}]
set line_number 0
foreach sharp $sharp_lines limit $limit_lines {
  incr line_number
  if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $limit -> group argument]} {
    lappend groups $group
    if {$group eq "pin"} {
      set pin [string trim $argument {" }]
    } elseif {$group eq "timing"} {
      set timing_type ""
    }
  } elseif {[regexp {^\s*\}\s*$} $limit]} {
    if {![llength $groups]} {
      view_limits_error "unmatched brace at line $line_number"
    }
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$group eq "pin"} {
      set pin ""
    }
  } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$} $limit -> name value]} {
    if {$pin ne "" && [lindex $groups end] eq "pin"} {
      switch $name {
        direction {
          dict set direction $pin $value
        }
        capacitance {
          dict set pin_capacitance $pin $value
        }
        max_transition - max_capacitance {
          view_limits_error "$pin already has a $name at line $line_number"
        }
      }
    } elseif {$name eq "timing_type"} {
      set timing_type $value
    }
  } elseif {$pin ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $limit -> numbers]} {
    set top [string trim [lindex [split $numbers ,] end]]
    if {![string is double -strict $top]} {
      view_limits_error "not a number in index_1 at line $line_number"
    }
    if {![dict exists $table_top $pin] || $top < [dict get $table_top $pin]} {
      dict set table_top $pin $top
    }
  }

  if {$sharp eq $limit || $line_number == 1} {
    lappend joined $limit
    continue
  }
  if {![regexp {^\s*values\(\s*"([^"]*)"\s*\)\s*;\s*$} $sharp -> sharp_values]
      || ![regexp {^\s*values\(\s*"([^"]*)"\s*\)\s*;\s*$} $limit -> limit_values]
      || $timing_type ni {setup_rising hold_rising}} {
    view_limits_error "the models differ at line $line_number, outside a setup or hold constraint: [string trim $limit]"
  }
  if {[llength [split $sharp_values ,]] != 1} {
    view_limits_error "constraint at line $line_number is a table, not a scalar"
  }
  dict lappend moved $timing_type [expr {$limit_values - $sharp_values}]
  lappend joined [expr {$timing_type eq "hold_rising" ? $sharp : $limit}]
}
if {[llength $groups]} {
  view_limits_error "[llength $groups] groups left open at the end"
}

# LIMITS ON THE PINS
set text {}
set pin ""
set limited [dict create input 0 output 0]
set untabled {}
set line_number 0
foreach line $joined {
  incr line_number
  if {$line_number == 1} {
    if {![regsub {^library\s*\(\s*"?([^")]+)"?\s*\)} $line "library (${level}_$corner)" line]} {
      view_limits_error "the first line names no library"
    }
  }
  lappend text $line
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> pin]} continue
  if {$pin eq "" || ![regexp {^(\s*)capacitance\s*:} $line -> indent]} continue
  if {![dict exists $direction $pin]} {
    view_limits_error "$pin has no direction"
  }
  set pin_direction [dict get $direction $pin]
  lappend text "${indent}max_transition : $slew_limit;"
  if {$pin_direction eq "output" && ![dict exists $table_top $pin]} {
    # An output with no arc has no tables, and so no load to hold it to.
    lappend untabled $pin
  } elseif {$pin_direction eq "output"} {
    set load [expr {[dict get $table_top $pin] - [dict get $pin_capacitance $pin]}]
    if {$load <= 0} {
      view_limits_error "output $pin has no load left within its tables"
    }
    lappend text [format "%smax_capacitance : %.4f;" $indent $load]
  } elseif {$pin_direction ne "input"} {
    view_limits_error "$pin is $pin_direction"
  }
  dict incr limited $pin_direction
  set pin ""
}
foreach pin_direction {input output} {
  set count [llength [lmap {name value} $direction {expr {$value eq $pin_direction ? $name : [continue]}}]]
  if {$count != [dict get $limited $pin_direction]} {
    view_limits_error "[dict get $limited $pin_direction] of $count $pin_direction pins limited"
  }
}
set channel [open $views/${level}_$corner.lib.tmp w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $views/${level}_$corner.lib.tmp $views/${level}_$corner.lib
file delete $sharp_model $limit_model

foreach type {setup_rising hold_rising} {
  set values [lsort -real [dict get $moved $type]]
  if {![llength $values]} {
    set range "none"
  } else {
    set range [format "%.1f to %.1f ps" [lindex $values 0] [lindex $values end]]
  }
  puts "view limits $level $corner: $type [llength $values] constraints $range from the sharp edge to $slew_limit ps"
}
puts "view limits $level $corner: max_transition $slew_limit ps on [dict get $limited input] inputs and\
  [dict get $limited output] outputs, max_capacitance on [expr {[dict get $limited output] - [llength $untabled]}]\
  outputs; [llength $untabled] outputs have no arc and no max_capacitance[expr {[llength $untabled] ?\
  " (the first [lindex $untabled 0])" : ""}]"
