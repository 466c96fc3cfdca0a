include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"
patience = 3

[files]
synth = "build/llc_bank/synth_mended/llc_bank.v"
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
input_pct = [5.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bank boundary: the top owns 80% of each crossing and the bank 20%. Inputs change no earlier than 5% of the
# cycle after the mean arrival; the top pads its side to that.
[[timing.port]]
name = "*"
input_pct = [5.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4 fields that the bank's protocol fixes: one ID each direction, 4-beat INCR bursts of 16 bytes, line-aligned
# addresses, one cache and protection setting.
[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot",
         "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "fixed by the bank's AXI4 use: IDs 0, len 3, size 4, INCR, cache 0011, prot 0, line-aligned addresses"

# With one ID each direction and whole bursts in order, the response IDs and RLAST carry nothing that the bank
# does not know, and bit 1 of a response alone tells an error (SLVERR, DECERR) from OKAY and EXOKAY.
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_rlast", "axi_bresp[0]", "axi_rresp[0]"]
reason = "one ID each direction with bursts returned whole and in order; bit 1 of a response tells an error"

# The sign-off simulator miscomputes Yosys's rewrite of the request queue's lane write (a part-select that lies
# partly below bit 0), so every run that writes a line fails with no mutant on. The queue runs as written.
[[mutants.keep]]
module = "llc_req_queue"
reason = "Verilator 5.046 miscomputes Yosys's rewrite of its lane write; simulated as written, with no mutant inside"
