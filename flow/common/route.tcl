source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/$::env(LEVEL)/setup.tcl

set grt_input [stage_input $build/7_grt.odb]
set grt_parasitics {estimate_parasitics -global_routing}
source flow/common/grt_open.tcl

# ENTRY CHECK
# Detailed routing takes most of the run, so it starts only from a global
# route whose slack is nearly met. The global route stage repairs once and
# then routes the legalized design again, which cost a trial tile 50 ps of
# setup (-25 ps left); the ECO stage mends such a miss on the extraction, so
# up to 40 ps of setup may pass here.
estimate_parasitics -global_routing
report_corner_slack $corners
set setup [corner_worst_slack $corners max]
set hold [corner_worst_slack $corners min]
if {$setup < -40.0 || $hold < -5.0} {
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps): mend it there" $setup $hold]
}

# DETAILED ROUTE
file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/7_route.drc.rpt \
  -output_maze $build/reports/7_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so the check finds nothing and
# no diode is placed. It runs to show that.
check_antennas -report_file $build/reports/7_route.antenna.rpt

write_db $build/7_1_droute.odb

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires on M1. Each gap takes the fill of its neighbours' flavour,
# so all three are listed.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/7_route.odb
report_design_area
