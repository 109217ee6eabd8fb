export PLATFORM    = asap7
export DESIGN_NAME = sq_tile

export VERILOG_FILES = rtl/sq_pkg.sv \
                       rtl/sq_clock_gate.sv \
                       $(sort $(wildcard rtl/sq_tile*.sv))
export SDC_FILE      = flow/sq_tile/sq_tile_func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The tile has compares and multiplexers but no adders worth a full-adder map.
# With the generic ABC pass kept (no -noabc), the scan netlist came out 3%
# smaller than without it, at the same placed slack.
export ADDER_MAP_FILE =
export SYNTH_ARGS     =

# Flops and clock buffers take the first flavour. SLVT serves the paths that
# need it, within the 35% share of cells.
export ASAP7_USE_VT = LVT RVT SLVT
