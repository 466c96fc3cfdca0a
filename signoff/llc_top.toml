include = ["signoff/llc_top.limits.toml", "signoff/llc_top.power.toml"]
design = "designs/llc_top.json"
patience = 8

[files]
synth = "build/llc_top/synth_mended/llc_top.v"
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
hold = { scan_en = 0, scan_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, where the bank chains join the top's; a bank's scan inputs matter only while it shifts"

# AXI4 fields that the banks' protocol fixes: one ID each direction, 4-beat INCR bursts of 16 bytes, line-aligned
# addresses, one cache and protection setting.
[[allow]]
what = "constant_output"
names = ["axi*_arid*", "axi*_arlen*", "axi*_arsize*", "axi*_arburst*", "axi*_arcache*", "axi*_arprot*",
         "axi*_awid*", "axi*_awlen*", "axi*_awsize*", "axi*_awburst*", "axi*_awcache*", "axi*_awprot*",
         "axi*_araddr[0]", "axi*_araddr[1]", "axi*_araddr[2]", "axi*_araddr[3]", "axi*_araddr[4]", "axi*_araddr[5]",
         "axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]", "axi*_awaddr[3]", "axi*_awaddr[4]", "axi*_awaddr[5]"]
reason = "fixed by the banks' AXI4 use: IDs 0, len 3, size 4, INCR, cache 0011, prot 0, line-aligned addresses"

# The registers are 16 bits wide, and a request is a whole line, so the byte address within it is not read.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
         "port*_req_addr[0]", "port*_req_addr[1]", "port*_req_addr[2]", "port*_req_addr[3]", "port*_req_addr[4]",
         "port*_req_addr[5]"]
reason = "the registers are 16 bits wide; a request is one 64-byte line, so address bits 5 to 0 are not read"

# CLOCK CROSSINGS
# Reset synchronizers of both domains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_sync.port_stage", "u_core_reset_sync.far_port_stage"]
reason = "two-flop reset synchronizer of the core domain, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_apb_reset_sync.port_stage"]
reason = "two-flop reset synchronizer of the APB domain, asserted asynchronously; the synchronized reset is no term of an uncleared register's enable or data"

# Each synchronized reset asserts through its synchronizer's clear and reaches the synchronous resets of its
# domain's registers at once. A register that it clears and that samples it as it falls may go metastable for
# that cycle, and is reset at the next edge, because each reset is held low for at least 40 ns (34 clk and 4
# apb_clk periods). Neither is a term of the load enable or data of a register that it does not clear: the
# table copy and the core's table load under enables from registers alone, so the edge that a reset falls
# before loads all their bits or none. The release is synchronous. The APB reset reaches no other crossing,
# so it needs no entry beyond its synchronizer's.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "asynchronous assertion into synchronous resets, held 34 cycles at least; no term of an uncleared register's enable or data; release through the synchronizer"

# Four-phase copy handshake and the write-back error flags.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.copy_request", "u_config_sync.copy_ack", "u_config_sync.table_needed",
        "u_config_sync.error_request", "u_config_sync.error_ack"]
reason = "handshake and flag bits, each into a two-flop synchronizer"

# The table is held still by the APB side from the request until the acknowledgment, and the core loads it only
# after the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.table_copy"]
to = ["u_config_sync.table_q"]
reason = "table held stable across the four-phase handshake, loaded on the synchronized request"

# The sign-off simulator miscomputes Yosys's rewrite of the request queue's lane write (a part-select that lies
# partly below bit 0), so every run that writes a line fails with no mutant on. The queue runs as written.
[[mutants.keep]]
module = "llc_req_queue"
reason = "Verilator 5.046 miscomputes Yosys's rewrite of its lane write; simulated as written, with no mutant inside"
