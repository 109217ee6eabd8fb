# PORT BUFFERS ON THE ROUTED TOP
# Placement gives every input port a buffer beside its pin (buffer_ports), but
# timing repair may take one out again, and the port then drives a distant
# cell over the whole wire. On release-13's first routed top, st1_index[1]
# reached a BUFx16f 77 um from its pin at 335.7 ps against the 320 ps limit at
# SS. The ECO stage before this one times repaired nets on placement estimates
# and did not see it. Here, on the ECO stage's database and its extraction,
# each input port whose net still reaches a pin over the slew limit gets a
# buffer at its pin, and only the nets that change are routed again.
source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/common/legalize.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db $build/8_eco.odb
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
read_flow_sdc $corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set violations [slew_violating_pins $build/reports/8_eco_ports.slew.rpt]
puts "port buffers: [llength $violations] pins over the slew limit"

# The input ports whose nets hold a pin over the limit
set ports [dict create]
foreach name $violations {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set ports [$bterm getName] $bterm
    }
  }
}
if {![dict size $ports]} {
  puts "port buffers: no input port drives a pin over the limit, nothing to change"
  exit
}

global_route -start_incremental
set before [cell_masters]
remove_fillers
set count 0
dict for {name bterm} $ports {
  set box [$bterm getBBox]
  # The buffer goes at the pin, pulled inside the core; legalization then
  # finds it a site nearby.
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name port_eco_buf_$count -net_name port_eco_net_$count
  puts [format "port buffers: %s gets port_eco_buf_%d at (%.2f, %.2f) um" $name $count $x $y]
  incr count
}
legalize_new_cells $before

# Every net on a new cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "port buffers: $count buffers, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/8_eco_ports.drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/8_eco.odb
