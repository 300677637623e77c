Changed top run 1: recorded sign-off of pusch_eco
=================================================

The metal-only change (ERRORS[3], REVISION 0x01) was made on the routed
database of the frozen base ``pusch`` by ``make eco`` on the
development build folder, and signed off whole with ``signoff run
signoff/pusch_eco.toml -j 4 --record`` in a checkout of commit 675bae3 reading
that folder. The ``[frozen]`` table compared the final layout with the
base's routed DEF, keeping the base layers, pins, pin order and outline;
``equiv`` compared the routed netlist with the patched RTL resynthesised,
and ``rtl`` with the patched RTL. The bench's twelve runs, the new
``errors_stale`` among them, ran on the RTL and, in ``gatesim``, on the
synthesised and the final netlist.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26179 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5311.4 wire_length_um=5.2566e+05 power_mw=155.56 period_ns=1 setup_slack_ns=0.056668 hold_slack_ns=0.002866 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   45
spare cells used                   22 of 341
setup slack (SS), whole top        +56.7 ps
hold slack (FF), whole top         +2.9 ps
worst setup on a changed net       +243.3 ps at SS (eco_stale_both_n, flow's extraction)
worst hold on a changed net        +5.9 ps at FF (eco_status_errors_3_d, flow's extraction)
longest changed net                59.7 um (eco_stale_release_n_1, M1,M2,M3,M4,M5,M6)
power (workload, TT)               155.6 mW
=================================  ==================================================

The change's nets, their cells, wires and slack in each mode are in
``build/pusch_eco/change_nets_func.rpt`` and ``change_nets_shift.rpt``
(``flow/pusch/change_report.tcl``); the rows on changed nets come from
that report, on the flow's own extraction of the final database.


The top's worst hold is now on the change: +2.9 ps at FF from the register
reset's pipeline flop (``u_rst_axil.rst_out_n``) through one spare NOR to
the new flag's spare flop (``spare_12_sdfhx1_0/D``), where the base had
+7.2 ps at an SRAM input. It passes, but it is the thinnest margin of the
changed top; a spare buffer in that path, as the clear's path has, would
add about 15 ps. The worst setup is the base's (+56.7 ps at SS, inside the
estimator), and ``crossings`` found no unlisted crossing, the clear of
bit 3 from ``axil_clk`` included. Every bench run, ``errors_stale`` among
them, passed on the final netlist from three random starts and from all
ones (``gatesim``).
