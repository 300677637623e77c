Changed speed-grade top run 3: recorded sign-off of pusch_fast_eco, release 1.3
===============================================================================

The metal-only change was made by ``make grade`` (through ``make eco``) on
the routed database of its base, in a clean checkout of commit 432b4e6
with an empty build folder (the second clean build of release 1.3, after
the first build's folder was lost with the machine), and signed off whole
with ``signoff run signoff/pusch_fast_eco.toml -j 4 --record`` in a checkout of
9fce998 of its own that read the same folder, with the partition's release
run of that build for ``levels``. Commit 432b4e6 gives the flag a spare
buffer only where a reader lies over 60 um from the flag's flop; here the
farthest reader lies 19.5 um from it,
so the change is made as in pusch_fast_eco-2, and this run's
figures equal that run's: the ``pusch_fast_eco`` rows of ``runs/signoff.csv``
were written again unchanged.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=26959 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5428.1 wire_length_um=5.1916e+05 power_mw=168.84 period_ns=0.888 setup_slack_ns=0.017284 hold_slack_ns=0.00632 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2 re_per_kcycle=248.2 lanes=1
   SIGNOFF PASS pusch_fast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
frozen base layers, pins, order    0 changes each, outline 0 changes
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   22 of 341 (change log)
setup slack (SS), whole top        +17.3 ps (``scan_en`` to ``u_det0/scan_en``)
hold slack (FF), whole top         +6.3 ps (bank 2 SRAM address input)
worst setup on a changed net       +93.3 ps at SS (``_07445_``, flow's extraction)
worst hold on a changed net        +19.4 ps at FF (``_07429_``, flow's extraction)
longest changed net                101.4 um (``_00156_``, M1 to M7)
power (workload, TT)               168.8 mW
IR drop (limit 2.0%)               1.64% VDD, 1.23% VSS
=================================  ==================================================

The rows on changed nets come from the change's report on the flow's own
extraction (``build/pusch_fast_eco/change_nets_func.rpt`` and
``change_nets_shift.rpt``); the change log counts 45 nets routed again,
sign-off's frozen check 46. The whole top's worst setup and hold paths
in sign-off's slack items end where pusch_fast_eco-2 says, with the same slack.
