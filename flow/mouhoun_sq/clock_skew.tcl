source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/mouhoun_sq/setup.tcl

read_db $build/6_1_tree.odb
read_corners SS
set_kit_rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# PORT REGISTERS ON THE TREE
# At SS the registers on port paths must lie within 58.8 ps of the mean clock
# arrival. The tree builder leaves the load and drain port registers at the
# die's west and east ends up to 65 ps late, and routing adds more. A leaf
# buffer that clocks a late port register is moved up one level, onto the
# input net of the buffer that drove it, which takes that buffer's delay off
# its registers.
proc late_leaves {clock registers target} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means SS]]
  set leaves [dict create]
  set worst 0.0
  dict for {pin times} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    set offset [expr {[sta::time_sta_ui [dict get $times SS]] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset <= $target} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    dict set leaves [sta::sta_to_db_inst [$driver instance]] 1
  }
  puts [format "%s: mean %.1f, worst port register %.1f from it, %d late leaves" \
    $clock $mean $worst [dict size $leaves]]
  return [dict keys $leaves]
}

# The input pin of a buffer or clock gate, and the cell that drives it.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc clock_parent {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$input getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

# Where a clock gate lies up to four levels above the leaf, the gate moves, so
# that its buffers keep their own drive. Otherwise the leaf moves.
proc node_to_move {leaf} {
  set node $leaf
  foreach level {1 2 3 4} {
    set node [clock_parent $node]
    if {$node eq "NULL"} break
    if {[string match ICG* [[$node getMaster] getName]]} {
      return $node
    }
  }
  return $leaf
}

proc move_up {node} {
  set input [clock_input $node]
  set parent [clock_parent $node]
  if {$input eq "NULL" || $parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    return 0
  }
  set upper [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $upper
  return 1
}

set registers [port_registers]
set target 25.0
foreach round {1 2 3 4 5 6 7 8} {
  set moved [dict create]
  foreach clock {clk axi_clk} {
    foreach leaf [late_leaves $clock $registers $target] {
      set node [node_to_move $leaf]
      if {[dict exists $moved [$node getName]]} continue
      if {[move_up $node]} {
        dict set moved [$node getName] 1
      }
    }
  }
  puts "round $round: [dict size $moved] clock nodes moved up: [dict keys $moved]"
  if {![dict size $moved]} break
  estimate_parasitics -placement
}
foreach clock {clk axi_clk} {
  late_leaves $clock $registers $target
}

write_db $build/6_1_tree.odb
