# SPARE GROUPS
# Each level lists its group's cells, by master and count, in placement order. The
# flop is the design's own scan flop, found by query.
set spare_gates(sq_tile) {
  AO22x1 3 AND2x2 2 AOI21x1 1 AO21x1 1 OAI21x1 1 XNOR2x2 1
  NAND2x1 1 NOR2x1 1 OR2x2 1 INVx1 2 BUFx2 1 BUFx4f 1
}
set spare_gates(mouhoun_sq) {
  AO22x1 2 AND2x2 2 AO21x1 1 AND3x1 1 OA211x2 1 XNOR2x2 1
  NAND2x1 1 NOR2x1 1 OR2x2 1 OR3x1 1 INVx1 2 BUFx2 1 BUFx6f 1
}
set spare_flops 2
set spare_ties 3
set spare_gate_flavour R
set spare_halo 2.0

proc spare_flop_master {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master isSequential]} {
      dict incr counts [$master getName]
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "spares: the design has no scan flop"
  }
  [ord::get_db] findMaster $best
}

# Masters of one group in placement order: flops, gates, then ties.
proc spare_masters {level} {
  global spare_gates spare_flops spare_ties spare_gate_flavour
  set db [ord::get_db]
  set masters {}
  set flop [spare_flop_master]
  for {set i 0} {$i < $spare_flops} {incr i} {
    lappend masters $flop
  }
  foreach {cell count} $spare_gates($level) {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_gate_flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_$spare_gate_flavour"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set tie [$db findMaster TIELOx1_ASAP7_75t_$spare_gate_flavour]
  for {set i 0} {$i < $spare_ties} {incr i} {
    lappend masters $tie
  }
  return $masters
}

proc spare_type {master} {
  if {![regexp {^(.*?)x[0-9]+f?_ASAP7} [$master getName] -> type]} {
    error "spares: no type in [$master getName]"
  }
  string tolower $type
}

# Two lists of masters, one a row, split where the first row reaches half the width.
proc spare_rows {masters} {
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set first {}
  set second {}
  set width 0
  foreach master $masters {
    if {$width < $total / 2} {
      lappend first $master
      incr width [$master getWidth]
    } else {
      lappend second $master
    }
  }
  list $first $second
}

proc spare_row_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}
}

# PLACING ONE GROUP
# The group takes two adjacent rows inside region. Of the positions whose centre
# lies within window_x and window_y of the nominal centre, it takes the one with
# the fewest pins of globally placed cells under the group and its halo, as a
# measure of the wiring there, then the least cell area, then the one nearest the
# centre, then the lower and more westerly one. Sites under fixed cells or
# blockages are never taken. A group inside a fence joins the fence's region.
proc place_spare_group {level number centre_x centre_y window_x window_y region} {
  global spare_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [spare_masters $level]
  lassign [spare_rows $masters] first second
  set group_width [expr {max([spare_row_width $first], [spare_row_width $second])}]
  set cx [expr {round($centre_x * $dbu)}]
  set cy [expr {round($centre_y * $dbu)}]
  set wx [expr {round($window_x * $dbu)}]
  set wy [expr {round($window_y * $dbu)}]
  set halo [expr {round($spare_halo * $dbu)}]
  lassign $region rx0 ry0 rx1 ry1

  # rows in y order
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
  }]]

  # cells and blockages near the window
  set search [list [expr {$cx - $wx - $group_width - $halo}] [expr {$cy - $wy - 2 * $halo}] \
                   [expr {$cx + $wx + $group_width + $halo}] [expr {$cy + $wy + 2 * $halo}]]
  set fixed {}
  set movable {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![boxes_overlap $bounds $search]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] ne "CORE"} {
      lappend fixed $bounds
    } else {
      lappend movable [list {*}$bounds [llength [$inst getITerms]]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best ""
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] y0 row0
    lassign [lindex $rows [expr {$index + 1}]] y1 row1
    set height [[$row0 getSite] getHeight]
    if {$y1 != $y0 + $height} continue
    set top [expr {$y1 + [[$row1 getSite] getHeight]}]
    set mid [expr {($y0 + $top) / 2}]
    if {abs($mid - $cy) > $wy || $y0 < $ry0 || $top > $ry1} continue
    set site [[$row0 getSite] getWidth]
    set step [expr {8 * $site}]
    set row_x0 [expr {max([[$row0 getBBox] xMin], [[$row1 getBBox] xMin], $rx0)}]
    set row_x1 [expr {min([[$row0 getBBox] xMax], [[$row1 getBBox] xMax], $rx1)}]
    set origin [lindex [$row0 getOrigin] 0]
    set start [expr {$cx - $wx - $group_width / 2}]
    set start [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
    for {set x $start} {$x + $group_width / 2 <= $cx + $wx} {incr x $step} {
      if {$x < $row_x0 || $x + $group_width > $row_x1} continue
      set box [list $x $y0 [expr {$x + $group_width}] $top]
      set clear 1
      foreach bounds $fixed {
        if {[boxes_overlap $box $bounds]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set around [list [expr {$x - $halo}] [expr {$y0 - $halo}] [expr {$x + $group_width + $halo}] [expr {$top + $halo}]]
      set pins 0
      set covered 0
      foreach bounds $movable {
        set area [overlap_area $around [lrange $bounds 0 3]]
        if {$area > 0} {
          incr pins [lindex $bounds 4]
          incr covered $area
        }
      }
      set dx [expr {$x + $group_width / 2 - $cx}]
      set dy [expr {$mid - $cy}]
      set key [list $pins $covered [expr {wide($dx) * $dx + wide($dy) * $dy}] $y0 $x]
      if {$best eq "" || [spare_key_less $key [lindex $best 0]]} {
        set best [list $key $x $row0 $row1]
      }
    }
  }
  if {$best eq ""} {
    error "spares: group $number has no free position within the window at ($centre_x, $centre_y)"
  }

  # cells
  lassign $best key x row0 row1
  set name [format "spare_%02d" $number]
  set types [dict create]
  set insts {}
  foreach masters_in_row [list $first $second] row [list $row0 $row1] {
    set left $x
    foreach master $masters_in_row {
      set type [spare_type $master]
      set index [expr {[dict exists $types $type] ? [dict get $types $type] : 0}]
      dict set types $type [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${type}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr left [$master getWidth]
    }
  }
  tie_spare_group $name $insts

  # fences
  set box [list $x [lindex [$row0 getOrigin] 1] [expr {$x + $group_width}] [expr {[lindex [$row1 getOrigin] 1] + [[$row1 getSite] getHeight]}]]
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {[boxes_overlap $box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]} {
        foreach inst $insts {
          $region addInst $inst
        }
        puts "spares: group $number joins region [$region getName]"
        break
      }
    }
  }
  return $insts
}

proc spare_key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

# TIES
# The first tie holds the flops' pins, the others share the gates' inputs.
proc tie_spare_group {name insts} {
  global spare_ties
  set block [ord::get_db_block]
  set ties {}
  set flop_pins {}
  set gate_pins {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match TIELO* [$master getName]]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$master isSequential]} {
        lappend flop_pins $iterm
      } else {
        lappend gate_pins $iterm
      }
    }
  }
  set share [expr {([llength $gate_pins] + $spare_ties - 2) / ($spare_ties - 1)}]
  set groups [list $flop_pins]
  for {set i 0} {$i < [llength $gate_pins]} {incr i $share} {
    lappend groups [lrange $gate_pins $i [expr {$i + $share - 1}]]
  }
  set index 0
  foreach tie $ties pins $groups {
    set net [odb::dbNet_create $block ${name}_low_$index]
    incr index
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $pins {
      $iterm connect $net
    }
  }
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}

# ALL GROUPS OF A LEVEL
# A grid of columns by rows over region, numbered west to east and south to north,
# then two groups for each register pattern in extras, at the centres of the
# west and east halves of its registers.
proc insert_spare_groups {level columns rows window_x window_y region extras} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $region x0 y0 x1 y1
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {($x0 + ($x1 - $x0) * ($column + 0.5) / $columns) / $dbu}] \
                            [expr {($y0 + ($y1 - $y0) * ($row + 0.5) / $rows) / $dbu}]]
    }
  }
  foreach pattern $extras {
    set points {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] x y
      lappend points [list $x $y]
    }
    if {[llength $points] < 2} {
      error "spares: pattern $pattern matches [llength $points] registers"
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {double($sum_x) / [llength $part] / $dbu}] [expr {double($sum_y) / [llength $part] / $dbu}]]
    }
  }
  set number 0
  set cells 0
  foreach centre $centres {
    lassign $centre x y
    set insts [place_spare_group $level $number $x $y $window_x $window_y $region]
    incr cells [llength $insts]
    incr number
  }
  global_connect
  puts "spares: $number groups, $cells cells"

  # farthest register from a group's centre
  set centres {}
  for {set group 0} {$group < $number} {incr group} {
    set x0 ""
    foreach inst [$block getInsts] {
      if {![string match [format "spare_%02d_*" $group] [$inst getName]]} continue
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        lassign [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]] x0 y0 x1 y1
      }
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < [lindex $region 1] || $y > [lindex $region 3]} continue
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  puts [format "spares: farthest register %.1f um from a group's centre" $farthest]
  if {$farthest > 25.0} {
    error "spares: a register lies [format %.1f $farthest] um from the nearest group, over 25 um"
  }
}
