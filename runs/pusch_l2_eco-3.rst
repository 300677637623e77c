Changed two-lane top run 3: recorded sign-off of pusch_l2_eco, release 1.3
==========================================================================

The metal-only change was made by ``make derivative`` (through ``make
eco``) on the routed database of the derivative's base, in a clean checkout
of commit 432b4e6 with an empty build folder (release 1.3's second clean
build), and signed off whole with ``signoff run signoff/pusch_l2_eco.toml
-j 4 --record`` in a checkout of 9fce998 of its own that read the same
folder, with the partition's release run of that build for ``levels``. Its
figures replaced the ``pusch_l2_eco`` rows of ``runs/signoff.csv``, which
until then were those of pusch_l2_eco-1, on the earlier derivative base.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26115 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5364.4 wire_length_um=5.3693e+05 power_mw=177.69 period_ns=1 setup_slack_ns=0.010036 hold_slack_ns=0.006557 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF PASS pusch_l2_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Against pusch_l2_eco-2, which failed ``electrical`` on the new flag's net
(0.346 ns of slew at SS against 0.32 on the readers ``spare_17_nor2x1_2/B``
and ``spare_20_oai21x1_4/A1``), the change stage of 432b4e6 finds the
flag's farthest reader 125.3 um from the flag's flop
(``spare_06_sdfhx1_0``) and puts the spare buffer ``spare_06_bufx4_8``
beside the flop to drive both readers (change log). The flop's own output
net, ``spare_06_sdfhx1_0_scan``, now carries only its scan successor
``u_est.slot_dropped`` and the buffer, over 20.6 um; the buffer's net,
``eco_status_errors_3_n_far``, runs 128.7 um on M1 to M7. The worst slew
of the top at SS is now 0.2233 ns at ``rebuffer1384/Y``, a base cell.

=================================  ==================================================
figure                             value
=================================  ==================================================
frozen base layers, pins, order    0 changes each, outline 0 changes
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   23 of 341 (change log)
setup slack (SS), whole top        +10.0 ps (``s_est_tvalid`` to ``u_est.slot_scale[3]``)
hold slack (FF), whole top         +6.6 ps (bank 0 SRAM write data input)
worst slew at SS, whole top        0.2233 ns at ``rebuffer1384/Y`` (limit 0.32 ns)
flag buffer net (``_n_far``)       128.7 um, setup +584.6 ps SS, hold +82.2 ps FF
worst setup on a changed net       +174.6 ps at SS (``_07445_``, flow's extraction)
worst hold on a changed net        +23.8 ps at FF (``_07432_``, flow's extraction)
longest changed net                154.3 um (``_07429_``, M1 to M7)
power (workload, TT)               177.7 mW
=================================  ==================================================

The rows on changed nets come from the change's report on the flow's own
extraction (``build/pusch_l2_eco/change_nets_func.rpt`` and
``change_nets_shift.rpt``); the change log counts 46 nets routed again,
sign-off's frozen check 46. The whole top's worst setup and hold are the
base's (pusch_l2-5: +10.7 ps and +6.6 ps); the setup path is the same
input port path into the estimator, 0.7 ps thinner here, and was not
traced further.
