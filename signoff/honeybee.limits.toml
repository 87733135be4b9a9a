# Honeybee-RMW top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                       # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.5                   # 3% per rail, shared: 2.5% top, 0.5% vault

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0   # assumed SRAM power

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

# link ports, west edge
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# TSV ports, each vault's outer edge
[[timing.port]]
name = "tsv*_rd_*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "tsv*_wr_*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "tsv*_cmd*"
modes = ["func"]
output_ns = [0.0, 1.6]

# register ring, west edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# each vault retires one operation every two clk_core cycles on row hits
[[goal]]
figure = "bench_vault_ops_per_kcycle"
min = 500
