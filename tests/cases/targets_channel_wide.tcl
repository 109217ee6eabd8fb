# Bad input for the channel rule: the die is 10 um wider to the east, and the
# east end tile of the south row moves 10 um east with it, so that the channel
# west of that tile is 10 um wider than the floorplan's and the die-edge gap
# east of it is unchanged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {10 * $dbu}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sq_tile"} continue
  set box [$inst getBBox]
  if {[$box yMax] > $middle} continue
  if {$east eq "" || [$box xMin] > [[$east getBBox] xMin]} {
    set east $inst
  }
}
if {$east eq ""} {
  error "no tile in the south row"
}
$block setDieArea [odb::Rect wider_die [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus FIRM
puts "moved [$east getName] 10 um east on a die 10 um wider"
