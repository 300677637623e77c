# Semporna-PUSCH

Semporna-PUSCH is the high-speed-train uplink detector of a 5G base-station
baseband chip, in ASAP7 at 1.0 GHz. It takes frequency-domain REs of eight
antenna branches from two remote radio heads, estimates each head's Doppler
offset from the slot's two DMRS symbols, derotates and MMSE-combines the
branches, and cancels the inter-carrier interference of the neighbouring REs
in a second pass. The top `pusch` holds the offset estimator, eight estimate
banks behind a crossbar, dispatch, merge and the AXI4-Lite registers, and four
hardened `detector` partitions.

![routed top](doc/images/pusch_routed.png)

The routed top of the release build: the four partitions at the corners,
the eight banks in back-to-back pairs between them, and the top's logic
with its 31 clusters of spare cells in the column. `doc/images/` holds the
placed and routed pictures of every build and the labelled floorplan.

## Builds

One set of sources gives three builds.

| build | levels | clock | lanes per partition | carriers |
|---|---|---|---|---|
| release (`make release`) | `pusch`, `detector` | 1.0 GHz | 1 | up to two (248 M REs/s) |
| derivative (`make derivative`) | `pusch_l2`, `detector_l2` | 1.0 GHz | 2 | up to three (496 M REs/s) |
| speed grade (`make grade`) | `pusch_fast`, `detector_fast` | 1.125 GHz (0.888 ns) | 1 | up to three (279 M REs/s) |

Every top reads REVISION 0x02 and has ERRORS[3] (a held slot released as
stale). Each keeps 341 spare cells and a revision field that metal can set
(specification, Spare cells and revision field). Outline and pins of both
levels come from the frozen tables (`flow/pins.tsv`, `flow/pins_l2.tsv`),
and `make check-release` holds each build to release 1.4's sums.

## Status

Release 1.4 is this layout of every level. It fixes the pass-1 energy of a
-2048 estimate component and the sign of the ICI taps of the nearest
neighbours, takes ERRORS[3] into the RTL, puts the FIFO and credit
assertions back, and runs the unit tests and every build's early sign-off,
equivalence and bench in CI (`doc/release.rst`). All six levels gave
SIGNOFF PASS in their recorded and release runs on one build of commit
a52869e (rows 93 to 107 of `runs/README.rst`), made from an empty build
folder at d82be1e and brought to a52869e by `make`, which redid every stage
whose inputs had changed. A clean checkout of commit 29a7435 with an empty
build folder then gave the same netlists, layouts, views, GDS and pictures:
`make release`, `make derivative` and `make grade` each ended with
`check-release` passed against those sums.
`make signoff` in a clean checkout of commit 8b922d9 with an empty build
folder made every level's layout and hand-off views and gave SIGNOFF PASS
on all six levels, with release 1.4's slacks (rows 108 to 113); `check-release`
passed on that build too.

The metal-only change of release 1.3 (`eco/`, `flow/pusch/change.tcl`,
`flow/pusch/change_report.tcl`, `signoff/pusch*_eco.toml`,
`designs/pusch*_eco.json`) is no longer built or run by `make` or CI; it
runs at commit 89c55ea.

## Targets and results

Figures come from the runs named in the last column (`runs/`, rows of
`runs/README.rst`) on the build of commit a52869e, and the project's own
checks from `make release`, `make derivative` and `make grade` on that
build.

| target | specification | release | derivative | speed grade | runs |
|---|---|---|---|---|---|
| setup at SS, partition | >= 0 ps | +38.5 ps | +39.8 ps | +32.2 ps | detector-7, detector_l2-2, detector_fast-3 |
| hold, partition | >= 0 ps | +10.8 ps (FF) | +5.8 ps (FF) | +8.0 ps (FF) | the same |
| setup at SS, top | >= 0 ps | +59.2 ps | +41.4 ps | +11.4 ps | pusch-13, pusch_l2-6, pusch_fast-4 |
| hold, top | >= 0 ps | +2.2 ps (FF, an estimate input port) | +5.3 ps (FF) | +5.0 ps (FF) | the same |
| flat setup / hold across both levels | >= 0 ps | +28.4 / +7.5 ps | +32.3 / +8.4 ps | +1.4 / +8.2 ps | check-flat-timing |
| throughput | >= 240 REs per 1,000 cycles per lane | 248.2 | 496.3 (248.2 per lane) | 248.2 | bench test=workload |
| estimate read latency | 7 cycles, every pair | 7, 32 pairs | 7, 32 pairs | 7, 32 pairs | check-latency-gates |
| top cells | at most 1.5 x `cells` synthesized | 26,215 synthesized | 26,251 | 26,730 | top runs |
| spare cells | about 1% of the top | 341 (31 clusters) | 341 | 341 | make build |
| partition utilization | 53 to 55% routed | 54.0% | 53.8% | 54.5% | check-targets |
| SLVT | <= 28% per level | partition 0.4%, top 3.5% | partition 0.4%, top 3.5% | partition 10.3%, top 9.4% | check-targets |
| clock arrival at partition ports | <= 30 ps | 25.2 ps SS | 23.7 ps SS | 27.3 ps SS | check-targets |
| axil_clk to clk crossings | <= 30 ps | 14.6 ps SS | 6.5 ps SS | 11.2 ps SS | check-targets |
| power (workload, TT) | -- | partition 25.6 mW, top 155.6 mW | partition 30.9 mW, top 178.0 mW | partition 28.1 mW, top 169.2 mW | top and partition runs |
| static IR drop | partition 1.0%, top 2.0% | top 1.49% | top 1.33% | top 1.64% | top runs |
| coverage | 90% lines and branches | 98.9% / 97.7% | 98.9% / 97.7% | 98.9% / 97.7% | top runs |
| mutants | 85% all, 70% control | 97% / 90% | 100% / 90% | 97% / 90% | top runs |
| DRC / router violations | 0 | 0 | 0 | 0 | every run |
| revision trace | each bit from its tie cell to the read data | 8 of 8 (0x02) | 8 of 8 | 8 of 8 | check-revision |

Power and IR figures and every path through an SRAM rest on the kit's
typical-only SRAM views and are estimates.

## Closed and open

Closed in release 1.4: the pass-1 energy of an estimate component at -2048
(squares in 23 bits, test `full_scale`); the ICI taps with the sign of the
DFT leakage, in the specification, the model and the RTL tables, with a
case generator that builds its samples from a DFT (test `offsets`); the
FIFO and credit assertions, held from the first edge after a reset, each
seen to fire once on a bad input; every unit test in CI with its verdict
kept, and the early sign-off, equivalence and bench of every build in CI;
ERRORS[3] in the RTL of every top, and every level laid out again with its
pins from the frozen tables.

Open, with their reasons (`doc/release.rst` gives the detail and the
history of earlier releases):

- Thin margins: hold +2.2 ps at FF on the release's top, on the estimate
  input `s_est_tdata[120]` into the estimator's input register, a port
  path whose budget follows the mean clock arrival of both levels'
  registers; timed flat by the layout tool, the worst hold is +7.5 ps.
  The speed grade's top meets setup by +11.4 ps at sign-off and by
  +1.4 ps timed flat by the layout tool, on paths from the
  clock-gated prefetch registers into the correlator, whose capture clock
  comes about 70 ps before the launch; the repair behind the tree met
  them in some layout runs and missed them by up to 25.5 ps in others, and
  the routed threshold-voltage swaps that close them added 1,262 hold
  buffers. The clock arrival at the grade's partition ports is 27.3 ps
  against 30. Holds of 5.0 to 5.8 ps remain at SRAM and partition inputs.
- CI leaves out coverage and mutants of the derivative and the grade, the
  top's placement (its early sign-off runs on the synthesized netlist),
  `make checks`, `check-release` and the pictures; `.ci/run` took 23
  minutes at commit 29a7435 and 29 at e21506c on this machine, alone on
  it, with an empty HOME and an empty build folder, over the 20 that the
  requirements aim at.
- The unit tests run in the two-state simulator only.
- The SRAMs are empty cells in every GDS file with typical-only views, the
  kit has one set of extraction rules, the flat views follow the layout
  tool's reading of the output budgets, the partitions' two surviving
  mutants (`u_ici.table_valid`'s rebuild condition, bit 0 of
  `u_writer.last_slot`) and two of the top's were worked by hand as
  before, and the RTL comparison rests on random runs for 168 compare
  points of the top.
- Release 1.4's sign-off runs were made on one build of commit a52869e
  across the commits that add its records (6dee7d8 to 29a7435), which
  change only records, sums, notes and documents, not one commit; the
  clean builds of 29a7435 and 8b922d9 equal that build by its sums, and
  the one of 8b922d9 gave SIGNOFF PASS on every level in runs without
  `--record` or `--release` (rows 108 to 113).
- Two builds' targets started side by side in one checkout both rewrite
  the test cases' stamp `build/cases/inputs.sha256`, and one of them can
  fail at once on the other's rename (seen once, in the release's step
  of rows 108 and 111);
  `make signoff` and `make` run their steps one after the other and are
  not affected.
## Test command

    make ci

It runs the seven unit tests with the RTL's assertions on and
`check-assertions-bad`, which must see each FIFO and credit assertion fire
on its bad input. Then, for each build in turn (release, derivative, speed
grade), it runs `signoff run --only lock,design,bench` on both levels
(coverage and mutants too at the release's top), the partition flow
through global placement with `signoff run --early` on the partition's
placed DEF and on the top's synthesized netlist, the equivalence checks of
the placed partition and the synthesized top, and the floorplan checks
against the frozen pin tables.

## Building

| command | what it does |
|---|---|
| `make` | the three builds (`make release`, `make derivative`, `make grade`) |
| `make release` | the release from synthesis to GDS with its views, checks, pictures and `check-release` |
| `make LANES=2 TARGET`, `make GRADE=fast TARGET` | a target for the derivative (`build/*_l2`) or the speed grade (`build/*_fast`) |
| `make checks` | flat timing, scan shift, four-state, targets, view read-back, gate-level read latency, revision trace |
| `make unit` | the unit tests (`SEED=N` for another random start state) |
| `make signoff` | the whole sign-off of every level, partitions first, each level's layout and hand-off views made first where they are missing or out of date (`SIGNOFF_FLAGS=--record` for a recorded run, then `SIGNOFF_FLAGS=--release` at the commit that holds the record) |
| `make release-sums` | writes the build's sums under `tests/release/` (once, from the build that is released) |
| `make ci` | the test command above |

`doc/release.rst` says how to rebuild each release and keeps the history
of earlier runs.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator,
KLayout, ImageMagick and Python 3 with NumPy.

## Layout

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels |
| eco/ | release 1.3's metal-only change (patch and make rules), outside the build |
| macros/ | the project's own SRAM models |
| model/ | bit-exact reference model and case generator |
| tb/, tests/ | testbench, unit tests, cases, the open-items list (`tb/pending`), faults and the release sums |
| constraints/ | SDC by mode for both levels |
| flow/ | floorplan, grid, placement with spare cells, clock tree, routing, routed repair, views, the frozen pin tables, and release 1.3's change stage |
| signoff/ | sign-off configurations and limits of every level |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
