.PHONY: handoff check-handoff check-handoff-bad

# HAND-OFF SET
# GDS, abstract, timing views, netlist, parasitics and constraints of both
# levels, one folder a level. The parasitics are sign-off's own extraction at
# each of its corners, so each level's sign-off run must have read the same
# final database. The top's mode files are shipped with mouhoun_sq.sdc, which
# sources them from its own folder.
HANDOFF         ?= build/handoff
HANDOFF_RUNS    ?= build/signoff
HANDOFF_CORNERS  = SS TT FF
HANDOFF_CHECK    = python3 scripts/check_handoff.py

# $(1) is the level and $(2) its build folder.
define HANDOFF_PARASITICS
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_RUNS)/$(1)/parasitics/$$corner.spef; \
	  if [ ! -s $$spef ]; then \
	    echo "handoff: $$spef is missing or empty, so $(1) needs its sign-off run first"; exit 1; \
	  fi; \
	  if [ ! $(2)/final.odb -ot $$spef ]; then \
	    echo "handoff: $$spef is older than $(2)/final.odb"; exit 1; \
	  fi; \
	done
endef

handoff: tile-views top-views $(TILE)/final.gds $(TOP)/final.gds
	$(call HANDOFF_PARASITICS,sq_tile,$(TILE))
	$(call HANDOFF_PARASITICS,mouhoun_sq,$(TOP))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sq_tile $(HANDOFF)/mouhoun_sq

	cp $(TILE)/final.gds $(HANDOFF)/sq_tile/sq_tile.gds
	cp $(TILE_VIEWS)/sq_tile.lef $(TILE_VIEWS)/sq_tile.v $(HANDOFF)/sq_tile/
	cp $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sq_tile_$(corner).lib $(TILE_VIEWS)/sq_tile_$(corner)_early.lib) \
	  $(HANDOFF)/sq_tile/
	cp $(TILE_FLOW)/sq_tile_func.sdc $(TILE_FLOW)/sq_tile_shift.sdc $(HANDOFF)/sq_tile/

	cp $(TOP)/final.gds $(HANDOFF)/mouhoun_sq/mouhoun_sq.gds
	cp $(TOP_VIEWS)/mouhoun_sq.lef $(TOP_VIEWS)/mouhoun_sq.v $(HANDOFF)/mouhoun_sq/
	cp $(foreach corner,$(TILE_CORNERS),$(TOP_VIEWS)/mouhoun_sq_$(corner).lib) $(HANDOFF)/mouhoun_sq/
	cp $(TOP_SDC) $(HANDOFF)/mouhoun_sq/

	for level in sq_tile mouhoun_sq; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_RUNS)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done

	$(MAKE) --no-print-directory check-handoff

check-handoff:
	@mkdir -p $(CHECKS)
	$(HANDOFF_CHECK) --dir $(HANDOFF) 2>&1 | tee $(CHECKS)/handoff.log

# The check must fail on a copy of the set with the tile's TT view emptied,
# the top's FF parasitics and func constraints left out, and the tile's
# structure cut from the top's GDS.
HANDOFF_BAD ?= $(CHECKS)/handoff_bad
check-handoff-bad:
	@test -d $(HANDOFF) || { echo "check-handoff-bad: no hand-off set in $(HANDOFF)"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -r $(HANDOFF)/sq_tile $(HANDOFF)/mouhoun_sq $(HANDOFF_BAD)/
	: > $(HANDOFF_BAD)/sq_tile/sq_tile_TT.lib
	rm $(HANDOFF_BAD)/mouhoun_sq/mouhoun_sq_FF.spef
	rm $(HANDOFF_BAD)/mouhoun_sq/mouhoun_sq_func.sdc
	python3 tests/cases/gds_drop_structure.py sq_tile $(HANDOFF)/mouhoun_sq/mouhoun_sq.gds \
	  $(HANDOFF_BAD)/mouhoun_sq/mouhoun_sq.gds
	! $(HANDOFF_CHECK) --dir $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1
	grep -q "^handoff: sq_tile/sq_tile_TT.lib is empty$$" $(HANDOFF_BAD).log
	grep -q "^handoff: mouhoun_sq/mouhoun_sq_FF.spef is missing$$" $(HANDOFF_BAD).log
	grep -q "^handoff: mouhoun_sq/mouhoun_sq_func.sdc is missing$$" $(HANDOFF_BAD).log
	grep -q "^handoff: mouhoun_sq/mouhoun_sq.gds has no structure sq_tile" $(HANDOFF_BAD).log
	grep -q "^check_handoff: .* FAIL$$" $(HANDOFF_BAD).log
	@echo "check-handoff-bad: the bad set failed as expected"

# PIN MAP
# Every signal port by edge and layer, for chip integration.
.PHONY: pin-map pin-map-bad
PIN_MAP = $(OPENROAD) scripts/pin_map.tcl

pin-map: $(TOP)/4_pdn.odb
	PIN_MAP_ODB=$< PIN_MAP_OUT=doc/pin_map.rst $(PIN_MAP)

# The generator must fail on a copy of the database with the rst_n pin removed
# and the clk pin moved off the die edge, and must leave no map behind.
PIN_MAP_BAD ?= $(CHECKS)/pin_map_bad
pin-map-bad: $(TOP)/4_pdn.odb
	rm -rf $(PIN_MAP_BAD)
	mkdir -p $(PIN_MAP_BAD)
	PIN_MAP_ODB=$< PIN_MAP_BAD_ODB=$(PIN_MAP_BAD)/4_pdn.odb $(OPENROAD) tests/cases/pin_map_damage.tcl \
	  > $(PIN_MAP_BAD)/damage.log 2>&1
	! PIN_MAP_ODB=$(PIN_MAP_BAD)/4_pdn.odb PIN_MAP_OUT=$(PIN_MAP_BAD)/pin_map.rst $(PIN_MAP) \
	  > $(PIN_MAP_BAD)/pin_map.log 2>&1
	grep -q "^pin_map: port rst_n has no pin shape$$" $(PIN_MAP_BAD)/pin_map.log
	grep -q "^pin_map: pin of clk at .* is on no die edge$$" $(PIN_MAP_BAD)/pin_map.log
	test ! -e $(PIN_MAP_BAD)/pin_map.rst
	@echo "pin-map-bad: the damaged database failed as expected"

# INSERTION DELAY
# The top's clock insertion delay at SS, TT and FF, one corner a session, as the
# integration notes give it.
.PHONY: insertion-delay
insertion-delay: $(TOP)/final.odb
	for corner in SS TT FF; do \
	  CORNERS=$$corner $(TOP_STAGE) scripts/insertion_delay.tcl 2>&1 | grep "registers, latency" || exit 1; \
	done | tee $(TOP)/reports/insertion_delay.txt
