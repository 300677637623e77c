Two-lane top run 5: recorded sign-off of the pusch_l2 base, release 1.3
========================================================================

The derivative's base with a delay buffer on the clock pins of ``u_det0``,
``u_det1`` and ``u_det3`` (commit ac7d34e) was built from a clean checkout
of commit 41f5924 with an empty build folder (``make derivative``, which
ended with ``check-release`` holding the partition to release 1.1 and the
top to its frozen sums), and signed off whole with ``signoff run
signoff/pusch_l2.toml -j 4 --record`` in a second checkout of 41f5924 that
read the same build folder. The partition's release run of the same build
(SIGNOFF PASS, 30 passed) stood for ``levels``. It passed, and its figures
replaced the ``pusch_l2`` rows of ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26086 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5364.4 wire_length_um=5.3614e+05 power_mw=177.69 period_ns=1 setup_slack_ns=0.01068 hold_slack_ns=0.006557 timed_endpoints=42282 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF PASS pusch_l2: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch_l2-4 (675bae3)    pusch_l2-5 (41f5924)
=========================  ======================  ======================
setup slack (SS)           +51.9 ps                +10.7 ps
hold slack (FF)            +6.7 ps                 +6.6 ps
power (workload, TT)       178.0 mW                177.7 mW
IR drop (limit 2.0%)       1.33% VDD, 1.15% VSS    1.33% VDD, 1.15% VSS
synth_cells figure         26,086                  26,086
cell area                  5405.9 um2              5364.4 um2
REs per 1,000 cycles       496.3                   496.3
=========================  ======================  ======================

The setup margin fell from +51.9 to +10.7 ps at SS. The worst path is now
an input port path, ``s_est_tvalid`` to ``u_est.slot_scale[3]``; the
layout of ac7d34e differs from pusch_l2-4's in the partition clock pin's
buffer on ``u_det0`` and in all that was placed and repaired after it, and
the cause of the lower margin on this path was not traced. The flat timing
of both levels (``make derivative``) gives +10.1 ps on the same path. It meets the
limit, and it is the derivative's thinnest setup margin. The worst hold,
+6.6 ps at FF, is an SRAM write-data input of bank 0. Shift has +4,638 ps
of setup at SS. The coverage was 98.9% of lines and 98.1% of branches, the
mutants 100% in all and 90% of control, and the hand-off faults passed.
