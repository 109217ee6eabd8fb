source flow/common/asap7.tcl
source flow/sq_tile/grid.tcl

read_kit_lef
read_kit_liberty SS
read_verilog build/sq_tile/synth.v
link_design sq_tile
set_kit_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# ABC buffers nets for its own load model. They are removed here, and repair
# buffers again from placement.
remove_buffers

# OUTLINE
# The core is sized for the scan netlist, so each DFFHQN counts at the area of
# its SDFH replacement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set master [[ord::get_db] findMaster SDFH$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Height in pairs of rows, so that a mirrored copy has its rails on the same
# nets. Width in steps common to the site (0.054) and the M3 and M5 pin tracks.
set utilization 0.52
set aspect 2.0
set row_pair 0.54
set column_step 0.432
set margin_x $column_step
set margin_y $row_pair
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {round($core_area / $core_height / $column_step) * $column_step}]

# Each tile and its channel take 110 x 55 um, two bump pitches by one. The
# outline may reach 107 x 54 um, which leaves the top channels of 3 um or more
# between the tiles and 1 um of each footprint's height, where the outline
# steps onto the spine's rows. The top's port buffers stand in the spine (see
# its floorplan). A netlist too large for the utilization target is placed in
# that outline, and the miss is shown.
set largest_die {107.0 54.0}
set largest_core_width [expr {floor(([lindex $largest_die 0] - 2 * $margin_x) / $column_step + 1e-6) * $column_step}]
set largest_core_height [expr {floor(([lindex $largest_die 1] - 2 * $margin_y) / $row_pair + 1e-6) * $row_pair}]
if {$core_width > $largest_core_width || $core_height > $largest_core_height} {
  utl::warn FLW 1 [format "%.1f um2 of cells need a %.2f x %.2f um core at %.0f%%, over the largest outline" \
    $cell_area $core_width $core_height [expr {100 * $utilization}]]
  set core_width [expr {min($core_width, $largest_core_width)}]
  set core_height [expr {min($core_height, $largest_core_height)}]
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set m5_offset [m5_offset $core_width]
puts [format "cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# WELL TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# PIN ORDER
# Every pin is on the south edge, facing the spine. Byte lanes 0 to 3 lie west
# of the address slices and lanes 4 to 7 east of them, so the match vectors
# that every lane reads start from the middle. Within a lane the pins go by bit,
# each bit's inputs beside its outputs. Scan chain i starts and ends in lane i.
proc bus_width {base} {
  llength [lsearch -all -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] "^${base}\\\["]
}
set bytes 8
set word_bits [expr {[bus_width wr_addr] / [bus_width wr_valid]}]
set data_bits [expr {[bus_width wr_data] / [bus_width wr_valid]}]
set kinds {scan_in ld_addr ld_mask wr_addr wr_mask wr_data rd_entry cand_hit cand_ready cand_wrap cand_data scan_out}

proc pin_key {name} {
  global bytes word_bits data_bits kinds
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  set lane ""
  set slice 0
  switch -- $base {
    ld_mask - wr_mask - cand_hit - cand_ready - cand_wrap {
      set lane [expr {$bit % $bytes}]
      set slice $bytes
    }
    wr_data - cand_data {
      set lane [expr {$bit % $data_bits / 8}]
      set slice [expr {$bit % 8}]
    }
    scan_in {
      set lane $bit
      set slice -1
    }
    scan_out {
      set lane $bit
      set slice [expr {$bytes + 1}]
    }
    rd_entry {
      if {$bit < $data_bits} {
        set lane [expr {$bit / 8}]
        set slice [expr {$bit % 8}]
      } elseif {$bit < $data_bits + $bytes} {
        set lane [expr {$bit - $data_bits}]
        set slice $bytes
      } elseif {$bit < $data_bits + $bytes + $word_bits} {
        set slice [expr {$bit - $data_bits - $bytes}]
      } else {
        set slice -1
      }
    }
    ld_addr - wr_addr {
      set slice [expr {$bit % $word_bits}]
    }
    default {
      set slice -1
    }
  }

  # Lanes 0 to 3 come before the middle group (4) and lanes 4 to 7 after it.
  # Control pins sit between the two halves of the address slices.
  if {$lane eq ""} {
    set group 4
    if {$slice < 0} {
      set slice [expr {$word_bits / 2.0}]
    }
  } else {
    set group [expr {$lane < $bytes / 2 ? $lane : $lane + 1}]
  }
  set rank [lsearch $kinds $base]
  return [list $group $slice $rank $base $bit]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend pins [concat [pin_key [$bterm getName]] [list [$bterm getName]]]
}
set pins [lsort -index 3 [lsort -index 4 -integer $pins]]
set pins [lsort -index 2 -integer $pins]
set pins [lsort -index 1 -real $pins]
set pins [lsort -index 0 -integer $pins]

# PIN PLACEMENT
# Pins alternate between M3 and M5, each on a track of its layer, at an even
# spacing across the edge. An M5 pin under a strap column of the power grid
# moves to M3, since the strap would block its way north.
proc on_track {x offset pitch} {
  expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}
proc under_m5_strap {x} {
  global margin_x m5_width m5_spacing m5_pitch m5_offset
  set start [expr {$margin_x + $m5_offset - $m5_width / 2 - $m5_spacing}]
  set span [expr {2 * $m5_width + 3 * $m5_spacing}]
  set phase [expr {fmod($x - $start, $m5_pitch)}]
  expr {$phase >= 0 && $phase < $span}
}

# ppl notes each pin that it lifts to its layer's grid.
suppress_message PPL 70
set pin_length 0.144
set edge_margin 1.0
set pitch [expr {($die_width - 2 * $edge_margin) / [llength $pins]}]
set index 0
foreach pin $pins {
  set name [lindex $pin end]
  set x [expr {$edge_margin + ($index + 0.5) * $pitch}]
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  if {$layer eq "M5" && [under_m5_strap $x]} {
    set layer M3
  }
  if {$layer eq "M3"} {
    set x [on_track $x 0.009 0.036]
    set width 0.018
  } else {
    set x [on_track $x 0.012 0.048]
    set width 0.024
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr index
}

write_db build/sq_tile/2_floorplan.odb
