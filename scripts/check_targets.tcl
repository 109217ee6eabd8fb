# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_targets.tcl with env LEVEL (sq_tile or mouhoun_sq),
# ODB (the database), and optionally PENDING (signoff/pending) and TAMPER (a Tcl file
# sourced after the database is read, for the check's own bad-input cases).

set level $::env(LEVEL)
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
source scripts/rst.tcl
read_db $::env(ODB)
if {[info exists ::env(TAMPER)]} {
  source $::env(TAMPER)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placement"}]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# PENDING ROWS
# A row "LEVEL.targets.NAME reason" keeps a known miss open instead of failing.
set open_items {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend open_items $key
    }
  }
  close $handle
}

set failures 0
set checks 0
proc result {name ok figure} {
  global level open_items failures checks
  incr checks
  set key "$level.targets.$name"
  if {$ok} {
    puts [format "PASS %-28s %s" $name $figure]
  } elseif {$key in $open_items} {
    puts [format "OPEN %-28s %s (listed in pending)" $name $figure]
  } else {
    puts [format "FAIL %-28s %s" $name $figure]
    incr failures
  }
}

# CELL AREA AND UTILIZATION
# Fill, taps and endcaps are not logic, so they count neither way.
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# the spine and tiles of the top are judged on their own below
if {$level eq "sq_tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {$stage eq "floorplan"} {
    result utilization [expr {$utilization <= 52.5}] [format "%.1f%% of the core at floorplan (limit 52%%)" $utilization]
  } else {
    puts [format "INFO utilization                  %.1f%% of the core after %s" $utilization $stage]
  }
}

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $slvt_share <= 35.0}] [format "%.1f%% SLVT of %d cells (limit 35%%)" $slvt_share $cells]

# PINS
# Every signal pin of the tile is on its south edge, on M3 or M5.
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box} {
  global die
  set tolerance 10
  if {abs([$box yMin] - [$die yMin]) <= $tolerance} { return south }
  if {abs([$box yMax] - [$die yMax]) <= $tolerance} { return north }
  if {abs([$box xMin] - [$die xMin]) <= $tolerance} { return west }
  if {abs([$box xMax] - [$die xMax]) <= $tolerance} { return east }
  return inside
}

if {$level eq "sq_tile"} {
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set box [pin_box $bterm]
    if {$box eq "" || [pin_edge $box] ne "south" || [[$box getTechLayer] getName] ni {M3 M5}} {
      lappend wrong [$bterm getName]
    }
  }
  result pin_side [expr {$pins > 0 && [llength $wrong] == 0}] \
    "$pins pins, [llength $wrong] off the south edge or off M3 and M5 [lrange $wrong 0 4]"

  # outline against the footprint of 110 x 55 um
  set aspect [expr {$die_width / $die_height}]
  set fits [expr {$die_width <= 110.0 && $die_height <= 55.0}]
  result outline [expr {$fits && $aspect >= 1.8 && $aspect <= 2.2}] \
    [format "%.2f x %.2f um, aspect %.2f (footprint 110 x 55, near 2:1)" $die_width $die_height $aspect]
  set channel_x [expr {110.0 - $die_width}]
  set channel_y [expr {55.0 - $die_height}]
  result channels [expr {$channel_x >= 0 && $channel_x <= 12.0 && $channel_y >= 0 && $channel_y <= 12.0}] \
    [format "%.2f um across, %.2f um up (at most 12)" $channel_x $channel_y]

  # one third of the M6 tracks left to the top as obstructed bands
  set m6 [$tech findLayer M6]
  set band 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box getDX] >= [$die dx]} {
      set band [expr {$band + [$box getDY]}]
    }
  }
  set share [expr {double($band) / [$die dy]}]
  result m6_bands [expr {$share >= 0.32}] [format "%.1f%% of the tile's height left open on M6 for the top" [expr {100 * $share}]]
}

# TILES, CHANNELS AND KEEP-OUTS OF THE TOP
if {$level eq "mouhoun_sq"} {
  result die_size [expr {abs($die_width - 440.0) < 0.01 && abs($die_height - 165.0) < 0.01}] \
    [format "%.2f x %.2f um (440 x 165)" $die_width $die_height]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sq_tile"} {
      lappend tiles $inst
    }
  }
  set wrong {}
  foreach inst $tiles {
    set box [$inst getBBox]
    set north [expr {[um [$box yMin]] >= 110.0 - 12.0}]
    set orient [$inst getOrient]
    if {($north && $orient ne "R0") || (!$north && $orient ne "MX") || ![$inst isFixed]} {
      lappend wrong "[$inst getName] $orient"
    }
    # footprint by its column and row
    set column [expr {int([um [$box xMin]] / 110.0)}]
    set x0 [expr {110.0 * $column}]
    set y0 [expr {$north ? 110.0 : 0.0}]
    set left [expr {[um [$box xMin]] - $x0}]
    set right [expr {$x0 + 110.0 - [um [$box xMax]]}]
    if {$left < 0 || $right < 0 || [um [$box xMax]] > $x0 + 110.0} {
      lappend wrong "[$inst getName] outside its footprint"
    }
  }
  result tile_placement [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] \
    "[llength $tiles] tiles, north row R0 and south row MX, fixed: [llength $wrong] wrong [lrange $wrong 0 3]"

  # Plain channels: in each tile row, the gap between each tile and its
  # neighbour to the east, and the gaps between the end tiles and the die's west
  # and east edges, as the floorplan holds them. The widest is judged.
  set rows [dict create]
  foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set spans {}
  set widest -1.0
  set widest_at ""
  set narrowest ""
  dict for {row edges} $rows {
    lassign $row y_min y_max
    set previous [$die xMin]
    foreach edge [concat [lsort -integer -index 0 $edges] [list [list [$die xMax] [$die xMax]]]] {
      lassign $edge x_min x_max
      set gap [um [expr {$x_min - $previous}]]
      lappend spans [list $previous $x_min $y_min $y_max]
      if {$gap > $widest} {
        set widest $gap
        set widest_at [format "x = %.2f um, row at y = %.2f um" [um $previous] [um $y_min]]
      }
      if {$narrowest eq "" || $gap < $narrowest} {
        set narrowest $gap
      }
      set previous $x_max
    }
  }
  result channels [expr {[dict size $rows] == 2 && [llength $spans] == 10 && $narrowest >= 0 && $widest <= 12.0}] \
    [format "widest %.2f um at %s, narrowest %.2f um; %d channels in %d rows, die-edge gaps included (at most 12)" \
      $widest $widest_at [expr {$narrowest eq "" ? -1.0 : $narrowest}] [llength $spans] [dict size $rows]]

  # no standard cell inside a channel or a die-edge gap
  set in_channel 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
        incr in_channel
        break
      }
    }
  }
  result channel_keepout [expr {[llength $spans] > 0 && $in_channel == 0}] \
    "$in_channel cells inside the channels and die-edge gaps of the tile rows"

  # pin sides of the top by interface
  set sides {
    ld west res west st south rob south drain east s_axi north
    clk south axi_clk_en south rst_n south sq_ready south
  }
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {prefix side} $sides {
      if {[string match ${prefix}* $name]} {
        set want $side
        break
      }
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend wrong "$name unplaced"
      continue
    }
    set edge [pin_edge $box]
    if {$want ne "" && $edge ne $want} {
      lappend wrong "$name $edge"
    } elseif {$want eq "" && $edge ni {north south}} {
      lappend wrong "$name $edge"
    }
  }
  result pin_side [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
}

# ROUTING LAYERS
# No signal wire above the level's top routing layer.
set top_layer [expr {$level eq "sq_tile" ? "M6" : "M7"}]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The database's wires cannot be walked from Tcl, so a routed database is read
# through the DEF that the finish stage writes beside it.
set above 0
if {$routed} {
  set def_file "[file rootname $::env(ODB)].def"
  if {![file exists $def_file]} {
    error "routed database without its DEF: $def_file"
  }
  set high_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
      lappend high_layers [$layer getName]
    }
  }
  set def [open $def_file]
  set in_nets 0
  set net_above 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      if {[regexp {^\s*-\s} $line]} {
        set net_above 0
      }
      if {!$net_above && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer] && $layer in $high_layers} {
        set net_above 1
        incr above
      }
    }
  }
  close $def
  if {!$in_nets} {
    error "no NETS section in $def_file"
  }
}
result routing_layers [expr {$above == 0}] "$above signal nets above $top_layer"

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i].
# Spare flops are tied and on no chain; the spare rule below checks them.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
# The next SI on a net, through the buffers that repair may have put in between.
# Hold repair strings up to eight of them on a routed chain.
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_scan_input [$out getNet] [expr {$depth - 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return "NULL"
}
proc scan_output_port {net depth} {
  foreach out [$net getBTerms] {
    if {[string match scan_out* [$out getName]]} {
      return [$out getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [scan_output_port [$out getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set traced 0
set longest 0
set broken {}
set chains 0
set seen [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set ends ""
  while {$net ne "NULL"} {
    set next [next_scan_input $net 16]
    if {$next eq "NULL"} {
      set ends [scan_output_port $net 16]
      break
    }
    if {[dict exists $seen [$next getName]]} {
      lappend broken "loop at [$next getName]"
      break
    }
    dict set seen [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  # a tile chain at the top passes through the tile's own scan pins
  if {$ends eq "" && $level eq "mouhoun_sq"} {
    set ends "through a tile"
  }
  if {$ends eq "" && $length > 0} {
    lappend broken "scan_in\[$chain\] does not reach a scan_out"
  }
  if {$length > 0} {
    incr chains
  }
  set traced [expr {$traced + $length}]
  set longest [expr {max($longest, $length)}]
}
set stitched [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "floorplan" ? 0 : 1}]
if {$stitched} {
  result scan_chains [expr {[llength $scan_flops] > 0 && $traced == [llength $scan_flops] && $longest <= 400 && [llength $broken] == 0}] \
    "$chains chains, $traced of [llength $scan_flops] scan flops traced, longest $longest (at most 400) [lrange $broken 0 2]"
}

# SPARE CELLS
# Groups and their cells by type as the flow's table gives them, every input tied
# low within its group and every output open, the largest distance from a
# register to the nearest group's centre, no spare outside the core or the spine,
# and every spare where the placement database SPARES_PLACED put it.
if {$stitched} {
  source flow/common/spares.tcl
  set expected [dict create sdfh $spare_flops tielo $spare_ties]
  foreach {cell count} $spare_gates($level) {
    regexp {^(.*?)x[0-9]+f?$} $cell -> type
    dict incr expected [string tolower $type] $count
  }
  set expected_groups [dict get {sq_tile 12 mouhoun_sq 36} $level]

  set groups [dict create]
  set misnamed {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group type]} {
      lappend misnamed [$inst getName]
      continue
    }
    dict lappend groups $group $inst
  }

  set wrong_cells {}
  set untied {}
  set centres {}
  set outside {}
  set region [$block getCoreArea]
  set region [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
  if {$level eq "mouhoun_sq"} {
    lassign $region rx0 ry0 rx1 ry1
    set middle [expr {($ry0 + $ry1) / 2}]
    foreach inst $tiles {
      set box [$inst getBBox]
      if {[$box yMin] < $middle} {
        set ry0 [expr {max($ry0, [$box yMax])}]
      } else {
        set ry1 [expr {min($ry1, [$box yMin])}]
      }
    }
    set region [list $rx0 $ry0 $rx1 $ry1]
  }
  lassign $region rx0 ry0 rx1 ry1
  dict for {group insts} $groups {
    set counts [dict create]
    foreach inst $insts {
      regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
      dict incr counts $type
      set box [$inst getBBox]
      if {[$box xMin] < $rx0 || [$box xMax] > $rx1 || [$box yMin] < $ry0 || [$box yMax] > $ry1} {
        lappend outside [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          # The finish stage joins the supply pins of the dont_touch spares.
          if {$stage eq "final" && [$iterm getNet] eq "NULL"} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName] open"
          }
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set tie ""
          if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
              if {[$driver isOutputSignal] && [string match "spare_${group}_tielo_*" [[$driver getInst] getName]]} {
                set tie $driver
              }
            }
          }
          if {$tie eq "" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 21} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIELO* [[$inst getMaster] getName]]} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
          }
        }
      }
    }
    set differ [dict create]
    foreach type [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
      set want [expr {[dict exists $expected $type] ? [dict get $expected $type] : 0}]
      set have [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
      if {$have != $want} {
        dict set differ $type "$have of $want"
      }
    }
    if {[dict size $differ]} {
      lappend wrong_cells "group $group: $differ"
    }
    lassign [instances_box $insts] x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set spare_count [tcl::mathop::+ 0 {*}[lmap {group insts} $groups {llength $insts}]]
  result spare_groups [expr {[dict size $groups] == $expected_groups && [llength $wrong_cells] == 0 && [llength $misnamed] == 0}] \
    "[dict size $groups] groups of $expected_groups, $spare_count cells, [dict size $expected] types [llength $wrong_cells] groups with other cells [lrange $wrong_cells 0 1] [lrange $misnamed 0 1]"
  result spare_ties [expr {$spare_count > 0 && [llength $untied] == 0}] \
    "[llength $untied] spare pins not tied low in their group by a tie of at most 20 loads, outputs driving a load, or supply pins open [lrange $untied 0 2]"
  result spare_region [expr {$spare_count > 0 && [llength $outside] == 0}] \
    "[llength $outside] spares outside the [expr {$level eq "sq_tile" ? "core" : "spine"}] [lrange $outside 0 2]"

  # registers of the tile, or of the top's spine
  set farthest 0.0
  set farthest_name ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $ry0 || $y > $ry1} continue
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  result spare_distance [expr {[llength $centres] > 0 && $farthest <= 25.0}] \
    [format "farthest register %.1f um from a group's centre (at most 25) %s" $farthest $farthest_name]

  # against the placement database
  if {![info exists ::env(SPARES_PLACED)]} {
    result spare_placement 0 "no placement database given in SPARES_PLACED"
  } else {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $::env(SPARES_PLACED)
    set placed_block [[$placed_db getChip] getBlock]
    set moved {}
    set placed_count 0
    foreach inst [$placed_block getInsts] {
      if {![string match spare_* [$inst getName]]} continue
      incr placed_count
      set now [$block findInst [$inst getName]]
      if {$now eq "NULL"} {
        lappend moved "[$inst getName] removed"
      } elseif {[[$now getMaster] getName] ne [[$inst getMaster] getName] || [$now getLocation] ne [$inst getLocation] \
                  || [$now getOrient] ne [$inst getOrient] || [$now getPlacementStatus] ne "FIRM"} {
        lappend moved [$inst getName]
      }
    }
    result spare_placement [expr {$placed_count > 0 && $placed_count == $spare_count && [llength $moved] == 0}] \
      "$placed_count spares at placement, $spare_count now, [llength $moved] moved, resized or removed [lrange $moved 0 2]"
  }
}

puts "$checks target checks, $failures failed"
if {$failures} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
