source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/common/scan.tcl
source flow/mouhoun_sq/setup.tcl
source eco/procs.tcl

set eco build/mouhoun_sq_eco
set eco_cells {}
set touched_nets [dict create]
set removed_fillers 0
set margin $::env(HOLD_MARGIN)
set pass $::env(HOLD_PASS)

# Hold at FF alone: with SS loaded as well, the generated AXI clock takes
# the slow corner's latency at the fast one too.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_corners FF
set_kit_rules
read_spef $::env(SPEF)
read_flow_sdc FF
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "ECO input: [file tail $::env(ECO_INPUT)], hold margin $margin ps"
report_corner_slack FF

# ENDPOINTS
# The new flops and the pins that they or the read-back feed must reach the
# round's margin. The other flops on a clock leaf that took new sinks are held
# to 5 ps, the margin to which the released flow's own ECO stage repaired them.
set released_margin 5.0
set new_flops {}
foreach inst [$block getInsts] {
  if {[regexp {port_(forward_)?disable\\\[\d\\\]\$} [$inst getName]]} {
    lappend new_flops $inst
  }
}
if {[llength $new_flops] != 15} {
  error "found [llength $new_flops] of the ECO's 15 flops"
}
set leaves [dict create]
foreach flop $new_flops {
  dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
}
set endpoints [dict create]
dict for {name unused} $leaves {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    foreach pin {D SI} {
      if {[$inst findITerm $pin] ne "NULL"} {
        dict set endpoints "[$inst getName]/$pin" $released_margin
      }
    }
  }
}
foreach flop $new_flops {
  foreach pin {D SI} {
    dict set endpoints "[$flop getName]/$pin" $margin
  }
  foreach iterm [net_loads [[$flop findITerm QN] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" $margin
    }
  }
}
foreach bit {1 2 3} {
  dict set endpoints "[indexed u_axi/s_axi_rdata $bit {$_SDFF_PN0_}]/D" $margin
}

proc endpoint_slack {name} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  get_property $pin slack_min
}

set report {}
set short {}
dict for {name wanted} $endpoints {
  set slack [endpoint_slack $name]
  lappend report [list $name $slack $wanted]
  if {$slack < $wanted} {
    lappend short [list $name $slack $wanted]
  }
}
puts "ECO: [dict size $endpoints] endpoints on [dict size $leaves] clock leaves and the ECO's own paths"
foreach item [lrange [lsort -real -index 1 $report] 0 9] {
  puts [format "  hold %7.1f ps (wanted %4.1f)  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}
set table [open $eco/reports/hold_$pass.tsv w]
foreach item [lsort -index 0 $report] {
  puts $table [join $item \t]
}
close $table

if {[llength $short] == 0} {
  puts "ECO: every endpoint has the hold it needs at FF, so nothing is added"
  write_db $::env(ECO_OUTPUT)
  exit
}

# HOLD BUFFERS
# A BUFx2 and its wire add about 8 ps at FF. Each short endpoint gets a chain
# of them ahead of its pin, placed beside the pin's cell.
global_route -start_incremental
set index 0
foreach item $short {
  lassign $item name slack wanted
  set count [expr {int(ceil(($wanted - $slack) / 8.0))}]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set net [pin_net $inst_name $pin]
  dict set touched_nets [$net getName] 1
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set output [new_net eco_hold${pass}_net_$index]
    new_cell BUFx2_ASAP7_75t_R eco_hold${pass}_$index $inst_name [list A $net Y $output]
    set net $output
    incr index
  }
  move_pin $inst_name $pin $net
  puts [format "ECO: %d hold buffers ahead of %s (%.1f ps)" $count $name $slack]
}
index_rows
place_new_cells
puts "ECO: $index hold buffers placed in filler, $removed_fillers filler cells removed"

# ROUTE AND FILL
route_touched $eco/reports/hold_$pass.drc.rpt
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(ECO_OUTPUT)
