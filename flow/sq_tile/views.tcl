source flow/common/asap7.tcl
source flow/sq_tile/analysis.tcl

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
set views build/sq_tile/views

read_db build/sq_tile/final.odb
read_kit_corners [list $corner]
set_kit_rules
read_spef build/sq_tile/final.spef

# TIMING VIEW
# The SDC is read without its driving cells. write_timing_model would count
# the clock port's driver into every arc, and the top drives the pins itself.
# The derates are lifted too, since the top applies its own to the view's arcs.
set ::clock_tree_built 1
read_sdc $views/sq_tile_views.sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name sq_tile_$corner -cell_name sq_tile \
  $views/sq_tile_$corner.lib
report_clock_tree clk [list $corner]
