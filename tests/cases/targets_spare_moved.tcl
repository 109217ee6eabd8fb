# Bad input for the spare rule: one spare flop moved by a site and one spare inverter resized.
set block [ord::get_db_block]
set flop [$block findInst spare_02_sdfh_0]
set inverter [$block findInst spare_02_inv_0]
if {$flop eq "NULL" || $inverter eq "NULL"} {
  error "spare group 2 has no flop or inverter to change"
}
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$flop setPlacementStatus FIRM
$inverter setDoNotTouch 0
$inverter swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
