# ROUTE SESSIONS
# What the global route stage, its slew repair and the detailed route open
# with: the database that the caller names, the corners, the kit's rules, the
# clock wire layer, the wire capacitance scale, the flow's constraints, the
# routing layers and the global router's layer adjustment.
read_db $grt_input
set corners [stage_corners]
read_corners $corners
set_kit_rules
set_wire_rc -clock -layer M5
scale_layer_capacitance $scaled_layers 1.2 [lindex $corners 0]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The SDC follows the parasitics (see read_flow_sdc): the caller names them
# in grt_parasitics, from the placement unless the input has a global route.
if {![info exists grt_parasitics]} {
  set grt_parasitics {estimate_parasitics -placement}
}
{*}$grt_parasitics
read_flow_sdc $corners
