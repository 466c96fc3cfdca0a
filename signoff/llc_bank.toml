include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"
patience = 3

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def = "build/llc_bank/final/llc_bank.def"
gds = "build/llc_bank/final/llc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The grant crosses on two wires a bank and selects the response register directly: 60% top, 40% bank.
[[timing.port]]
name = "rsp_grant_*"
input_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bank boundary: the top owns 80% of each crossing and the bank 20%.
[[timing.port]]
name = "*"
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
