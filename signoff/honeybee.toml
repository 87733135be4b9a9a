include = ["signoff/honeybee.limits.toml", "signoff/honeybee_power.toml"]
design = "design.json"
# Static timing of the routed top takes over an hour for each corner of the
# functional mode, past the command's default time-out, and the audit of the
# constraints behind it traces from each of about 2,900 input ports twice, at
# about 2.2 s a port on this layout, which is close to four hours.
patience = 6

[files]
synth = "build/honeybee/synth.v"
def = "build/honeybee/6_final.def"
gds = "build/honeybee/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/honeybee_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honeybee_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "vault"
lef = "build/vault/views/vault.lef"
gds = "build/vault/6_final.gds"
lib = { slow = "build/vault/views/vault_SS.lib", typical = "build/vault/views/vault_TT.lib", fast = "build/vault/views/vault_FF.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# In shift the forwarded clocks at the TSV clock ports carry clk_core
# through each vault's bypass, and the TSV budgets count from them.
[[timing.clock]]
name = "clk_d*_v*_tsv"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port drivers and loads, and the scan ports, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the functional ports keep the budgets of the functional mode
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tsv*_rd_*"
modes = ["shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "tsv*_wr_*"
modes = ["shift"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "tsv*_cmd*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain leaves one clock tree for another and at each chain's end"

# clk_ring and clk_core, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx*.discard_gray", "u_ring.config_toggle"]
reason = "discard counts kept on clk_core in Gray code, one step a cycle at most, each bit through two flops into clk_ring; the toggle that tells clk_core a new link configuration is held"

[[crossing]]
scheme = "qualified"
from = ["u_ring.link_enable_ring"]
reason = "the link configuration word held on clk_ring while the synchronized toggle loads its clk_core copy"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_reset_sync.rst_out_n", "u_clock_reset.u_reset_sync.stage1"]
reason = "the core reset pin asserts asynchronously and is released through the top's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring.u_reset_sync.rst_out_n", "u_ring.u_reset_sync.stage1"]
reason = "the ring reset pin asserts asynchronously and is released through the ring node's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.ring_reset"]
reason = "a ring reset loads the reset values into the clk_core copies of the link configuration directly"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_vault*.rst_core_n", "u_vault*.rst_ring_n"]
reason = "each vault takes both reset pins into reset synchronizers of its own, which the vault's own sign-off checks"
