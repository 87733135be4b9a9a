# Targets of the specification that sign-off does not judge
include tools/targets.mk

VAULT_DIR ?= build/vault
TOP_DIR ?= build/honeybee
VIEWS_DIR ?= $(VAULT_DIR)/views
TARGETS_DIR ?= build/targets

# Inputs
# The routed layouts are taken once they exist. Figures from the placed ones
# are estimates: the clock tree and hold buffers are still to come.
VAULT_LAYOUT ?= $(firstword $(wildcard $(VAULT_DIR)/6_final.def) $(VAULT_DIR)/3_place.def)
TOP_LAYOUT ?= $(firstword $(wildcard $(TOP_DIR)/6_final.def) $(TOP_DIR)/3_place.def)
VAULT_DATABASE ?= $(firstword $(wildcard $(VAULT_DIR)/6_final.odb) $(VAULT_DIR)/3_place.odb)
TOP_DATABASE ?= $(firstword $(wildcard $(TOP_DIR)/6_final.odb) $(TOP_DIR)/3_place.odb)
VAULT_PARASITICS ?= $(if $(filter %6_final.odb,$(VAULT_DATABASE)),$(wildcard $(VAULT_DIR)/6_final.spef))
TOP_PARASITICS ?= $(if $(filter %6_final.odb,$(TOP_DATABASE)),$(wildcard $(TOP_DIR)/6_final.spef))
SIGNOFF_DIR ?= build/signoff
VAULT_REPORT ?= $(SIGNOFF_DIR)/vault/report.json
TOP_REPORT ?= $(SIGNOFF_DIR)/honeybee/report.json
FULL_RUN ?= workload
IDLE_RUN ?= wake
CORE_PERIOD_NS ?= 1.0

TARGET_SCRIPTS := scripts/targets
POWER_DIR := $(TARGETS_DIR)/power
VAULTS := 0 1 2 3 4 5 6 7

.PHONY: targets targets-bad target-utilization target-aspect target-channels target-slvt target-ir target-power \
  target-utilization-bad target-aspect-bad target-channels-bad target-slvt-bad target-ir-bad target-ir-cases \
  target-power-bad

targets: target-utilization target-aspect target-channels target-slvt target-ir target-power

targets-bad: target-utilization-bad target-aspect-bad target-channels-bad target-slvt-bad target-ir-bad \
  target-ir-cases target-power-bad

# $(call expect_miss,COMMAND,LOG,NAME): the command must fail, and its log
# must say that NAME missed its target
expect_miss = if $(1); then cat $(2); echo "$(3): a case that must fail passed"; exit 1; fi; \
  grep -E '^TARGET $(3) .* FAIL$$' $(2)

# Layout
target-utilization:
	@mkdir -p $(TARGETS_DIR)
	PROJECT=$(CURDIR) DEF=$(abspath $(VAULT_LAYOUT)) \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/utilization.tcl,$(TARGETS_DIR)/utilization.log); \
	  status=$$?; tail -n 2 $(TARGETS_DIR)/utilization.log; exit $$status

target-aspect:
	tclsh $(TARGET_SCRIPTS)/aspect.tcl $(VAULT_LAYOUT)

target-channels:
	@mkdir -p $(TARGETS_DIR)
	PROJECT=$(CURDIR) DEF=$(abspath $(TOP_LAYOUT)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/channels.tcl,$(TARGETS_DIR)/channels.log); \
	  status=$$?; grep -E '^(channel|spine|TARGET) ' $(TARGETS_DIR)/channels.log || tail -n 3 $(TARGETS_DIR)/channels.log; \
	  exit $$status

target-slvt:
	tclsh $(TARGET_SCRIPTS)/slvt.tcl vault $(VAULT_LAYOUT); vault=$$?; \
	tclsh $(TARGET_SCRIPTS)/slvt.tcl honeybee $(TOP_LAYOUT); top=$$?; \
	test $$vault -eq 0 -a $$top -eq 0

# IR drop of both levels, from the sign-off reports
target-ir:
	tclsh $(TARGET_SCRIPTS)/ir_sum.tcl $(VAULT_REPORT) $(TOP_REPORT)

# Idle power
# The testbench runs on the RTL with a value dump. Each window's activity is
# mapped to the placed netlists of both levels and priced at TT.
$(POWER_DIR)/bench.f: design.json tb/power/power_dump.sv
	@mkdir -p $(dir $@)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files']))" > $@
	printf '%s\n' $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) >> $@
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['bench']['files']))" >> $@
	echo tb/power/power_dump.sv >> $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/bench.f $(RTL_FILES) $(wildcard tb/*.sv)
	$(call simulate_with_dump,$<,honeybee_tb,+test=$* +period_ns=$(CORE_PERIOD_NS) +power_vcd=$@,$(POWER_DIR)/$*.log,honeybee) \
	  || { tail -n 5 $(POWER_DIR)/$*.log; rm -f $@; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || { tail -n 5 $(POWER_DIR)/$*.log; rm -f $@; exit 1; }

$(POWER_DIR)/full/activity_top.txt: $(POWER_DIR)/$(FULL_RUN).vcd $(TARGET_SCRIPTS)/vcd_activity.py
	python3 $(TARGET_SCRIPTS)/vcd_activity.py --vcd $< --mode busy --out $(dir $@) \
	  --top-registers $(TOP_DIR)/registers.tsv --vault-registers $(VAULT_DIR)/registers.tsv

$(POWER_DIR)/idle/activity_top.txt: $(POWER_DIR)/$(IDLE_RUN).vcd $(TARGET_SCRIPTS)/vcd_activity.py
	python3 $(TARGET_SCRIPTS)/vcd_activity.py --vcd $< --mode idle --out $(dir $@) \
	  --top-registers $(TOP_DIR)/registers.tsv --vault-registers $(VAULT_DIR)/registers.tsv

$(POWER_DIR)/%/vault.txt: $(POWER_DIR)/%/activity_top.txt $(TARGET_SCRIPTS)/power.tcl $(VAULT_DATABASE) $(VAULT_PARASITICS)
	CORNER=TT PROJECT=$(CURDIR) LEVEL=vault DESIGN=$(abspath $(VAULT_DATABASE)) RESULTS=$(abspath $@) \
	  PARASITICS=$(if $(VAULT_PARASITICS),$(abspath $(VAULT_PARASITICS))) \
	  ACTIVITY="$(foreach vault,$(VAULTS),$(abspath $(POWER_DIR)/$*/activity_vault$(vault).txt))" \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/power.tcl,$(POWER_DIR)/$*/vault.log) \
	  || { tail -n 5 $(POWER_DIR)/$*/vault.log; rm -f $@; exit 1; }

$(POWER_DIR)/%/honeybee.txt: $(POWER_DIR)/%/activity_top.txt $(TARGET_SCRIPTS)/power.tcl $(TOP_DATABASE) $(TOP_PARASITICS)
	CORNER=TT PROJECT=$(CURDIR) LEVEL=honeybee DESIGN=$(abspath $(TOP_DATABASE)) RESULTS=$(abspath $@) \
	  PARASITICS=$(if $(TOP_PARASITICS),$(abspath $(TOP_PARASITICS))) \
	  VAULT_VIEWS=$(abspath $(VIEWS_DIR)) ACTIVITY="$(abspath $<)" \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/power.tcl,$(POWER_DIR)/$*/honeybee.log) \
	  || { tail -n 5 $(POWER_DIR)/$*/honeybee.log; rm -f $@; exit 1; }

POWER_RESULTS = $(POWER_DIR)/$(1)/honeybee.txt $(POWER_DIR)/$(1)/vault.txt

target-power: $(call POWER_RESULTS,idle) $(call POWER_RESULTS,full)
	head -n 2 $(POWER_DIR)/idle/activity_top.txt $(POWER_DIR)/full/activity_top.txt
	tclsh $(TARGET_SCRIPTS)/power_ratio.tcl "$(call POWER_RESULTS,idle)" "$(call POWER_RESULTS,full)"

# Failing cases
target-utilization-bad:
	@mkdir -p $(TARGETS_DIR)
	$(call expect_miss,PROJECT=$(CURDIR) DEF=$(CURDIR)/tests/cases/vault_crowded.def \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/utilization.tcl,$(TARGETS_DIR)/utilization_bad.log),$(TARGETS_DIR)/utilization_bad.log,utilization)

target-aspect-bad:
	@mkdir -p $(TARGETS_DIR)
	$(call expect_miss,tclsh $(TARGET_SCRIPTS)/aspect.tcl tests/cases/vault_square.def > $(TARGETS_DIR)/aspect_bad.log 2>&1,$(TARGETS_DIR)/aspect_bad.log,aspect)

target-channels-bad:
	@mkdir -p $(TARGETS_DIR)
	$(call expect_miss,PROJECT=$(CURDIR) DEF=$(CURDIR)/tests/cases/honeybee_wide_channel.def VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,$(TARGET_SCRIPTS)/channels.tcl,$(TARGETS_DIR)/channels_bad.log),$(TARGETS_DIR)/channels_bad.log,channels)

target-slvt-bad:
	@mkdir -p $(TARGETS_DIR)
	$(call expect_miss,tclsh $(TARGET_SCRIPTS)/slvt.tcl vault tests/cases/vault_slvt_heavy.def > $(TARGETS_DIR)/slvt_bad.log 2>&1,$(TARGETS_DIR)/slvt_bad.log,slvt_vault)

# The IR script has not met a real report yet: a made-up pair within 3% must
# pass, and one over it or without the figure must fail.
target-ir-cases:
	tclsh $(TARGET_SCRIPTS)/ir_sum.tcl tests/cases/signoff_report_vault.json tests/cases/signoff_report_top.json

target-ir-bad:
	@mkdir -p $(TARGETS_DIR)
	$(call expect_miss,tclsh $(TARGET_SCRIPTS)/ir_sum.tcl tests/cases/signoff_report_vault.json \
	  tests/cases/signoff_report_top_high_drop.json > $(TARGETS_DIR)/ir_bad.log 2>&1,$(TARGETS_DIR)/ir_bad.log,ir_drop)
	if tclsh $(TARGET_SCRIPTS)/ir_sum.tcl tests/cases/signoff_report_vault.json \
	  tests/cases/signoff_report_top_no_ir.json > $(TARGETS_DIR)/ir_missing.log 2>&1; then \
	  cat $(TARGETS_DIR)/ir_missing.log; echo "ir_drop: a report without the figure passed"; exit 1; fi
	grep 'has no ir_drop_pct figure' $(TARGETS_DIR)/ir_missing.log

# The full-load activity stands in for the idle window, which must fail.
target-power-bad: $(call POWER_RESULTS,full)
	$(call expect_miss,tclsh $(TARGET_SCRIPTS)/power_ratio.tcl "$(call POWER_RESULTS,full)" "$(call POWER_RESULTS,full)" \
	  > $(TARGETS_DIR)/power_bad.log 2>&1,$(TARGETS_DIR)/power_bad.log,idle_power)
