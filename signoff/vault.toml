include = "signoff/vault.limits.toml"
design = "designs/vault.json"

[files]
synth = "build/vault/synth.v"
def = "build/vault/6_final.def"
gds = "build/vault/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vault_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vault_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# In shift the forwarded clocks at the TSV clock ports carry clk_core
# through the bypass, and the TSV budgets count from them.
[[timing.clock]]
name = "clk_d*_tsv"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.offset]]
name = ["u_sched.word_q*", "u_rd_convert.beat_data*"]
reason = "the scheduler's command word registers feed the clk_d4 command registers, and the read converter's beat registers take the clk_d2 read beat; both are clocked about 65 to 100 ps after the clk_core mean to meet the divided registers (crossing balance, design review R51); those that head a scan chain take scan_in, the only port on their paths, and that only in shift"

# Port budgets of the vault, derived in constraints/vault.sdc from the block's
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tsv_rd_*"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "tsv_wr_*"
output_ns = [0.0, 0.9]

[[timing.port]]
name = "tsv_cmd*"
output_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain leaves one clock tree for another and at each chain's end"

# clk_ring and clk_core, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pipe.u_corrected_count0.gray", "u_pipe.u_corrected_count1.gray", "u_pipe.u_uncorrect_count0.gray", "u_pipe.u_uncorrect_count1.gray"]
reason = "error counts kept on clk_core in Gray code, one step a cycle at most, each bit through two flops into clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle"]
reason = "the toggle that tells clk_core a new configuration word is held on the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.interval_ring", "u_ring.vault_control"]
reason = "configuration words held on clk_ring while the synchronized toggle loads their clk_core copies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset pin asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
reason = "the ring reset pin asserts asynchronously and is released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.ring_reset"]
reason = "a ring reset loads the reset values into the clk_core copies of the configuration directly"
