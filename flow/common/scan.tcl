# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour. SE goes to the
# enable port's net, and SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} $master_name -> suffix]} continue
    set scan_master [[ord::get_db] findMaster SDFH$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "swapped $swapped flops to scan flops"
}

# CHAIN STITCHING
# The flops are split by x into strips of equal count, one chain per strip.
# A chain runs north through the west half of its strip and back south through
# the east half, in bands that alternate direction, so that it starts and ends
# at the south edge. SDFH has only QN, so every stage inverts.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops band northward} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$northward ? $row : -$row}] $x $inst]
  }
  set ordered {}
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set current ""
  set run {}
  foreach item [concat $keyed [list {end 0 {}}]] {
    lassign $item row x inst
    if {$row ne $current} {
      if {[llength $ordered] % 2 == 0 && [llength $run]} {
        lappend ordered $run
      } elseif {[llength $run]} {
        lappend ordered [lreverse $run]
      }
      set current $row
      set run {}
    }
    lappend run $inst
  }
  concat {*}$ordered
}

# A chain visits the flops of one clock net (one clock gate's branch, or the
# ungated registers) before those of the next, nets in order of their mean
# row. Stitched by location alone, a chain crossed from one entry's gated
# branch to another's at almost every stage, and the skew between branches
# took 290 to 340 hold buffers on the scan inputs at global route.
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc chain_order {flops band northward} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_net_name $inst] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [flop_centre $inst] 1]
    }
    set mean [expr {$sum / [llength $members]}]
    lappend keyed [list [expr {$northward ? $mean : -$mean}] $name $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[serpentine [lindex $item 2] $band $northward]
  }
  return $order
}

proc connect_chain {chain in_port out_port} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # The output port was tied low until now: move it to the last flop, then
  # drop the tie cell and any buffer that nothing reads any more.
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  remove_unread $old_net
}

proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc stitch_scan_chains {chains in_bus out_bus max_length} {
  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list [lindex [flop_centre $inst] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "$count scan flops need chains of $length, over $max_length"
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(2.16 * $dbu)}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lmap item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $item 1}]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [chain_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [chain_order [lrange $strip $half end] $band 0]]
    connect_chain $order "$in_bus\[$chain\]" "$out_bus\[$chain\]"
    puts "chain $chain: [llength $order] flops"
  }
}
