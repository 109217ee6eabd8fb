.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-report clean-top

# TOP PARTITION
TOP            = build/mouhoun_sq
TOP_FLOW       = flow/mouhoun_sq
TOP_RTL        = $(sort $(wildcard rtl/*.sv))
TOP_SDC        = $(TOP_FLOW)/mouhoun_sq.sdc $(TOP_FLOW)/mouhoun_sq_func.sdc $(TOP_FLOW)/mouhoun_sq_shift.sdc
TOP_TILE_VIEWS ?= build/sq_tile/views
TOP_TILE_LEF   = $(TOP_TILE_VIEWS)/sq_tile.lef
TOP_TILE_LIB   = $(TOP_TILE_VIEWS)/sq_tile_SS.lib
TOP_ORFS       = $(MAKE) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
                 WORK_HOME=$(TOP)/orfs \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)"
TOP_RESULT     = $(TOP)/orfs/results/asap7/mouhoun_sq/base
TOP_REPORT     = $(TOP)/orfs/reports/asap7/mouhoun_sq/base
TOP_OPENROAD   = TILE_VIEWS=$(TOP_TILE_VIEWS) $(OPENROAD)

top-synth:     $(TOP)/synth/1_2_yosys.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan:      $(TOP)/3_scan.odb
top-pdn:       $(TOP)/4_pdn.odb
top-place:     $(TOP)/5_place.odb
top-report:    $(TOP)/reports/5_place.summary.rpt

# synthesis, with the tile as a black box
$(TOP)/hash/synth: FORCE
	@$(STAGE_HASH) $@ $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl \
	  $(TOP_FLOW)/synth_unbuffer.tcl $(TOP_SDC) "DONT_USE_CELLS=$(DONT_USE_CELLS)" "FLOW_HOME=$(FLOW_HOME)"

# The flow's netlist keeps ABC's buffers; the synthesized netlist is that
# netlist without them (synth_unbuffer.tcl).
$(TOP)/synth/1_2_yosys.v: $(TOP)/hash/synth
	@mkdir -p $(TOP)/logs $(TOP)/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_RESULT)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log
	cp $(TOP_REPORT)/synth_stat.txt $(TOP)/synth/synth_stat_buffered.txt
	SYNTH_IN=$(TOP_RESULT)/1_2_yosys.v SYNTH_OUT=$@.tmp SYNTH_STAT=$(TOP)/synth/synth_stat.txt \
	  TILE_RTL="$(TILE_RTL)" FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(TOP)/logs/1_unbuffer.log -c $(TOP_FLOW)/synth_unbuffer.tcl
	mv $@.tmp $@

# floorplan: tiles, rows, channels, fences, pins and taps
$(TOP)/hash/floorplan: FORCE $(TOP)/synth/1_2_yosys.v
	@$(STAGE_HASH) $@ $(TOP)/synth/1_2_yosys.v $(TOP_FLOW)/floorplan.tcl $(KIT_TCL) \
	  $(TOP_TILE_LEF) $(TOP_TILE_LIB)

$(TOP)/2_floorplan.odb: $(TOP)/hash/floorplan
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log

# scan flops
$(TOP)/hash/scan: FORCE $(TOP)/2_floorplan.odb
	@$(STAGE_HASH) $@ $(TOP)/2_floorplan.odb $(TOP_FLOW)/scan.tcl $(KIT_TCL)

$(TOP)/3_scan.odb: $(TOP)/hash/scan
	$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl 2>&1 | tee $(TOP)/logs/3_scan.log

# power grid
$(TOP)/hash/pdn: FORCE $(TOP)/3_scan.odb
	@$(STAGE_HASH) $@ $(TOP)/3_scan.odb $(TOP_FLOW)/pdn.tcl $(KIT_TCL)

$(TOP)/4_pdn.odb: $(TOP)/hash/pdn
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP)/logs/4_pdn.log

# placement, chain stitching and design repair
$(TOP)/hash/place: FORCE $(TOP)/4_pdn.odb
	@$(STAGE_HASH) $@ $(TOP)/4_pdn.odb $(TOP_FLOW)/place.tcl flow/common/spares.tcl $(TOP_SDC) $(KIT_TCL) $(TOP_TILE_LIB) $(MIRROR_TCL)

$(TOP)/5_place.odb: $(TOP)/hash/place
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP)/logs/5_place.log
	ODB=$@ $(TOP_OPENROAD) $(MIRROR_TCL) 2>&1 | tee -a $(TOP)/logs/5_place.log

# timing at SS in func, cell counts, utilization and a layout picture
$(TOP)/hash/report: FORCE $(TOP)/5_place.odb
	@$(STAGE_HASH) $@ $(TOP)/5_place.odb $(TOP_FLOW)/report.tcl $(TOP_SDC) $(KIT_TCL) $(TOP_TILE_LIB)

$(TOP)/reports/5_place.summary.rpt: $(TOP)/hash/report
	$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl 2>&1 | tee $(TOP)/logs/5_report.log

clean-top:
	rm -rf $(TOP)

# CLOCK TREE, ROUTING AND FINISH
# The stages are the tile's, run with the top's settings.
.PHONY: top-cts top-route top-eco top-final
top-cts:   $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-eco:   $(TOP)/8_eco.odb
top-final: $(TOP)/final.gds

TOP_STAGE      = LEVEL=mouhoun_sq TILE_VIEWS=$(TOP_TILE_VIEWS) $(OPENROAD)
TOP_STAGE_TCL  = flow/common/analysis.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/corners.tcl $(TOP_SDC) $(KIT_TCL) \
                 $(foreach corner,$(TILE_CORNERS),$(TOP_TILE_VIEWS)/sq_tile_$(corner).lib \
                   $(TOP_TILE_VIEWS)/sq_tile_$(corner)_early.lib)
# The AXI clock is generated, so each repair session loads one corner:
# setup and hold at SS, then hold at FF. The tree is adjusted for the port
# registers before repair.
$(eval $(call PHYSICAL_STAGES,$(TOP),$(TOP_STAGE),$(TOP_STAGE_TCL),SS FF,$(TOP_FLOW)/clock_skew.tcl,shift,$(TOP_FLOW)/eco_ports.tcl))

$(TOP)/logs:
	mkdir -p $@

# The tiles' layout is merged from their own GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_HOME)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TILE_LEF) $(TOP_TILE_LEF) --reference-dir $(TOP)
	klayout -zz -rd design_name=mouhoun_sq -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TILE_GDS) $(TILE)/final.gds" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/8_gds.log

# HAND-OFF VIEWS
TOP_VIEWS = $(TOP)/views
.PHONY: top-views
top-views: $(foreach corner,$(TILE_CORNERS),$(TOP_VIEWS)/mouhoun_sq_$(corner).lib) \
           $(addprefix $(TOP_VIEWS)/,mouhoun_sq.lef mouhoun_sq.v mouhoun_sq.spef)

.PRECIOUS: $(TOP)/hash/views_%
$(TOP)/hash/views_%: FORCE $(TOP)/final.odb
	@$(STAGE_HASH) $@ $(TOP)/final.odb $(TOP)/final.spef flow/common/views.tcl flow/common/view_limits.tcl $(TOP_STAGE_TCL) "CORNER=$*"

$(TOP_VIEWS)/mouhoun_sq_views.sdc: $(TOP_FLOW)/mouhoun_sq_func.sdc
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $< > $@

$(TOP_VIEWS)/mouhoun_sq_%.lib: $(TOP)/hash/views_% $(TOP_VIEWS)/mouhoun_sq_views.sdc
	CORNER=$* $(TOP_STAGE) flow/common/views.tcl 2>&1 | tee $(TOP)/logs/9_views_$*.log

$(TOP_VIEWS)/mouhoun_sq.lef: $(TOP)/final.odb $(TOP_FLOW)/abstract.tcl
	$(OPENROAD) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP)/logs/9_abstract.log

$(TOP_VIEWS)/mouhoun_sq.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.v $@

$(TOP_VIEWS)/mouhoun_sq.spef: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.spef $@

# The same report on the final database with its parasitics.
.PHONY: top-report-final
top-report-final: $(TOP)/final.odb
	REPORT_STAGE=final $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl 2>&1 | tee $(TOP)/logs/9_report.log
