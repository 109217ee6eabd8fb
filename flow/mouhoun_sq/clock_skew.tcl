source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/mouhoun_sq/setup.tcl

read_db $build/6_1_tree.odb
read_corners SS
set_kit_rules
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
report_reference SS

# PORT REGISTERS ON THE TREE
# At SS the registers on port paths must lie within 58.8 ps of the mean clock
# arrival. The tree builder leaves the load and drain port registers at the
# die's west and east ends up to 80 ps late, and others up to 71 ps early: on
# release-2's placement, seven leaves on short branches of the east half
# clocked the store control's head and offset registers and the drain's read
# pointer so (release-3 signed off with u_drain/read_pointer[0] 65.2 ps
# early). A leaf buffer or clock gate that clocks a late port register is
# moved up one level, onto the input net of the buffer that drove it, which
# takes that buffer's delay off its registers. A leaf that clocks an early
# one gets a buffer in front of it, which adds one. Each round measures
# again; both bounds are 25 ps, which leaves the rest of the limit to routing.
proc register_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means SS]]
  set offsets [dict create]
  dict for {pin times} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    dict set offsets $pin [expr {[sta::time_sta_ui [dict get $times SS]] - $mean}]
  }
  list $mean $offsets
}

# The clock leaf that drives a register's clock pin.
proc leaf_of {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  sta::sta_to_db_inst [$driver instance]
}

# Leaves of the port registers later than `late` or earlier than `early`
# (a negative figure) against the mean.
proc leaves_outside {clock registers late early} {
  lassign [register_offsets $clock $registers] mean offsets
  set late_leaves [dict create]
  set early_leaves [dict create]
  set worst_late 0.0
  set worst_early 0.0
  dict for {pin offset} $offsets {
    set worst_late [expr {max($worst_late, $offset)}]
    set worst_early [expr {min($worst_early, $offset)}]
    if {$offset > $late} {
      dict set late_leaves [leaf_of $pin] 1
    } elseif {$offset < $early} {
      dict set early_leaves [leaf_of $pin] 1
    }
  }
  puts [format "%s: mean %.1f, port registers from %+.1f to %+.1f of it, %d late and %d early leaves" \
    $clock $mean $worst_early $worst_late [dict size $late_leaves] [dict size $early_leaves]]
  list [dict keys $late_leaves] [dict keys $early_leaves]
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
  if {$input eq "NULL" || $parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]
      || [string match skew_delay_* [$parent getName]]} {
    return 0
  }
  set upper [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $upper
  return 1
}

# A buffer in front of a leaf: its input takes the leaf's input net, and the
# leaf is driven from a net of its own. The buffer stands on the leaf; the
# clock tree stage legalizes it.
proc delay_leaf {leaf index} {
  set block [ord::get_db_block]
  set input [clock_input $leaf]
  if {$input eq "NULL"} {
    return 0
  }
  set upper [$input getNet]
  set master [[ord::get_db] findMaster $::skew_buffer]
  set name "skew_delay_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

set skew_buffer BUFx4_ASAP7_75t_L
set registers [port_registers]
set bound 25.0
set delays 0
foreach round {1 2 3 4 5 6 7 8} {
  set moved [dict create]
  set delayed 0
  foreach clock {clk axi_clk} {
    lassign [leaves_outside $clock $registers $bound -$bound] late_leaves early_leaves
    foreach leaf $late_leaves {
      set node [node_to_move $leaf]
      if {[dict exists $moved [$node getName]]} continue
      if {[move_up $node]} {
        dict set moved [$node getName] 1
      }
    }
    foreach leaf $early_leaves {
      if {$leaf in $late_leaves} continue
      if {[delay_leaf $leaf [incr delays]]} {
        incr delayed
      }
    }
  }
  puts "round $round: [dict size $moved] clock nodes moved up: [dict keys $moved]; $delayed leaves delayed"
  if {![dict size $moved] && !$delayed} break
  estimate_parasitics -placement
}
foreach clock {clk axi_clk} {
  leaves_outside $clock $registers $bound -$bound
}

write_db $build/6_1_tree.odb
