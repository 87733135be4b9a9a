# Synthesis, floorplan, power grid and placement of both levels
#
# Each stage runs again only when the content of one of its inputs changes:
# a stage depends on a stamp file of its inputs' checksums, which is written
# anew only when a sum differs.

BUILD ?= build
VAULT_DIR := $(BUILD)/vault
TOP_DIR := $(BUILD)/honeybee
VIEWS_DIR := $(VAULT_DIR)/views
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

FLOW_VAULT_RTL := $(wildcard rtl/common/*.sv rtl/vault/*.sv)
FLOW_TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) rtl/vault/vault.sv
KIT := flow/kit.tcl tools/pnr_hooks.tcl

.PHONY: flow-vault flow-vault-final flow-honeybee flow-honeybee-final flow-views flow-check flow-check-placed vault-equivalence FORCE
FORCE:

# Stamps: $(call sums,FILES) compares the files' sums with the stamp's
define sums
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Vault
$(VAULT_DIR)/synth.md5: FORCE
	$(call sums,$(FLOW_VAULT_RTL) constraints/vault.sdc tools/synth.tcl)

$(VAULT_DIR)/synth.v: $(VAULT_DIR)/synth.md5
	$(call synthesize,vault,$(abspath $(VAULT_DIR)))

$(VAULT_DIR)/floorplan.md5: $(VAULT_DIR)/synth.v FORCE
	$(call sums,$< flow/vault/floorplan.tcl flow/scan.tcl $(KIT) constraints/vault.sdc)

$(VAULT_DIR)/1_floorplan.odb: $(VAULT_DIR)/floorplan.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) NETLIST=$(abspath $(VAULT_DIR)/synth.v) \
	  $(call pnr_stage,flow/vault/floorplan.tcl,$(VAULT_DIR)/1_floorplan.log)

$(VAULT_DIR)/pdn.md5: $(VAULT_DIR)/1_floorplan.odb FORCE
	$(call sums,$< flow/vault/pdn.tcl $(KIT))

$(VAULT_DIR)/2_pdn.odb: $(VAULT_DIR)/pdn.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) \
	  $(call pnr_stage,flow/vault/pdn.tcl,$(VAULT_DIR)/2_pdn.log)

$(VAULT_DIR)/place.md5: $(VAULT_DIR)/2_pdn.odb FORCE
	$(call sums,$< flow/vault/place.tcl flow/scan.tcl $(KIT) constraints/vault.sdc)

$(VAULT_DIR)/3_place.odb: $(VAULT_DIR)/place.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) \
	  $(call pnr_stage,flow/vault/place.tcl,$(VAULT_DIR)/3_place.log)

flow-vault: $(VAULT_DIR)/3_place.odb

# Vault clock trees, routing and finish; repair sees the slow and fast corners
$(VAULT_DIR)/cts.md5: $(VAULT_DIR)/3_place.odb FORCE
	$(call sums,$< flow/vault/cts.tcl flow/clock_balance.tcl $(KIT) constraints/vault.sdc)

$(VAULT_DIR)/4_cts.odb: $(VAULT_DIR)/cts.md5
	CORNERS="SS FF" PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) \
	  $(call pnr_stage,flow/vault/cts.tcl,$(VAULT_DIR)/4_cts.log)

$(VAULT_DIR)/route.md5: $(VAULT_DIR)/4_cts.odb FORCE
	$(call sums,$< flow/vault/route.tcl $(KIT) constraints/vault.sdc)

$(VAULT_DIR)/5_route.odb: $(VAULT_DIR)/route.md5
	CORNERS="SS FF" PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) \
	  $(call pnr_stage,flow/vault/route.tcl,$(VAULT_DIR)/5_route.log)

$(VAULT_DIR)/finish.md5: $(VAULT_DIR)/5_route.odb FORCE
	$(call sums,$< flow/vault/finish.tcl $(KIT) constraints/vault.sdc)

$(VAULT_DIR)/6_final.odb: $(VAULT_DIR)/finish.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) \
	  $(call pnr_stage,flow/vault/finish.tcl,$(VAULT_DIR)/6_final.log)

# GDS: the routed DEF with the cells' layouts merged in. The SRAM models of
# the kit have no layout, as in every block that uses them.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach sram,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(VAULT_DIR)/gds.md5: $(VAULT_DIR)/6_final.odb FORCE
	$(call sums,$(VAULT_DIR)/6_final.def scripts/def_to_gds.py)

$(VAULT_DIR)/6_final.gds: $(VAULT_DIR)/gds.md5
	python3 scripts/def_to_gds.py $(VAULT_DIR)/6_final.def $@ --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty '^fake' > $(VAULT_DIR)/6_gds.log 2>&1

flow-vault-final: $(VAULT_DIR)/6_final.gds

# Vault views for the top, one corner a session. The top's synthesis takes a
# slow-corner model of the placed vault, so it needs no routed vault; the
# top's layout takes the views of the routed vault.
PLACED_VIEWS_DIR := $(VAULT_DIR)/views_placed

$(PLACED_VIEWS_DIR)/views.md5: $(VAULT_DIR)/3_place.odb FORCE
	$(call sums,$< flow/vault/views.tcl $(KIT) constraints/vault.sdc)

$(PLACED_VIEWS_DIR)/vault_SS.lib: $(PLACED_VIEWS_DIR)/views.md5
	CORNER=SS STAGE=3_place PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) VIEWS_DIR=$(abspath $(PLACED_VIEWS_DIR)) \
	  $(call pnr_stage,flow/vault/views.tcl,$(PLACED_VIEWS_DIR)/views_SS.log)

$(VIEWS_DIR)/views.md5: $(VAULT_DIR)/6_final.odb FORCE
	$(call sums,$< flow/vault/views.tcl $(KIT) constraints/vault.sdc)

$(VIEWS_DIR)/vault.lef: $(VIEWS_DIR)/views.md5
	for corner in SS TT FF; do \
	  CORNER=$$corner STAGE=6_final PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    $(call pnr_stage,flow/vault/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done

flow-views: $(VIEWS_DIR)/vault.lef

# Top
$(TOP_DIR)/synth.md5: $(PLACED_VIEWS_DIR)/vault_SS.lib FORCE
	$(call sums,$(FLOW_TOP_RTL) constraints/honeybee.sdc tools/synth.tcl $(PLACED_VIEWS_DIR)/vault_SS.lib)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5
	$(call synthesize,honeybee,$(abspath $(TOP_DIR)),$(abspath $(PLACED_VIEWS_DIR)/vault_SS.lib))

# Every later stage reads the vault's timing views too, so they count here.
$(TOP_DIR)/floorplan.md5: $(TOP_DIR)/synth.v $(VIEWS_DIR)/vault.lef FORCE
	$(call sums,$< $(VIEWS_DIR)/vault.lef $(VIEWS_DIR)/vault_SS.lib $(VIEWS_DIR)/vault_TT.lib \
	  $(VIEWS_DIR)/vault_FF.lib flow/honeybee/floorplan.tcl flow/scan.tcl $(KIT) constraints/honeybee.sdc)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) NETLIST=$(abspath $(TOP_DIR)/synth.v) \
	  VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/pdn.md5: $(TOP_DIR)/1_floorplan.odb FORCE
	$(call sums,$< flow/honeybee/pdn.tcl $(KIT))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/pdn.tcl,$(TOP_DIR)/2_pdn.log)

$(TOP_DIR)/place.md5: $(TOP_DIR)/2_pdn.odb FORCE
	$(call sums,$< flow/honeybee/place.tcl flow/scan.tcl $(KIT) constraints/honeybee.sdc)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/place.tcl,$(TOP_DIR)/3_place.log)

flow-honeybee: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/cts.md5: $(TOP_DIR)/3_place.odb FORCE
	$(call sums,$< flow/honeybee/cts.tcl flow/clock_balance.tcl flow/register_clock.tcl $(KIT) constraints/honeybee.sdc)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.md5
	CORNERS="SS FF" PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/cts.tcl,$(TOP_DIR)/4_cts.log)

$(TOP_DIR)/route.md5: $(TOP_DIR)/4_cts.odb FORCE
	$(call sums,$< flow/honeybee/route.tcl $(KIT) constraints/honeybee.sdc)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.md5
	CORNERS="SS FF" PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/route.tcl,$(TOP_DIR)/5_route.log)

$(TOP_DIR)/eco.md5: $(TOP_DIR)/5_route.odb FORCE
	$(call sums,$< $(TOP_DIR)/route_drc.rpt flow/honeybee/eco.tcl $(KIT) constraints/honeybee.sdc)

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/eco.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/eco.tcl,$(TOP_DIR)/5_eco.log)

# Timing ECO: a survey of hold at FF, setup at SS, then hold at SS, TT and
# FF, one corner a session.
# The link ports' hold missed at SS and TT where FF met it, since their
# budgets count from the mean clock arrival, and the skew to it grows with
# the corner's delays.
ECO_SCRIPTS := flow/honeybee/eco_common.tcl flow/open_extraction.tcl flow/port_reference.tcl flow/register_clock.tcl $(KIT) constraints/honeybee.sdc constraints/honeybee_func.sdc

$(TOP_DIR)/eco_survey.md5: $(TOP_DIR)/5_eco.odb FORCE
	$(call sums,$< flow/honeybee/eco_survey.tcl $(ECO_SCRIPTS))

$(TOP_DIR)/5_hold_survey.txt: $(TOP_DIR)/eco_survey.md5
	ECO_INPUT=5_eco CORNER=FF PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/eco_survey.tcl,$(TOP_DIR)/5_survey.log)

$(TOP_DIR)/eco_setup.md5: $(TOP_DIR)/5_eco.odb $(TOP_DIR)/5_hold_survey.txt FORCE
	$(call sums,$< $(TOP_DIR)/5_hold_survey.txt flow/honeybee/eco_setup.tcl $(ECO_SCRIPTS))

$(TOP_DIR)/5_setup.odb: $(TOP_DIR)/eco_setup.md5
	ECO_INPUT=5_eco CORNER=SS PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/eco_setup.tcl,$(TOP_DIR)/5_setup.log)

$(TOP_DIR)/eco_hold_ss.md5: $(TOP_DIR)/5_setup.odb FORCE
	$(call sums,$< $(TOP_DIR)/5_setup_tight.txt flow/honeybee/eco_hold.tcl $(ECO_SCRIPTS))

$(TOP_DIR)/5_hold_ss.odb: $(TOP_DIR)/eco_hold_ss.md5
	ECO_INPUT=5_setup ECO_OUTPUT=5_hold_ss CORNER=SS PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) \
	  VAULT_VIEWS=$(abspath $(VIEWS_DIR)) $(call pnr_stage,flow/honeybee/eco_hold.tcl,$(TOP_DIR)/5_hold_ss.log)

$(TOP_DIR)/eco_hold_tt.md5: $(TOP_DIR)/5_hold_ss.odb FORCE
	$(call sums,$< $(TOP_DIR)/5_setup_tight.txt flow/honeybee/eco_hold.tcl $(ECO_SCRIPTS))

$(TOP_DIR)/5_hold_tt.odb: $(TOP_DIR)/eco_hold_tt.md5
	ECO_INPUT=5_hold_ss ECO_OUTPUT=5_hold_tt CORNER=TT PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) \
	  VAULT_VIEWS=$(abspath $(VIEWS_DIR)) $(call pnr_stage,flow/honeybee/eco_hold.tcl,$(TOP_DIR)/5_hold_tt.log)

$(TOP_DIR)/eco_hold_ff.md5: $(TOP_DIR)/5_hold_tt.odb FORCE
	$(call sums,$< $(TOP_DIR)/5_setup_tight.txt flow/honeybee/eco_hold.tcl $(ECO_SCRIPTS))

$(TOP_DIR)/5_timing.odb: $(TOP_DIR)/eco_hold_ff.md5
	ECO_INPUT=5_hold_tt ECO_OUTPUT=5_timing CORNER=FF PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) \
	  VAULT_VIEWS=$(abspath $(VIEWS_DIR)) $(call pnr_stage,flow/honeybee/eco_hold.tcl,$(TOP_DIR)/5_hold_ff.log)

$(TOP_DIR)/finish.md5: $(TOP_DIR)/5_timing.odb FORCE
	$(call sums,$< flow/honeybee/finish.tcl flow/open_extraction.tcl flow/port_reference.tcl $(KIT) constraints/honeybee.sdc constraints/honeybee_func.sdc)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.md5
	PROJECT=$(CURDIR) RUN_DIR=$(abspath $(TOP_DIR)) VAULT_VIEWS=$(abspath $(VIEWS_DIR)) \
	  $(call pnr_stage,flow/honeybee/finish.tcl,$(TOP_DIR)/6_final.log)

$(TOP_DIR)/gds.md5: $(TOP_DIR)/6_final.odb $(VAULT_DIR)/6_final.gds FORCE
	$(call sums,$(TOP_DIR)/6_final.def $(VAULT_DIR)/6_final.gds scripts/def_to_gds.py)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.md5
	python3 scripts/def_to_gds.py $(TOP_DIR)/6_final.def $@ --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(VIEWS_DIR)/vault.lef --gds $(KIT_GDS) $(VAULT_DIR)/6_final.gds --allow-empty '^fake' --blocks vault \
	  > $(TOP_DIR)/6_gds.log 2>&1

flow-honeybee-final: $(TOP_DIR)/6_final.gds

# Floorplan check of the placed vault, and of a case with a TSV pin on the
# spine edge, which must be caught
flow-check: $(VAULT_DIR)/3_place.odb
	PROJECT=$(CURDIR) DEF=$(abspath $(VAULT_DIR)/3_place.def) \
	  $(call pnr_stage,scripts/check_floorplan.tcl,$(VAULT_DIR)/check_floorplan.log) \
	  || { cat $(VAULT_DIR)/check_floorplan.log; exit 1; }
	grep -E '^[a-z-]+ +(ok|MISS|--) ' $(VAULT_DIR)/check_floorplan.log
	PROJECT=$(CURDIR) DEF=$(CURDIR)/tests/cases/vault_pin_on_wrong_edge.def \
	  $(call pnr_stage,scripts/check_floorplan.tcl,$(VAULT_DIR)/check_floorplan_case.log) \
	  && { echo "the wrong pin edge was not caught"; exit 1; } || true
	grep -E '^pins +MISS .*tsv_rd_valid' $(VAULT_DIR)/check_floorplan_case.log

# Placed vault against the RTL
vault-equivalence: $(VAULT_DIR)/3_place.odb
	$(call equivalence,vault,$(FLOW_VAULT_RTL),$(abspath $(VAULT_DIR)/3_place.v),$(abspath $(VAULT_DIR)/stages),$(abspath $(VAULT_DIR)/equivalence))

# Placed vault in both modes: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no open supply pin
flow-check-placed: $(VAULT_DIR)/3_place.odb
	for mode in func shift; do \
	  PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) LEVEL=vault MODE=$$mode \
	    $(call pnr_stage,flow/check_placed.tcl,$(VAULT_DIR)/check_placed_$$mode.log) \
	    || { grep -E 'CONSTRAINT|MACRO|SUPPLY|failures|Error' $(VAULT_DIR)/check_placed_$$mode.log; exit 1; }; \
	  if grep -E 'STA-[0-9]+.*not found' $(VAULT_DIR)/check_placed_$$mode.log; then exit 1; fi; \
	  grep 'placed-design failures' $(VAULT_DIR)/check_placed_$$mode.log; \
	done
