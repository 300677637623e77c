include = "signoff/detector_fast.limits.toml"
design = "designs/detector_fast.json"

# Every partition port is registered on both sides. At 0.888 ns an input keeps
# 0.388 ns inside and leaves 0.5 ns to the top, an output keeps 0.308 ns and
# leaves 0.58 ns, in both modes (the reasons stand in constraints/detector_fast.sdc).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/detector_fast.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/detector_fast.sdc"]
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

[[allow]]
what = "unread_input"
names = [
  "in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]",
  "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]",
  "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]",
  "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]",
  "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]",
  "in_data[126]", "in_data[127]",
]
reason = "a bus beat carries the four branches of a head in in_data[95:0], and the partition never reads the upper word"

[[allow]]
what = "constant_output"
names = ["out_data[62]", "out_data[63]"]
reason = "bits 63:62 of the soft symbol word are zero by the interface"

[files]
synth = "build/detector_fast/synth/detector.v"
def = "build/detector_fast/final/detector.def"
gds = "build/detector_fast/final/detector.gds"

# Hand-off check faults
[[fault]]
name = "partition_pins_swapped"
build = "python3 tests/faults/plant.py swap-pins build/detector_fast/final/detector.def 'est_req_addr[0]' 'est_req_addr[1]'"
command = "python3 scripts/check_floorplan.py detector build/detector_fast/final/detector.def --frozen-only --pin-table flow/pins.tsv"
says = "FAIL pins: est_req_addr[0] moved"
needs = ["build/detector_fast/final/detector.def"]

# the read-back of the flat SDC view that the fault changes, alone
[[fault]]
name = "partition_view_delay_moved"
build = "python3 tests/faults/plant.py move-delay build/detector_fast/views/detector_func_ss.sdc set_output_delay max 5"
command = "tests/faults/read_back_views.sh GRADE=fast LAYOUT_THREADS=4 VIEW_CHECK_REPORTS=build/checks_fast/views/sdc_detector_func_ss.txt"
says = "sdc_detector_func_ss: FAIL"
needs = [
  "build/detector_fast/detector_*.lib", "build/detector_fast/detector.lef", "build/detector_fast/final/detector.v",
  "build/detector_fast/final/detector_*.spef", "build/detector_fast/views/*",
]
