# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the tile and its partitions
# ----------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include flow/config.mk
include flow/floorplan.mk

BUILD   ?= build
RTL_DIR ?= rtl
SDC_DIR ?= constraints

RTL_FILES := $(RTL_DIR)/pea_pkg.sv $(filter-out $(RTL_DIR)/pea_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
LEVELS    := column drain tile

# Sources of each level, from its design file, so that a change in the top
# leaves the partitions' builds alone
design_files = $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LEVEL_RTL_column := $(call design_files,designs/pea_column.json)
LEVEL_RTL_drain  := $(call design_files,designs/pea_drain.json)
LEVEL_RTL_tile   := $(call design_files,design.json)
PARTITIONS := column drain

# Partitions that the tile takes as hardened blocks
HARD_BLOCKS_column :=
HARD_BLOCKS_drain  :=
HARD_BLOCKS_tile   := pea_column pea_drain

GRID_column := partition
GRID_drain  := partition
GRID_tile   := tile

# Settings of the partitions' tree and repair stages that differ by level.
# LEAF_PULL (um): a clock leaf buffer farther than this outside the box of
# its registers, or farther than LEAF_REACH (um) from the farthest of them,
# moves into it (flow/cts.tcl); empty moves none. LEAF_SPLIT
# (um): a leaf whose loads span more is cut (flow/clock_leaves.tcl); empty
# cuts none. The column's fifth build cut 7 leaves at 60 um and its
# global route then ended at an overflow of 57 at its north edge; with
# the row pins spread (ninth build on), a cut at 60 um ends it at 0 and
# takes the worst clock pin slew at global route from 80.8 to 61.2 ps
# over SS and FF (runs/column_route.rst section 11.10).
# SLEW_MARGIN
# (percent) is that of the slew repairs after global route (flow/grt.tcl,
# flow/hold.tcl). HOLD_MARGIN (ps) replaces that of flow/config.mk where
# it is set. The column's figures follow from its fourth route
# (runs/column_route.rst); the drain keeps those of its third run, with
# which it also passes sign-off after the hold stage's slew repair
# (runs/drain_route.rst section 8).
LEAF_PULL_column   := 30
LEAF_REACH_column  := 45
LEAF_PULL_drain    :=
LEAF_REACH_drain   :=
LEAF_SPLIT_column  := 60
LEAF_SPLIT_drain   :=
SLEW_MARGIN_column := 30
SLEW_MARGIN_drain  := 10
HOLD_MARGIN_column := 15

STAGE_FILES := flow/load.tcl flow/config.mk

export FLOW_HOME PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS TT_LIBS FF_LIBS
export SYNTH_LIBS DONT_USE ABC_DELAY_PS SITE TAP_CELL TIE_LOW TIE_HIGH
export SCAN_FLOP PLAIN_FLOP CLOCK_GATE PLACE_DENSITY SLVT_LIMIT THREADS
export CTS_BUFFERS CTS_ROOT SETUP_MARGIN HOLD_MARGIN FILL_CELLS GDS_EMPTY
export CELL_GDS KLAYOUT_TECH RCX_RULES

# Settings of one level for its recipes
level_env = TOP=pea_$(1) BUILD_DIR=$(BUILD) LEVEL_DIR=$(BUILD)/pea_$(1) FLOW_DIR=flow \
            SDC_FILE=$(SDC_DIR)/pea_$(1).sdc \
            DIE_AREA="$(pea_$(1)_DIE)" CORE_AREA="$(pea_$(1)_CORE)" \
            HARD_BLOCKS="$(HARD_BLOCKS_$(1))" \
            LEAF_PULL="$(LEAF_PULL_$(1))" LEAF_REACH="$(LEAF_REACH_$(1))" LEAF_SPLIT="$(LEAF_SPLIT_$(1))" \
            SLEW_MARGIN="$(SLEW_MARGIN_$(1))" \
            HOLD_MARGIN="$(or $(HOLD_MARGIN_$(1)),$(HOLD_MARGIN))"

# One OpenROAD stage of a level: script, log name and extra settings
run_stage = @echo "pea_$(1): $(3)" && mkdir -p $(BUILD)/pea_$(1)/logs && \
            $(4) $(call level_env,$(1)) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
            flow/$(2).tcl > $(BUILD)/pea_$(1)/logs/$(3).log 2>&1 || \
            { tail -n 20 $(BUILD)/pea_$(1)/logs/$(3).log; false; }

.PHONY: all help clean outline handoff handoff-eco signoff $(LEVELS) \
        $(addprefix synth-,$(LEVELS)) \
        $(foreach level,$(LEVELS),$(level)-floorplan $(level)-grid $(level)-place \
                                  $(level)-repair $(level)-report $(level)-image $(level)-abstract) \
        $(foreach level,$(PARTITIONS),$(level)-stitch $(level)-cts $(level)-grt $(level)-hold $(level)-route $(level)-eco \
                                      $(level)-final $(level)-routed-image signoff-$(level)) \
        $(foreach level,$(LEVELS),$(level)-views) \
        $(foreach level,$(PARTITIONS),$(level)-early-views)

all: tile-report

help:
	@echo "make synth-LEVEL        synthesized netlist (LEVEL: column, drain, tile)"
	@echo "make LEVEL-floorplan    outline, macros, pins, taps and scan flops"
	@echo "make LEVEL-grid         power grid"
	@echo "make LEVEL-place        global and detailed placement with checks"
	@echo "make LEVEL-repair       timing repair at SS"
	@echo "make LEVEL-report       placed timing and area reports"
	@echo "make LEVEL-image        placement picture in runs/"
	@echo "make LEVEL-abstract TILE_VIEWS_FROM=placed   LEF and Liberty of a placed partition"
	@echo "make outline            recompute flow/floorplan.mk from synthesis"
	@echo "make LEVEL-stitch       scan chains by placement and port buffers (column, drain)"
	@echo "make LEVEL-cts          clock tree, setup repair at SS and hold repair at FF"
	@echo "make LEVEL-grt          global route with timing repair"
	@echo "make LEVEL-hold         hold repair rounds on the global route"
	@echo "make LEVEL-route        detailed route"
	@echo "make LEVEL-eco          slew and hold repair on the routed database, incremental route (drain)"
	@echo "make tile-eco           slew, setup and hold repair of the routed tile, incremental route"
	@echo "make LEVEL-final        fill, final database, netlist and GDS"
	@echo "make LEVEL-views        LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC"
	@echo "make LEVEL-early-views  the same from a partition's hold stage (TILE_VIEWS_FROM=early)"
	@echo "make LEVEL-routed-image layout picture in runs/"
	@echo "make signoff-LEVEL      sign-off of a routed partition"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of every level, ECO revision included"
	@echo "make signoff            every level from the RTL to GDS, its sign-off and the own checks"

# ======================================================================
# Synthesis
# ======================================================================

.SECONDEXPANSION:
$(BUILD)/pea_%/synth.v: $$(LEVEL_RTL_$$*) flow/synth.tcl flow/abc.script flow/config.mk
	@echo "pea_$*: synthesis"
	@mkdir -p $(@D)/logs
	@$(call level_env,$*) RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -n 20 $(@D)/logs/synth.log; false; }

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/pea_%/synth.v
	@grep -E "Number of cells|Chip area" $(BUILD)/pea_$*/synth_stat.txt | tail -2

outline: $(foreach level,$(LEVELS),$(BUILD)/pea_$(level)/synth.v)
	BUILD_DIR=$(BUILD) OUTLINE_FILE=flow/floorplan.mk tclsh flow/outline.tcl
	@cat flow/floorplan.mk

# ======================================================================
# Floorplan, grid and placement
# ======================================================================

ABSTRACTS := $(BUILD)/pea_column/abstract/pea_column.lef $(BUILD)/pea_drain/abstract/pea_drain.lef

$(BUILD)/pea_%/floorplan.odb: $(BUILD)/pea_%/synth.v flow/floorplan.tcl flow/floorplan.mk \
                              flow/macros_%.tcl flow/pins_%.tcl flow/scan.tcl $(STAGE_FILES)
	$(call run_stage,$*,floorplan,floorplan)

$(BUILD)/pea_tile/floorplan.odb: $(ABSTRACTS)

$(BUILD)/pea_%/grid.odb: $(BUILD)/pea_%/floorplan.odb flow/grid_$$(GRID_$$*).tcl
	$(call run_stage,$*,grid_$(GRID_$*),grid)

$(BUILD)/pea_%/placed.odb: $(BUILD)/pea_%/grid.odb flow/place.tcl flow/checks.tcl flow/enable_tree.tcl \
                           $(STAGE_FILES)
	$(call run_stage,$*,place,place)

$(BUILD)/pea_%/repaired.odb: $(BUILD)/pea_%/placed.odb flow/repair.tcl $(STAGE_FILES)
	$(call run_stage,$*,repair,repair)

$(BUILD)/pea_%/reports/timing.rpt: $(BUILD)/pea_%/repaired.odb flow/report.tcl $(STAGE_FILES)
	$(call run_stage,$*,report,report)

$(foreach level,$(LEVELS),$(level)-floorplan): %-floorplan: $(BUILD)/pea_%/floorplan.odb
$(foreach level,$(LEVELS),$(level)-grid):      %-grid:      $(BUILD)/pea_%/grid.odb
$(foreach level,$(LEVELS),$(level)-place):     %-place:     $(BUILD)/pea_%/placed.odb
$(foreach level,$(LEVELS),$(level)-repair):    %-repair:    $(BUILD)/pea_%/repaired.odb
$(foreach level,$(LEVELS),$(level)-report):    %-report:    $(BUILD)/pea_%/reports/timing.rpt
	@cat $(BUILD)/pea_$*/reports/summary.txt

# Placement picture for the run records
$(foreach level,$(LEVELS),$(level)-image): %-image: $(BUILD)/pea_%/reports/timing.rpt flow/image.py
	$(PYTHON) flow/image.py $(BUILD)/pea_$*/reports/boxes.txt runs/pea_$*_placed.png

$(LEVELS): %: %-report

# ======================================================================
# Partition views for the tile
# ======================================================================

# A file name holds the level twice, which a pattern rule cannot match, so
# these rules are written out for each level.
define abstract_rule
$(BUILD)/pea_$(1)/abstract/pea_$(1).lef: $(BUILD)/pea_$(1)/repaired.odb flow/abstract.tcl flow/model.tcl
	$$(call run_stage,$(1),abstract,abstract)
	$$(call run_stage,$(1),model,model_ss,CORNER=ss)
	$$(call run_stage,$(1),model,model_ff,CORNER=ff)
endef

$(foreach level,$(PARTITIONS),$(eval $(level)-abstract: $(BUILD)/pea_$(level)/abstract/pea_$(level).lef))

# ======================================================================
# Scan, clock tree and routing of the partitions
# ======================================================================

$(BUILD)/pea_%/stitched.odb: $(BUILD)/pea_%/repaired.odb flow/stitch.tcl $(STAGE_FILES)
	$(call run_stage,$*,stitch,stitch)

$(BUILD)/pea_%/cts.odb: $(BUILD)/pea_%/stitched.odb flow/cts.tcl flow/clock_leaves.tcl flow/reports.tcl \
                        $(STAGE_FILES)
	$(call run_stage,$*,cts,cts)

$(BUILD)/pea_%/grt.odb: $(BUILD)/pea_%/cts.odb flow/grt.tcl flow/reports.tcl $(STAGE_FILES)
	$(call run_stage,$*,grt,grt)

$(BUILD)/pea_%/hold.odb: $(BUILD)/pea_%/grt.odb flow/hold.tcl flow/reports.tcl $(STAGE_FILES)
	$(call run_stage,$*,hold,hold)

$(BUILD)/pea_%/routed.odb: $(BUILD)/pea_%/hold.odb flow/route.tcl flow/route_checks.tcl $(STAGE_FILES)
	$(call run_stage,$*,route,route)

# Repair stage on the routed database, for levels whose routed timing or
# slew misses sign-off: extraction in a session of its own, then repair
# and an incremental route of the touched nets.
$(BUILD)/pea_%/routed.spef: $(BUILD)/pea_%/routed.odb flow/extract.tcl $(STAGE_FILES)
	$(call run_stage,$*,extract,extract)

$(BUILD)/pea_%/eco_placed.odb: $(BUILD)/pea_%/routed.odb $(BUILD)/pea_%/routed.spef flow/eco.tcl \
                               flow/reports.tcl $(STAGE_FILES)
	$(call run_stage,$*,eco,eco)

$(BUILD)/pea_%/eco.odb: $(BUILD)/pea_%/eco_placed.odb flow/eco_route.tcl flow/route_checks.tcl $(STAGE_FILES)
	$(call run_stage,$*,eco_route,eco_route)

# Setup repair on the routed database by swapping LVT cells of the failing
# paths for their SLVT twins, which keep size and pins, so nothing moves
# and no net is routed again; then the clock buffers above late port
# registers, by the same swap (port_balance.tcl).
$(BUILD)/pea_%/swapped.odb: $(BUILD)/pea_%/routed.odb $(BUILD)/pea_%/routed.spef flow/vt_swap.tcl \
                            flow/port_balance.tcl flow/reports.tcl $(STAGE_FILES)
	$(call run_stage,$*,vt_swap,vt_swap)

# The database that the final stage fills: the repaired one where a level
# has a repair stage. The column's route now meets slew and timing at its
# entry to the repair stage (no slew or capacitance violator, setup +11.6
# ps at SS, hold +10.1 ps at FF on extracted parasitics), while the
# incremental route of that stage stopped on a pin without access point
# (DRT-1231) and started over, so the column is filled from its route
# after the threshold swap of the paths that still miss setup.
FINAL_INPUT_column := swapped.odb
FINAL_INPUT_drain  := eco.odb
FINAL_INPUT_tile   := eco.odb

$(BUILD)/pea_%/final.odb: $(BUILD)/pea_%/$$(FINAL_INPUT_$$*) flow/final.tcl flow/reports.tcl $(STAGE_FILES)
	$(call run_stage,$*,final,final,FINAL_INPUT=$(FINAL_INPUT_$*))

$(BUILD)/pea_%/final.gds: $(BUILD)/pea_%/final.odb flow/stream.py
	@echo "pea_$*: GDS"
	@$(PYTHON) flow/stream.py $(BUILD)/pea_$*/final.def $@ pea_$* > $(BUILD)/pea_$*/logs/stream.log 2>&1 || \
	  { tail -n 20 $(BUILD)/pea_$*/logs/stream.log; rm -f $@; false; }

# One session a corner, so that each Liberty view has its own corner alone
define views_rule
$(BUILD)/pea_$(1)/views/pea_$(1).lef: $(BUILD)/pea_$(1)/final.odb flow/views.tcl $(STAGE_FILES)
	$$(call run_stage,$(1),views,views_ss,CORNER=ss)
	$$(call run_stage,$(1),views,views_tt,CORNER=tt)
	$$(call run_stage,$(1),views,views_ff,CORNER=ff)

$(1)-views: $(BUILD)/pea_$(1)/views/pea_$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

# Early views of a partition from its hold stage, with parasitics
# estimated from global route, so that the tile's stages can be tried
# before the partition is routed (TILE_VIEWS_FROM=early). They are no
# hand-off views: the tile's final stages read the routed ones.
define early_views_rule
$(BUILD)/pea_$(1)/early/pea_$(1).lef: $(BUILD)/pea_$(1)/hold.odb flow/views.tcl $(STAGE_FILES)
	$$(call run_stage,$(1),views,early_ss,CORNER=ss VIEW_SOURCE=hold)
	$$(call run_stage,$(1),views,early_tt,CORNER=tt VIEW_SOURCE=hold)
	$$(call run_stage,$(1),views,early_ff,CORNER=ff VIEW_SOURCE=hold)

$(1)-early-views: $(BUILD)/pea_$(1)/early/pea_$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call early_views_rule,$(level))))

$(foreach level,$(PARTITIONS),$(level)-stitch): %-stitch: $(BUILD)/pea_%/stitched.odb
	@cat $(BUILD)/pea_$*/scan_chains.txt
$(foreach level,$(PARTITIONS),$(level)-cts):    %-cts:    $(BUILD)/pea_%/cts.odb
	@cat $(BUILD)/pea_$*/reports/cts_slack.rpt
$(foreach level,$(PARTITIONS),$(level)-grt):    %-grt:    $(BUILD)/pea_%/grt.odb
	@cat $(BUILD)/pea_$*/reports/grt_slack.rpt
$(foreach level,$(PARTITIONS),$(level)-hold):   %-hold:   $(BUILD)/pea_%/hold.odb
	@cat $(BUILD)/pea_$*/reports/hold_flow_slack.rpt
$(foreach level,$(PARTITIONS),$(level)-route):  %-route:  $(BUILD)/pea_%/routed.odb
$(foreach level,$(PARTITIONS),$(level)-eco):    %-eco:    $(BUILD)/pea_%/eco.odb
$(foreach level,$(PARTITIONS),$(level)-final):  %-final:  $(BUILD)/pea_%/final.gds
	@cat $(BUILD)/pea_$*/reports/final_slack.rpt

# Layout picture for the run records
$(foreach level,$(PARTITIONS),$(level)-routed-image): %-routed-image: $(BUILD)/pea_%/final.gds flow/layout_image.py
	$(PYTHON) flow/layout_image.py $< runs/pea_$*_routed.png

$(foreach level,$(PARTITIONS),signoff-$(level)): signoff-%: $(BUILD)/pea_%/final.gds
	signoff run signoff/pea_$*.toml --out $(BUILD)/signoff/pea_$*

# ======================================================================
# Hand-off and sign-off of every level
# ======================================================================

handoff: $(foreach level,$(LEVELS),$(level)-final $(level)-views) handoff-eco

# The ECO revision copies the drain's final database when it starts, so
# it is made after the drain and in a make of its own. Its frozen
# exceptions are listed again from the new netlists. The tile's GDS with
# the revision is streamed from the tile's final DEF, so it waits for the
# tile as well.
handoff-eco: drain-final tile-final
	$(MAKE) eco-final eco-views eco-except eco-tile

# Every level's sign-off run and every own check is made, and the target
# fails at the end if any of them failed.
signoff: handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/pea_$$level.toml --out $(BUILD)/signoff/pea_$$level || status=1; \
	done; \
	signoff run signoff/pea_drain_eco.toml --out $(BUILD)/signoff/pea_drain_eco || status=1; \
	signoff run signoff/pea_tile_eco.toml --out $(BUILD)/signoff/pea_tile_eco || status=1; \
	scripts/passthrough_latency.sh $(BUILD)/pea_tile || status=1; \
	for level in $(LEVELS); do \
	  $(OPENROAD) -python -exit scripts/check_targets.py --level pea_$$level --build $(BUILD) \
	    --database final.odb || status=1; \
	  $(PYTHON) scripts/scan_shift/scan_shift.py $$level --build $(BUILD) || status=1; \
	done; \
	$(MAKE) eco-shift || status=1; \
	python3 scripts/check_resets.py --netlist $(BUILD)/pea_tile/synth.v || status=1; \
	scripts/xprop/run.sh --build $(BUILD)/xprop || status=1; \
	scripts/flat_timing.sh --signoff $(BUILD)/signoff --out $(BUILD)/flat_timing || status=1; \
	scripts/clock_arrivals.sh --signoff $(BUILD)/signoff --out $(BUILD)/clock_arrivals || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/pea_$(level))

# Stages of the tile that differ from the partitions'
-include flow/tile.mk

# Abstracts of the placed partitions, for a tile built before they are
# routed
ifeq ($(TILE_VIEWS_FROM),placed)
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rule,$(level))))
endif

# Rounding ECO revision of the drain
include eco/eco.mk
