# Metal-only change of pusch_l2: ERRORS[3] and REVISION 0x01 on the frozen
# base, with the base's limits
include = "signoff/pusch_l2.limits.toml"
design = "designs/pusch_l2_eco.json"

# axil_clk is clk divided by two outside the block, and their rising edges meet at the ports.
related_clocks = [["clk", "axil_clk"]]

# The routed layout; a placed one (-D layout=2_place) serves the power and ir checks ahead of the freeze
[vars]
layout = "final/pusch"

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

# hardened two-lane partition, four instances
[[macro]]
name = "detector"
lef = "build/detector_l2/detector.lef"
gds = "build/detector_l2/final/detector.gds"
lib = { slow = "build/detector_l2/detector_ss.lib", typical = "build/detector_l2/detector_tt.lib", fast = "build/detector_l2/detector_ff.lib" }
report = "build/signoff/detector_l2/report.json"

[[inserted]]
hold = { scan_en = 0, "u_det*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, which the RTL ties off; the partitions' scan inputs, tied low in the RTL, are driven by the top's chains through lockup latches"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch closes each top scan chain ahead of a partition's chain, so that shift holds across the partition's later clock"

[[allow]]
what = "constant_output"
names = ["m_sym_tdata[62]", "m_sym_tdata[63]"]
reason = "bits 63:62 of the soft symbol word are zero by the interface"

[[allow]]
what = "unread_input"
names = [
  "s_smp_tuser[24]", "s_smp_tuser[25]", "s_smp_tuser[26]", "s_smp_tuser[27]",
  "s_smp_tuser[28]", "s_smp_tuser[29]", "s_smp_tuser[30]", "s_smp_tuser[31]",
  "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]",
]
reason = "s_smp_tuser[31:24] are reserved, and no register has a writable bit in the other write-data bits or in the bytes of those strobes"

[power]
# bumps on the M9 straps, 50 um apart on each rail, VDD and VSS 25 um apart,
# 48 VDD and 45 VSS; the array lies 10 um east and north of the release's,
# which brings the nearest bump of each rail to within 21.5 um of every
# partition's centre (29.7 um for VSS in the release's array on this die)
sources.VDD = [
  ["M9", 49.66, 22.5], ["M9", 49.66, 72.5], ["M9", 49.66, 122.5], ["M9", 49.66, 172.5], ["M9", 49.66, 222.5],
  ["M9", 49.66, 272.5], ["M9", 99.66, 22.5], ["M9", 99.66, 72.5], ["M9", 99.66, 122.5], ["M9", 99.66, 172.5],
  ["M9", 99.66, 222.5], ["M9", 99.66, 272.5], ["M9", 149.66, 22.5], ["M9", 149.66, 72.5],
  ["M9", 149.66, 122.5], ["M9", 149.66, 172.5], ["M9", 149.66, 222.5], ["M9", 149.66, 272.5],
  ["M9", 199.66, 22.5], ["M9", 199.66, 72.5], ["M9", 199.66, 122.5], ["M9", 199.66, 172.5],
  ["M9", 199.66, 222.5], ["M9", 199.66, 272.5], ["M9", 249.66, 22.5], ["M9", 249.66, 72.5],
  ["M9", 249.66, 122.5], ["M9", 249.66, 172.5], ["M9", 249.66, 222.5], ["M9", 249.66, 272.5],
  ["M9", 299.66, 22.5], ["M9", 299.66, 72.5], ["M9", 299.66, 122.5], ["M9", 299.66, 172.5],
  ["M9", 299.66, 222.5], ["M9", 299.66, 272.5], ["M9", 349.66, 22.5], ["M9", 349.66, 72.5],
  ["M9", 349.66, 122.5], ["M9", 349.66, 172.5], ["M9", 349.66, 222.5], ["M9", 349.66, 272.5],
  ["M9", 399.66, 22.5], ["M9", 399.66, 72.5], ["M9", 399.66, 122.5], ["M9", 399.66, 172.5],
  ["M9", 399.66, 222.5], ["M9", 399.66, 272.5],
]
sources.VSS = [
  ["M9", 24.66, 47.5], ["M9", 24.66, 97.5], ["M9", 24.66, 147.5], ["M9", 24.66, 197.5], ["M9", 24.66, 247.5],
  ["M9", 74.66, 47.5], ["M9", 74.66, 97.5], ["M9", 74.66, 147.5], ["M9", 74.66, 197.5], ["M9", 74.66, 247.5],
  ["M9", 124.66, 47.5], ["M9", 124.66, 97.5], ["M9", 124.66, 147.5], ["M9", 124.66, 197.5],
  ["M9", 124.66, 247.5], ["M9", 174.66, 47.5], ["M9", 174.66, 97.5], ["M9", 174.66, 147.5],
  ["M9", 174.66, 197.5], ["M9", 174.66, 247.5], ["M9", 224.66, 47.5], ["M9", 224.66, 97.5],
  ["M9", 224.66, 147.5], ["M9", 224.66, 197.5], ["M9", 224.66, 247.5], ["M9", 274.66, 47.5],
  ["M9", 274.66, 97.5], ["M9", 274.66, 147.5], ["M9", 274.66, 197.5], ["M9", 274.66, 247.5],
  ["M9", 324.66, 47.5], ["M9", 324.66, 97.5], ["M9", 324.66, 147.5], ["M9", 324.66, 197.5],
  ["M9", 324.66, 247.5], ["M9", 374.66, 47.5], ["M9", 374.66, 97.5], ["M9", 374.66, 147.5],
  ["M9", 374.66, 197.5], ["M9", 374.66, 247.5], ["M9", 424.66, 47.5], ["M9", 424.66, 97.5],
  ["M9", 424.66, 147.5], ["M9", 424.66, 197.5], ["M9", 424.66, 247.5],
]

[files]
synth = "build/pusch_l2_eco/synth/pusch.v"
def = "build/pusch_l2_eco/$layout.def"
gds = "build/pusch_l2_eco/final/pusch.gds"

# The change is made in metal on the base's routed layout: every cell of the
# base stands where it stood, and the spare cells change only their wiring.
[frozen]
start = "build/pusch_l2/final/pusch.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the signed-off base pusch_l2"

# The change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
