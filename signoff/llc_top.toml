include = "signoff/llc_top.limits.toml"
design = "designs/llc_top.json"
patience = 4

[files]
synth = "build/llc_top/synth/llc_top.v"
def = "build/llc_top/final/llc_top.def"
gds = "build/llc_top/final/llc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_top_shift.sdc"]

# Scan ports in functional mode: held by case analysis, given a tenth of the core cycle.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "llc_bank"
lef = "build/llc_bank/views/llc_bank.lef"
gds = "build/llc_bank/final/llc_bank.gds"
lib = { slow = "build/llc_bank/views/llc_bank_ss.lib", typical = "build/llc_bank/views/llc_bank_tt.lib", fast = "build/llc_bank/views/llc_bank_ff.lib" }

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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
