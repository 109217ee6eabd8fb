# Bad input for the target check: one tile pin moved to the north edge.
set block [ord::get_db_block]
set bterm [$block findBTerm ld_valid\[0\]]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
