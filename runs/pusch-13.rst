Top run 13: recorded sign-off of pusch, release 1.4
===================================================

Release 1.4 lays the release's top out again from RTL that holds ERRORS[3],
REVISION 0x02 and the ICI taps with the sign of the DFT leakage, on the
partition of detector-7. The build of commit a52869e (``make release``,
which ended with every check of the project's own passed) was signed off
whole with ``signoff run signoff/pusch.toml -j 4 --record`` in a second
checkout of commit 3449bbb that read the same build folder, with the
partition's release run standing for ``levels``. It passed, and its
figures replaced the ``pusch`` rows of ``runs/signoff.csv``. A first
attempt of this run, beside two other top runs and the three partitions'
release runs, was killed when the machine ran out of memory, and was made
again once the partitions' runs had ended.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26215 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5355.6 wire_length_um=5.2386e+05 power_mw=155.57 period_ns=1 setup_slack_ns=0.059228 hold_slack_ns=0.002224 timed_endpoints=42302 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch-12 (1.3)          pusch-13 (1.4)
=========================  ======================  ======================
setup slack (SS)           +76.4 ps                +59.2 ps
hold slack (FF)            +5.1 ps                 +2.2 ps
power (workload, TT)       155.6 mW                155.6 mW
IR drop (limit 2.0%)       1.49% VDD               1.49%
synth_cells figure         26,177                  26,215
cell area                  5322.4 um2              5355.6 um2
coverage, lines/branches   98.9% / 98.1%           98.9% / 97.7%
mutants, all/control       97% / 90%               97% / 90%
=========================  ======================  ======================

The worst setup path is in the estimator's offset unit
(``u_est.u_offset.mul_b[2]`` to ``u_est.u_offset.mul_p[18]``). The worst
hold, +2.2 ps at FF, is the estimate input ``s_est_tdata[120]`` into the
estimator's input register ``u_est.in_data[120]``: an input port path whose
budget follows the mean clock arrival of both levels' registers. The layout
tool's final report gave +8.2 ps of hold at FF, and timed flat across both
levels ``make check-flat-timing`` gave +7.5 ps. The three surviving mutants
of the top's draw (``det_saturate.sv:12``, ``det_sched.sv:242`` and
``det_sched.sv:205``) are those worked by hand in the testbench's notes.

Read for this record: the run's log and ``report.json``, the setup and hold
reports of both modes at SS and FF, and ``mutants/mutants.csv``. The other
reports were not read beyond their lines in the log.
