Changed top run 3: recorded sign-off of pusch_eco, release 1.3
==============================================================

The metal-only change was made by ``make release`` (through ``make eco``) on
the routed database of its base, in a clean checkout of commit 432b4e6
with an empty build folder (the second clean build of release 1.3, after
the first build's folder was lost with the machine), and signed off whole
with ``signoff run signoff/pusch_eco.toml -j 4 --record`` in a checkout of
9fce998 of its own that read the same folder, with the partition's release
run of that build for ``levels``. Commit 432b4e6 gives the flag a spare
buffer only where a reader lies over 60 um from the flag's flop; here the
farthest reader lies 35.2 um from it,
so the change is made as in pusch_eco-2, and this run's
figures equal that run's: the ``pusch_eco`` rows of ``runs/signoff.csv``
were written again unchanged.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26179 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5322.4 wire_length_um=5.2699e+05 power_mw=155.58 period_ns=1 setup_slack_ns=0.075823 hold_slack_ns=0.001815 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
frozen base layers, pins, order    0 changes each, outline 0 changes
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   22 of 341 (change log)
setup slack (SS), whole top        +75.8 ps
hold slack (FF), whole top         +1.8 ps
worst setup on a changed net       +154.3 ps at SS (``_07445_``, flow's extraction)
worst hold on a changed net        +5.3 ps at FF (``eco_status_errors_3_d``, flow's extraction)
longest changed net                76.0 um (``spare_26_sdfhx1_0_scan``, M1 to M7)
power (workload, TT)               155.6 mW
=================================  ==================================================

The rows on changed nets come from the change's report on the flow's own
extraction (``build/pusch_eco/change_nets_func.rpt`` and
``change_nets_shift.rpt``); the change log counts 45 nets routed again,
sign-off's frozen check 46. The whole top's worst setup and hold paths
in sign-off's slack items end where pusch_eco-2 says, with the same slack.
