# M5 STRAPS
# VDD and VSS in pairs, centred across the core, so that the cells at the east
# and west edges lie no further from a strap than those between two. With the
# pattern from the west edge, the east edge was 5 um from the last strap and
# read the tile's worst drop. The floorplan keeps M5 pins out of these
# columns, and the power grid stage draws the straps.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   4.32

# Offset from the core's west edge to the centre line of the first strap.
proc m5_offset {core_width} {
  global m5_width m5_spacing m5_pitch
  set pair [expr {$m5_width + $m5_spacing}]
  set pairs [expr {int(($core_width - $pair - $m5_width) / $m5_pitch) + 1}]
  set span [expr {($pairs - 1) * $m5_pitch + $pair}]
  expr {round(($core_width - $span) / 2 / 0.012) * 0.012}
}
