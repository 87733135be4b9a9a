# Tool commands: synthesis (gatesyn), place and route (laypnr), equivalence (eqcheck)

THREADS ?= 8
export THREADS

SYNTH := gatesyn
PNR := laypnr -exit
EQUIV := eqcheck

# $(call synthesize,TOP,OUT_DIR[,VAULT_LIB])
synthesize = $(SYNTH) $(CURDIR)/tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1

# $(call pnr_stage,SCRIPT,LOG) with PROJECT, RUN_DIR and NETLIST in the environment;
# the tool's own steps come from pnr_hooks.tcl
pnr_stage = PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl $(PNR) $(1) > $(2) 2>&1

# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES,WORK_DIR)
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one folder below.
equivalence = tools/equivalence.sh $(1) "$(2)" $(3) $(4) $(5)
