include = "signoff/wge_dequant.limits.toml"
design = "designs/wge_dequant.json"

[files]
synth = "build/wge_dequant/results/asap7/wge_dequant/base/1_2_yosys.v"
odb = "build/wge_dequant/results/asap7/wge_dequant/base/6_final.odb"
gds = "build/wge_dequant/results/asap7/wge_dequant/base/6_final.gds"

# port budgets: 70% of the period outside the partition, 30% inside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/wge_dequant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_dequant.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "npu_pll"
model = ["ip/npu_pll/npu_pll.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, so the scan outputs are tied low in the RTL"
