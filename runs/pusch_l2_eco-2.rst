Changed two-lane top run 2: recorded sign-off of pusch_l2_eco, release 1.3 (failed)
====================================================================================

The metal-only change was made by ``make derivative`` (through ``make
eco``) on the routed database of the base of pusch_l2-5, in a clean
checkout of commit 41f5924 with an empty build folder, and signed off
whole with ``signoff run signoff/pusch_l2_eco.toml -j 4 --record`` in a
second checkout of 41f5924 that read the same folder, with the partition's
release run of that build for ``levels``. It failed one check,
``electrical``; the ``pusch_l2_eco`` rows of ``runs/signoff.csv`` stay
those of pusch_l2_eco-1, which is on the earlier base.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26115 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5364.4 wire_length_um=5.3693e+05 power_mw=177.69 period_ns=1 setup_slack_ns=0.009308 hold_slack_ns=0.006556 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF FAIL pusch_l2_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   fail slew/func/SS: 4 pins over; worst spare_17_nor2x1_2/B 0.346 ns (at most 0.32), spare_20_oai21x1_4/A1 0.3444 ns (at most 0.32)
   fail slew/shift/SS: 4 pins over; worst spare_17_nor2x1_2/B 0.346 ns (at most 0.32), spare_20_oai21x1_4/A1 0.3444 ns (at most 0.32)

Every other check passed: ``[frozen]`` kept the base layers, pins, pin
order and outline (0 changes each), no cell was added, removed, resized or
moved, 45 nets were routed again, setup was +9.3 ps at SS and hold +6.6 ps
at FF, and the bench, ``equiv`` and ``rtl`` passed on the patched RTL.

The slew misses are on one changed net, ``spare_06_sdfhx1_0_scan``
(``build/pusch_l2_eco/change_nets_func.rpt``): the change uses the output
of the spare flop ``spare_06_sdfhx1_0`` both for its scan successor
(``u_est.slot_dropped``) and, 149.9 um away over M1 to M7, for the inputs
of ``spare_17_nor2x1_2`` and ``spare_20_oai21x1_4``. A flop of the
smallest spare size drives that wire with 0.346 ns of slew at SS against
0.32 ns (0.222 ns at TT, 0.159 ns at FF). The change stage
(``flow/pusch/change.tcl``) takes the free spare nearest a point for each
gate and flop and does not bound the slew of the nets it builds: here it
took the flag's flop (``status_errors_3``) at y = 140.5 um, beside its data
gate, and its readers at y = 181.0 and 246.6 um. On the earlier derivative
base (pusch_l2_eco-1) this check passed. A spare buffer beside the flop on
that net, as the stage already does for the released slot's long line, or
a spare flop nearer the readers, would shorten the weak driver's wire. That
fix was not made in this release: the derivative's changed top is open,
with its row in ``tb/pending``.
