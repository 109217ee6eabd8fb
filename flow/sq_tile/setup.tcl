set build build/sq_tile
set flow_sdc flow/sq_tile/sq_tile_func.sdc
set picture_width 1600
set clock_tree_options {}
set write_early_view 1
set tree_generated_clocks {}

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signals start on M2. The M6 bands are
# routing obstructions from the power grid stage, and M7 and above belong to
# the top.
set signal_layers M2-M6
set clock_layers M4-M6
set scaled_layers {M2 M3 M4 M5 M6}

proc read_corners {corners} {
  read_kit_corners $corners
}
