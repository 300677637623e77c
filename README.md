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

The picture shows the routed top of the release build, with the four
partitions at the corners and the eight banks in back-to-back pairs between
them. `doc/images/detector_routed.png` shows the routed partition, and
`doc/images/pusch_floorplan.png` the labelled floorplan. The two-lane
derivative's pictures are `doc/images/pusch_l2_*.png` and
`doc/images/detector_l2_*.png`.

Each build writes its pictures as its last layout step (`make
layout-images`): the layout pictures are drawn by the layout tool's viewer
from the placed or routed DEF file, shrunk with ImageMagick and titled with
the sign-off level and stage; the floorplan picture is drawn from the
floorplan DEF files by `scripts/floorplan_image.py`. They are written
without time stamps or text chunks, so that a rebuild from the same commit
gives the same bytes. `make check-images` (part of each build) parses every
picture, fails on any time or text chunk, and is seen to fail on a picture
written with ImageMagick's dated defaults.

## Builds

One set of sources gives three builds, and a chip takes one of them:

| build | sign-off names | clock | lanes per partition | carriers | for |
|---|---|---|---|---|---|
| release (`make LANES=1`, the default) | `pusch`, `detector` | 1.0 GHz | 1 | up to two (248 M REs/s) | two-carrier cells, the smaller die |
| derivative (`make LANES=2`) | `pusch_l2`, `detector_l2` | 1.0 GHz | 2 | up to three (496 M REs/s) | three 100 MHz carriers on a 1.0 GHz clock |
| speed grade (`make GRADE=fast`) | `pusch_fast`, `detector_fast` | 1.125 GHz (0.888 ns) | 1 | up to three (279 M REs/s) | three carriers with the release's die, outline and pins, where the chip's clock runs at 1.125 GHz |

The lane count reaches the RTL as the define `PUSCH_LANES`, which the
derivative's design descriptions (`designs/*_l2.json`) name; no source file
changes between builds. Each build has its own folders under `build/`, its
own layout settings (`flow/*/settings_l2.tcl` over the release's), frozen
table (`flow/pins.tsv`, `flow/pins_l2.tsv`) and sign-off configurations.
The speed grade is the release's RTL and bench with other constraints
(`constraints/*_fast.sdc` set the period and the partition's port budgets
and read the release's) and settings (`flow/*/settings_fast.tcl`), and it
keeps the release's frozen table. `make check-release` shows that the
one-lane build is still release 1.0 and the two-lane build still release
1.1: their netlists, routed DEF files and partition views have the earlier
release's SHA-256 sums, and their GDS files the same sums without their
dates (`tests/release/`).

## Status

**Release 1.2 is commit 3b6d9fe, and release 1.1 is complete at the same
commit.** From a clean checkout of 3b6d9fe with an empty build folder, the
three builds were made side by side (`make LANES=1 build`, `make LANES=2
build`, `make -k GRADE=fast build`). `make check-release` showed the
one-lane build equal to release 1.0 and the two-lane build equal to the
build of commit 6b537ad, where release 1.1's recorded runs were made. The
speed grade was then signed off whole with `--record` at both levels
(detector_fast-2, pusch_fast-2: SIGNOFF PASS, the same figures as the
first recorded runs of commit 696511a), and every one of the six levels
gave SIGNOFF PASS in its release run (`--release`) on the same build, the
tops after all partitions' runs had ended: `detector`, `detector_l2` and
`detector_fast` with 30 checks passed, `pusch`, `pusch_l2` and `pusch_fast`
with 31 (run table rows 31 to 38; `doc/release.rst`). Each release run
compared the lock and matched the recorded figures within the record's
2%. Release 1.1's four levels thereby pass at one commit; its recorded runs
remain those of 6b537ad (detector-6, detector_l2-1, pusch-9, pusch_l2-2).

The grade's build ends with one failing check of the project's own
(`check-views`: the two timers read the top's flat SDC views up to 4.4 ps
apart on one port path; Closed and open), so `make grade` and `make` end
with an error. `tb/pending` is empty.

## Targets and results

Figures of the release and the derivative come from the release 1.1 build,
made from an empty build folder at commit 6b537ad: runs detector-6, pusch-9,
detector_l2-1 and pusch_l2-2 for sign-off (`runs/`), and `make release` and
`make derivative` of the same build for the project's own checks; the
builds of 1feaac1, f0ac51f and 3b6d9fe gave the same. The one-lane
figures equal those of release 1.0 (runs detector-5 and pusch-8). The
speed grade's come from release 1.2's build, made from an empty build
folder at commit 3b6d9fe: runs detector_fast-2 and pusch_fast-2 for
sign-off, and `make -k GRADE=fast build` of the same build for the
project's own checks; the earlier build of 696511a (runs detector_fast-1
and pusch_fast-1) gave the same.

| target | specification | release (1 lane) | derivative (2 lanes) | speed grade (0.888 ns) | run |
|---|---|---|---|---|---|
| setup at SS, partition | >= 0 ps | +40.6 ps | +39.0 ps | +26.9 ps | detector-6, detector_l2-1, detector_fast-2 |
| hold, partition | >= 0 ps | +12.2 ps (FF) | +5.0 ps (FF) | +8.1 ps (FF) | detector-6, detector_l2-1, detector_fast-2 |
| setup at SS, top | >= 0 ps | +60.4 ps | +44.3 ps | +13.0 ps | pusch-9, pusch_l2-2, pusch_fast-2 |
| hold, top | >= 0 ps | +7.5 ps (FF) | +6.8 ps (FF) | +6.5 ps (FF) | pusch-9, pusch_l2-2, pusch_fast-2 |
| flat setup / hold across both levels | >= 0 ps | +34.8 ps SS / +8.5 ps FF | +29.7 ps SS / +8.2 ps FF (+4.0 ps at SS) | +11.2 ps SS / +8.1 ps FF | check-flat-timing |
| throughput | >= 240 REs per 1,000 cycles per lane; derivative >= 275 in all, speed grade >= 245 | 248.2 | 496.3 (248.2 per lane) | 248.2 (bench at 0.888 ns, detector_fast-2, pusch_fast-2) | bench test=workload |
| lanes | derivative 2 | 1 | 2 | 1 | goals |
| estimate read latency | 7 cycles, every pair | 7 for all 32 pairs | 7 for all 32 pairs | 7 for all 32 pairs | xbar_latency_tb, check-latency-gates |
| partition cells | at most 1.5 x `cells` synthesized (81,000; 106,500) | 28,604 synthesized, 33,496 routed | 35,076 synthesized, 40,343 routed | 29,748 synthesized, 33,845 routed | detector-6, detector_l2-1, detector_fast-2 |
| top cells | at most 1.5 x `cells` synthesized (51,000; 78,000) | 26,030 synthesized, 33,633 routed | 26,070 synthesized, 32,918 routed | 26,663 synthesized, 34,351 routed | pusch-9, pusch_l2-2, pusch_fast-2 |
| partition utilization | 53 to 55% routed | 54.1% | 54.1% | 54.4% | check-targets |
| die area | release: partition 16,350 to 16,400 um2, top 113,100 to 113,200 um2 | 16,379 and 113,164 um2 | 18,371 and 126,398 um2 | 16,379 and 113,164 um2 | runs above |
| plain channel | <= 10 um | 9.98 um | 9.98 um | 9.98 um | check-targets |
| SLVT | <= 28% per level | partition 0.4%, top 5.4% | partition 0.3%, top 4.1% | partition 10.2%, top 8.1% | check-targets |
| clock arrival at partition ports | <= 30 ps | 25.4 ps SS, 11.5 ps FF | 28.1 ps SS, 9.4 ps FF | 18.1 ps SS, 19.3 ps FF | check-targets |
| axil_clk to clk crossings | <= 30 ps | 19.5 ps SS | 13.1 ps SS | 8.6 ps SS | check-targets |
| power (workload, TT) | -- | partition 25.6 mW, top 155.1 mW | partition 30.8 mW, top 177.7 mW | partition 28.1 mW, top 168.7 mW | runs above |
| static IR drop | partition 1.0%, top 2.0% | partition 0.33%, top 1.49% (VDD) | partition 0.74%, top 1.33% (VDD) | partition 0.37%, top 1.64% (VDD) | runs above |
| coverage | 90% lines and branches | 98.9% lines, 98.1% branches | 98.9% lines, 98.1% branches | 98.9% lines, 98.1% branches | pusch-9, pusch_l2-2, pusch_fast-2 |
| mutants | 85% all, 70% control | 97% all, 85% control | 100% all, 90% control | 97% all, 85% control | pusch-9, pusch_l2-2, pusch_fast-2 |
| DRC / router violations | 0 | 0 at both levels | 0 at both levels | 0 at both levels | runs above |

The sign-off's size check counts synthesized cells, buffers and ties aside,
and allows 1.5 times the level's `cells` setting. Routed cells are not
limited. The settings of the release are twice the first plan (17,000 for
the top's own logic, 27,000 for a partition), and those of the two-lane
derivative twice the sizes measured since: about 26,000 for the top, which
is what its own logic synthesizes to in both builds, and about 35,500 for a
two-lane partition (35,076 measured). Power and IR figures and every path
through an SRAM rest on the kit's typical-only SRAM views and are
estimates.

## Closed and open

Closed in release 1.2, the speed grade: its build (`make
GRADE=fast`, own constraints, settings, sign-off configurations and
folders), its recorded and release runs at both levels (SIGNOFF PASS,
runs detector_fast-2 and pusch_fast-2), the top's power and IR drop at the
new clock with its drop map compared with the release's (pusch_fast-2),
layouts of both levels at 0.888 ns with the release's outline and
the frozen pins of `flow/pins.tsv`, SLVT freed for the partition's setup
repair with threshold swaps first and a utilization ceiling (review
findings DR-19 to DR-21), the re-split partition budgets, the utilization
ceiling in both utilization checks with a crowded bad case, its views,
flat timing, scan shift, four-state, targets and gate-level read latency,
and its lock, design and floorplan checks in CI. `make check-release` now
holds the two-lane build to release 1.1 too.

Closed in release 1.1: the two-lane derivative at both levels (recorded and
release runs, SIGNOFF PASS), its grid sized for the two-lane partition's
current (review finding DR-18, run pusch_l2-1), its frozen outline and pins
with their CI check, its hand-off views and the project's own checks on
it, the check that the one-lane build equals release 1.0, faults planted
in every whole sign-off run for the frozen table and the view read-back,
the comparison of the flat SDC views in OpenROAD's timer, the equivalence
run of the synthesized top, and the corrected cell figures. Closed in
release 1.0: equivalence and the RTL comparison at the top, the top's
power and IR drop (run pusch-7), the frozen pin table, the hand-off views,
the gate-level read latency and the surviving mutants' reasons.

Open, with their reasons:

- The SRAM macros are empty cells in every GDS file, since the kit has no
  drawn memory layout, and their timing views are typical only.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  of each level are the same; none is extracted on maximum or minimum RC.
- The flat SDC views follow the layout tool's reading of the project's
  reference-pin output budgets. OpenROAD's timer reads the project's SDC up
  to 26 ps (partition) and 29 ps (top) less pessimistically on the output
  ports at SS, and 53 to 55 ps on the top's `scan_out[8]`, and passes no
  clock edge through a clock gate whose test enable is held at 1, so
  `shift` is compared but not judged there (integration notes, Limits of
  the views). The two timers agree on the views within 0.90 ps in `func`,
  close to the 1 ps tolerance.
- Four mutants survive in the release for reasons worked by hand, not
  proved.
- The sign-off's RTL comparison is not a full proof at any level. At the
  top, 211 of 24,933 compare points rest on 64 random runs of 20,000 cycles:
  the estimator's multiplier registers (`u_est.u_correlator.product_i` and
  `product_q`, 160 bits), the correlator's `sum` (25 bits) and the offset
  unit's `mul_p` (26 bits). In the one-lane partition 669 of 20,134 points
  rest on the same runs, and in the two-lane partition 941 of 23,086, mostly
  products and sums in the lanes, the derotator and the estimate unit. The
  comparison's prover gives no answer on arithmetic that synthesis
  restructured. The project's own equivalence runs do not pair these
  registers either: `make equiv-detector` proves the placed partition, and
  `make equiv-pusch` (in CI for both builds) proves the synthesized top
  equal to the RTL from reset at its outputs and the pins of the partitions
  and SRAMs, with registers free rather than paired (about 20 s). The
  products are thereby proved through what they drive, not register by
  register. The sign-off's equivalence check proves the synthesized netlist
  equal to the routed one register by register.
- Release 1.2's first release runs on the build of 3b6d9fe ran in a
  checkout whose locked limits were not at hand, so the partitions' runs
  gave SIGNOFF PASS with the lock check not applicable; and the four top
  runs, started together, ran out of memory (two were killed, the other
  two were stopped). All were made again with the lock compared, three
  top runs at a time (run table, rows 31 to 38).
- `make grade`, and so `make`, end with a failing check of the project's
  own: `check-views` reads the speed grade top's flat SDC views in both
  timers, and they differ on `s_est_tlast` by 2.6 ps at SS (layout tool
  111.7 ps, OpenROAD's timer 114.3 ps), 4.4 ps at TT and 3.7 ps at FF
  (build of 3b6d9fe), over the check's 1 ps. The path's report at TT in
  both timers (the view `pusch_func_tt.sdc`, from `s_est_tlast` to
  `u_est.u_offset.head`) puts the difference in two AND-OR cells on
  lightly loaded nets: `AO32x1_ASAP7_75t_SL` (19.8 ps in the layout tool,
  18.0 ps in OpenROAD's timer) and `AO332x1_ASAP7_75t_SL` (24.7 and 22.3
  ps), with input slews within 0.02 ps and the same loads; every other
  cell agrees within 0.6 ps. On the grade's earlier layout (commit
  f0ac51f) the difference was 8.7 ps on `s_est_tvalid`, and lay in one
  cell, `AO33x2_ASAP7_75t_L` (66.4 and 58.2 ps). The layout tool's
  reading is the more pessimistic each time. It was not mended, and the
  check stays in as a failure.
- The speed grade's partition is routed at 54.4% against the ceiling of
  55%, and its flat setup across both levels has +11.2 ps at SS.
- Release 1.1's first release runs, at commit 1feaac1, started the tops
  beside their partitions, so `pusch` failed `levels` and `record` and
  `pusch_l2` was stopped. The release runs at commit f0ac51f ran each top
  after its partition, and `pusch_l2` failed there because its
  configuration reads the partition's report from
  `build/signoff/detector_l2`, where that run had not written it. At
  3b6d9fe each partition's release run wrote to `build/signoff/NAME`, and
  all four levels passed.
- `pusch_l2`'s recorded run ran at commit bbd9e2c, after the build's
  commit 6b537ad: its configuration had taken `related_clocks` into its
  `[vars]` table, so the first run failed crossings (339 unlisted clk to
  axil_clk crossings) and was stopped. No build input changed.
- Hold margins are thin: the release top has +7.5 ps at sign-off, on a
  scan hop between two gated clock branches, and the two-lane partition
  +5.0 ps at an input port, whose minimum input delay the budget sets at 0
  (flat timing gives +8.2 ps at FF and +4.0 ps at SS across both levels).
- The clock arrival across the derivative's partition ports spreads by
  28.1 ps at SS, against 30 ps.
- The derivative's partition power (30.8 mW) was measured on its first
  routed layout, not its placement, since the power check needs routed
  nets. The grid runs of pusch_l2-1 gave each partition that power by the
  configuration, since the top takes a partition's own run only when it has
  judged the partition's GDS.

## RTL freeze and outline

The RTL is frozen at commit 5505f83. One change followed, with a reason from
a sign-off report: the top's RTL comparison found 192 unmatched registers
because the correlator's product registers were assigned as whole arrays,
which the sign-off's RTL reader keeps as one flat vector. They are now
written element by element (commit 4842f3c). Synthesis writes the same
netlist as before. The comparison now pairs these registers, but it does
not prove their next states, which rest on its random runs (Closed and
open).

The partition outline is fixed at a 125.82 um core with 1.08 um margins, a
die of 127.98 x 127.98 um (16,379 um2), which puts the routed partition at
54.1%. The top's die is 425.52 x 265.94 um (113,164 um2): twice the
partition height plus a 9.98 um channel, rounded to the pin tracks, and 1.6
times as wide. `flow/pins.tsv` holds both outlines and every pin, and the
floorplan check in CI fails on any pin that moves, appears, disappears or
changes order. The top's supply pins, its M9 straps, changed with the grid
fix of run pusch-7; no signal pin moved.

The derivative's outline was sized by the same rules at its own freeze:
its first layout routed at 53.7% on a 133.92 um core, so the core is
133.38 um, a die of 135.54 x 135.54 um (18,371 um2), routed at 54.1%. Its
top's die is 449.71 x 281.06 um. `flow/pins_l2.tsv` (from `make LANES=2
pin-table`) holds both outlines and every pin, and CI checks the
derivative's placed partition and top floorplan against it.

## Test command

    make ci

It runs `signoff run --only lock,design,bench` (with coverage and mutants at
the top) for both levels, the partition flow through global placement, the
equivalence checks of the placed partition and the synthesized top against
the RTL, `signoff run --early` on both levels, and the floorplan checks of
both levels against the frozen pin table. For the two-lane derivative it
runs `signoff run signoff/pusch_l2.toml --only lock,design,bench`, the
partition flow through placement, both equivalence checks and the floorplan
checks against `flow/pins_l2.tsv`. For the speed grade it runs
`signoff run --only lock,design` on `pusch_fast` and `detector_fast`, the
grade's partition flow through placement, and its floorplan checks against
`flow/pins.tsv`.

## Building

| command | what it does |
|---|---|
| `make` | the three builds: `make release` (one lane), `make derivative` (two lanes) and `make grade` (the speed grade) |
| `make release`, `make derivative`, `make grade` | one build from synthesis to GDS, its hand-off views, the project's own checks and the pictures; the release and the derivative also run `check-release` |
| `make LANES=2 TARGET`, `make GRADE=fast TARGET` | any target below for the derivative (folders `build/*_l2`) or the speed grade (`build/*_fast`) |
| `make views` | LEF, Liberty (SS, TT, FF), SPEF and flat SDC of both levels |
| `make checks` | flat timing, scan shift, four-state, targets, view read-back, gate-level read latency |
| `make signoff` | the whole sign-off of each build's partition, then its top (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make ci` | the test command above |

`doc/release.rst` gives the steps that rebuilt releases 1.0, 1.1 and 1.2.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also needs the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout,
ImageMagick and Python 3 with NumPy.

## Layout

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels |
| macros/ | the project's own SRAM models |
| model/ | bit-exact reference model and case generator |
| tb/, tests/ | testbench, unit tests, cases, the open-items list (`tb/pending`), faults and the release 1.0 sums |
| constraints/ | SDC by mode for both levels |
| flow/ | floorplan, grid, placement, clock tree, routing, views, and the frozen pin table |
| signoff/ | sign-off configurations and limits of both builds |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
