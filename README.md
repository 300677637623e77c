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
`doc/images/pusch_floorplan.png` the labelled floorplan.

## Status

**Release 1.0 is signed off at both levels.** Both levels were rebuilt at
commit 68f28ae from a clean checkout with an empty build folder (`make all`),
and their whole sign-off runs, recorded with `--record`, gave SIGNOFF PASS:
the partition in run detector-5 and the top in run pusch-8 (`runs/`). The
release runs (`--release`) of the same build gave SIGNOFF PASS for the
partition at commit 68f28ae and SIGNOFF PASS for the top at commit 9f390d0,
which adds only the top's recorded figures. The project's own checks (flat
timing, scan shift, four-state, targets, view read-back, gate-level read
latency) passed in the same build. `signoff/pending` is empty.
`doc/release.rst` describes the release.

## Targets and results

Figures come from the release build at commit 68f28ae: runs detector-5
and pusch-8 for sign-off, and its `make all` for the project's own checks.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, partition | >= 0 ps | +40.6 ps | detector-5 |
| hold, partition | >= 0 ps | +12.2 ps (FF) | detector-5 |
| setup at SS, top | >= 0 ps | +60.4 ps | pusch-8 |
| hold, top | >= 0 ps | +7.5 ps (FF) | pusch-8 |
| flat setup / hold across both levels | >= 0 ps | +34.8 ps SS / +8.5 ps FF, both modes | check-flat-timing |
| throughput | >= 240 REs per 1,000 cycles per lane | 248.2 with 1 lane | detector-5, pusch-8 (bench test=workload) |
| estimate read latency | 7 cycles, every pair | 7 for all 32 pairs, RTL and routed netlists | xbar_latency_tb, check-latency-gates |
| partition cells, 1 lane | about 28,600 own; at most 81,000 synthesized (1.5 x 54,000) | 28,604 synthesized, 33,496 routed | detector-5 |
| top cells | about 26,000 own; at most 51,000 synthesized (1.5 x 34,000) | 26,030 synthesized, 33,633 routed | pusch-8 |
| partition cells, 2 lanes (`detector_l2`) | about 35,500 own; at most 106,500 synthesized (1.5 x 71,000) | 35,076 synthesized | size check only |
| top cells, 2 lanes (`pusch_l2`) | about 26,000 own; at most 78,000 synthesized (1.5 x 52,000) | 26,070 synthesized | size check only |
| partition utilization | 53 to 55% routed | 54.1% | check-targets |
| die area | partition 16,350 to 16,400 um2, top 113,100 to 113,200 um2 | 16,379 and 113,164 um2 | detector-5, pusch-8 |
| plain channel | <= 10 um | 9.98 um | check-targets |
| SLVT | <= 28% per level | partition 0.4%, top 5.4% | check-targets |
| clock arrival at partition ports | <= 30 ps | 25.4 ps SS, 11.5 ps FF | check-targets |
| axil_clk to clk crossings | <= 30 ps | 19.5 ps SS | check-targets |
| power (workload, TT) | -- | partition 25.6 mW, top 155.1 mW with the partitions | detector-5, pusch-8 |
| static IR drop | partition 1.0%, top 2.0% | partition 0.33%, top 1.49% (VDD) | detector-5, pusch-8 |
| coverage | 90% lines and branches | 98.9% lines, 98.1% branches | pusch-8 |
| mutants | 85% all, 70% control | 29 of 30 (97%), 17 of 20 (85%) | pusch-8 |
| DRC / router violations | 0 | 0 at both levels | detector-5, pusch-8 |

The sign-off's size check counts synthesized cells, buffers and ties aside,
and allows 1.5 times the level's `cells` setting. Routed cells are not
limited. The settings of the release are twice the first plan (17,000 for
the top's own logic, 27,000 for a partition), and those of the two-lane
derivative twice the sizes measured since: about 26,000 for the top, which
is what its own logic synthesizes to in both builds, and about 35,500 for a
two-lane partition. The two-lane rows come from the derivative's synthesis,
checked with `signoff run --only size` on `detector_l2` and `pusch_l2`; it
has no sign-off run yet.

`LANES` is 1: the plan sets it to the count nearer 27,000 cells. One lane
carries two carriers (248 M REs/s); three carriers need two lanes. Power and
IR figures and every path through an SRAM rest on the kit's typical-only
SRAM views and are estimates.

## Closed and open

Closed in this release: equivalence and the RTL comparison at the top, with
the partitions' scan inputs held at their tied value (the comparison passes,
but part of it rests on random cycles, as listed below), the top's power and
IR drop (grid fix of run pusch-7), the recorded runs of both levels, the frozen
pin table and its CI check, the hand-off views (`make views`, read back by
`make check-views`), the gate-level read latency, the specification's
floorplan figures, and the surviving mutants (one more killed, four with
written reasons in `tb/README.rst`).

Open, with their reasons:

- The SRAM macros are empty cells in both GDS files, since the kit has no
  drawn memory layout, and their timing views are typical only.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  of each level are the same; none is extracted on maximum or minimum RC.
- The flat SDC views are written per mode and corner, since the mean-arrival
  references differ between corners. They match the layout tool's timer to
  0.01 ps; OpenROAD's timer reads the output budgets up to 29 ps more
  pessimistically with them (integration notes, Views).
- Four mutants survive for reasons worked by hand, not proved.
- The top's own logic is about 26,000 cells (26,030 synthesized, 33,633
  routed), against the 17,000 first planned. The size check allows 51,000
  synthesized cells.
- The sign-off's RTL comparison is not a full proof at either level. At the
  top, 211 of 24,933 compare points rest on 64 random runs of 20,000 cycles:
  the estimator's multiplier registers (`u_est.u_correlator.product_i` and
  `product_q`, 160 bits), the correlator's `sum` (25 bits) and the offset
  unit's `mul_p` (26 bits). In the partition, 669 of 20,134 points rest on
  the same runs, mostly products and sums in the lane, the derotator and the
  estimate unit. The comparison's prover gives no answer on arithmetic that
  synthesis restructured. The project's own equivalence runs do not pair
  these registers either: `make equiv-detector` proves the placed partition,
  and `make equiv-pusch` (in CI) proves the synthesized top equal to the RTL
  from reset at its 111 outputs and the 2,208 pins of the partitions and
  SRAMs, with registers free rather than paired (about 20 s). The products
  are thereby proved through what they drive, not register by register. The
  sign-off's equivalence check proves the synthesized netlist equal to the
  routed one register by register.
- The top's hold slack at sign-off is +7.5 ps, on a scan hop between two
  gated clock branches.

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

## Test command

    make ci

It runs `signoff run --only lock,design,bench` (with coverage and mutants at
the top) for both levels, the partition flow through global placement, the
equivalence checks of the placed partition and the synthesized top against
the RTL, `signoff run --early` on both levels, and the floorplan checks of
both levels against the frozen pin table. For the two-lane derivative it
runs `signoff run signoff/pusch_l2.toml --only lock,design,bench`, the
partition flow through placement, both equivalence checks and the floorplan
checks against `flow/pins_l2.tsv`.

## Building

| command | what it does |
|---|---|
| `make` | both levels from synthesis to GDS, the hand-off views, the project's own checks and the pictures |
| `make views` | LEF, Liberty (SS, TT, FF), SPEF and flat SDC of both levels |
| `make checks` | flat timing, scan shift, four-state, targets, view read-back, gate-level read latency |
| `make signoff` | the whole sign-off of the partition, then of the top (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make ci` | the test command above |

`doc/release.rst` gives the steps that rebuilt release 1.0.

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
| tb/, tests/ | testbench, unit tests, cases |
| constraints/ | SDC by mode for both levels |
| flow/ | floorplan, grid, placement, clock tree, routing, views, and the frozen pin table |
| signoff/ | sign-off configurations, limits, pending items |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
