# Bad input for check-flat: the cells that segment 0's wr_valid[0] drives
# inside its copy get a 600 ps edge, as a top that drove the pin too slowly
# would give them. Sourced in a flat session after the constraints are read.
set tampered_net [get_nets {g_segment[0].u_tile/wr_valid[0]}]
set tampered_loads [get_pins -of_objects $tampered_net -filter "direction == input"]
set tampered_loads [lmap pin $tampered_loads {expr {[$pin is_hierarchical] ? [continue] : $pin}}]
if {![llength $tampered_loads]} {
  error "flat_tile_pin_slow: g_segment\[0\].u_tile/wr_valid\[0\] drives no cell inside the copy"
}
set_assigned_transition 600 $tampered_loads
puts "flat_tile_pin_slow: 600 ps at [llength $tampered_loads] loads of g_segment\[0\].u_tile/wr_valid\[0\]"
