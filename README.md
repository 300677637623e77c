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

One set of sources gives three builds. Each has a base, signed off and
frozen, and a changed top made from it in metal only.

| build | base (frozen) | changed top | clock | lanes per partition | carriers |
|---|---|---|---|---|---|
| release (`make release`) | `pusch`, `detector` | `pusch_eco` | 1.0 GHz | 1 | up to two (248 M REs/s) |
| derivative (`make derivative`) | `pusch_l2`, `detector_l2` | `pusch_l2_eco` | 1.0 GHz | 2 | up to three (496 M REs/s) |
| speed grade (`make grade`) | `pusch_fast`, `detector_fast` | `pusch_fast_eco` | 1.125 GHz (0.888 ns) | 1 | up to three (279 M REs/s) |

The bases read INFO[15:8] REVISION as 0x00. The changed tops add ERRORS[3]
(a held slot released as stale) and read REVISION 0x01; they use 22
of the base's 341 spare cells (23 on the derivative) and change only metal and vias
(specification, Metal-only change). The partitions are those of releases
1.0 to 1.2, and `make check-release` holds them to those releases and the
bases to their frozen sums.

## Status

Release 1.3 is commit 83ffb16, from one clean build of commit 432b4e6
(`make release`, `make derivative` and `make grade`; every check of the
project's own passed, the clock arrival at the partition ports included).
All nine levels gave SIGNOFF PASS in their release runs (rows 77 to 79
and 87 to 92 of `runs/README.rst`): the three partitions, with their
releases' figures; the three bases; and the three changed tops, each with
its `[frozen]` table keeping its base's base layers, pins, pin order and
outline and no cell added, removed, resized or moved, after their recorded
runs (pusch_eco-3, pusch_l2_eco-3, pusch_fast_eco-3). The release runs ran
at three commits, 432b4e6, 1585027 and 83ffb16, which differ only in
records, the open-items list, notes and the specification's text.

## Targets and results

Figures come from the runs named in the last column (`runs/`, rows of
`runs/README.rst`) on the clean build of commit 432b4e6, and the project's
own checks from `make release`, `make derivative` and `make grade` on that
build. The bases' records (pusch-12, pusch_l2-5 on a clean build of
41f5924; pusch_fast-3 at 0af26f4) are of the same netlists, routed DEF
and GDS, by their sums. The partitions' figures equal their releases'.

| target | specification | release | derivative | speed grade | runs |
|---|---|---|---|---|---|
| setup at SS, partition | >= 0 ps | +40.6 ps | +39.0 ps | +26.9 ps | rows 77 to 79 |
| hold, partition | >= 0 ps | +12.2 ps (FF) | +5.0 ps (FF) | +8.1 ps (FF) | rows 77 to 79 |
| setup at SS, base top | >= 0 ps | +76.4 ps | +10.7 ps | +18.4 ps | pusch-12, pusch_l2-5; pusch_fast-3 (0af26f4, same layout) |
| hold, base top | >= 0 ps | +5.1 ps (FF) | +6.6 ps (FF) | +6.3 ps (FF) | the same |
| setup at SS, changed top | >= 0 ps | +75.8 ps | +10.0 ps | +17.3 ps | pusch_eco-3, pusch_l2_eco-3, pusch_fast_eco-3 |
| hold, changed top | >= 0 ps | +1.8 ps (FF, the new flag's reset path) | +6.6 ps (FF) | +6.3 ps (FF) | the same |
| changed top against its base | no cell added, removed, resized or moved | 0 of each, 46 nets rerouted | 0 of each, 46 nets | 0 of each, 46 nets | the same (`frozen`, goals) |
| flat setup / hold across both levels | >= 0 ps | +34.8 / +8.3 ps | +10.1 / +8.4 ps | +21.8 / +8.1 ps | check-flat-timing (changed tops: +34.8 / +5.3, +9.5 / +8.4, +21.8 / +8.1) |
| throughput | >= 240 REs per 1,000 cycles per lane | 248.2 | 496.3 (248.2 per lane) | 248.2 | bench test=workload |
| estimate read latency | 7 cycles, every pair | 7, 32 pairs | 7, 32 pairs | 7, 32 pairs | check-latency-gates, bases and changed tops |
| top cells | at most 1.5 x `cells` synthesized | 26,177 synthesized | 26,086 | 26,734 | pusch-12, pusch_l2-5, pusch_fast-3 |
| spare cells | about 1% of the top | 341 (31 clusters), 22 used by the change | 341, 23 used (a buffer for the flag) | 341, 22 used | make eco |
| partition utilization | 53 to 55% routed | 54.1% | 54.1% | 54.4% | check-targets |
| SLVT | <= 28% per level | partition 0.4%, top 8.2% | partition 0.3%, top 3.5% | partition 10.2%, top 10.0% | check-targets |
| clock arrival at partition ports | <= 30 ps | 23.3 ps SS | 22.2 ps SS | 19.9 ps SS | check-targets, bases and changed tops |
| axil_clk to clk crossings | <= 30 ps | 15.2 ps SS | 18.3 ps SS | 11.2 ps SS | check-targets |
| power (workload, TT) | -- | partition 25.6 mW, top 155.6 mW | partition 30.8 mW, top 177.7 mW | partition 28.1 mW, top 168.8 mW | base runs |
| static IR drop | partition 1.0%, top 2.0% | top 1.49% (VDD) | top 1.33% (VDD) | top 1.64% (VDD) | base runs |
| coverage | 90% lines and branches | 98.9% / 98.1% | 98.9% / 98.1% | 98.9% / 98.1% | base runs |
| mutants | 85% all, 70% control | 97% / 90% | 100% / 90% | 97% / 90% | base runs |
| DRC / router violations | 0 | 0 | 0 | 0 | every run |
| revision trace | each bit from its tie cell to the read data | 8 of 8 (0x00 base, 0x01 changed) | 8 of 8 | 8 of 8 | check-revision |

Power and IR figures and every path through an SRAM rest on the kit's
typical-only SRAM views and are estimates.

## Closed and open

Closed in release 1.3: the spare-cell bases of the three tops, signed off
whole with their records, their pins from the frozen tables, and
`check-release` holding the partitions to releases 1.0 to 1.2 and the tops
to their frozen sums; the clock arrival at the partition ports within
30 ps on every top, by a delay buffer on the partition clock pins that
came early; the revision field, traced on every routed top; the
metal-only change (ERRORS[3], REVISION 0x01) as a patch, a unit test and a
change stage on each base's routed database, with SIGNOFF PASS on all
three changed tops (the derivative's with a spare buffer on the new flag,
whose slew missed without it), the new tests passing on the RTL and on
each routed netlist, and mutants of the new logic killed by the bench or
that test;
the view read-back within 1 ps in both timers on every build; and the
change's tests in CI.

Open, with their reasons (`doc/release.rst` gives the detail and the
history of earlier releases):

- The change stage bounds the slew of one net it builds, the flag's (a
  spare buffer when a reader lies over 60 um from the flop); sign-off's
  `electrical` check judged the rest on all three changed tops.
- Thin margins: hold +1.8 ps at FF on `pusch_eco`, from the register
  reset's pipeline flop through one spare NOR to the new flag's flop;
  setup +10.7 ps at SS on `pusch_l2` (an input port path into the
  estimator); hold 5.1 to 6.6 ps at the bases' SRAM inputs and 5.0 ps at
  the derivative's partition inputs.
- The SRAMs are empty cells in every GDS file with typical-only views, the
  kit has one set of extraction rules, the flat views follow the layout
  tool's reading of the output budgets, four mutants survive for reasons
  worked by hand, and the RTL comparison rests on random runs for 168
  compare points of the top, as in release 1.2.

## Test command

    make ci

It runs `signoff run --only lock,design,bench` on every level (coverage and
mutants at the release's top), the partition flow through global placement
with `signoff run --early` on both levels, the equivalence checks of the
placed partition and the synthesized top, and the floorplan checks against
the frozen pin tables, for each build; then the change's patch, its unit
test and its bench with the new run (`signoff/pusch_eco.toml`), and the
lock and design checks of the other two changed tops.

## Building

| command | what it does |
|---|---|
| `make` | the three builds (`make release`, `make derivative`, `make grade`) |
| `make release` | the release's base from synthesis to GDS with its views, checks, pictures and `check-release`, then its changed top (`make eco`) |
| `make LANES=2 TARGET`, `make GRADE=fast TARGET` | a target for the derivative (`build/*_l2`) or the speed grade (`build/*_fast`) |
| `make eco` | the change's patched sources and synthesis, the change on the base's routed database, the changed top's views and checks |
| `make checks` | flat timing, scan shift, four-state, targets, view read-back, gate-level read latency, revision trace |
| `make signoff` | the whole sign-off of every level, partitions first (`SIGNOFF_FLAGS=--record` for a recorded run, then `SIGNOFF_FLAGS=--release` at the commit that holds the record) |
| `make ci` | the test command above |

`doc/release.rst` says how to rebuild each release and keeps the history
of earlier runs.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator,
KLayout, ImageMagick, GNU patch and Python 3 with NumPy.

## Layout

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels (the frozen bases) |
| eco/ | the metal-only change's RTL and bench patch, and its make rules |
| macros/ | the project's own SRAM models |
| model/ | bit-exact reference model and case generator |
| tb/, tests/ | testbench, unit tests, cases, the open-items list (`tb/pending`), faults and the release sums |
| constraints/ | SDC by mode for both levels |
| flow/ | floorplan, grid, placement with spare cells, clock tree, routing, the metal change, views, and the frozen pin tables |
| signoff/ | sign-off configurations and limits of every level |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
