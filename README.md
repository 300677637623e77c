# Semporna-PUSCH

Semporna-PUSCH is the high-speed-train uplink detector of a 5G base-station
baseband chip, in ASAP7 at 1.0 GHz. It takes frequency-domain REs of eight
antenna branches from two remote radio heads, estimates each head's Doppler
offset from the slot's two DMRS symbols, derotates and MMSE-combines the
branches, and cancels the inter-carrier interference of the neighbouring REs
in a second pass. The top `pusch` holds the offset estimator, eight estimate
banks behind a crossbar, dispatch, merge and the AXI4-Lite registers, and four
hardened `detector` partitions.

![placed top](doc/images/pusch_placed.png)

The picture shows the placed top (run pusch-1 of `runs/`), with the four
partitions at the corners and the eight banks in back-to-back pairs.

**Status: not signed off.** The partition's last whole sign-off run failed
only on the lock check, the top's whole run has not been made, and the open
items are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, partition | >= 0 ps | +39.7 ps (sign-off, extracted) | detector-3 |
| hold at FF, partition | >= 0 ps | +9.9 ps | detector-3 |
| setup at SS, top | >= 0 ps | +34.4 ps (flow, extracted); +43.0 ps in a scratch sign-off | pusch-5 |
| hold at FF, top | >= 0 ps | +6.3 ps (flow); +4.4 ps in a scratch sign-off | pusch-5 |
| placed WNS at SS | >= -50 ps | partition +20.9 ps, top +8.7 ps | detector-1, pusch-1 |
| flat setup / hold across both levels | >= 0 ps | +32.0 ps SS / +6.3 ps FF | check-flat-timing |
| throughput | >= 240 REs per 1,000 cycles per lane | 248.2 with 1 lane | bench test=workload |
| estimate read latency | 7 cycles, every pair | 7 for all 32 pairs | xbar_latency_tb |
| partition cells | 27,000 (ceiling 54,000) | 28,892 synthesized (1 lane), 35,452 at 2 lanes | synthesis |
| top cells | 17,000 (ceiling 34,000) | 26,107 synthesized, 32,866 routed | synthesis, pusch-5 |
| partition utilization | 53 to 55% routed | 51.8% (miss) | detector-3 |
| plain channel | <= 10 um | 9.96 um | check-targets |
| SLVT | <= 28% per level | partition 0.3%, top 3.9% | check-targets |
| clock arrival at partition ports | <= 30 ps | 29.1 ps SS | check-targets |
| axil_clk to clk crossings | <= 30 ps | 13.6 ps SS | check-targets |
| IR drop | partition 1.0%, top 2.0% | partition 0.43%; top not run | detector-3 |
| DRC / router violations | 0 | 0 at both levels | detector-3, pusch-5 |

`LANES` is 1: the plan sets it to the count nearer 27,000 cells. One lane
carries two carriers (248 M REs/s); three carriers need two lanes.

The partition outline is 130.68 x 130.68 um as placed in these runs; it is
not yet frozen from the routed area.

## Test command

    make ci

It runs `signoff run --only lock,design,bench` (with mutants at the top) for
both levels, the partition flow through global placement, the equivalence
check of its netlist against the RTL, `signoff run --early` on both levels
and the floorplan check. `make signoff` rebuilds both levels to GDS and runs
the whole sign-off.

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
| doc/ | specification, interface, design review |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
