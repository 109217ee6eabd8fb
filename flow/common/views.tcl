source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the level above.
set corner $::env(CORNER)
set level $::env(LEVEL)
set views $build/views

read_db $build/final.odb
read_corners [list $corner]
set_kit_rules
read_spef $build/final.spef

# TIMING VIEW
# The SDC is read without its driving cells and port loads. write_timing_model
# would count the clock port's driver into every arc, and it counts the output
# load into every clock-to-output arc although it sets the load aside (10 fF
# made release-5's arcs 13 ps late at FF and 25 ps at SS). The level above
# drives and loads the pins itself. The derates are lifted too, since that
# level applies its own to the view's arcs.
set ::clock_tree_built 1
read_sdc $views/${level}_views.sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_latency -source 0 [all_clocks]

# Each input's setup constraint at the slew limit and its hold constraint at a
# sharp edge, with the limits on the pins (view_limits.tcl). The limit is the
# specification's slew limit, the kit's default_max_transition.
set slew_limit 320
set data_inputs [all_inputs -no_clocks]
set sharp_model $views/${level}_${corner}_sharp.tmp
set limit_model $views/${level}_${corner}_limit.tmp
set_input_transition 0 $data_inputs
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $sharp_model
set_input_transition $slew_limit $data_inputs
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $limit_model
source flow/common/view_limits.tcl
if {[info exists write_early_view] && $write_early_view} {
  source flow/common/early_view.tcl
}
report_clock_tree clk [list $corner]
