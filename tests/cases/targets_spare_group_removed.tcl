# Bad input for the spare rule: every cell of spare group 5 and its tie nets removed.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_05_low_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "no cell of spare group 5 to remove"
}
puts "removed $removed cells of spare group 5"
