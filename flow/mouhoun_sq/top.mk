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
                 NUM_CORES=$(THREADS) \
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
	@$(STAGE_HASH) $@ $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl $(TOP_SDC) \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "FLOW_HOME=$(FLOW_HOME)"

$(TOP)/synth/1_2_yosys.v: $(TOP)/hash/synth
	@mkdir -p $(TOP)/logs $(TOP)/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_RESULT)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log
	cp $(TOP_RESULT)/1_2_yosys.v $@
	cp $(TOP_REPORT)/synth_stat.txt $(TOP)/synth/synth_stat.txt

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
	@$(STAGE_HASH) $@ $(TOP)/4_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SDC) $(KIT_TCL) $(TOP_TILE_LIB)

$(TOP)/5_place.odb: $(TOP)/hash/place
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP)/logs/5_place.log

# timing at SS in func, cell counts, utilization and a layout picture
$(TOP)/hash/report: FORCE $(TOP)/5_place.odb
	@$(STAGE_HASH) $@ $(TOP)/5_place.odb $(TOP_FLOW)/report.tcl $(TOP_SDC) $(KIT_TCL) $(TOP_TILE_LIB)

$(TOP)/reports/5_place.summary.rpt: $(TOP)/hash/report
	$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl 2>&1 | tee $(TOP)/logs/5_report.log

clean-top:
	rm -rf $(TOP)
