source flow/common/asap7.tcl

# The tree is built with the slow corner alone. With other corners loaded, the
# builder picks dummy loads from their libraries, which have no master in the
# database (CTS-0118).
read_db build/sq_tile/5_place.odb
read_kit_liberty SS
set_kit_rules

set flow_scan_en_free 1
read_sdc flow/sq_tile/sq_tile_func.sdc

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5 at about 19, so the estimate follows M5. The builder's default
# double spacing on the upper tree nets left the roots of the entry data
# gates in overflow for 80 rounds of global routing, so no rule is applied.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
report_cts

detailed_placement
check_placement -verbose

write_db build/sq_tile/6_1_tree.odb
