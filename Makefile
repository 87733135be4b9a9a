# Honeybee-RMW build: simulation, synthesis, layout and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

PACKAGE_RTL := rtl/common/honeybee_pkg.sv
COMMON_RTL  := $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv)))
VAULT_RTL   := $(sort $(wildcard rtl/vault/*.sv))
TOP_RTL     := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
RTL_FILES   := $(PACKAGE_RTL) $(COMMON_RTL) $(VAULT_RTL) $(TOP_RTL)

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help lock test signoff clean

help:
	@echo "make test      CI: lock, design and bench checks, vault through global placement, equivalence, early sign-off"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make model     Murphi models of the lock table (outside CI)"

lock:
	signoff lock

clean:
	rm -rf build/*
