Top run 11: recorded sign-off of the pusch base
================================================

The release's base, with its pins placed from the frozen table after
pusch-10, was built at commit 22fe81e on the development build folder and
signed off whole with ``signoff run signoff/pusch.toml -j 4 --record`` in a
checkout of commit 675bae3 (the same sources, with the open items moved to
``tb/pending``), reading that folder. The partitions' runs of commit
0af26f4 stood for ``levels``: the partition's GDS and the RTL are the same
at both commits. It passed, and its figures replaced the ``pusch`` rows of
``runs/signoff.csv``. The build's own checks passed but for the clock
arrival at the partition ports (34.8 ps at SS against 30, listed in
``tb/pending``).

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_cycles=92301 synth_cells=26177 die_area_um2=1.1316e+05 cell_area_um2=5311.4 wire_length_um=5.2493e+05 power_mw=155.55 period_ns=1 setup_slack_ns=0.056668 hold_slack_ns=0.007223 timed_endpoints=42282
   SIGNOFF PASS pusch: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch-9 (1.0 to 1.2)    pusch-11 (base)
=========================  ======================  ======================
setup slack (SS)           +60.4 ps                +56.7 ps
hold slack (FF)            +7.5 ps                 +7.2 ps
power (workload, TT)       155.1 mW                155.6 mW
IR drop (limit 2.0%)       1.49% VDD, 1.12% VSS    1.49% VDD, 1.12% VSS
synth_cells figure         26,043                  26,177
REs per 1,000 cycles       248.2                   248.2
=========================  ======================  ======================

The worst setup path is inside the estimator (``u_est.u_correlator.dot``
to ``sum[25]``, +56.7 ps at SS). The worst hold, +7.2 ps at FF, is an SRAM
address input of bank 4, the kind of path that bound release 1.0 too.
Shift has +4,657 ps of setup at SS (``scan_lockup_4`` to
``u_det2/scan_in[0]``). The hand-off faults passed, the pin check among
them, which failed on pusch-10.
