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

The picture shows the routed top (run pusch-6 of `runs/`), with the four
partitions at the corners and the eight banks in back-to-back pairs between
them. `doc/images/detector_routed.png` shows the routed partition.

**Status: the partition is signed off (SIGNOFF PASS, run detector-4); the
top is not.** The top's whole run failed on equiv, rtl, power, ir, levels
and record. levels has passed since, on the partition's passing run; the
others stay open in `signoff/pending`, four of them as limits of the sign-off
command at a top with hardened partitions.

## Targets and results

Figures come from runs detector-4 and pusch-6 (commit 5505f83) unless named.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, partition | >= 0 ps | +40.6 ps (sign-off) | detector-4 |
| hold, partition | >= 0 ps | +12.2 ps (sign-off) | detector-4 |
| setup at SS, top | >= 0 ps | +51.8 ps (sign-off) | pusch-6 |
| hold, top | >= 0 ps | +6.5 ps (sign-off) | pusch-6 |
| placed WNS at SS | >= -50 ps | partition +11.1 ps, top +25.5 ps | detector-4, pusch-6 (flow) |
| flat setup / hold across both levels | >= 0 ps | +34.8 ps SS / +8.2 ps FF, both modes | check-flat-timing, routed |
| throughput | >= 240 REs per 1,000 cycles per lane | 248.2 with 1 lane | bench test=workload |
| estimate read latency | 7 cycles, every pair | 7 for all 32 pairs | xbar_latency_tb |
| partition cells | 27,000 (ceiling 54,000) | 28,610 synthesized (1 lane), 33,496 routed; 35,452 at 2 lanes (earlier synthesis) | synthesis, detector-4 |
| top cells | 17,000 (ceiling 34,000) | 26,043 synthesized, 33,681 routed | synthesis, pusch-6 |
| partition utilization | 53 to 55% routed | 54.1% | detector-4 |
| plain channel | <= 10 um | 9.98 um | check-targets |
| SLVT | <= 28% per level | partition 0.4%, top 5.0% | check-targets |
| clock arrival at partition ports | <= 30 ps | 21.3 ps SS | check-targets |
| axil_clk to clk crossings | <= 30 ps | 22.9 ps SS | check-targets |
| coverage | 90% lines and branches | 98.9% lines, 98.1% branches | pusch-6 |
| mutants | 26 of 30, 14 of 20 in control | 93%, 80% | pusch-6 |
| power | -- | partition 25.6 mW; top not measured (see pending) | detector-4 |
| IR drop | partition 1.0%, top 2.0% | partition passes; top not measured (see pending) | detector-4 |
| DRC / router violations | 0 | 0 at both levels | detector-4, pusch-6 |

`LANES` is 1: the plan sets it to the count nearer 27,000 cells. One lane
carries two carriers (248 M REs/s); three carriers need two lanes.

## RTL freeze and outline

The RTL is frozen at commit 5505f83. The partition outline is fixed at a
125.82 um core with 1.08 um margins, a die of 127.98 x 127.98 um
(16,379 um2), which puts the routed partition at 54.1%. The top's die is
425.52 x 265.94 um (113,164 um2): twice the partition height plus a 9.98 um
channel, rounded to the pin tracks, and 1.6 times as wide. The outline and
pins stay as they are; later RTL changes need a reason from a report, a
review or a failing test.

## Test command

    make ci

It runs `signoff run --only lock,design,bench` (with coverage and mutants at the top) for
both levels, the partition flow through global placement, the equivalence
check of its netlist against the RTL, `signoff run --early` on both levels
and the floorplan check. `make` rebuilds both levels to GDS with their views, pictures
and the project's own checks; `make signoff` runs the whole sign-off.

## Tools

The project needs the `signoff` command (its sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with NumPy.

## Layout

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels |
| macros/ | the project's own SRAM models |
| model/ | bit-exact reference model and case generator |
| tb/, tests/ | testbench, unit tests, cases |
| constraints/ | SDC by mode for both levels |
| flow/ | floorplan, grid, placement, clock tree, routing and ECO scripts |
| signoff/ | sign-off configurations, limits, pending items |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
