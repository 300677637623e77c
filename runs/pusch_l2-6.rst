Two-lane top run 6: recorded sign-off of pusch_l2, release 1.4
==============================================================

Release 1.4 lays the two-lane top out again from RTL that holds ERRORS[3],
REVISION 0x02 and the ICI taps with the sign of the DFT leakage, on the
partition of detector_l2-2, with no delay on the partitions' clock pins.
The build of commit a52869e (``make derivative``, which ended with every
check of the project's own passed) was signed off whole with ``signoff run
signoff/pusch_l2.toml -j 4 --record`` in a second checkout of commit
3449bbb that read the same build folder, with the partition's release run
standing for ``levels``. It passed, and its figures replaced the
``pusch_l2`` rows of ``runs/signoff.csv``. A first attempt of this run was
killed when the machine ran out of memory, and was made again.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26251 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5314.9 wire_length_um=5.3366e+05 power_mw=177.99 period_ns=1 setup_slack_ns=0.041382 hold_slack_ns=0.005289 timed_endpoints=42302 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF PASS pusch_l2: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch_l2-5 (1.3)        pusch_l2-6 (1.4)
=========================  ======================  ======================
setup slack (SS)           +10.7 ps                +41.4 ps
hold slack (FF)            +6.6 ps                 +5.3 ps
power (workload, TT)       177.7 mW                178.0 mW
IR drop (limit 2.0%)       1.33% VDD               1.33%
synth_cells figure         26,086                  26,251
cell area                  5364.4 um2              5314.9 um2
coverage, lines/branches   98.9% / 98.1%           98.9% / 97.7%
mutants, all/control       100% / 90%              100% / 90%
=========================  ======================  ======================

The worst setup path runs from the estimator's prefetch registers into the
correlator (``u_est.u_prefetch.g_entry[0].data[74]`` to
``u_est.u_correlator.product_i[3][21]``). The input port path from
``s_est_tvalid`` that bound pusch_l2-5 at +10.7 ps no longer binds. The
worst hold, +5.3 ps at FF, is a write-data input of bank 3's SRAM
(``u_xbar.u_bank3.command_data[121]`` to ``u_xbar.u_bank3.u_sram.u_macro``).
The two surviving mutants of the control draw (``det_sched.sv:205`` and
``det_ici.sv:168``) are among those worked by hand in the testbench's
notes.

Read for this record: the run's log and ``report.json``, the setup and hold
reports of both modes at SS and FF, and ``mutants/mutants.csv``. The other
reports were not read beyond their lines in the log.
