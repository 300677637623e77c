Speed grade top run 3: recorded sign-off of the pusch_fast base
================================================================

The speed grade's base (the top with the revision field and 341 spare
cells) was built at commit 0af26f4 on the development build folder (``make
GRADE=fast build``, every check of the build passed) and signed off whole
with ``signoff run signoff/pusch_fast.toml -j 4 --record`` in a checkout of
that commit reading the same folder, after the partitions' runs at the
same commit had passed (detector_fast: SIGNOFF PASS, 30 checks). It passed,
and its figures replaced the ``pusch_fast`` rows of ``runs/signoff.csv``.
The lock check compared 17 locked files, and ``levels`` took the partition
run of the same commit.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_cycles=92301 synth_cells=26734 die_area_um2=1.1316e+05 cell_area_um2=5428.13 wire_length_um=5.1833e+05 power_mw=168.84 period_ns=0.888 setup_slack_ns=0.018446 hold_slack_ns=0.00632 timed_endpoints=42282
   SIGNOFF PASS pusch_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ======================  ======================
figure                     pusch_fast-2 (1.2)      pusch_fast-3 (base)
=========================  ======================  ======================
setup slack (SS)           +13.0 ps                +18.4 ps
hold slack (FF)            +6.5 ps                 +6.3 ps
power (workload, TT)       168.7 mW                168.8 mW
IR drop (limit 2.0%)       1.64% VDD, 1.30% VSS    1.64% VDD, 1.23% VSS
synth_cells figure         26,676                  26,734
timed endpoints            42,189                  42,282
REs per 1,000 cycles       248.2                   248.2
=========================  ======================  ======================

The setup path is now the partitions' scan enable in ``func`` (``scan_en``
to ``u_det0/scan_en``, +18.4 ps at SS), where release 1.2 had the estimate
stream's valid bit. The spare flops added 31 scan-enable loads, and the
branch that the clock tree step gave the partitions' enables hung deep in
the enable's placed tree: on the first layout of the base it missed by
15.7 ps at SS. The branch now leaves the port ahead of placement repair
(``flow/pusch/settings_fast.tcl``). The worst hold, +6.3 ps at FF, is an
SRAM address input of bank 2 (``u_xbar.u_bank2.command_word[4]`` to the
macro's ``addr_in[4]``), as in release 1.2. The 93 extra timed endpoints
are the spare flops and the revision field's read paths. Shift has +4,664
ps of setup at SS (``scan_lockup_1`` to ``u_det0/scan_in[1]``).
