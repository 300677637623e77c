include = "signoff/detector.limits.toml"
design = "designs/detector.json"

# Every partition port is registered on both sides: 0.4 ns of each port path stays
# inside and 0.6 ns is left to the top, in both modes.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/detector.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/detector.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, which the RTL ties off"

[files]
synth = "build/detector/synth/detector.v"
def = "build/detector/final/detector.def"
gds = "build/detector/final/detector.gds"
