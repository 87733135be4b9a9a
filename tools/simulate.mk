# Simulator command (poppy), four-state, for the benches of tb/

THREADS ?= 4
SIMULATOR := poppy

# $(call simulate,FILE_LIST,SEED,LOG): runs module tb of the list; the exit
# status is not 0 after an $error or a failed assertion. Files without a time
# unit, such as cell models, take the benches' unit.
simulate = $(SIMULATOR) sim -f $(1) --top tb --seed $(2) --threads $(THREADS) --timescale 1ns/1ps > $(3) 2>&1

# $(call simulate_from_random,FILE_LIST,SEED,LOG,MODULE): the same, with every
# instance of MODULE starting from a random two-state state drawn from SEED
simulate_from_random = $(SIMULATOR) sim -f $(1) --top tb --seed $(2) --threads $(THREADS) --timescale 1ns/1ps \
  --two-state=random:$(2) --two-state-module $(4) > $(3) 2>&1
