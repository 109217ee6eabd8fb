# The top's clock insertion delay at one corner (CORNERS), from clk to the
# clock pins of its own registers, on the final database and the flow's
# extraction, for the table in the integration notes (make insertion-delay).
source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db $build/final.odb
set corners [stage_corners]
read_corners $corners
set_kit_rules
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
report_clock_tree clk $corners
