SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# Checks run at THREADS each; the physical flow at FLOW_THREADS, pinned so
# that its runs repeat exactly.
THREADS      ?= 4
FLOW_THREADS ?= 8

# save_image renders without a display.
export QT_QPA_PLATFORM = offscreen

OPENROAD   = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
STAGE_HASH = flow/common/stage_hash.sh
KIT_TCL    = flow/common/asap7.tcl flow/common/scan.tcl
# Each stage that legalizes mirrors its result in a session of its own.
MIRROR_TCL = flow/common/mirror.tcl

# The platform sets its own DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all tile-synth tile-floorplan tile-scan tile-pdn tile-place clean-tile ci ci-function ci-tile ci-top model FORCE
all: tile-place

# SEGMENT TILE
TILE        = build/sq_tile
TILE_FLOW   = flow/sq_tile
TILE_RTL    = rtl/sq_pkg.sv rtl/sq_clock_gate.sv $(sort $(wildcard rtl/sq_tile*.sv))
TILE_ORFS   = $(MAKE) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
              WORK_HOME=$(TILE)/orfs \
              NUM_CORES=$(FLOW_THREADS) \
              DONT_USE_CELLS="$(DONT_USE_CELLS)"
TILE_RESULT = $(TILE)/orfs/results/asap7/sq_tile/base
TILE_REPORT = $(TILE)/orfs/reports/asap7/sq_tile/base

tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan:      $(TILE)/3_scan.odb
tile-pdn:       $(TILE)/4_pdn.odb
tile-place:     $(TILE)/5_place.odb

# synthesis
$(TILE)/hash/synth: FORCE
	@$(STAGE_HASH) $@ $(TILE_RTL) $(TILE_FLOW)/config.mk \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "FLOW_HOME=$(FLOW_HOME)"

$(TILE)/synth.v: $(TILE)/hash/synth | $(TILE)/logs
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth 2>&1 | tee $(TILE)/logs/1_synth.log
	cp $(TILE_RESULT)/1_2_yosys.v $@
	cp $(TILE_REPORT)/synth_stat.txt $(TILE)/synth_stat.txt

# floorplan, pins and taps
$(TILE)/hash/floorplan: FORCE $(TILE)/synth.v
	@$(STAGE_HASH) $@ $(TILE)/synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/grid.tcl $(KIT_TCL)

$(TILE)/2_floorplan.odb: $(TILE)/hash/floorplan | $(TILE)/logs
	$(OPENROAD) $(TILE_FLOW)/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log

# scan flops
$(TILE)/hash/scan: FORCE $(TILE)/2_floorplan.odb
	@$(STAGE_HASH) $@ $(TILE)/2_floorplan.odb $(TILE_FLOW)/scan.tcl $(KIT_TCL)

$(TILE)/3_scan.odb: $(TILE)/hash/scan | $(TILE)/logs
	$(OPENROAD) $(TILE_FLOW)/scan.tcl 2>&1 | tee $(TILE)/logs/3_scan.log

# power grid
$(TILE)/hash/pdn: FORCE $(TILE)/3_scan.odb
	@$(STAGE_HASH) $@ $(TILE)/3_scan.odb $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/grid.tcl $(KIT_TCL)

$(TILE)/4_pdn.odb: $(TILE)/hash/pdn | $(TILE)/logs
	$(OPENROAD) $(TILE_FLOW)/pdn.tcl 2>&1 | tee $(TILE)/logs/4_pdn.log

# placement, chain stitching and design repair
$(TILE)/hash/place: FORCE $(TILE)/4_pdn.odb
	@$(STAGE_HASH) $@ $(TILE)/4_pdn.odb $(TILE_FLOW)/place.tcl flow/common/spares.tcl $(TILE_FLOW)/sq_tile_func.sdc $(KIT_TCL) \
	  $(MIRROR_TCL)

$(TILE)/5_place.odb: $(TILE)/hash/place | $(TILE)/logs
	$(OPENROAD) $(TILE_FLOW)/place.tcl 2>&1 | tee $(TILE)/logs/5_place.log
	ODB=$@ $(OPENROAD) $(MIRROR_TCL) 2>&1 | tee -a $(TILE)/logs/5_place.log

# CLOCK TREE TO FINAL DATABASE
# Both levels run the same stages, each with its own settings file. $(1) is
# the level's build folder, $(2) the command that runs a stage, $(3) the files
# that every stage reads, $(4) the repair sessions, each a set of corners
# joined by +, and $(5) a script that adjusts the tree, if any. A later
# session of a stage reads that stage's own output. $(6), if given, names
# further modes whose constraints the ECO stage repairs, in the same sessions
# after the flow's own, and $(7) a script that mends the ECO stage's database
# at SS on its own extraction afterwards, if any.
SESSIONS = input=$(4); for corners in $(1); do \
             CORNERS="$${corners//+/ }" STAGE_INPUT=$$input $(2) $(3) 2>&1 | tee -a $(6) || exit 1; \
             input=$(5); \
           done

define PHYSICAL_STAGES
$(1)/hash/cts: FORCE $(1)/5_place.odb
	@$$(STAGE_HASH) $$@ $(1)/5_place.odb flow/common/clock_tree.tcl flow/common/cts.tcl $(3) "SESSIONS=$(4)" $(5) \
	  $$(MIRROR_TCL)

$(1)/6_cts.odb: $(1)/hash/cts | $(1)/logs
	$(2) flow/common/clock_tree.tcl 2>&1 | tee $(1)/logs/6_1_tree.log
	$(if $(5),$(2) $(5) 2>&1 | tee $(1)/logs/6_1_skew.log)
	rm -f $(1)/logs/6_cts.log
	$$(call SESSIONS,$(4),$(2),flow/common/cts.tcl,$(1)/6_1_tree.odb,$(1)/6_cts.odb,$(1)/logs/6_cts.log)
	ODB=$$@ $(2) $$(MIRROR_TCL) 2>&1 | tee -a $(1)/logs/6_cts.log

$(1)/hash/grt: FORCE $(1)/6_cts.odb
	@$$(STAGE_HASH) $$@ $(1)/6_cts.odb flow/common/grt.tcl flow/common/grt_open.tcl flow/common/grt_slew.tcl \
	  flow/common/legalize.tcl $(3) "SESSIONS=$(4)"

$(1)/7_grt.odb: $(1)/hash/grt | $(1)/logs
	rm -f $(1)/logs/7_grt.log
	$$(call SESSIONS,$(4),$(2),flow/common/grt.tcl,$(1)/6_cts.odb,$(1)/7_grt.odb,$(1)/logs/7_grt.log)
	$$(call SESSIONS,$(4),$(2),flow/common/grt_slew.tcl,$(1)/7_grt.odb,$(1)/7_grt.odb,$(1)/logs/7_grt.log)

$(1)/hash/route: FORCE $(1)/7_grt.odb
	@$$(STAGE_HASH) $$@ $(1)/7_grt.odb flow/common/route.tcl flow/common/grt_open.tcl $(3) "SESSIONS=$(4)"

$(1)/7_route.odb: $(1)/hash/route | $(1)/logs
	CORNERS="$(subst +, ,$(firstword $(4)))" $(2) flow/common/route.tcl 2>&1 | tee $(1)/logs/7_route.log

# Each ECO session reads the parasitics of its own input.
$(1)/hash/eco: FORCE $(1)/7_route.odb
	@$$(STAGE_HASH) $$@ $(1)/7_route.odb flow/common/eco.tcl flow/common/legalize.tcl flow/common/extract.tcl $(3) "SESSIONS=$(4)" \
	  $(if $(6),"ECO_MODES=$(6)") $(7)

$(1)/8_eco.odb: $(1)/hash/eco | $(1)/logs
	rm -f $(1)/logs/8_eco.log
	input=$(1)/7_route.odb; for mode in flow $(6); do \
	  for corners in $(4); do \
	    ODB=$$$$input SPEF=$(1)/8_eco_input.spef $(2) flow/common/extract.tcl 2>&1 | tee -a $(1)/logs/8_eco.log || exit 1; \
	    env $$$$(test $$$$mode = flow || echo FLOW_MODE=$$$$mode) CORNERS="$$$${corners//+/ }" STAGE_INPUT=$$$$input \
	      SPEF=$(1)/8_eco_input.spef $(2) flow/common/eco.tcl 2>&1 | tee -a $(1)/logs/8_eco.log || exit 1; \
	    input=$(1)/8_eco.odb; \
	  done; \
	done
	$(if $(7),ODB=$(1)/8_eco.odb SPEF=$(1)/8_eco_input.spef $(2) flow/common/extract.tcl 2>&1 | tee -a $(1)/logs/8_eco.log)
	$(if $(7),CORNERS=SS SPEF=$(1)/8_eco_input.spef $(2) $(7) 2>&1 | tee -a $(1)/logs/8_eco.log)

$(1)/hash/final: FORCE $(1)/8_eco.odb
	@$$(STAGE_HASH) $$@ $(1)/8_eco.odb flow/common/finish.tcl $(3) "SESSIONS=$(4)"

$(1)/final.odb: $(1)/hash/final | $(1)/logs
	CORNERS="$(subst +, ,$(firstword $(4)))" $(2) flow/common/finish.tcl 2>&1 | tee $(1)/logs/8_final.log
endef

.PHONY: tile-cts tile-route tile-eco tile-final tile-views
tile-cts:   $(TILE)/6_cts.odb
tile-route: $(TILE)/7_route.odb
tile-eco:   $(TILE)/8_eco.odb
tile-final: $(TILE)/final.gds

TILE_STAGE     = LEVEL=sq_tile $(OPENROAD)
TILE_STAGE_TCL = flow/common/analysis.tcl $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/sq_tile_func.sdc $(KIT_TCL)
$(eval $(call PHYSICAL_STAGES,$(TILE),$(TILE_STAGE),$(TILE_STAGE_TCL),SS+TT+FF))

# GDS
# The GDS keeps the cells as instances of the kit's layouts. KLayout reads the
# LEF files from paths relative to the DEF, so the technology file is made
# beside it.
KIT_HOME  = $(FLOW_HOME)/platforms/asap7
TILE_GDS  = $(foreach flavour,L R SL,$(KIT_HOME)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_LEF  = $(KIT_HOME)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(KIT_HOME)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(TILE)/final.gds: $(TILE)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_HOME)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TILE_LEF) --reference-dir $(TILE)
	klayout -zz -rd design_name=sq_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files="$(TILE_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/8_gds.log

# hand-off views: abstract, timing views one corner a session, netlist,
# parasitics and constraints
TILE_VIEWS   = $(TILE)/views
TILE_CORNERS = SS TT FF
tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sq_tile_$(corner).lib $(TILE_VIEWS)/sq_tile_$(corner)_early.lib) \
            $(addprefix $(TILE_VIEWS)/,sq_tile.lef sq_tile.v sq_tile.spef sq_tile_func.sdc sq_tile_shift.sdc)

.PRECIOUS: $(TILE)/hash/views_%
$(TILE)/hash/views_%: FORCE $(TILE)/final.odb
	@$(STAGE_HASH) $@ $(TILE)/final.odb $(TILE)/final.spef flow/common/views.tcl flow/common/view_limits.tcl flow/common/early_view.tcl \
	  $(TILE_STAGE_TCL) "CORNER=$*"

$(TILE_VIEWS)/sq_tile_views.sdc: $(TILE_FLOW)/sq_tile_func.sdc
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $< > $@

$(TILE_VIEWS)/sq_tile_%.lib: $(TILE)/hash/views_% $(TILE_VIEWS)/sq_tile_views.sdc
	CORNER=$* $(TILE_STAGE) flow/common/views.tcl 2>&1 | tee $(TILE)/logs/9_views_$*.log

# The early view, for hold at the top, comes from the same session.
$(TILE_VIEWS)/sq_tile_%_early.lib: $(TILE_VIEWS)/sq_tile_%.lib
	test -s $@

$(TILE)/hash/abstract: FORCE $(TILE)/final.odb
	@$(STAGE_HASH) $@ $(TILE)/final.odb $(TILE_FLOW)/abstract.tcl $(KIT_TCL)

$(TILE_VIEWS)/sq_tile.lef: $(TILE)/hash/abstract
	@mkdir -p $(@D)
	$(OPENROAD) $(TILE_FLOW)/abstract.tcl 2>&1 | tee $(TILE)/logs/9_abstract.log

$(TILE_VIEWS)/sq_tile.v: $(TILE)/final.odb
	@mkdir -p $(@D)
	cp $(TILE)/final.v $@

$(TILE_VIEWS)/sq_tile.spef: $(TILE)/final.odb
	@mkdir -p $(@D)
	cp $(TILE)/final.spef $@

$(TILE_VIEWS)/%.sdc: $(TILE_FLOW)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TILE)/logs:
	mkdir -p $@

clean-tile:
	rm -rf $(TILE)

include flow/mouhoun_sq/top.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk

# SIGN-OFF
# Every level from its sources to GDS, then the command at each level and the
# project's own checks.
# Each check runs even when one before it failed, and the target fails at the
# end if any did. The command ends without an error when each miss it finds
# stands in signoff/pending (SIGNOFF OPEN), but only SIGNOFF PASS signs a
# level off, so the target fails unless both levels say so. The top's run
# reads the tile's, so it follows it.
SIGNOFF_LEVELS = sq_tile mouhoun_sq
SIGNOFF_CHECKS = targets-sq_tile targets-mouhoun_sq \
                 check-scan-sq_tile check-scan-mouhoun_sq check-fourstate check-flat check-ir \
                 check-scan-bad check-fourstate-bad check-flat-bad check-ir-bad targets-spares-bad \
                 targets-channel-bad

.PHONY: signoff signoff-layout targets-sq_tile targets-mouhoun_sq
signoff:
	$(MAKE) signoff-layout
	@mkdir -p build/logs
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) signoff-$$level 2>&1 | tee build/logs/signoff-$$level.log || failed="$$failed signoff-$$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check 2>&1 | tee build/logs/$$check.log || failed="$$failed $$check"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -qE "^SIGNOFF PASS $$level(:| |$$)" build/logs/signoff-$$level.log || failed="$$failed $$level-not-signed-off"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-layout:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final top-views

signoff-%:
	$(SIGNOFF) signoff/$*.toml -j $(THREADS) --record

targets-sq_tile:
	LEVEL=sq_tile STAGE=floorplan ODB=$(TILE)/4_pdn.odb $(TARGETS)
	LEVEL=sq_tile STAGE=final ODB=$(TILE)/final.odb SPARES_PLACED=$(TILE)/5_place.odb $(TARGETS)

targets-mouhoun_sq:
	LEVEL=mouhoun_sq STAGE=floorplan ODB=$(TOP)/4_pdn.odb $(TARGETS)
	LEVEL=mouhoun_sq STAGE=final ODB=$(TOP)/final.odb SPARES_PLACED=$(TOP)/5_place.odb $(TARGETS)

# A target rule's bad input: the check on LEVEL's final database, with the
# tamper script tests/cases/NAME.tcl, must fail with a line that matches PATTERN.
# $(call targets_bad,LEVEL,NAME,PATTERN)
comma := ,
define targets_bad
	! LEVEL=$(1) STAGE=final ODB=build/$(1)/final.odb SPARES_PLACED=build/$(1)/5_place.odb TAMPER=tests/cases/$(2).tcl \
	  $(TARGETS) > $(CHECKS)/$(2)_$(1).log 2>&1
	grep -q "$(3)" $(CHECKS)/$(2)_$(1).log
endef

# The spare rule must fail on each level's final database with group 5 removed,
# and on the tile's with a spare moved and another resized.
.PHONY: targets-spares-bad targets-channel-bad
targets-spares-bad:
	@mkdir -p $(CHECKS)
	$(call targets_bad,sq_tile,targets_spare_group_removed,^FAIL spare_groups .*11 groups of 12)
	$(call targets_bad,mouhoun_sq,targets_spare_group_removed,^FAIL spare_groups .*35 groups of 36)
	$(call targets_bad,sq_tile,targets_spare_moved,^FAIL spare_placement .* 2 moved$(comma) resized or removed)
	@echo "targets-spares-bad: the rule failed on both levels with a group removed, and on a moved and a resized spare"

# The channel rule must fail on the top's final database with one channel
# widened past 12 um.
targets-channel-bad:
	@mkdir -p $(CHECKS)
	$(call targets_bad,mouhoun_sq,targets_channel_wide,^FAIL channels .*widest 13\.[0-9]* um)
	@echo "targets-channel-bad: the channel rule failed on a channel widened past 12 um"

# SPARE-CELL MAP
# For the integration notes, from both final databases.
.PHONY: spare-map
spare-map: $(TILE)/final.odb $(TOP)/final.odb
	SPARE_MAP_TILE=$(TILE)/final.odb SPARE_MAP_TOP=$(TOP)/final.odb SPARE_MAP_OUT=doc/spare_map.rst \
	  $(OPENROAD) scripts/spare_map.tcl

# ORDERING MODELS
# Run outside CI: rumur's verifiers take a few minutes each.
model:
	$(MAKE) -C model model

# CONTINUOUS INTEGRATION
# The function checks of both levels run beside the tile's flow through
# placement.
CI          = build/ci
SIGNOFF     = signoff run
CI_CHECKS   = lock,design,bench,coverage,mutants
TARGETS     = $(OPENROAD) scripts/check_targets.tcl

ci:
	$(MAKE) -j3 ci-function-sq_tile ci-function-mouhoun_sq ci-tile
	$(MAKE) ci-top
	@echo "ci: 5 passed, 0 failed"

ci-function-%:
	@mkdir -p $(CI)
	$(SIGNOFF) signoff/$*.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/$*.function 2>&1 | tee $(CI)/$*.function.log
	@grep -q "^SIGNOFF PARTIAL" $(CI)/$*.function.log

ci-tile: tile-place
	@mkdir -p $(CI)
	$(SIGNOFF) signoff/sq_tile.toml --early $(TILE)/5_place.odb -j $(THREADS) --out $(CI)/sq_tile.early 2>&1 | tee $(CI)/sq_tile.early.log
	@grep -q "^SIGNOFF PARTIAL" $(CI)/sq_tile.early.log
	LEVEL=sq_tile STAGE=floorplan ODB=$(TILE)/4_pdn.odb $(TARGETS) 2>&1 | tee $(CI)/sq_tile.targets_floorplan.log
	LEVEL=sq_tile ODB=$(TILE)/5_place.odb SPARES_PLACED=$(TILE)/5_place.odb $(TARGETS) 2>&1 | tee $(CI)/sq_tile.targets.log
	@# the check must fail on a tile pin moved to the north edge
	! LEVEL=sq_tile ODB=$(TILE)/5_place.odb SPARES_PLACED=$(TILE)/5_place.odb TAMPER=tests/cases/targets_pin_north.tcl \
	  $(TARGETS) > $(CI)/sq_tile.targets_bad.log 2>&1
	@grep -q "^FAIL pin_side" $(CI)/sq_tile.targets_bad.log

ci-top: top-synth
	@mkdir -p $(CI)
	$(SIGNOFF) signoff/mouhoun_sq.toml --early $(TOP)/synth/1_2_yosys.v -j $(THREADS) --out $(CI)/mouhoun_sq.early 2>&1 | tee $(CI)/mouhoun_sq.early.log
	@grep -q "^SIGNOFF PARTIAL" $(CI)/mouhoun_sq.early.log

FORCE:
