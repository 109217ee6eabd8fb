.PHONY: check-flat check-flat-bad check-ir check-ir-bad

FLAT        = build/checks_flat
TILE_COPIES = 8

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, one
# corner and mode a session, at the slow and fast corners.
FLAT_TILE_RUN     ?= build/signoff/sq_tile
FLAT_TOP_RUN      ?= build/signoff/mouhoun_sq
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE_RUN)/parasitics/$$corner.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RUN)/parasitics/$$corner.spef
FLAT_SDC          ?= flow/mouhoun_sq/mouhoun_sq.sdc
FLAT_TIMEOUT      ?= 3600
FLAT_RUNS          = SS_func SS_shift FF_func FF_shift
# The specification's slew limit, held at every tile input pin
FLAT_SLEW_LIMIT    = 320

# $(1) is the run's log, $(2) its corner, $(3) its mode and $(4) any settings
# that replace the above. The SPEF paths may name the corner as $$corner.
define FLAT_RUN
	@mkdir -p $(dir $(1))
	corner=$(2); \
	FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_REPORTS=$(basename $(1)) FLAT_SDC=$(FLAT_SDC) FLAT_TILES=$(TILE_COPIES) \
	FLAT_SLEW_LIMIT=$(FLAT_SLEW_LIMIT) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(4) \
	timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(1) 2>&1; \
	echo "flat $(2) $(3): exit $$?" >> $(1)
endef

$(FLAT)/run/%.log: FORCE
	$(call FLAT_RUN,$@,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

check-flat: $(foreach run,$(FLAT_RUNS),$(FLAT)/run/$(run).log)
	tclsh scripts/flat_summary.tcl $^ --levels $(FLAT_TILE_RUN)/report.json $(FLAT_TOP_RUN)/report.json \
	  2>&1 | tee $(FLAT)/summary.log

# The check must fail on a missing tile SPEF, on the tile's SPEF read as the
# top's, where the top's nets find no parasitics, and on a tile input pin whose
# cells inside the copy see a 600 ps edge.
check-flat-bad:
	$(call FLAT_RUN,$(FLAT)/bad/missing.log,SS,func,FLAT_TILE_SPEF=$(FLAT)/bad/missing.spef)
	! tclsh scripts/flat_summary.tcl $(FLAT)/bad/missing.log > $(FLAT)/bad/missing.summary
	grep -q "FLAT_TILE_SPEF .* is missing" $(FLAT)/bad/missing.summary
	$(call FLAT_RUN,$(FLAT)/bad/wrong_design.log,SS,func,FLAT_TOP_SPEF=$(FLAT_TILE_SPEF))
	! tclsh scripts/flat_summary.tcl $(FLAT)/bad/wrong_design.log > $(FLAT)/bad/wrong_design.summary
	grep -q "unannotated drivers: top [1-9]" $(FLAT)/bad/wrong_design.summary
	$(call FLAT_RUN,$(FLAT)/bad/slow_pin.log,SS,func,FLAT_TAMPER=tests/cases/flat_tile_pin_slow.tcl)
	! tclsh scripts/flat_summary.tcl $(FLAT)/bad/slow_pin.log > $(FLAT)/bad/slow_pin.summary
	grep -q "FAIL [0-9]* tile input pins above $(FLAT_SLEW_LIMIT) ps" $(FLAT)/bad/slow_pin.summary
	grep -q "^ *600.0 g_segment\[0\].u_tile/wr_valid\[0\]$$" $(FLAT)/bad/slow_pin/tile_pin_slew.rpt
	@echo "check-flat-bad: the three bad inputs failed as expected"

# STATIC IR DROP PER TILE INSTANCE
# The top's drop at each copy's pins and inside its outline plus the tile's own,
# both from the sign-off runs at the workload's power.
IR_TILE_RUN ?= build/signoff/sq_tile
IR_TOP_RUN  ?= build/signoff/mouhoun_sq
IR_TILE_IR  ?= $(IR_TILE_RUN)/ir
IR_TOP_IR   ?= $(IR_TOP_RUN)/ir
IR_TILE_DEF ?= $(IR_TILE_RUN)/layout/final.def
IR_TOP_DEF  ?= $(IR_TOP_RUN)/layout/final.def

# The specification's limit is 3% of the supply on each rail at 1.25 times the
# workload's power. Drop scales with current, so both levels' drops are scaled.
IR_LIMIT_PCT   = 3.0
IR_POWER_SCALE = 1.25
IR_TILES       = tclsh scripts/ir_tiles.tcl -limit $(IR_LIMIT_PCT) -scale $(IR_POWER_SCALE) -copies $(TILE_COPIES) \
                 -top-def $(IR_TOP_DEF) -tile-def $(IR_TILE_DEF) -top-ir $(IR_TOP_IR)

check-ir:
	@mkdir -p $(FLAT)
	$(IR_TILES) -tile-ir $(IR_TILE_IR) 2>&1 | tee $(FLAT)/ir.log

# The check must fail on a tile whose lowest VDD node sits 25 mV lower, and on
# a voltage file with a line cut short.
IR_BAD = $(FLAT)/ir_bad
check-ir-bad:
	@mkdir -p $(IR_BAD)/over $(IR_BAD)/cut
	cp $(IR_TILE_IR)/VDD.log $(IR_TILE_IR)/VSS.log $(IR_TILE_IR)/VSS.voltage.csv $(IR_BAD)/over/
	tclsh tests/cases/ir_drop_raise.tcl $(IR_TILE_IR)/VDD.voltage.csv $(IR_BAD)/over/VDD.voltage.csv 0.025
	! $(IR_TILES) -tile-ir $(IR_BAD)/over > $(IR_BAD)/over.log 2>&1
	grep -q "^ir g_segment.* VDD .* FAIL$$" $(IR_BAD)/over.log
	cp $(IR_TILE_IR)/VDD.log $(IR_TILE_IR)/VSS.log $(IR_TILE_IR)/VDD.voltage.csv $(IR_BAD)/cut/
	head -c -20 $(IR_TILE_IR)/VSS.voltage.csv > $(IR_BAD)/cut/VSS.voltage.csv
	! $(IR_TILES) -tile-ir $(IR_BAD)/cut > $(IR_BAD)/cut.log 2>&1
	grep -q "VSS.voltage.csv line [0-9]* can't be read" $(IR_BAD)/cut.log
	@echo "check-ir-bad: both bad voltage files failed as expected"
