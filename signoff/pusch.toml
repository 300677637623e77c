include = "signoff/pusch.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, and their rising edges meet at the ports.
related_clocks = [["clk", "axil_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/pusch.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pusch.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# hardened partition, four instances
[[macro]]
name = "detector"
lef = "build/detector/detector.lef"
gds = "build/detector/final/detector.gds"
lib = { slow = "build/detector/detector_ss.lib", typical = "build/detector/detector_tt.lib", fast = "build/detector/detector_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, which the RTL ties off"

[files]
synth = "build/pusch/synth/pusch.v"
def = "build/pusch/final/pusch.def"
gds = "build/pusch/final/pusch.gds"
