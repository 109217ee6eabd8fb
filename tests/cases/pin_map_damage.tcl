# Bad input for the pin map: rst_n without its pin, and the clk pin moved 1 um off the south edge.
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]

foreach bpin [[$block findBTerm rst_n] getBPins] {
  odb::dbBPin_destroy $bpin
}

set clock [$block findBTerm clk]
set step [$block getDbUnitsPerMicron]
foreach bpin [$clock getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $clock]
  odb::dbBox_create $moved $layer {*}$corners
  $moved setPlacementStatus PLACED
}

write_db $::env(PIN_MAP_BAD_ODB)
