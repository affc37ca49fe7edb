# ----------------------------------------------------------------------
# tile.mk
# Stages of the tile that differ from the partitions'
# ----------------------------------------------------------------------

TILE_DIR := $(BUILD)/pea_tile

.PHONY: tile-stitch tile-cts tile-grt tile-route tile-eco tile-final tile-routed-image tile-ir signoff-tile

# ======================================================================
# Partition views
# ======================================================================

# The tile reads each partition's routed hand-off views, copied into the
# abstract folder where the stage scripts look for a hard block. With
# TILE_VIEWS_FROM = early, they are the early views that each partition
# writes from its hold stage (make LEVEL-early-views), for trials of the
# tile's stages before the partitions are routed. With TILE_VIEWS_FROM =
# placed, the abstracts are written from the placed partitions; these have
# no clock tree, so the tile's tree balances against clock arrivals of
# several ns (runs/tile_route.rst section 11.5). With TILE_VIEWS_FROM
# empty, the abstracts already there are
# kept as they are, even where a partition's earlier stages are out of
# date, since rebuilding them from a placed partition would replace
# routed views.
TILE_VIEWS_FROM ?= views

ifeq ($(TILE_VIEWS_FROM),)
$(ABSTRACTS): ;
else ifneq ($(TILE_VIEWS_FROM),placed)
$(BUILD)/pea_column/abstract/pea_column.lef: $(BUILD)/pea_column/$(TILE_VIEWS_FROM)/pea_column.lef
$(BUILD)/pea_drain/abstract/pea_drain.lef:   $(BUILD)/pea_drain/$(TILE_VIEWS_FROM)/pea_drain.lef
$(ABSTRACTS):
	@mkdir -p $(@D)
	cp $< $@
	for corner in $(VIEW_CORNERS); do \
	  cp $(<D)/$(basename $(@F))_$$corner.lib $(@D)/; \
	done
endif

# ======================================================================
# Floorplan and placement
# ======================================================================

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/synth.v $(ABSTRACTS) flow/floorplan.tcl flow/floorplan.mk \
                           flow/macros_tile.tcl flow/pins_tile.tcl flow/scan.tcl flow/strip_tile.tcl \
                           $(STAGE_FILES)
	$(call run_stage,tile,floorplan,floorplan)
	$(call run_stage,tile,strip_tile,strip)

$(TILE_DIR)/placed.odb: $(TILE_DIR)/grid.odb flow/place_tile.tcl flow/ports_tile.tcl flow/checks.tcl \
                        flow/enable_tree.tcl $(STAGE_FILES)
	$(call run_stage,tile,place_tile,place)

# ======================================================================
# Scan, clock tree and routing
# ======================================================================

$(TILE_DIR)/stitched.odb: $(TILE_DIR)/repaired.odb flow/stitch_tile.tcl flow/ports_tile.tcl $(STAGE_FILES)
	$(call run_stage,tile,stitch_tile,stitch)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/stitched.odb flow/cts_tile.tcl flow/clock_leaves.tcl flow/ports_tile.tcl \
                     flow/reports.tcl \
                     $(STAGE_FILES)
	$(call run_stage,tile,cts_tile,cts)

# The tile's stage takes the hold rounds of the partitions' hold stage too.
$(TILE_DIR)/grt.odb: $(TILE_DIR)/cts.odb flow/grt_tile.tcl flow/ports_tile.tcl flow/reports.tcl \
                     $(STAGE_FILES)
	$(call run_stage,tile,grt_tile,grt)

$(TILE_DIR)/routed.odb: $(TILE_DIR)/grt.odb flow/route_tile.tcl flow/route_checks.tcl $(STAGE_FILES)
	$(call run_stage,tile,route_tile,route)

# The partitions' layouts replace their abstracts in the stream.
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/stream.py $(BUILD)/pea_column/final.gds $(BUILD)/pea_drain/final.gds
	@echo "pea_tile: GDS"
	@MACRO_LEFS="$(MACRO_LEFS) $(ABSTRACTS)" \
	  CELL_GDS="$(CELL_GDS) $(BUILD)/pea_column/final.gds $(BUILD)/pea_drain/final.gds" \
	  $(PYTHON) flow/stream.py $(TILE_DIR)/final.def $@ pea_tile > $(TILE_DIR)/logs/stream.log 2>&1 || \
	  { tail -n 20 $(TILE_DIR)/logs/stream.log; rm -f $@; false; }

# Repair on the routed database, with the port budgets counted from the
# routed tree's mean clock arrival (eco_tile.tcl); the touched nets are
# routed in detail as in the partitions' repair stage.
$(TILE_DIR)/eco_placed.odb: $(TILE_DIR)/routed.odb $(TILE_DIR)/routed.spef flow/eco_tile.tcl flow/reports.tcl \
                            $(STAGE_FILES)
	$(call run_stage,tile,eco_tile,eco)

tile-stitch: $(TILE_DIR)/stitched.odb
	@cat $(TILE_DIR)/scan_chains.txt
tile-cts: $(TILE_DIR)/cts.odb
	@cat $(TILE_DIR)/reports/cts_slack.rpt
tile-grt: $(TILE_DIR)/grt.odb
	@cat $(TILE_DIR)/reports/grt_slack.rpt
tile-route: $(TILE_DIR)/routed.odb
tile-eco: $(TILE_DIR)/eco.odb
tile-final: $(TILE_DIR)/final.gds
	@cat $(TILE_DIR)/reports/final_slack.rpt

tile-routed-image: $(TILE_DIR)/final.gds flow/layout_image.py
	$(PYTHON) flow/layout_image.py $< runs/pea_tile_routed.png

signoff-tile: $(TILE_DIR)/final.gds
	signoff run signoff/pea_tile.toml --out $(BUILD)/signoff/pea_tile

# ======================================================================
# Static drop
# ======================================================================

# Each partition's power comes from its own database at TT, and the tile
# grid is analysed from its bumps with those figures. TILE_POWER_DIR and
# TILE_POWER_INPUT name another build of the partitions, such as placed
# ones, before the routed databases exist.
TILE_POWER_DIR   ?= $(BUILD)
TILE_POWER_INPUT ?= final.odb
POWER_ACTIVITY   := 0.2

$(TILE_DIR)/reports/power_pea_%.txt: $(TILE_POWER_DIR)/pea_%/$(TILE_POWER_INPUT) flow/power_tile.tcl \
                                     $(STAGE_FILES)
	@echo "pea_$*: power"
	@mkdir -p $(@D) $(TILE_DIR)/logs
	@$(call level_env,$*) LEVEL_DIR=$(TILE_POWER_DIR)/pea_$* POWER_INPUT=$(TILE_POWER_INPUT) \
	  POWER_FILE=$@ POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/power_tile.tcl \
	  > $(TILE_DIR)/logs/power_pea_$*.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/power_pea_$*.log; false; }

$(TILE_DIR)/reports/ir.txt: $(TILE_DIR)/repaired.odb $(TILE_DIR)/reports/power_pea_column.txt \
                            $(TILE_DIR)/reports/power_pea_drain.txt flow/ir_tile.tcl
	$(call run_stage,tile,ir_tile,ir,IR_INPUT=repaired.odb POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  COLUMN_MW=$$(awk '{print $$2}' $(TILE_DIR)/reports/power_pea_column.txt) \
	  DRAIN_MW=$$(awk '{print $$2}' $(TILE_DIR)/reports/power_pea_drain.txt))
	@cat $(TILE_DIR)/reports/power_pea_*.txt > $@
	@grep -E "Macro and partition|source points|Worst drop" $(TILE_DIR)/logs/ir.log >> $@

tile-ir: $(TILE_DIR)/reports/ir.txt
	@cat $<
