source flow/mouhoun_sq/corners.tcl

set build build/mouhoun_sq
set flow_sdc flow/mouhoun_sq/mouhoun_sq.sdc
set picture_width 3200

# CLOCK TREE
# The tiles are clustered in pairs across the spine. In the builder's own
# clusters of four, 200 um across, a leaf buffer reached a tile over 86 ps of
# wire.
set clock_tree_options {-macro_clustering_size 2 -macro_clustering_max_diameter 60}
set tree_generated_clocks {axi_clk}

# ROUTING LAYERS
# M7 crosses the tiles between the power straps, and M6 only in the tiles'
# open bands. M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7
set scaled_layers {M2 M3 M4 M5 M6 M7}
# The slew repair after global route mends only the pins over the limit
# (grt_slew.tcl).
set grt_slew_margin 0
# Hold after the last global route (grt_slew.tcl). On release-8's top the fast
# corner went from +10.0 ps at the global route stage's repair to +3.7 ps after
# its new route, +5.9 ps read again in the next session, +1.9 ps on the
# extracted route, and sign-off read +1.5 ps (FF, shift); a rebuild of the
# same sources read +1.0 ps there, and its global route 1.4 ps below
# release-8's. 12 ps takes the 4.0 ps lost from the last global route to the
# extracted route, the 0.4 ps between the flow's extraction and sign-off's and
# that 1.4 ps, and leaves sign-off about 6 ps, above the 5 ps with which the
# ECO stage takes hold as met.
set grt_hold_margin 12

proc read_corners {corners} {
  read_top_corners $corners
}
