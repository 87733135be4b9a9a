# Honeybee-RMW vault partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                       # twice the vault's own estimate of 24,000

[limits]
ir_drop_pct = 0.5                   # 3% per rail, shared: 2.5% top, 0.5% vault

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0      # assumed SRAM power
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_d2*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_d4*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift on the clk_core pin, dividers bypassed
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
