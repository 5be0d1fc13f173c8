include = ["signoff/wge_top.limits.toml", "signoff/wge_top.power.toml"]
design = "design.json"

[files]
synth = "build/wge_top/results/asap7/wge_top/base/1_2_yosys.v"
odb = "build/wge_top/results/asap7/wge_top/base/6_final.odb"
gds = "build/wge_top/results/asap7/wge_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_top.shift.sdc"]

# The reference keeps running in shift mode, while the test clamp holds the
# PLL in reset, so ref_clk is a clock there too. The specification's limits
# name it for the functional mode only, and its figures are repeated here.
[[timing.clock]]
name = ["ref_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[macro]]
name = "npu_pll"
lef = "ip/npu_pll/npu_pll.lef"
lib = { slow = "ip/npu_pll/npu_pll_ss.lib", typical = "ip/npu_pll/npu_pll_tt.lib", fast = "ip/npu_pll/npu_pll_ff.lib" }
model = ["ip/npu_pll/npu_pll.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "wge_tile"
lef = "build/wge_tile/results/asap7/wge_tile/base/wge_tile.lef"
gds = "build/wge_tile/results/asap7/wge_tile/base/6_final.gds"
lib = { slow = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_ss.lib", typical = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_tt.lib", fast = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_ff.lib" }
report = "build/signoff/wge_tile/report.json"

[[macro]]
name = "wge_dequant"
lef = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant.lef"
gds = "build/wge_dequant/results/asap7/wge_dequant/base/6_final.gds"
lib = { slow = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_ss.lib", typical = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_tt.lib", fast = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_ff.lib" }
report = "build/signoff/wge_dequant/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the scan outputs are tied low in the RTL"
