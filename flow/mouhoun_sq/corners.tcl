# TILE VIEWS
# The tile's timing views are read beside the kit's, one file a corner.
set tile_views build/sq_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

proc read_top_corners {corners} {
  global tile_views
  read_kit_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $tile_views/sq_tile_$corner.lib
  }
}
