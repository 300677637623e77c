Top run 12: recorded sign-off of the pusch base, release 1.3
=============================================================

The release's base with a delay buffer on each partition clock pin
(commit ac7d34e) was built from a clean checkout of commit 41f5924 with an
empty build folder (``make release``, which ended with ``check-release``
holding the partition to release 1.0 and the top to its frozen sums), and
signed off whole with ``signoff run signoff/pusch.toml -j 4 --record`` in a
second checkout of 41f5924 that read the same build folder. The
partition's release run of the same build (SIGNOFF PASS, 30 passed) stood
for ``levels``. It passed, and its figures replaced the ``pusch`` rows of
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26177 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5322.4 wire_length_um=5.2627e+05 power_mw=155.58 period_ns=1 setup_slack_ns=0.07639 hold_slack_ns=0.00509 timed_endpoints=42282 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch-11 (675bae3)      pusch-12 (41f5924)
=========================  ======================  ======================
setup slack (SS)           +56.7 ps                +76.4 ps
hold slack (FF)            +7.2 ps                 +5.1 ps
power (workload, TT)       155.6 mW                155.6 mW
IR drop (limit 2.0%)       1.49% VDD, 1.12% VSS    1.49% VDD, 1.12% VSS
synth_cells figure         26,177                  26,177
cell area                  5311.4 um2              5322.4 um2
REs per 1,000 cycles       248.2                   248.2
=========================  ======================  ======================

The worst setup path is now the scan enable's port path into ``u_det2``
(+76.4 ps at SS): the partitions' later clock gives the paths into them
more time, and the estimator's path of pusch-11 no longer binds. The
worst hold, +5.1 ps at FF, is an SRAM write-data input of bank 4
(``u_xbar.u_bank4.command_data[3]`` to ``wd_in[3]``), the kind of path
that bound the earlier bases too; at SS the worst hold is +15.2 ps on a
scan input. Shift has +4,662 ps of setup at SS. The coverage was 98.9% of
lines and 98.1% of branches, the mutants 96.7% in all and 90% of control,
and the hand-off faults passed.
