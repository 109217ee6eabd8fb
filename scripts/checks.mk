.PHONY: check-scan-sq_tile check-scan-mouhoun_sq check-scan-bad check-fourstate check-fourstate-bad

CHECKS = build/checks

# CELL MODELS
# Functional models of the kit's cells, written from its Liberty. The clock
# gates carry no function there, so the ICG model stands in for them.
CHECK_CELL_LIBS = $(foreach flavour,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_TT_nldm_2*.lib*)))
CHECK_ICG       = tb/models/ICGx2_ASAP7_75t_R.v

$(CHECKS)/asap7_cells.v:
	@mkdir -p $(@D)
	@test -n "$(CHECK_CELL_LIBS)" || { echo "no Liberty files under $(FLOW_HOME)"; exit 1; }
	yosys -q -p "$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# SCAN SHIFT
SCAN_TILE_NETLIST ?= build/sq_tile/final.v
SCAN_TOP_NETLIST  ?= build/mouhoun_sq/final.v
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CHECKS)/asap7_cells.v --icg $(CHECK_ICG) --threads $(THREADS)

check-scan-sq_tile: $(CHECKS)/asap7_cells.v
	$(SCAN_SHIFT) --netlist $(SCAN_TILE_NETLIST) --work $(CHECKS)/scan_sq_tile 2>&1 | tee $(CHECKS)/scan_sq_tile.log

check-scan-mouhoun_sq: $(CHECKS)/asap7_cells.v
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) --work $(CHECKS)/scan_mouhoun_sq \
	  2>&1 | tee $(CHECKS)/scan_mouhoun_sq.log

# The check must fail on a tile netlist with one SI pin cut from its chain,
# and, in simulation alone, on one with one scan flop's SE tied low.
check-scan-bad: $(CHECKS)/asap7_cells.v
	@mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_cut_si.sed $(SCAN_TILE_NETLIST) > $(CHECKS)/scan_bad/cut_si.v
	! $(SCAN_SHIFT) --netlist $(CHECKS)/scan_bad/cut_si.v --work $(CHECKS)/scan_bad/cut_si > $(CHECKS)/scan_bad/cut_si.log 2>&1
	grep -q "reaches no scan load" $(CHECKS)/scan_bad/cut_si.log
	sed -f tests/cases/scan_enable_low.sed $(SCAN_TILE_NETLIST) > $(CHECKS)/scan_bad/enable_low.v
	! $(SCAN_SHIFT) --netlist $(CHECKS)/scan_bad/enable_low.v --work $(CHECKS)/scan_bad/enable_low > $(CHECKS)/scan_bad/enable_low.log 2>&1
	grep -q "bits wrong at scan_out" $(CHECKS)/scan_bad/enable_low.log
	@echo "check-scan-bad: both bad netlists failed as expected"

# FOUR-STATE RESET
FOURSTATE     = $(CHECKS)/fourstate
FOURSTATE_RTL = rtl/sq_pkg.sv $(filter-out rtl/sq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(FOURSTATE)/mouhoun_sq_fourstate.vvp: $(FOURSTATE_RTL) $(CHECK_ICG) tests/mouhoun_sq_fourstate_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s mouhoun_sq_fourstate_tb $^ 2>&1 | tee $(FOURSTATE)/iverilog.log

check-fourstate: $(FOURSTATE)/mouhoun_sq_fourstate.vvp
	vvp -n $< 2>&1 | tee $(FOURSTATE)/fourstate.log
	grep -q "^fourstate: PASS" $(FOURSTATE)/fourstate.log
	! grep -q "^fourstate: FAIL" $(FOURSTATE)/fourstate.log

# The check must fail when the core reset is skipped from the unknown start state.
check-fourstate-bad: $(FOURSTATE)/mouhoun_sq_fourstate.vvp
	vvp -n $< +skip_core_reset > $(FOURSTATE)/fourstate_bad.log 2>&1
	grep -q "^fourstate: FAIL" $(FOURSTATE)/fourstate_bad.log
	! grep -q "^fourstate: PASS" $(FOURSTATE)/fourstate_bad.log
	@echo "check-fourstate-bad: failed as expected"

# REPEATABILITY
# Two builds of the same commit, each made in a checkout of its own, compared
# stage by stage (scripts/compare_builds.py): OTHER_BUILD names the other
# build folder. The comparison must fail on a copy of this build's placement
# with one cell mirrored.
.PHONY: compare-builds compare-builds-bad
OTHER_BUILD ?=
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "compare-builds: set OTHER_BUILD to the other build folder"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER_BUILD) $(CHECKS)/compare --jobs $(THREADS)

compare-builds-bad:
	! python3 scripts/compare_builds.py build build $(CHECKS)/compare_bad --jobs $(THREADS) \
	  --tamper mouhoun_sq/5_place=tests/cases/compare_flip_cell.tcl > $(CHECKS)/compare_bad.log 2>&1
	grep -q "^mouhoun_sq  first difference 5_place (DEF)" $(CHECKS)/compare_bad.log
	@echo "compare-builds-bad: the mirrored cell was found"
