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
KIT := flow/kit.tcl

.PHONY: flow-vault flow-honeybee flow-views flow-check flow-check-placed vault-equivalence FORCE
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

# Vault views for the top, one corner a session
$(VIEWS_DIR)/views.md5: $(VAULT_DIR)/3_place.odb FORCE
	$(call sums,$< flow/vault/views.tcl $(KIT) constraints/vault.sdc)

$(VIEWS_DIR)/vault.lef: $(VIEWS_DIR)/views.md5
	for corner in SS TT FF; do \
	  CORNER=$$corner PROJECT=$(CURDIR) RUN_DIR=$(abspath $(VAULT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    $(call pnr_stage,flow/vault/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done

flow-views: $(VIEWS_DIR)/vault.lef

# Top
$(TOP_DIR)/synth.md5: $(VIEWS_DIR)/vault.lef FORCE
	$(call sums,$(FLOW_TOP_RTL) constraints/honeybee.sdc tools/synth.tcl $(VIEWS_DIR)/vault_SS.lib)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5
	$(call synthesize,honeybee,$(abspath $(TOP_DIR)),$(abspath $(VIEWS_DIR)/vault_SS.lib))

$(TOP_DIR)/floorplan.md5: $(TOP_DIR)/synth.v FORCE
	$(call sums,$< $(VIEWS_DIR)/vault.lef flow/honeybee/floorplan.tcl flow/scan.tcl $(KIT) constraints/honeybee.sdc)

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
