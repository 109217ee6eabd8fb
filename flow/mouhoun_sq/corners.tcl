# TILE VIEWS
# The tile's timing views are read beside the kit's, one pair a corner: the
# view for max delays and its early form for min delays, since the view holds
# only the latest clock-to-output path (see early_view.tcl).
set tile_views build/sq_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

proc read_top_corners {corners} {
  global tile_views
  read_kit_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner -max $tile_views/sq_tile_$corner.lib
    read_liberty -corner $corner -min $tile_views/sq_tile_${corner}_early.lib
  }
}
