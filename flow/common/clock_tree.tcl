source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

# The tree is built with the slow corner alone. With other corners loaded, the
# builder picks dummy loads from their libraries, which have no master in the
# database (CTS-0118).
read_db $build/5_place.odb
read_corners SS
set_kit_rules

set flow_scan_en_free 1
read_sdc $flow_sdc

# A clock generated below a clock gate is taken out while the tree is built.
# The builder otherwise counts its source latency twice and delays the gate's
# branch by 400 ps more than the other gates'. Without it, the branch is
# balanced as theirs are.
foreach clock $tree_generated_clocks {
  delete_generated_clock [get_clocks $clock]
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5 at about 19, so the estimate follows M5. The builder's default
# double spacing on the upper tree nets left the roots of the entry data
# gates in overflow for 80 rounds of global routing, so no rule is applied.
# With the builder's own clusters of 30 sinks over up to 50 um, leaf wires
# after routing brought the clock slew at a few registers to 67 ps at TT,
# over the 60 ps limit, so clusters are kept smaller.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -apply_ndr none \
  -repair_clock_nets \
  {*}$clock_tree_options
report_cts

# Sparse registers, such as the top's port registers along the die edges,
# still shared leaf nets up to 150 um long, whose far pins read 88 ps of clock
# slew at TT. Long clock wires are buffered.
set_routing_layers -clock $clock_layers
repair_clock_nets -max_wire_length 40

detailed_placement
check_placement -verbose

write_db [expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : "$build/6_1_tree.odb"}]
