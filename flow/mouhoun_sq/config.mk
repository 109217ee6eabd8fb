export PLATFORM    = asap7
export DESIGN_NAME = mouhoun_sq

# The tile's own files are read too, because the front end elaborates a
# blackboxed module's instances before it drops its body.
export VERILOG_FILES = rtl/sq_pkg.sv \
                       $(filter-out rtl/sq_pkg.sv, $(sort $(wildcard rtl/*.sv)))
export SDC_FILE      = flow/mouhoun_sq/mouhoun_sq.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The segment tile is a hardened block. Synthesis reads only its ports, and
# the floorplan reads its abstract and timing views.
export SYNTH_BLACKBOXES      = sq_tile
export SYNTH_CANONICALIZE_TCL = flow/mouhoun_sq/synth_canonicalize.tcl

# The spine modules stay whole, so that the floorplan can place each one by
# its instance name. Small ones such as the pick groups need a zero threshold.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow logic
# at this size, so both are skipped and ABC maps once, for delay, from Liberty.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flops and clock buffers take the first flavour. SLVT is kept for the paths
# that need it, within the 35% share of cells.
export ASAP7_USE_VT = LVT RVT SLVT
