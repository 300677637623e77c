Partition run 7: recorded sign-off of detector, release 1.4
===========================================================

Release 1.4 lays the partition out again from RTL whose pass-1 energy keeps
the squares of the estimate in 23 bits, with every pin from the frozen
table (``flow/pins.tsv``). The build of commit a52869e (``make release``,
which ended with every check of the project's own passed) was signed off
whole with ``signoff run signoff/detector.toml -j 4 --record`` in a second
checkout of commit 6dee7d8 that read the same build folder; the commits
between the two change only the top's layout settings and the build's
sums. It passed, and its figures replaced the ``detector`` rows of
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=28611 die_area_um2=16379 core_area_um2=15831 cell_area_um2=5335.3 wire_length_um=1.7761e+05 power_mw=25.632 period_ns=1 setup_slack_ns=0.038546 hold_slack_ns=0.010801 timed_endpoints=33753 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ===================  ===================
figure                     detector-6 (1.0)     detector-7 (1.4)
=========================  ===================  ===================
setup slack (SS)           +40.6 ps             +38.5 ps
hold slack (FF)            +12.2 ps             +10.8 ps
power (workload, TT)       25.6 mW              25.6 mW
IR drop (limit 1.0%)       0.33%                0.33%
synth_cells figure         28,610               28,611
routed utilization         54.1%                54.0%
coverage, lines/branches   98.8% / 98.2%        98.8% / 98.2%
mutants, all/control       93% / 100%           93% / 100%
=========================  ===================  ===================

The worst setup path runs from ``u_writer.samples[85]`` into the
derotation's product ``u_writer.u_derotate.g_branch[3].part_i[27]``. The
energy square that bound release 1.0 (``u_estimates.e1_sq_q``), one bit
wider now, stands at +31.6 ps in the layout tool's final report. The worst
hold at FF, +10.8 ps, is a derotated sample into the sample buffer macro
(``u_writer.u_derotate.rotated[54]`` to ``u_smp_b.u_macro``). The two
survivors among the 30 drawn mutants are those of release 1.0
(``u_ici.table_valid``'s rebuild condition stuck at 1, and bit 0 of
``u_writer.last_slot`` inverted).

Read for this record: the run's log and ``report.json``, the setup and hold
reports of both modes at SS and FF, and ``mutants/mutants.csv``. The other
reports were not read beyond their lines in the log.
