source flow/common/asap7.tcl

read_db build/sq_tile/final.odb
set views build/sq_tile/views

# ABSTRACT
# Every occupied layer is obstructed whole, which on M6 would also close the
# bands left to the top. The M6 obstruction is therefore redrawn as the
# outline less the bands, which are read from the database's own M6
# obstructions. The M6 straps stay as the VDD and VSS pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [$box yMin] [$box yMax]]
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  error "no M6 bands in the database"
}

set rects {}
set bottom [$die yMin]
foreach band $bands {
  lassign $band low high
  if {$low > $bottom} {
    lappend rects [list [$die xMin] $bottom [$die xMax] $low]
  }
  set bottom $high
}
if {$bottom < [$die yMax]} {
  lappend rects [list [$die xMin] $bottom [$die xMax] [$die yMax]]
}

set raw $views/sq_tile.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set lines [split [read $input] "\n"]
close $input

# Inside OBS, drop every M6 RECT, then give M6 the rectangles above.
set output [open $views/sq_tile.lef w]
set in_obs 0
set layer ""
set replaced 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $keyword eq "END"} {
    if {!$replaced} {
      puts $output "    LAYER M6 ;"
      foreach rect $rects {
        puts $output "     RECT  [lmap value $rect {expr {$value / double($dbu)}}] ;"
      }
      set replaced 1
    }
    set in_obs 0
  } elseif {$in_obs && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer eq "M6"} continue
  } elseif {$in_obs && $layer eq "M6" && $keyword in {RECT POLYGON}} {
    continue
  }
  puts $output $line
}
close $output
file delete $raw
puts "M6 obstruction outside the bands: [llength $rects] rectangles"
