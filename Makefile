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

# Partitions that the tile takes as hardened blocks
HARD_BLOCKS_column :=
HARD_BLOCKS_drain  :=
HARD_BLOCKS_tile   := pea_column pea_drain

GRID_column := partition
GRID_drain  := partition
GRID_tile   := tile

STAGE_FILES := flow/load.tcl flow/config.mk

export FLOW_HOME PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS
export SYNTH_LIBS DONT_USE ABC_DELAY_PS SITE TAP_CELL TIE_LOW TIE_HIGH
export SCAN_FLOP PLAIN_FLOP CLOCK_GATE PLACE_DENSITY SLVT_LIMIT THREADS

# Settings of one level for its recipes
level_env = TOP=pea_$(1) BUILD_DIR=$(BUILD) LEVEL_DIR=$(BUILD)/pea_$(1) FLOW_DIR=flow \
            SDC_FILE=$(SDC_DIR)/pea_$(1).sdc \
            DIE_AREA="$(pea_$(1)_DIE)" CORE_AREA="$(pea_$(1)_CORE)" \
            HARD_BLOCKS="$(HARD_BLOCKS_$(1))"

# One OpenROAD stage of a level: script, log name and extra settings
run_stage = @echo "pea_$(1): $(3)" && mkdir -p $(BUILD)/pea_$(1)/logs && \
            $(4) $(call level_env,$(1)) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
            flow/$(2).tcl > $(BUILD)/pea_$(1)/logs/$(3).log 2>&1 || \
            { tail -n 20 $(BUILD)/pea_$(1)/logs/$(3).log; false; }

.PHONY: all help clean outline $(LEVELS) \
        $(addprefix synth-,$(LEVELS)) \
        $(foreach level,$(LEVELS),$(level)-floorplan $(level)-grid $(level)-place \
                                  $(level)-repair $(level)-report $(level)-image $(level)-abstract)

all: tile-report

help:
	@echo "make synth-LEVEL        synthesized netlist (LEVEL: column, drain, tile)"
	@echo "make LEVEL-floorplan    outline, macros, pins, taps and scan flops"
	@echo "make LEVEL-grid         power grid"
	@echo "make LEVEL-place        global and detailed placement with checks"
	@echo "make LEVEL-repair       timing repair at SS"
	@echo "make LEVEL-report       placed timing and area reports"
	@echo "make LEVEL-image        placement picture in runs/"
	@echo "make LEVEL-abstract     LEF and Liberty views of a partition"
	@echo "make outline            recompute flow/floorplan.mk from synthesis"

# ======================================================================
# Synthesis
# ======================================================================

$(BUILD)/pea_%/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/config.mk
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

$(BUILD)/pea_%/grid.odb: $(BUILD)/pea_%/floorplan.odb flow/grid_partition.tcl flow/grid_tile.tcl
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

$(BUILD)/pea_%/abstract/pea_%.lef: $(BUILD)/pea_%/repaired.odb flow/abstract.tcl flow/model.tcl
	$(call run_stage,$*,abstract,abstract)
	$(call run_stage,$*,model,model_ss,CORNER=ss)
	$(call run_stage,$*,model,model_ff,CORNER=ff)

column-abstract drain-abstract: %-abstract: $(BUILD)/pea_%/abstract/pea_%.lef

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/pea_$(level))
