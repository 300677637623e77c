Speed grade top run 4: recorded sign-off of pusch_fast, release 1.4
===================================================================

Release 1.4 lays the grade's top out again from RTL that holds ERRORS[3],
REVISION 0x02 and the ICI taps with the sign of the DFT leakage, on the
partition of detector_fast-3. The build of commit a52869e (``make grade``,
which ended with every check of the project's own passed) was signed off
whole with ``signoff run signoff/pusch_fast.toml -j 4 --record`` in a
second checkout of commit 3449bbb that read the same build folder, with the
partition's recorded run (detector_fast-3) standing for ``levels``. It
passed, and its figures replaced the ``pusch_fast`` rows of
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=26730 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5632 wire_length_um=5.1988e+05 power_mw=169.16 period_ns=0.888 setup_slack_ns=0.011418 hold_slack_ns=0.005018 timed_endpoints=42302 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2 re_per_kcycle=248.2 lanes=1
   SIGNOFF PASS pusch_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch_fast-3 (1.3)      pusch_fast-4 (1.4)
=========================  ======================  ======================
setup slack (SS)           +18.4 ps                +11.4 ps
hold slack (FF)            +6.3 ps                 +5.0 ps
power (workload, TT)       168.8 mW                169.2 mW
IR drop (limit 2.0%)       1.64%                   1.64%
synth_cells figure         26,734                  26,730
cell area                  5428.1 um2              5632.0 um2
coverage, lines/branches   98.9% / 98.1%           98.9% / 97.7%
mutants, all/control       97% / 90%               97% / 90%
=========================  ======================  ======================

The worst setup path runs from the estimator's clock-gated prefetch
registers into the correlator (``u_est.u_prefetch.g_entry[0].data[38]`` to
``u_est.u_correlator.product_q[1][22]``), whose capture clock comes about
70 ps before the launch. The layout tool's final report gave it +1.4 ps
after the routed stage's threshold-voltage swaps (specification, Layout
settings), and sign-off's own extraction +11.4 ps. The swaps also took
hold at FF under the routed margin on many ends, and hold repair added
1,262 buffers on the routes, which is the larger cell area. The worst hold,
+5.0 ps at FF, is the command valid into bank 1's SRAM
(``u_xbar.u_bank1.command_valid`` to ``u_xbar.u_bank1.u_sram.u_macro``),
the kind of path that bound the earlier tops. Timed flat across both
levels (``make GRADE=fast check-flat-timing``), setup is +1.4 ps and hold
+8.2 ps, and the partition ports' clock arrival differs by up to 27.3 ps at
SS (limit 30).

Read for this record: the run's log and ``report.json``, and the setup and
hold reports of both modes at SS and FF. The other reports were not read
beyond their lines in the log.
