.PHONY: eco-source eco-synth eco-final eco-views clean-eco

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

# ECO ON THE ROUTED TOP
$(ECO)/hash/eco: FORCE $(TOP)/final.odb
	@$(STAGE_HASH) $@ $(TOP)/final.odb $(TOP)/final.spef eco/port_disable.tcl $(TOP_STAGE_TCL)

$(ECO)/eco.odb: $(ECO)/hash/eco
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(TOP_STAGE) eco/port_disable.tcl 2>&1 | tee $(ECO)/logs/eco.log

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
