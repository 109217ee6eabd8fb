source flow/common/asap7.tcl

set tile_views build/sq_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

read_kit_lef
read_lef $tile_views/sq_tile.lef
read_kit_liberty SS
read_liberty $tile_views/sq_tile_SS.lib
read_verilog build/mouhoun_sq/synth/1_2_yosys.v
link_design mouhoun_sq
set_kit_rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

# SYNTHESIS BUFFERS
# The synthesized netlist keeps only the buffers on wires from one module's
# port to another's (synth_unbuffer.tcl). Repair buffers from placement.
remove_buffers

# DIE
# Two rows of four tile footprints of 110 x 55 um, with the spine between
# them. Core margins are a row pair and a site step common to the M3 and M5
# tracks.
set footprint_width 110.0
set footprint_height 55.0
set columns 4
set die_width [expr {$columns * $footprint_width}]
set die_height [expr {3 * $footprint_height}]
set margin_x 0.432
set margin_y 0.54

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SEGMENT TILES
# Segment s sits in column s >> 1, in the north row (R0) when s is odd and in
# the south row (MX) when it is even, so that every pin edge faces the spine.
# The number is read back from the tie cells on the tile's segment pins. Each
# outline abuts the spine's rows and is centred across its footprint, on the
# 0.432 um step in x that keeps its M3 and M5 pins on the top's tracks.
proc segment_number {inst} {
  set number 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^segment\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]: segment\[$bit\] is open"
    }
    set tied ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      if {[string match TIEHI* [$master getName]]} {
        set tied 1
      } elseif {[string match TIELO* [$master getName]]} {
        set tied 0
      }
    }
    if {$tied eq ""} {
      error "[$inst getName]: segment\[$bit\] is not tied"
    }
    set number [expr {$number | ($tied << $bit)}]
  }
  return $number
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sq_tile"} {
    lappend tiles [list [segment_number $inst] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[lmap tile $tiles {lindex $tile 0}] ne {0 1 2 3 4 5 6 7}} {
  error "tile segment numbers are [lmap tile $tiles {lindex $tile 0}], not 0 to 7"
}

# SPINE
# Each tile row leaves a 3.24 um strip at its die edge, eight rows and a row
# pair, for the buffers of the north and south ports. With only the 1.08 um
# that the footprint leaves, every M3 and M5 pin there had to climb to M7 in
# front of the tile's obstruction, and release-7's global route overflowed
# by 1,345 along the south edge. The spine takes the rest of the height.
set tile_height [expr {double([[[lindex $tiles 0 1] getMaster] getHeight]) / $dbu}]
set edge_strip 3.24
set spine_bottom [expr {$edge_strip + $tile_height}]
set spine_top [expr {$die_height - $spine_bottom}]

set step_x 0.432
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set spine_row_bottom [expr {$margin_y + ceil(($spine_bottom - $margin_y) / $row_height - 1e-6) * $row_height}]
set spine_row_top [expr {$margin_y + floor(($spine_top - $margin_y) / $row_height + 1e-6) * $row_height}]
foreach tile $tiles {
  lassign $tile segment inst
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {$segment >> 1}]
  set north [expr {$segment & 1}]
  set x [expr {$column * $footprint_width + ($footprint_width - $width) / 2}]
  set x [expr {round($x / $step_x) * $step_x}]
  set y [expr {$north ? $spine_row_top : $spine_row_bottom - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [expr {$north ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The plain channels between the tiles and at the die's west and east edges
# must stay at 12 um or less.
set south_tiles {}
set north_tiles {}
foreach tile $tiles {
  lassign $tile segment inst
  if {$segment & 1} {
    lappend north_tiles $inst
  } else {
    lappend south_tiles $inst
  }
}

set south_bottom [um $die_height]
set south_top 0
set north_bottom [um $die_height]
set north_top 0
foreach row {south north} {
  set edges {}
  foreach inst [set ${row}_tiles] {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
    set ${row}_bottom [expr {min([set ${row}_bottom], [$box yMin])}]
    set ${row}_top [expr {max([set ${row}_top], [$box yMax])}]
  }
  set previous 0
  foreach edge [concat [lsort -integer -index 0 $edges] [list [list [um $die_width] 0]]] {
    lassign $edge x_min x_max
    set channel [expr {double($x_min - $previous) / $dbu}]
    if {$channel > 12.0} {
      error "$row row: channel of [format %.3f $channel] um at x = [expr {double($previous) / $dbu}] um"
    }
    set previous $x_max
  }
}
puts [format "tiles: south row y %.3f to %.3f um, north row y %.3f to %.3f um" \
  [expr {double($south_bottom) / $dbu}] [expr {double($south_top) / $dbu}] \
  [expr {double($north_bottom) / $dbu}] [expr {double($north_top) / $dbu}]]

# ROWS
# Cells go in the spine and in the rows between each tile row and its die
# edge, which hold the port buffers. The channels keep no rows. A row pair is
# left empty beside each tile edge. A rail on the edge itself overlapped the
# tile's M2 obstruction, and its vias up to M7 were left out there, which cut
# the spine's first rows off their supply.
set gap [um [expr {2 * $row_height}]]
set bands [list \
  [list [um $margin_y] [expr {$south_bottom - $gap}]] \
  [list [expr {$south_top + $gap}] [expr {$north_bottom - $gap}]] \
  [list [expr {$north_top + $gap}] [um [expr {$die_height - $margin_y}]]]]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  foreach band $bands {
    if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
      set inside 1
    }
  }
  if {$inside} {
    incr kept
  } else {
    odb::dbRow_destroy $row
  }
}
puts "rows kept: $kept"

# CHANNEL BLOCKAGES
# Hard placement blockages over every part of the tile rows that no tile
# covers: the channels and the die-edge gaps beside the end tiles.
proc block_area {x_min y_min x_max y_max} {
  global block
  if {$x_max > $x_min && $y_max > $y_min} {
    odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
  }
}

foreach band [list [list $south_bottom $south_top $south_tiles] [list $north_bottom $north_top $north_tiles]] {
  lassign $band y_min y_max row_tiles
  set previous 0
  foreach inst $row_tiles {
    set box [$inst getBBox]
    block_area $previous $y_min [$box xMin] $y_max
    set previous [$box xMax]
  }
  block_area $previous $y_min [um $die_width] $y_max
}

# PICK GROUP FENCES
# Each S4 pick group is held where the plan puts its register: the two west
# groups in the middle of their own column, the east group just east of the
# middle of the spine, so that the S3 to S4 and S4 to S5 distances are about
# equal.
proc fence {instance x_min x_max} {
  global block spine_bottom spine_top
  set region [odb::dbRegion_create $block $instance]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x_min] [um $spine_bottom] [um $x_max] [um $spine_top]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$instance/" [$inst getName]] == 0} {
      $region addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no cells under $instance"
  }
  puts "fence $instance: x $x_min to $x_max um, $count cells"
}
fence u_load_path/u_pick_west0 20 90
fence u_load_path/u_pick_west1 130 200
fence u_load_path/u_pick_east 225 285

# PIN PLACEMENT
# Each pin sits on a free track of its layer. North and south pins use the
# vertical layers and west and east pins the horizontal ones, all at or below
# M7, the top's last signal layer.
set taken [dict create]
set pin_length 0.288
suppress_message PPL 70

proc place_edge_pin {name edge layer_name position} {
  global block tech dbu taken die_width die_height pin_length
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($position * $dbu - $origin) / double($pitch))}]
  while {[dict exists $taken $edge $layer_name $index]} {
    incr index
  }
  dict set taken $edge $layer_name $index 1
  set track [expr {double($origin + $index * $pitch) / $dbu}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  switch -- $edge {
    south { set location [list $track 0]; set size [list $width $pin_length] }
    north { set location [list $track $die_height]; set size [list $width $pin_length] }
    west { set location [list 0 $track]; set size [list $pin_length $width] }
    east { set location [list $die_width $track]; set size [list $pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}

# Signal ports matching a pattern, by name and then by bit.
proc port_names {pattern} {
  global block
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Evenly over a span of an edge, alternating between layers.
proc spread_pins {names edge from to layers} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [lindex $layers [expr {$index % [llength $layers]}]] \
      [expr {$from + ($index + 0.5) * $pitch}]
    incr index
  }
}

# clock, phase and reset: south, at the die centre, up the middle channel
set centre [expr {$die_width / 2}]
place_edge_pin clk south M7 $centre
place_edge_pin axi_clk_en south M5 [expr {$centre - 1.0}]
place_edge_pin rst_n south M5 [expr {$centre + 1.0}]

# load requests and results: west, in the spine, each load beside its result
set load_pins {}
foreach port {0 1 2} {
  lappend load_pins {*}[port_names "ld${port}_*"] {*}[port_names "res${port}_*"]
}
spread_pins $load_pins west [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}] {M4 M6}

# store writes, flow control, retire and flush: south, about the centre
set store_pins [concat [port_names st0_*] [port_names st1_*] [port_names st_free*] \
  [port_names sq_ready] [port_names rob_*]]
spread_pins $store_pins south [expr {$centre - 100.0}] [expr {$centre + 100.0}] {M5 M7}

# drain: east, in the spine
spread_pins [port_names drain_*] east [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}] {M4 M6}

# AXI4-Lite: north, about the centre
spread_pins [port_names s_axi_*] north [expr {$centre - 50.0}] [expr {$centre + 50.0}] {M5 M7}

# scan: a tile's chain ports face the die edge of its row, over its own scan
# pins. The top's own chains, stitched later in eight strips from west to
# east, have their ports on the south edge under the middle of each strip.
place_edge_pin scan_en south M3 $centre
set own_chain 0
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
  set net [[$block findBTerm $name] getNet]
  set tile_pin ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sq_tile"} {
        set tile_pin $iterm
      }
    }
  }
  if {$tile_pin ne ""} {
    set box [$tile_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set edge [expr {[$box yMin] > [um [expr {$die_height / 2}]] ? "north" : "south"}]
    place_edge_pin $name $edge M3 $x
  } else {
    regexp {\[(\d+)\]$} $name -> bit
    set chain [expr {$bit % 8}]
    place_edge_pin $name south M3 [expr {($chain + 0.5) * $die_width / 8}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

# WELL TAPS
# No halo around the tiles: the default would cut the spine's first rows and
# the die-edge rows where they pass a tile.
tapcell \
  -distance 25 \
  -halo_width_x 0 \
  -halo_width_y 0 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db build/mouhoun_sq/2_floorplan.odb
