Speed grade partition run 3: recorded sign-off of detector_fast, release 1.4
============================================================================

Release 1.4 lays the grade's partition out again from RTL whose pass-1
energy keeps the squares of the estimate in 23 bits, at 0.888 ns, with
every pin from the frozen table (``flow/pins.tsv``). The build of commit
a52869e (``make grade``, which ended with every check of the project's own
passed) was signed off whole with ``signoff run signoff/detector_fast.toml
-j 4 --record`` in a second checkout of commit 6dee7d8 that read the same
build folder. It passed, and its figures replaced the ``detector_fast``
rows of ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=29643 die_area_um2=16379 core_area_um2=15831 cell_area_um2=5416.7 wire_length_um=1.7519e+05 power_mw=28.096 period_ns=0.888 setup_slack_ns=0.032196 hold_slack_ns=0.008024 timed_endpoints=33723 exceptions=1 excepted_endpoints=0 lanes=1
   SIGNOFF PASS detector_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  =======================  =======================
figure                     detector_fast-2 (1.2)    detector_fast-3 (1.4)
=========================  =======================  =======================
setup slack (SS)           +26.9 ps                 +32.2 ps
hold slack (FF)            +8.1 ps                  +8.0 ps
power (workload, TT)       28.1 mW                  28.1 mW
IR drop (limit 1.0%)       0.37% VDD                0.50%
synth_cells figure         29,754                   29,643
routed utilization         54.4%                    54.5%
coverage, lines/branches   98.8% / 98.2%            98.8% / 98.2%
mutants, all/control       93% / 100%               93% / 100%
=========================  =======================  =======================

The worst setup path is the derotation's product, ``u_writer.samples[19]``
to ``u_writer.u_derotate.g_branch[0].part_i[26]``, as on the one-lane
partition. The worst hold at FF, +8.0 ps, is the scan input ``scan_in[0]``
to ``g_sample[0].hold[47]``. The two survivors among the 30 drawn mutants
are those of the one-lane partition.

Read for this record: the run's log and ``report.json``, the setup and hold
reports of both modes at SS and FF, and ``mutants/mutants.csv``. The other
reports were not read beyond their lines in the log.
