# Metal-only change of pusch: ERRORS[3] and REVISION 0x01 on the frozen
# base, with the base's limits
include = "signoff/pusch.limits.toml"
design = "designs/pusch_eco.json"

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
# bumps on the M9 straps, 50 um apart on each rail, VDD and VSS 25 um apart
sources.VDD = [
  ["M9", 39.66, 12.5], ["M9", 39.66, 62.5], ["M9", 39.66, 112.5], ["M9", 39.66, 162.5],
  ["M9", 39.66, 212.5], ["M9", 39.66, 262.5], ["M9", 89.66, 12.5], ["M9", 89.66, 62.5],
  ["M9", 89.66, 112.5], ["M9", 89.66, 162.5], ["M9", 89.66, 212.5], ["M9", 89.66, 262.5],
  ["M9", 139.66, 12.5], ["M9", 139.66, 62.5], ["M9", 139.66, 112.5], ["M9", 139.66, 162.5],
  ["M9", 139.66, 212.5], ["M9", 139.66, 262.5], ["M9", 189.66, 12.5], ["M9", 189.66, 62.5],
  ["M9", 189.66, 112.5], ["M9", 189.66, 162.5], ["M9", 189.66, 212.5], ["M9", 189.66, 262.5],
  ["M9", 239.66, 12.5], ["M9", 239.66, 62.5], ["M9", 239.66, 112.5], ["M9", 239.66, 162.5],
  ["M9", 239.66, 212.5], ["M9", 239.66, 262.5], ["M9", 289.66, 12.5], ["M9", 289.66, 62.5],
  ["M9", 289.66, 112.5], ["M9", 289.66, 162.5], ["M9", 289.66, 212.5], ["M9", 289.66, 262.5],
  ["M9", 339.66, 12.5], ["M9", 339.66, 62.5], ["M9", 339.66, 112.5], ["M9", 339.66, 162.5],
  ["M9", 339.66, 212.5], ["M9", 339.66, 262.5], ["M9", 389.66, 12.5], ["M9", 389.66, 62.5],
  ["M9", 389.66, 112.5], ["M9", 389.66, 162.5], ["M9", 389.66, 212.5], ["M9", 389.66, 262.5],
]
sources.VSS = [
  ["M9", 14.66, 37.5], ["M9", 14.66, 87.5], ["M9", 14.66, 137.5], ["M9", 14.66, 187.5],
  ["M9", 14.66, 237.5], ["M9", 64.66, 37.5], ["M9", 64.66, 87.5], ["M9", 64.66, 137.5],
  ["M9", 64.66, 187.5], ["M9", 64.66, 237.5], ["M9", 114.66, 37.5], ["M9", 114.66, 87.5],
  ["M9", 114.66, 137.5], ["M9", 114.66, 187.5], ["M9", 114.66, 237.5], ["M9", 164.66, 37.5],
  ["M9", 164.66, 87.5], ["M9", 164.66, 137.5], ["M9", 164.66, 187.5], ["M9", 164.66, 237.5],
  ["M9", 214.66, 37.5], ["M9", 214.66, 87.5], ["M9", 214.66, 137.5], ["M9", 214.66, 187.5],
  ["M9", 214.66, 237.5], ["M9", 264.66, 37.5], ["M9", 264.66, 87.5], ["M9", 264.66, 137.5],
  ["M9", 264.66, 187.5], ["M9", 264.66, 237.5], ["M9", 314.66, 37.5], ["M9", 314.66, 87.5],
  ["M9", 314.66, 137.5], ["M9", 314.66, 187.5], ["M9", 314.66, 237.5], ["M9", 364.66, 37.5],
  ["M9", 364.66, 87.5], ["M9", 364.66, 137.5], ["M9", 364.66, 187.5], ["M9", 364.66, 237.5],
  ["M9", 414.66, 37.5], ["M9", 414.66, 87.5], ["M9", 414.66, 137.5], ["M9", 414.66, 187.5],
  ["M9", 414.66, 237.5],
]

[files]
synth = "build/pusch_eco/synth/pusch.v"
def = "build/pusch_eco/final/pusch.def"
gds = "build/pusch_eco/final/pusch.gds"

# The change is made in metal on the base's routed layout: every cell of the
# base stands where it stood, and the spare cells change only their wiring.
[frozen]
start = "build/pusch/final/pusch.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the signed-off base pusch"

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
