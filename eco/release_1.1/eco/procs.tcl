# NETLIST EDITS
proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# A bit's name as the netlist writes it, such as u_axi/s_axi_rdata\[1\]$_SDFF_PN0_.
proc indexed {name bit suffix} {
  string cat $name "\\\[" $bit "\\\]" $suffix
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# The name of the cell that drives a net, which must be of the given kind.
proc driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      expect_master $name $pattern
      return $name
    }
  }
  error "net [$net getName] has no driving cell"
}

proc expect_master {inst_name pattern} {
  set master [[[inst $inst_name] getMaster] getName]
  if {![string match $pattern $master]} {
    error "$inst_name is a $master, not a $pattern: the released netlist is not the one this script was written for"
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# A new cell, with its pins on the nets given as pin net pairs. Each new cell
# is recorded with the existing cell that it is placed beside.
proc new_cell {master_name name near pins} {
  global eco_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_cells $inst $near
  return $inst
}

proc move_pin {inst_name pin net} {
  global touched_nets
  set iterm [[inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# The net that an input port drives, after its input buffer if it has one.
proc port_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Every input pin that a net reaches, through buffers.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# PLACEMENT IN FILLER
# The rows are filled, so a new cell takes the nearest span of filler cells
# and empty sites that is wide enough, outside placement blockages, and the
# filler cells in it are removed. The pick groups' fences hold their members
# but, as in the released placement, not the spine's other cells. No existing cell moves. The occupied spans
# of each row are indexed once; every new cell is added to them.
proc index_rows {} {
  global rows row_height row_origin_y row_spans fillers
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_origin_y [lindex [lsort -integer [dict keys $rows]] 0]
  set row_spans [dict create]
  set fillers [dict create]
  foreach y [dict keys $rows] {
    dict set row_spans $y {}
    dict set fillers $y {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc occupy {x_min y_min x_max y_max} {
  global rows row_height row_origin_y row_spans
  set y [expr {$row_origin_y + (($y_min - $row_origin_y) / $row_height) * $row_height}]
  for {} {$y < $y_max} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend row_spans $y [list $x_min $x_max]
    }
  }
}

# The nearest free span to (x, y), within window of it in y and 4 windows in
# x, as its x, its row's y and its distance.
proc free_span {width x y window} {
  global rows row_spans
  set site 54
  set best {}
  dict for {row_y segments} $rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $window} continue
    set near {}
    foreach span [dict get $row_spans $row_y] {
      if {[lindex $span 1] > $x - 4 * $window && [lindex $span 0] < $x + 4 * $window} {
        lappend near $span
      }
    }
    foreach segment $segments {
      lassign $segment row_x_min row_x_max
      set spans [lsort -integer -index 0 [concat $near \
        [list [list [expr {$row_x_min - 1}] $row_x_min] [list $row_x_max [expr {$row_x_max + 1}]]]]]
      set free_start $row_x_min
      foreach span $spans {
        lassign $span span_min span_max
        if {$span_min > $free_start && $free_start >= $row_x_min} {
          # free sites from free_start up to span_min
          set low [expr {$row_x_min + (($free_start - $row_x_min + $site - 1) / $site) * $site}]
          set high [expr {$row_x_min + ((min($span_min, $row_x_max) - $width - $row_x_min) / $site) * $site}]
          if {$high >= $low} {
            set want [expr {$row_x_min + round(double($x - $width / 2 - $row_x_min) / $site) * $site}]
            set at [expr {min(max($want, $low), $high)}]
            set distance [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 2]} {
              set best [list $at $row_y $distance [lindex $segment 2]]
            }
          }
        }
        set free_start [expr {max($free_start, $span_max)}]
      }
    }
  }
  return $best
}

proc place_in_filler {inst x y} {
  global row_spans fillers removed_fillers
  set width [[$inst getMaster] getWidth]
  set span [free_span $width $x $y 10000]
  if {$span eq ""} {
    error "no free span for [$inst getName] near ($x, $y)"
  }
  lassign $span at row_y distance orient
  set kept {}
  foreach filler [dict get $fillers $row_y] {
    lassign $filler filler_min filler_max filler_inst
    if {$filler_max > $at && $filler_min < $at + $width} {
      odb::dbInst_destroy $filler_inst
      incr removed_fillers
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $row_y $kept
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  dict lappend row_spans $row_y [list $at [expr {$at + $width}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes beside the existing cell that it was recorded with, or
# beside a new cell placed before it.
proc place_new_cells {} {
  global eco_cells
  foreach {inst near} $eco_cells {
    lassign [centre [inst $near]] x y
    place_in_filler $inst $x $y
  }
}

# CLOCK AND SCAN
# The leaf nets of a clock tree, with their sinks' centre and count.
proc clock_leaves {pattern} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} continue
    set sinks 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr sinks
      incr x $sink_x
      incr y $sink_y
    }
    if {$sinks > 0} {
      lappend leaves [list $net [expr {$x / $sinks}] [expr {$y / $sinks}] $sinks]
    }
  }
  return $leaves
}

# The flop joins the nearest leaf that has taken fewer than max_new new sinks.
proc connect_clock {flop leaves max_new} {
  global new_sinks touched_nets
  lassign [centre $flop] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set name [$net getName]
    if {[dict exists $new_sinks $name] && [dict get $new_sinks $name] >= $max_new} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  [$flop findITerm CLK] connect $net
  dict incr new_sinks [$net getName]
  dict set touched_nets [$net getName] 1
  return $net
}

# The scan enable of the nearest existing scan flop.
proc nearest_scan_enable {flop flops} {
  lassign [centre $flop] x y
  set best ""
  foreach other $flops {
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  [[lindex $best 0] findITerm SE] getNet
}

# ROUTING
# Every net that gained or lost a pin loses its wires, and the incremental
# global route and the detailed route take them again.
proc route_touched {report} {
  global touched_nets
  set block [ord::get_db_block]
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched_nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
