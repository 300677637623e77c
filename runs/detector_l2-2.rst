Two-lane partition run 2: recorded sign-off of detector_l2, release 1.4
=======================================================================

Release 1.4 lays the two-lane partition out again from RTL whose pass-1
energy keeps the squares of the estimate in 23 bits, with every pin from
the frozen table (``flow/pins_l2.tsv``). The build of commit a52869e
(``make derivative``, which ended with every check of the project's own
passed) was signed off whole with ``signoff run signoff/detector_l2.toml
-j 4 --record`` in a second checkout of commit 6dee7d8 that read the same
build folder. It passed, and its figures replaced the ``detector_l2`` rows
of ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=35038 die_area_um2=18371 core_area_um2=17790 cell_area_um2=6353.6 wire_length_um=2.0342e+05 power_mw=30.923 period_ns=1 setup_slack_ns=0.039782 hold_slack_ns=0.005821 timed_endpoints=38669 exceptions=1 excepted_endpoints=0 lanes=2
   SIGNOFF PASS detector_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ===================  ===================
figure                     detector_l2-1 (1.1)  detector_l2-2 (1.4)
=========================  ===================  ===================
setup slack (SS)           +39.0 ps             +39.8 ps
hold slack (FF)            +5.0 ps              +5.8 ps
power (workload, TT)       30.8 mW              30.9 mW
IR drop (limit 1.0%)       0.74%                0.34%
synth_cells figure         35,082               35,038
routed utilization         54.1%                53.8%
coverage, lines/branches   98.8% / 98.2%        98.8% / 98.2%
mutants, all/control       --                   97% / 100%
=========================  ===================  ===================

The worst setup path is in the tail, ``u_tail.early[22]`` to
``u_tail.t1_low[19]``. The worst hold at FF, +5.8 ps, is the stream input
``in_data[19]`` to ``u_input.bus_data[19]``, a port path whose budget
comes from the top. The one survivor among the 30 drawn mutants is
``u_ici.table_valid``'s rebuild condition stuck at 1, as on the
one-lane partition.

Read for this record: the run's log and ``report.json``, the setup and hold
reports of both modes at SS and FF, and ``mutants/mutants.csv``. The other
reports were not read beyond their lines in the log.
