Two-lane top run 4: recorded sign-off of the pusch_l2 base
===========================================================

The derivative's base, with its pins placed from ``flow/pins_l2.tsv``, the
partitions' scan-enable branch from the port ahead of repair and a delay
buffer on the clock pins of ``u_det1`` and ``u_det3``, was built at commit
22fe81e on the development build folder and signed off whole with
``signoff run signoff/pusch_l2.toml -j 4 --record`` in a checkout of commit
675bae3 reading that folder, with the partitions' runs of commit 0af26f4
for ``levels``. It passed, and its figures replaced the ``pusch_l2`` rows
of ``runs/signoff.csv``. The build's own checks passed but for the clock
arrival at the partition ports (34.0 ps at SS against 30, listed in
``tb/pending``). Its first recorded run at commit 0af26f4 had been ended
by the machine running out of memory, and the second was stopped when
pusch-10 showed that the pins had moved.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_cycles=51733 synth_cells=26086 die_area_um2=1.264e+05 cell_area_um2=5405.9 wire_length_um=5.405e+05 power_mw=177.99 period_ns=1 setup_slack_ns=0.051945 hold_slack_ns=0.006682 timed_endpoints=42282
   SIGNOFF PASS pusch_l2: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch_l2-2 (1.1, 1.2)   pusch_l2-4 (base)
=========================  ======================  ======================
setup slack (SS)           +44.3 ps                +51.9 ps
hold slack (FF)            +6.8 ps                 +6.7 ps
power (workload, TT)       177.7 mW                178.0 mW
IR drop (limit 2.0%)       1.33% VDD               1.33% VDD, 1.15% VSS
synth_cells figure         26,083                  26,086
REs per 1,000 cycles       496.3                   496.3
=========================  ======================  ======================

The worst setup path is the estimator's prefetch to correlator product
(+51.9 ps at SS), and the worst hold a shift between two entries of
crossbar port 4's queue (+6.7 ps at FF). The partitions' scan enable now
has +277 ps of setup at FF and is no longer near the worst at SS.
