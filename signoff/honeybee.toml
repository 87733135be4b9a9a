include = "signoff/honeybee.limits.toml"
design = "design.json"

[files]
synth = "build/honeybee/synth.v"
def = "build/honeybee/3_place.def"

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
lib = { slow = "build/vault/views/vault_SS.lib", typical = "build/vault/views/vault_TT.lib", fast = "build/vault/views/vault_FF.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"
