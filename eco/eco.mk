# ----------------------------------------------------------------------
# eco.mk
# Rounding ECO trial on a copy of the drain
# ----------------------------------------------------------------------

# Included by the Makefile, whose settings and exports it uses. Nothing
# here depends on a target under $(BUILD)/pea_drain, so no trial step can
# start a rebuild of the drain. Its databases are copied when a trial
# step first needs them.

ECO_DIR     := $(BUILD)/eco
ECO_SOURCE  := $(BUILD)/pea_drain
ECO_BASE    ?= final.odb
ECO_TRIAL   := $(ECO_DIR)/trial_$(basename $(ECO_BASE))
ECO_STAGE   ?= routed
ECO_THREADS ?= 2
ECO_RTL     := $(patsubst $(RTL_DIR)/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

eco_env = TOP=pea_drain BUILD_DIR=$(BUILD) FLOW_DIR=flow HARD_BLOCKS= \
          SDC_FILE=$(SDC_DIR)/pea_drain.sdc THREADS=$(ECO_THREADS)

eco_openroad = $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco-help eco-rtl eco-bench eco-synth eco-copy eco-slack eco-apply eco-route eco-trial eco-check

eco-help:
	@echo "make eco-rtl          patched copy of the RTL in $(ECO_DIR)/rtl"
	@echo "make eco-bench        tile bench on the patched copy, rounding expected"
	@echo "make eco-synth        synthesis of the patched drain"
	@echo "make eco-copy         fresh copy of the drain's $(ECO_BASE)"
	@echo "make eco-slack        SS slack at the requantizer's last two stages of the copy"
	@echo "make eco-apply        patched cones in the copy, legalized"
	@echo "make eco-route        incremental global and detailed route of the patched copy"
	@echo "make eco-trial        SS slack and moved cells of the routed trial"
	@echo "make eco-check        rounding of the trial by constant propagation"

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
# Trial of the patch on the copy
# ======================================================================

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/pea_drain/synth.v eco/trial_cones.tcl eco/lane_roles.tcl
	@echo "pea_drain, patched: cones"
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@$(eco_env) LEVEL_DIR=$(ECO_DIR)/pea_drain ECO_CONES=$@ \
	  $(eco_openroad) eco/trial_cones.tcl > $(ECO_DIR)/logs/cones.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/cones.log; rm -f $@; false; }
	@grep "^Cones:" $(ECO_DIR)/logs/cones.log

$(ECO_TRIAL)/patched.odb: $(ECO_DIR)/base/$(ECO_BASE) $(ECO_DIR)/cones.tcl eco/trial_apply.tcl eco/lane_roles.tcl
	@echo "pea_drain, patched: cones into a copy of $(ECO_BASE)"
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@$(eco_env) LEVEL_DIR=$(ECO_DIR)/base ECO_INPUT=$(ECO_BASE) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_OUTPUT=$@ \
	  $(eco_openroad) eco/trial_apply.tcl > $(ECO_DIR)/logs/apply_$(basename $(ECO_BASE)).log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/apply_$(basename $(ECO_BASE)).log; rm -f $@; false; }
	@cat $@.txt

eco-apply: $(ECO_TRIAL)/patched.odb

# Slack of the patched copy, ECO_STAGE patched (before detailed route) or
# routed. The margins of 160 and 120 ps belong to the frozen revision, and
# the patched one must close with no negative slack.

eco-trial: $(ECO_TRIAL)/$(ECO_STAGE).odb eco/trial_slack.tcl
	@rm -f $(ECO_TRIAL)/$(ECO_STAGE)_slack.rpt
	@$(eco_env) LEVEL_DIR=$(ECO_TRIAL) ECO_INPUT=$(ECO_STAGE).odb \
	  ECO_RESULT_PS=0 ECO_QUOTIENT_PS=0 ECO_ROUNDING_PS=0 \
	  ECO_REPORT=$(ECO_TRIAL)/$(ECO_STAGE)_slack.rpt \
	  $(eco_openroad) eco/trial_slack.tcl > $(ECO_DIR)/logs/slack_trial_$(basename $(ECO_BASE))_$(ECO_STAGE).log 2>&1; \
	  status=$$?; sed -n '1,/^Worst setup/p;$$p' $(ECO_TRIAL)/$(ECO_STAGE)_slack.rpt 2>/dev/null; \
	  cat $(ECO_TRIAL)/$(ECO_STAGE).odb.txt 2>/dev/null; exit $$status

$(ECO_TRIAL)/routed.odb: $(ECO_TRIAL)/patched.odb eco/trial_route.tcl flow/route_checks.tcl
	@echo "pea_drain, patched: detailed route and fill"
	@$(eco_env) LEVEL_DIR=$(ECO_TRIAL) ECO_INPUT=patched.odb ECO_OUTPUT=$@ \
	  $(eco_openroad) eco/trial_route.tcl > $(ECO_DIR)/logs/route_$(basename $(ECO_BASE)).log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/route_$(basename $(ECO_BASE)).log; rm -f $@; false; }
	@cp $<.txt $@.txt

eco-route: $(ECO_TRIAL)/routed.odb

# Rounding of the patched copy against round-half-to-even
eco-check: $(ECO_TRIAL)/$(ECO_STAGE).odb eco/trial_check.tcl eco/lane_roles.tcl
	@$(eco_env) LEVEL_DIR=$(ECO_TRIAL) ECO_INPUT=$(ECO_STAGE).odb \
	  $(eco_openroad) eco/trial_check.tcl > $(ECO_DIR)/logs/check_$(basename $(ECO_BASE))_$(ECO_STAGE).log 2>&1; \
	  status=$$?; grep -E "^(MISS|PASS|FAIL)|Error" $(ECO_DIR)/logs/check_$(basename $(ECO_BASE))_$(ECO_STAGE).log; exit $$status
