# The released top's settings, on the patched copy of the sources.
include flow/mouhoun_sq/config.mk

export VERILOG_FILES = $(ECO_SOURCE)/rtl/sq_pkg.sv \
                       $(filter-out $(ECO_SOURCE)/rtl/sq_pkg.sv, $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
