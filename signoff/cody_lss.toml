include = ["signoff/cody_lss.limits.toml", "signoff/cody_lss.power.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/cody_lss/1_synth.v"
def = "build/cody_lss/8_final.def"
gds = "build/cody_lss/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cody_lss.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cody_lss.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "lss_part"
lef = "build/lss_part/lss_part.lef"
gds = "build/lss_part/8_final.gds"
lib = { slow = "build/lss_part/lss_part_slow.lib", typical = "build/lss_part/lss_part_typical.lib", fast = "build/lss_part/lss_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# the locked budgets hold in functional mode, and the tester keeps them in
# shift mode too

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "feat_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "prob_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "npu_w_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "npu_e_*"
modes = ["shift"]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "ctrl_clk", "rst_n", "ctrl_rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# constant outputs and unread inputs that the interface fixes (interface,
# line fetch and register port)

[[allow]]
what = "constant_output"
names = ["noc_araddr[0]", "noc_araddr[1]", "noc_araddr[2]", "noc_araddr[3]", "noc_araddr[4]", "noc_araddr[5]", "noc_araddr[6]", "noc_araddr[7]"]
reason = "a line fetch reads 256 bytes from a 256-byte aligned address, so the low eight address bits are always 0"

[[allow]]
what = "constant_output"
names = ["noc_arlen", "noc_arsize", "noc_arburst"]
reason = "every line fetch is one incrementing burst of eight 32-byte beats: arlen 7, arsize 5, arburst 1 (INCR)"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the registers are 32-bit words at word addresses; the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["noc_rlast"]
reason = "the refill counts the eight beats of each burst itself and does not use rlast"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous core reset, synchronized by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_rst_n"]
reason = "asynchronous register reset, synchronized by two flops on ctrl_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_in feeds only the scan muxes at the heads of the partitions' chains, which scan_en = 0 holds on their data inputs in functional mode; the tester changes it only while shifting"
