# Honeybee-RMW build: simulation, synthesis, layout and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help
# The recorded layouts were made at eight threads; the router and repair
# repeat exactly only at the same count.
THREADS ?= 8

# Kit and flow locations of this machine kind, unless the environment names them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

PACKAGE_RTL := rtl/common/honeybee_pkg.sv
COMMON_RTL  := $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv)))
VAULT_RTL   := $(sort $(wildcard rtl/vault/*.sv))
TOP_RTL     := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
RTL_FILES   := $(PACKAGE_RTL) $(COMMON_RTL) $(VAULT_RTL) $(TOP_RTL)

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/timing.mk
-include scripts/targets/targets.mk
-include tb/netlist/netlist.mk

.PHONY: help lock test function-checks early-checks images clean

help:
	@echo "make test             CI: function checks, vault through placement with its checks, equivalence, early sign-off"
	@echo "make function-checks  lock, design, bench, coverage and mutants of both levels"
	@echo "make flow-vault       vault synthesis, floorplan, power grid and placement"
	@echo "make flow-honeybee    the same for the top, with the vault's views"
	@echo "make model            Murphi models of the lock table (outside CI)"
	@echo "make signoff          both levels to GDS, the sign-off command on each, and the project's own checks"
	@echo "make handoff          GDS, netlist, SPEF and SDC of both levels, the vault's LEF and Liberty, in build/handoff"

test: lock function-checks flow-vault flow-check flow-check-placed vault-equivalence early-checks

# Sign-off checks that need only the sources. Each run gets its own folder,
# since a run empties its folder first.
SIGNOFF_CORES ?= 7
function-checks:
	signoff run signoff/honeybee.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/ci/honeybee-function > build/ci-honeybee-function.log 2>&1 & top=$$!; \
	signoff run signoff/vault.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/ci/vault-function > build/ci-vault-function.log 2>&1; vault=$$?; \
	wait $$top; top=$$?; \
	cat build/ci-honeybee-function.log build/ci-vault-function.log; \
	test $$top -eq 0 -a $$vault -eq 0

# Constraints and taps of the placed vault and of the top's netlist
early-checks: $(VAULT_DIR)/3_place.odb $(TOP_DIR)/synth.v
	signoff run signoff/vault.toml --early $(VAULT_DIR)/3_place.def -j $(SIGNOFF_CORES) --out build/ci/vault-early
	signoff run signoff/honeybee.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_CORES) --out build/ci/honeybee-early

lock:
	signoff lock

# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each
# level, then the project's own checks on the routed layouts. Every step
# runs, and the target fails at the end if one did.
.PHONY: signoff handoff
SIGNOFF_DIR := build/signoff

signoff: flow-vault-final flow-views flow-honeybee-final
	@status=0; \
	for level in vault honeybee; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$$level \
	    > build/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff_$$level.log; \
	done; \
	for check in scan-shift four-state flat-timing clock-check targets; do \
	  $(MAKE) --no-print-directory -k $$check VAULT_NETLIST=build/vault/6_final.v TOP_NETLIST=build/honeybee/6_final.v \
	    > build/signoff_$$check.log 2>&1 || { status=1; echo "$$check: FAIL (build/signoff_$$check.log)"; }; \
	done; \
	exit $$status

# Hand-off views: GDS, netlist, SPEF and SDC of both levels, LEF and Liberty of the vault
HANDOFF_DIR := build/handoff

handoff: flow-vault-final flow-views flow-honeybee-final
	mkdir -p $(HANDOFF_DIR)/vault $(HANDOFF_DIR)/honeybee
	cp $(VAULT_DIR)/6_final.gds $(VAULT_DIR)/6_final.v $(VAULT_DIR)/6_final.spef $(VIEWS_DIR)/vault.lef \
	  $(VIEWS_DIR)/vault_SS.lib $(VIEWS_DIR)/vault_TT.lib $(VIEWS_DIR)/vault_FF.lib \
	  constraints/vault.sdc constraints/vault_func.sdc constraints/vault_shift.sdc $(HANDOFF_DIR)/vault/
	cp $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
	  constraints/honeybee.sdc constraints/honeybee_func.sdc constraints/honeybee_shift.sdc $(HANDOFF_DIR)/honeybee/

clean:
	rm -rf build/*

# Layout pictures for the documents, of the routed levels; the DEF is shown
# without its supply wires, which would hide the cells
WITHOUT_SUPPLIES = python3 -c "import re,sys; s=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n', '\n', s, flags=re.S))"

images: $(VAULT_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(WITHOUT_SUPPLIES) $(VAULT_DIR)/6_final.def $(VAULT_DIR)/6_final_cells.def
	DEF=$(abspath $(VAULT_DIR)/6_final_cells.def) IMAGE=$(CURDIR)/doc/images/vault_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(VAULT_DIR)/image.log 2>&1
	$(WITHOUT_SUPPLIES) $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final_cells.def
	DEF=$(abspath $(TOP_DIR)/6_final_cells.def) VAULT_LEF=$(abspath $(VIEWS_DIR)/vault.lef) RESOLUTION=0.6 \
	  IMAGE=$(CURDIR)/doc/images/honeybee_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(TOP_DIR)/image.log 2>&1
