# A reStructuredText simple table, as a list of lines, from a header and rows of cells.
proc rst_table {header rows} {
  set cells [concat [list $header] $rows]
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width 0
    foreach line $cells {
      set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set table [list $rule]
  foreach line $cells {
    lappend table [string trimright [join [lmap cell $line width $widths {format %-*s $width $cell}] "  "]]
    if {$line eq $header} {
      lappend table $rule
    }
  }
  lappend table $rule
}

# The bounding box of a list of instances, in database units.
proc instances_box {insts} {
  set x0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  list $x0 $y0 $x1 $y1
}
