# Simulator command of the project's target scripts

# $(call simulate_with_dump,FILE_LIST,TOP,PLUSARGS,LOG,DUT)
# +vcd_arrays makes poppy dump unpacked arrays as well, which hold most of
# the registers. Every instance of module DUT starts from a random two-state
# state, since the testbench's first core reset is only as long as a real
# start state needs, and a four-state start from X keeps the vaults' phase
# counters unknown until after it.
simulate_with_dump = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) \
  --two-state=random:1 --two-state-module $(5) +vcd_arrays $(3) > $(4) 2>&1
