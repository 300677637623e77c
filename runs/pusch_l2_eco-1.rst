Changed top run 1: recorded sign-off of pusch_l2_eco
====================================================

The metal-only change (ERRORS[3], REVISION 0x01) was made on the routed
database of the frozen base ``pusch_l2`` by ``make LANES=2 eco`` on the
development build folder, and signed off whole with ``signoff run
signoff/pusch_l2_eco.toml -j 4 --record`` in a checkout of commit db4216f reading
that folder. The ``[frozen]`` table compared the final layout with the
base's routed DEF, keeping the base layers, pins, pin order and outline;
``equiv`` compared the routed netlist with the patched RTL resynthesised,
and ``rtl`` with the patched RTL. The bench's twelve runs, the new
``errors_stale`` among them, ran on the RTL and, in ``gatesim``, on the
synthesised and the final netlist.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26115 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5405.9 wire_length_um=5.4109e+05 power_mw=177.99 period_ns=1 setup_slack_ns=0.051945 hold_slack_ns=0.006683 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF PASS pusch_l2_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   22 of 341
setup slack (SS), whole top        +51.9 ps
hold slack (FF), whole top         +6.7 ps
worst setup on a changed net       +260.9 ps at SS (eco_stale_both_n, flow's extraction)
worst hold on a changed net        +31.4 ps at FF (eco_errors_clear_seen_3_d, flow's extraction)
longest changed net                66.1 um (eco_stale_release_n_1, M1,M2,M3,M4,M5,M6,M7)
power (workload, TT)               178.0 mW
=================================  ==================================================

The change's nets, their cells, wires and slack in each mode are in
``build/pusch_l2_eco/change_nets_func.rpt`` and ``change_nets_shift.rpt``
(``flow/pusch/change_report.tcl``); the rows on changed nets come from
that report, on the flow's own extraction of the final database.


The changed derivative keeps its base's worst paths (setup +51.9 ps at SS
in the estimator, hold +6.7 ps at FF in crossbar port 4's queue). Its first
recorded run, at commit 675bae3, read the base's routed DEF through a wrong
path in its configuration: ``frozen`` stopped on the start and the final
layout being one file, the workload read REVISION 0x00 on the netlist, and
``equiv`` found ``u_regs.s_axil_rdata[3]`` and ``[8]`` unlike the patched
RTL; it was stopped, the path mended (commit db4216f) and the run made
again. ``crossings`` found no unlisted crossing, and every bench run,
``errors_stale`` among them, passed on the final netlist (``gatesim``).
