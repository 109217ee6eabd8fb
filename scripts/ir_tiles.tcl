set options [dict create -top-ir "" -top-def "" -tile-ir "" -tile-def "" -master sq_tile -copies "" \
  -rails {VDD VSS} -scale "" -limit ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "ir: FAIL unknown option $name"
    exit 1
  }
  dict set options $name $value
}
dict for {name value} $options {
  if {$value eq ""} {
    puts "ir: FAIL no $name given"
    exit 1
  }
}
set top_ir [dict get $options -top-ir]
set top_def [dict get $options -top-def]
set tile_ir [dict get $options -tile-ir]
set tile_def [dict get $options -tile-def]
set master [dict get $options -master]
set copies [dict get $options -copies]
set rails [dict get $options -rails]
set scale [dict get $options -scale]
set limit [dict get $options -limit]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "ir: FAIL $text"
}

proc open_input {path} {
  if {![file readable $path]} {
    fail "$path is missing"
    return ""
  }
  return [open $path]
}

# Nominal voltage of a rail, from the analysis log of its sign-off run
proc nominal_voltage {log} {
  set channel [open_input $log]
  if {$channel eq ""} {
    return ""
  }
  set text [read $channel]
  close $channel
  if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} $text -> volts] || ![string is double -strict $volts]} {
    fail "no supply voltage in $log"
    return ""
  }
  return $volts
}

# Calls visit with instance, x, y and volts for every row of a voltage file.
# Returns the row count, or -1 when the file can't be read.
proc read_voltages {path visit} {
  set channel [open_input $path]
  if {$channel eq ""} {
    return -1
  }
  set header [gets $channel]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    fail "$path: unexpected header '$header'"
    return -1
  }
  set rows 0
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields instance terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is double -strict $volts]} {
      close $channel
      fail "$path line $number can't be read: '$line'"
      return -1
    }
    {*}$visit $instance $x $y $volts
    incr rows
  }
  close $channel
  if {!$rows} {
    fail "$path holds no nodes"
    return -1
  }
  return $rows
}

# Die area and components of a DEF, in um. Only the header and the
# COMPONENTS section are read.
proc read_def {path master} {
  set channel [open_input $path]
  if {$channel eq ""} {
    return ""
  }
  set result [dict create units {} die {} places {}]
  set scale ""
  set statement ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set scale [expr {1.0 / $units}]
        dict set result units $units
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        dict set result die [lmap value [list $x1 $y1 $x2 $y2] {expr {$value * $scale}}]
      } elseif {[regexp {^COMPONENTS } $line]} {
        set section components
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} continue
    if {[regexp {^ *- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name cell x y orient]
        && $cell eq $master} {
      dict set result places $name [list [expr {$x * $scale}] [expr {$y * $scale}] $orient]
    }
    set statement ""
  }
  close $channel
  if {$scale eq "" || ![llength [dict get $result die]]} {
    fail "$path: no units or die area"
    return ""
  }
  return $result
}

proc record_worst {store key drop} {
  upvar #0 $store worst
  if {![dict exists $worst $key] || $drop > [dict get $worst $key]} {
    dict set worst $key $drop
  }
}

# TILE FOOTPRINTS
set tile_layout [read_def $tile_def ""]
set top_layout [read_def $top_def $master]
if {$tile_layout eq "" || $top_layout eq ""} {
  puts "ir: FAIL"
  exit 1
}
lassign [dict get $tile_layout die] x1 y1 x2 y2
set width [expr {$x2 - $x1}]
set height [expr {$y2 - $y1}]

# Outlines in the top's database units, so that a node on an edge is never
# taken as inside by a rounding error
set units [dict get $top_layout units]
set footprints [dict create]
dict for {name place} [dict get $top_layout places] {
  lassign $place x y orient
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] across up
  } else {
    lassign [list $width $height] across up
  }
  dict set footprints $name [lmap value [list $x $y [expr {$x + $across}] [expr {$y + $up}]] {
    expr {round($value * $units)}
  }]
}
if {[dict size $footprints] != $copies} {
  fail "$top_def places [dict size $footprints] instances of $master, expected $copies"
}

# SUPPLY
set nominal [dict create]
foreach rail $rails {
  set top_volts [nominal_voltage $top_ir/$rail.log]
  set tile_volts [nominal_voltage $tile_ir/$rail.log]
  if {$top_volts eq "" || $tile_volts eq ""} continue
  if {$top_volts != $tile_volts} {
    fail "$rail is analysed at $top_volts V in the top and $tile_volts V in the tile"
  }
  dict set nominal $rail $top_volts
}
if {[dict size $nominal] != [llength $rails]} {
  puts "ir: FAIL"
  exit 1
}
set supply [tcl::mathfunc::max {*}[dict values $nominal]]
if {$supply <= 0} {
  fail "no rail above 0 V"
  exit 1
}
set limit_mv [expr {$limit / 100.0 * $supply * 1000.0}]

# TILE DROP
# The tile's own worst node, with its grid fed ideally at its pins. Every copy
# draws the same current, so every copy gets the same figure.
proc tile_node {rail instance x y volts} {
  global nominal
  record_worst ::tile_worst $rail [expr {abs($volts - [dict get $nominal $rail]) * 1000.0}]
}

# TOP DROP
# The top's nodes on the tile's own pins, or strictly inside its outline. The
# spine's cells that abut a tile have their rail on the outline itself, and
# the top's own drop check covers them.
proc top_node {rail instance x y volts} {
  global footprints nominal units
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  dict for {name box} $footprints {
    lassign $box x1 y1 x2 y2
    if {$instance eq $name || ($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
      record_worst ::top_worst [list $name $rail] [expr {abs($volts - [dict get $nominal $rail]) * 1000.0}]
      return
    }
  }
}

set tile_worst [dict create]
set top_worst [dict create]
foreach rail $rails {
  read_voltages $tile_ir/$rail.voltage.csv [list tile_node $rail]
  read_voltages $top_ir/$rail.voltage.csv [list top_node $rail]
}

# PER INSTANCE AND RAIL
foreach name [lsort -dictionary [dict keys $footprints]] {
  set label [string map {\\ ""} $name]
  foreach rail $rails {
    if {![dict exists $tile_worst $rail]} continue
    if {![dict exists $top_worst [list $name $rail]]} {
      fail "$label $rail: no node of the top's $rail grid at the instance"
      continue
    }
    set top_mv [dict get $top_worst [list $name $rail]]
    set tile_mv [dict get $tile_worst $rail]
    set scaled_mv [expr {($top_mv + $tile_mv) * $scale}]
    set percent [expr {$scaled_mv / ($supply * 1000.0) * 100.0}]
    set verdict [expr {$scaled_mv <= $limit_mv ? "PASS" : "FAIL"}]
    puts [format "ir %-20s %s top %.2f mV + tile %.2f mV, x%.2f %.2f mV = %.2f%% of %.0f mV (limit %.1f%%) %s" \
      $label $rail $top_mv $tile_mv $scale $scaled_mv $percent [expr {$supply * 1000.0}] $limit $verdict]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

if {$failures} {
  puts "ir: FAIL, $failures problems"
  exit 1
}
puts "ir: PASS, [dict size $footprints] instances, [llength $rails] rails"
