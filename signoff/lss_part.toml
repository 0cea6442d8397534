include = "signoff/lss_part.limits.toml"
design = "designs/lss_part.json"

[files]
synth = "build/lss_part/1_synth.v"
def = "build/lss_part/8_final.def"
gds = "build/lss_part/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lss_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lss_part.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the partition alone, where its tap requests are counted against the held-tap
# lookup, which the top's ports do not show
[[extra_bench]]
top = "lss_part_held_tb"
files = ["tb/lss_part_held_tb.sv"]
inc = ["tb", "rtl"]
plusargs = ["+case=held +part=0", "+case=held +part=3"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# every port is registered on both sides: the top's launching flop and wire,
# or the top's wire and capturing flop, take these budgets
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.130]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
