.PHONY: eco-source eco-synth eco-registers eco-final eco-views clean-eco

# RELEASE 1.1
# A functional ECO on release 1.0.1's final top. The released sources stay as
# they are; the patches in eco/ are applied to a copy, which is synthesized
# for sign-off's equivalence check, and eco/port_disable.tcl makes the same
# change on the routed database.
ECO         = build/mouhoun_sq_eco
ECO_SOURCE  = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_ORFS    = $(MAKE) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/mouhoun_sq_eco/config.mk \
              ECO_SOURCE=$(ECO_SOURCE) \
              WORK_HOME=$(ECO)/orfs \
              NUM_CORES=$(FLOW_THREADS) \
              DONT_USE_CELLS="$(DONT_USE_CELLS)"
ECO_RESULT  = $(ECO)/orfs/results/asap7/mouhoun_sq/base
ECO_REPORT  = $(ECO)/orfs/reports/asap7/mouhoun_sq/base

eco-source: $(ECO_SOURCE)/patched
eco-synth:  $(ECO)/synth/1_2_yosys.v
eco-final:  $(ECO)/final.gds

# PATCHED SOURCES
$(ECO)/hash/source: FORCE
	@$(STAGE_HASH) $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES)

$(ECO_SOURCE)/patched: $(ECO)/hash/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS
# The released top's script on the patched RTL, for equiv and rtl only.
$(ECO)/hash/synth: FORCE $(ECO_SOURCE)/patched
	@$(STAGE_HASH) $@ $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) flow/mouhoun_sq_eco/config.mk $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/synth_canonicalize.tcl $(TOP_SDC) "DONT_USE_CELLS=$(DONT_USE_CELLS)" "FLOW_HOME=$(FLOW_HOME)"

$(ECO)/synth/1_2_yosys.v: $(ECO)/hash/synth
	@mkdir -p $(ECO)/logs $(ECO)/synth
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_RESULT)/1_2_yosys.v 2>&1 | tee $(ECO)/logs/1_synth.log
	cp $(ECO_RESULT)/1_2_yosys.v $@
	cp $(ECO_REPORT)/synth_stat.txt $(ECO)/synth/synth_stat.txt

# The registers that the patch adds or removes, by module: the netlist change
# must add exactly these.
eco-registers: $(TOP)/synth/1_2_yosys.v $(ECO)/synth/1_2_yosys.v
	python3 eco/registers.py $^

# ECO ON THE ROUTED TOP
# The change, placed in filler and routed, then two rounds of hold repair on
# the extracted route at FF: to 12 ps, and to 8 ps on what the second
# route left.
ECO_TCL   = eco/port_disable.tcl eco/procs.tcl
ECO_STAGE = LEVEL=mouhoun_sq TILE_VIEWS=$(TOP_TILE_VIEWS) $(OPENROAD)

$(ECO)/hash/route: FORCE $(TOP)/final.odb
	@$(STAGE_HASH) $@ $(TOP)/final.odb $(ECO_TCL) $(TOP_STAGE_TCL)

$(ECO)/1_route.odb: $(ECO)/hash/route
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(ECO_STAGE) eco/port_disable.tcl 2>&1 | tee $(ECO)/logs/1_route.log

$(ECO)/hash/hold: FORCE $(ECO)/1_route.odb
	@$(STAGE_HASH) $@ $(ECO)/1_route.odb eco/hold.tcl eco/procs.tcl flow/common/extract.tcl $(TOP_STAGE_TCL)

# $(1) is the round's input, $(2) its output, $(3) its margin and $(4) its number.
define ECO_HOLD_ROUND
	ODB=$(1) SPEF=$(basename $(1)).spef $(ECO_STAGE) flow/common/extract.tcl 2>&1 | tee -a $(ECO)/logs/eco.log
	ECO_INPUT=$(1) SPEF=$(basename $(1)).spef ECO_OUTPUT=$(2) HOLD_MARGIN=$(3) HOLD_PASS=$(4) \
	  $(ECO_STAGE) eco/hold.tcl 2>&1 | tee -a $(ECO)/logs/eco.log
endef

$(ECO)/eco.odb: $(ECO)/hash/hold
	rm -f $(ECO)/logs/eco.log
	$(call ECO_HOLD_ROUND,$(ECO)/1_route.odb,$(ECO)/2_hold.odb,12,1)
	$(call ECO_HOLD_ROUND,$(ECO)/2_hold.odb,$(ECO)/eco.odb,8,2)

# FINISH, GDS AND VIEWS
# The released finish and view scripts read and write build/mouhoun_sq, so
# they run in a folder of their own in which that name is the ECO's build.
ECO_ROOT  = $(ECO)/root
ECO_IN_ROOT = cd $(ECO_ROOT) && LEVEL=mouhoun_sq TILE_VIEWS=build/sq_tile/views

$(ECO_ROOT)/build/mouhoun_sq:
	mkdir -p $(ECO_ROOT)/build
	ln -sfn $(CURDIR)/flow $(ECO_ROOT)/flow
	ln -sfn $(CURDIR)/$(TILE) $(ECO_ROOT)/build/sq_tile
	ln -sfn $(CURDIR)/$(ECO) $@

$(ECO)/hash/final: FORCE $(ECO)/eco.odb
	@$(STAGE_HASH) $@ $(ECO)/eco.odb flow/common/finish.tcl $(TOP_STAGE_TCL)

$(ECO)/final.odb: $(ECO)/hash/final | $(ECO_ROOT)/build/mouhoun_sq
	($(ECO_IN_ROOT) STAGE_INPUT=build/mouhoun_sq/eco.odb CORNERS=SS $(OPENROAD) flow/common/finish.tcl) 2>&1 | tee $(ECO)/logs/final.log

$(ECO)/final.gds: $(ECO)/final.odb $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_HOME)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(TILE_LEF) $(TOP_TILE_LEF) --reference-dir $(ECO)
	klayout -zz -rd design_name=mouhoun_sq -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(TILE_GDS) $(TILE)/final.gds" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/gds.log

ECO_VIEWS = $(ECO)/views
eco-views: $(foreach corner,$(TILE_CORNERS),$(ECO_VIEWS)/mouhoun_sq_$(corner).lib) \
           $(addprefix $(ECO_VIEWS)/,mouhoun_sq.lef mouhoun_sq.v mouhoun_sq.spef)

.PRECIOUS: $(ECO)/hash/views_%
$(ECO)/hash/views_%: FORCE $(ECO)/final.odb
	@$(STAGE_HASH) $@ $(ECO)/final.odb $(ECO)/final.spef flow/common/views.tcl $(TOP_STAGE_TCL) "CORNER=$*"

$(ECO_VIEWS)/mouhoun_sq_views.sdc: $(TOP_FLOW)/mouhoun_sq_func.sdc
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $< > $@

$(ECO_VIEWS)/mouhoun_sq_%.lib: $(ECO)/hash/views_% $(ECO_VIEWS)/mouhoun_sq_views.sdc | $(ECO_ROOT)/build/mouhoun_sq
	($(ECO_IN_ROOT) CORNER=$* $(OPENROAD) flow/common/views.tcl) 2>&1 | tee $(ECO)/logs/views_$*.log

$(ECO_VIEWS)/mouhoun_sq.lef: $(ECO)/final.odb $(TOP_FLOW)/abstract.tcl | $(ECO_ROOT)/build/mouhoun_sq
	($(ECO_IN_ROOT) $(OPENROAD) $(TOP_FLOW)/abstract.tcl) 2>&1 | tee $(ECO)/logs/abstract.log

$(ECO_VIEWS)/mouhoun_sq.v: $(ECO)/final.odb
	@mkdir -p $(@D)
	cp $(ECO)/final.v $@

$(ECO_VIEWS)/mouhoun_sq.spef: $(ECO)/final.odb
	@mkdir -p $(@D)
	cp $(ECO)/final.spef $@

clean-eco:
	rm -rf $(ECO)

# PROJECT CHECKS ON THE ECO
# The released checks, on the ECO's netlist, sign-off runs and patched RTL.
.PHONY: targets-mouhoun_sq_eco check-scan-mouhoun_sq_eco check-fourstate-eco check-flat-eco check-ir-eco
targets-mouhoun_sq_eco:
	LEVEL=mouhoun_sq ODB=$(ECO)/final.odb $(TARGETS)

check-scan-mouhoun_sq_eco: $(CHECKS)/asap7_cells.v
	$(SCAN_SHIFT) --netlist $(ECO)/final.v --tile-netlist $(SCAN_TILE_NETLIST) --work $(CHECKS)/scan_mouhoun_sq_eco \
	  2>&1 | tee $(CHECKS)/scan_mouhoun_sq_eco.log

FOURSTATE_ECO = $(CHECKS)/fourstate_eco

$(FOURSTATE_ECO)/mouhoun_sq_fourstate.vvp: $(ECO_SOURCE)/patched $(CHECK_ICG) tests/mouhoun_sq_fourstate_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s mouhoun_sq_fourstate_tb $(ECO_SOURCE)/rtl/sq_pkg.sv \
	  $(filter-out $(ECO_SOURCE)/rtl/sq_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))) \
	  $(CHECK_ICG) tests/mouhoun_sq_fourstate_tb.sv 2>&1 | tee $(FOURSTATE_ECO)/iverilog.log

check-fourstate-eco: $(FOURSTATE_ECO)/mouhoun_sq_fourstate.vvp
	vvp -n $< 2>&1 | tee $(FOURSTATE_ECO)/fourstate.log
	grep -q "^fourstate: PASS" $(FOURSTATE_ECO)/fourstate.log
	! grep -q "^fourstate: FAIL" $(FOURSTATE_ECO)/fourstate.log

check-flat-eco:
	$(MAKE) --no-print-directory check-flat FLAT=build/checks_flat_eco FLAT_TOP_RUN=build/signoff/mouhoun_sq_eco

check-ir-eco:
	$(MAKE) --no-print-directory check-ir FLAT=build/checks_flat_eco IR_TOP_RUN=build/signoff/mouhoun_sq_eco

# Clock arrival at FF at the released sinks of each leaf that took new
# sinks, before and after the ECO, on each database's own extraction.
.PHONY: eco-leaves
eco-leaves: $(ECO)/final.odb
	@leaves="$$(grep -o 'clock leaf [^ ]*' $(ECO)/logs/1_route.log | cut -d' ' -f3)"; \
	test -n "$$leaves" || { echo "eco-leaves: no clock leaf in $(ECO)/logs/1_route.log"; exit 1; }; \
	echo "before the ECO"; \
	LEAVES="$$leaves" ODB=$(TOP)/final.odb SPEF=$(TOP)/final.spef $(ECO_STAGE) eco/leaf_arrival.tcl | grep "^leaf"; \
	echo "after the ECO"; \
	LEAVES="$$leaves" ODB=$(ECO)/final.odb SPEF=$(ECO)/final.spef $(ECO_STAGE) eco/leaf_arrival.tcl | grep "^leaf"
