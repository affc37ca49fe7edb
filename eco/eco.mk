# ----------------------------------------------------------------------
# eco.mk
# Rounding ECO revision of the drain and the tile
# ----------------------------------------------------------------------

# Included by the Makefile, whose settings and exports it uses. Nothing
# here depends on a target under $(BUILD)/pea_drain, so no ECO step can
# start a rebuild of the drain. Its databases are copied when an ECO step
# needs them.

ECO_DIR     := $(BUILD)/eco
ECO_SOURCE  := $(BUILD)/pea_drain
ECO_BASE    ?= final.odb
ECO_LEVEL   := $(ECO_DIR)/pea_drain
ECO_THREADS ?= 2
ECO_RTL     := $(patsubst $(RTL_DIR)/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

eco_env = TOP=pea_drain BUILD_DIR=$(BUILD) FLOW_DIR=flow HARD_BLOCKS= \
          SDC_FILE=$(SDC_DIR)/pea_drain.sdc THREADS=$(ECO_THREADS)

eco_openroad = $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco-help eco-rtl eco-bench eco-synth eco-copy eco-slack eco-apply eco-route eco-final \
        eco-timing eco-check eco-chains eco-shift eco-views eco-except signoff-drain-eco \
        eco-tile signoff-tile-eco

eco-help:
	@echo "make eco-rtl          patched copy of the RTL in $(ECO_DIR)/rtl"
	@echo "make eco-bench        requantizer and tile benches on the patched copy, rounding expected"
	@echo "make eco-synth        synthesis of the patched drain"
	@echo "make eco-copy         fresh copy of the drain's $(ECO_BASE)"
	@echo "make eco-slack        SS slack at the requantizer's last two stages of the copy"
	@echo "make eco-apply        patched cones in a fresh copy of the signed-off drain"
	@echo "make eco-route        detailed route of the nets that the patch touched"
	@echo "make eco-final        fill, final database, DEF, netlist and GDS of the ECO revision"
	@echo "make eco-timing       SS setup and FF hold at the requantizer's stages of the revision"
	@echo "make eco-check        rounding of the revision by constant propagation"
	@echo "make eco-chains       scan chains of the revision, traced"
	@echo "make eco-shift        shift simulation through the revision's chains"
	@echo "make eco-views        LEF, Liberty and SPEF at SS, TT and FF of the revision"
	@echo "make eco-except       frozen exceptions for the removed cells"
	@echo "make signoff-drain-eco  sign-off of the ECO revision"
	@echo "make eco-tile         GDS of the tile with the revision in place of the drain"
	@echo "make signoff-tile-eco   sign-off of the tile with the revision"

# ======================================================================
# Patched RTL and bench
# ======================================================================

$(ECO_DIR)/rtl/.patched: $(RTL_FILES) eco/requant_round.patch
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)/rtl
	@cp $(RTL_FILES) $(ECO_DIR)/rtl/
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/requant_round.patch
	@touch $@

eco-rtl: $(ECO_DIR)/rtl/.patched

eco-bench: $(ECO_DIR)/rtl/.patched eco/bench.sh
	tests/unit/run.sh --rtl $(ECO_DIR)/rtl --build $(ECO_DIR)/unit --plusarg +rounding=1 pea_requant_tb
	THREADS=$(ECO_THREADS) eco/bench.sh $(ECO_DIR)/rtl $(ECO_DIR)/bench

# ======================================================================
# Synthesis of the patched drain
# ======================================================================

$(ECO_DIR)/pea_drain/synth.v: $(ECO_DIR)/rtl/.patched flow/synth.tcl flow/abc.script flow/config.mk
	@echo "pea_drain, patched: synthesis"
	@mkdir -p $(@D)/logs
	@$(eco_env) LEVEL_DIR=$(@D) RTL_FILES="$(ECO_RTL)" TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -n 20 $(@D)/logs/synth.log; false; }

eco-synth: $(ECO_DIR)/pea_drain/synth.v
	@grep -E "Number of cells|Chip area" $(ECO_DIR)/pea_drain/synth_stat.txt | tail -2

# ======================================================================
# Copy of the drain and its slack
# ======================================================================

# The copy has no prerequisite on purpose. eco-copy takes a fresh one.
$(ECO_DIR)/base/$(ECO_BASE):
	@test -f $(ECO_SOURCE)/$(ECO_BASE) || { echo "no $(ECO_SOURCE)/$(ECO_BASE) to copy"; false; }
	@mkdir -p $(@D)
	cp $(ECO_SOURCE)/$(ECO_BASE) $@

eco-copy:
	@test -f $(ECO_SOURCE)/$(ECO_BASE) || { echo "no $(ECO_SOURCE)/$(ECO_BASE) to copy"; false; }
	@mkdir -p $(ECO_DIR)/base
	cp $(ECO_SOURCE)/$(ECO_BASE) $(ECO_DIR)/base/$(ECO_BASE)

eco-slack: $(ECO_DIR)/base/$(ECO_BASE) eco/trial_slack.tcl
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $(ECO_DIR)/base/$(basename $(ECO_BASE))_slack.rpt
	@$(eco_env) LEVEL_DIR=$(ECO_DIR)/base ECO_INPUT=$(ECO_BASE) \
	  ECO_REPORT=$(ECO_DIR)/base/$(basename $(ECO_BASE))_slack.rpt \
	  $(eco_openroad) eco/trial_slack.tcl > $(ECO_DIR)/logs/slack_$(basename $(ECO_BASE)).log 2>&1; \
	  status=$$?; sed -n '1,/^Worst setup/p;$$p' $(ECO_DIR)/base/$(basename $(ECO_BASE))_slack.rpt 2>/dev/null; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(ECO_DIR)/logs/slack_$(basename $(ECO_BASE)).log; fi; exit $$status

# ======================================================================
# ECO revision
# ======================================================================

# Output of the patched synthesis, from which the cones are taken
$(ECO_DIR)/cones.tcl: $(ECO_LEVEL)/synth.v eco/cones.tcl eco/lane_roles.tcl
	@echo "pea_drain, patched: cones"
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@$(eco_env) LEVEL_DIR=$(ECO_LEVEL) ECO_CONES=$@ \
	  $(eco_openroad) eco/cones.tcl > $(ECO_DIR)/logs/cones.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/cones.log; rm -f $@; false; }
	@grep "^Cones:" $(ECO_DIR)/logs/cones.log

# The signed-off final database is copied afresh each time the patch is
# applied. It is no prerequisite, because make would then rebuild the drain
# whenever one of its sources is newer than it.
$(ECO_LEVEL)/eco_placed.odb: $(ECO_DIR)/cones.tcl eco/apply.tcl eco/lane_roles.tcl
	@echo "pea_drain, ECO: cones into a fresh copy of $(ECO_SOURCE)/final.odb"
	@test -f $(ECO_SOURCE)/final.odb || { echo "no $(ECO_SOURCE)/final.odb to copy"; false; }
	@mkdir -p $(@D)/logs
	@cp $(ECO_SOURCE)/final.odb $(@D)/start.odb
	@$(eco_env) LEVEL_DIR=$(@D) ECO_INPUT=start.odb ECO_CONES=$(ECO_DIR)/cones.tcl ECO_OUTPUT=$@ \
	  $(eco_openroad) eco/apply.tcl > $(@D)/logs/apply.log 2>&1 || { tail -n 20 $(@D)/logs/apply.log; rm -f $@; false; }
	@cat $@.txt

# Route, fill, views and GDS by the base flow's own scripts, with the file
# names of the drain's repair stage (eco_placed.odb, eco.odb)
$(ECO_LEVEL)/eco.odb: $(ECO_LEVEL)/eco_placed.odb flow/eco_route.tcl flow/route_checks.tcl
	@echo "pea_drain, ECO: detailed route"
	@$(eco_env) LEVEL_DIR=$(@D) \
	  $(eco_openroad) flow/eco_route.tcl > $(@D)/logs/eco_route.log 2>&1 || { tail -n 20 $(@D)/logs/eco_route.log; rm -f $@; false; }

$(ECO_LEVEL)/final.odb: $(ECO_LEVEL)/eco.odb flow/final.tcl flow/reports.tcl
	@echo "pea_drain, ECO: fill, final database, DEF and netlist"
	@$(eco_env) LEVEL_DIR=$(@D) FINAL_INPUT=eco.odb \
	  $(eco_openroad) flow/final.tcl > $(@D)/logs/final.log 2>&1 || { tail -n 20 $(@D)/logs/final.log; rm -f $@; false; }

$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/final.odb flow/stream.py
	@echo "pea_drain, ECO: GDS"
	@$(PYTHON) flow/stream.py $(ECO_LEVEL)/final.def $@ pea_drain > $(ECO_LEVEL)/logs/stream.log 2>&1 || \
	  { tail -n 20 $(ECO_LEVEL)/logs/stream.log; rm -f $@; false; }
	@tail -n 1 $(ECO_LEVEL)/logs/stream.log

eco-apply: $(ECO_LEVEL)/eco_placed.odb
eco-route: $(ECO_LEVEL)/eco.odb
eco-final: $(ECO_LEVEL)/final.gds
	@cat $(ECO_LEVEL)/reports/final_slack.rpt

# ECO_STAGE names the database that eco-timing and eco-check read
# (eco_placed, eco or final). The patched and legalized one still holds
# the wires of the untouched nets, so it is timed on the guides of its
# global route.
ECO_STAGE ?= final
eco_parasitics = $(if $(filter eco_placed,$(ECO_STAGE)),ECO_PARASITICS=global)

# Setup at SS and hold at FF of the requantizer's stages. The 160 and 120
# ps margins belong to the frozen revision, so here every stage must only
# keep non-negative slack.
eco-timing: $(ECO_LEVEL)/$(ECO_STAGE).odb eco/trial_slack.tcl
	@rm -f $(ECO_LEVEL)/reports/$(ECO_STAGE)_stage_slack.rpt
	@mkdir -p $(ECO_LEVEL)/reports
	@$(eco_env) LEVEL_DIR=$(ECO_LEVEL) ECO_INPUT=$(ECO_STAGE).odb $(eco_parasitics) \
	  ECO_RESULT_PS=0 ECO_QUOTIENT_PS=0 ECO_ROUNDING_PS=0 \
	  ECO_REPORT=$(ECO_LEVEL)/reports/$(ECO_STAGE)_stage_slack.rpt \
	  $(eco_openroad) eco/trial_slack.tcl > $(ECO_LEVEL)/logs/stage_slack_$(ECO_STAGE).log 2>&1; \
	  status=$$?; sed -n '1,/^Worst hold/p' $(ECO_LEVEL)/reports/$(ECO_STAGE)_stage_slack.rpt 2>/dev/null; \
	  tail -n 1 $(ECO_LEVEL)/reports/$(ECO_STAGE)_stage_slack.rpt 2>/dev/null; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(ECO_LEVEL)/logs/stage_slack_$(ECO_STAGE).log; fi; exit $$status

# Rounding of the revision against round-half-to-even
eco-check: $(ECO_LEVEL)/$(ECO_STAGE).odb eco/check.tcl eco/lane_roles.tcl
	@$(eco_env) LEVEL_DIR=$(ECO_LEVEL) ECO_INPUT=$(ECO_STAGE).odb \
	  $(eco_openroad) eco/check.tcl > $(ECO_LEVEL)/logs/check_$(ECO_STAGE).log 2>&1; \
	  status=$$?; grep -E "^(MISS|PASS|FAIL)|Error" $(ECO_LEVEL)/logs/check_$(ECO_STAGE).log; exit $$status

# Scan chains of a stage traced from its SI connections, and the shift
# simulation through them
eco-chains: $(ECO_LEVEL)/$(ECO_STAGE).odb eco/chains.tcl flow/scan_order.tcl
	@$(eco_env) LEVEL_DIR=$(ECO_LEVEL) ECO_INPUT=$(ECO_STAGE).odb ECO_OUTPUT=$(ECO_LEVEL)/chains_$(ECO_STAGE) \
	  $(eco_openroad) eco/chains.tcl > $(ECO_LEVEL)/logs/chains_$(ECO_STAGE).log 2>&1 || \
	  { tail -n 3 $(ECO_LEVEL)/logs/chains_$(ECO_STAGE).log; false; }
	@cat $(ECO_LEVEL)/chains_$(ECO_STAGE)/scan_chains.txt

eco-shift: eco-chains
	$(PYTHON) scripts/scan_shift/scan_shift.py drain --build $(BUILD) --out $(ECO_DIR)/scan_shift \
	  --netlist pea_drain=$(ECO_LEVEL)/$(ECO_STAGE).odb \
	  --chains pea_drain=$(ECO_LEVEL)/chains_$(ECO_STAGE)/scan_chains.txt

# One session a corner, as for the base revision
$(ECO_LEVEL)/views/pea_drain.lef: $(ECO_LEVEL)/final.odb flow/views.tcl
	@for corner in ss tt ff; do \
	  echo "pea_drain, ECO: views at $$corner"; \
	  $(eco_env) LEVEL_DIR=$(ECO_LEVEL) CORNER=$$corner \
	    $(eco_openroad) flow/views.tcl > $(ECO_LEVEL)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(ECO_LEVEL)/logs/views_$$corner.log; exit 1; }; \
	done

eco-views: $(ECO_LEVEL)/views/pea_drain.lef

# Cells of the replaced result cones, which [frozen] placement would
# count as changes, listed from the two final netlists
eco-except: $(ECO_LEVEL)/final.odb eco/removed.py
	@test -f $(ECO_SOURCE)/final.v || { echo "no $(ECO_SOURCE)/final.v"; false; }
	$(PYTHON) eco/removed.py $(ECO_SOURCE)/final.v $(ECO_LEVEL)/final.v signoff/pea_drain_eco_except.toml

signoff-drain-eco: $(ECO_LEVEL)/final.gds
	signoff run signoff/pea_drain_eco.toml --out $(BUILD)/signoff/pea_drain_eco -j 2

# ======================================================================
# Tile with the ECO revision
# ======================================================================

# The revision keeps the drain's outline and pins, so the tile's routed
# database serves as it is, and only its GDS is streamed again with the
# revision's layout in place of the drain's. The recipe stops if the
# revision's LEF differs from the one the tile was built on or from the
# drain's hand-off LEF. The partitions' LEFs are given by full path,
# because KLayout looks for a relative one beside the DEF and otherwise
# reads the partition as an empty dummy macro.
ECO_TILE        := $(ECO_DIR)/pea_tile
ECO_TILE_SOURCE ?= $(BUILD)/pea_tile
ECO_TILE_LEFS   := $(MACRO_LEFS) $(abspath $(BUILD)/pea_column/abstract/pea_column.lef $(ECO_LEVEL)/views/pea_drain.lef)
ECO_TILE_GDS    := $(CELL_GDS) $(BUILD)/pea_column/final.gds $(ECO_LEVEL)/final.gds

# The tile's DEF has no rule of its own, so depending on it re-streams
# after a new tile build without making one. It is taken by wildcard and
# tested in the recipe, so that a dry run of make handoff goes through
# before the tile exists. The column's GDS has a rule and is only tested.
$(ECO_TILE)/final.gds: $(wildcard $(ECO_TILE_SOURCE)/final.def) $(ECO_LEVEL)/final.gds \
                       $(ECO_LEVEL)/views/pea_drain.lef flow/stream.py
	@test -f $(ECO_TILE_SOURCE)/final.def || { echo "no $(ECO_TILE_SOURCE)/final.def to stream"; false; }
	@test -f $(BUILD)/pea_column/final.gds || { echo "no $(BUILD)/pea_column/final.gds to stream"; false; }
	@for base in $(BUILD)/pea_drain/abstract/pea_drain.lef $(BUILD)/pea_drain/views/pea_drain.lef; do \
	  diff -q $$base $(ECO_LEVEL)/views/pea_drain.lef > /dev/null || \
	    { echo "$(ECO_LEVEL)/views/pea_drain.lef differs from $$base"; exit 1; }; \
	done
	@echo "pea_tile, ECO: GDS"
	@mkdir -p $(@D)/logs
	@MACRO_LEFS="$(ECO_TILE_LEFS)" CELL_GDS="$(ECO_TILE_GDS)" \
	  $(PYTHON) flow/stream.py $(ECO_TILE_SOURCE)/final.def $@ pea_tile > $(@D)/logs/stream.log 2>&1 || \
	  { tail -n 20 $(@D)/logs/stream.log; rm -f $@; false; }
	@tail -n 1 $(@D)/logs/stream.log

eco-tile: $(ECO_TILE)/final.gds

signoff-tile-eco: $(ECO_TILE)/final.gds
	signoff run signoff/pea_tile_eco.toml --out $(BUILD)/signoff/pea_tile_eco -j 2
