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
