Changed top run 2: recorded sign-off of pusch_eco, release 1.3
===============================================================

The metal-only change (ERRORS[3], REVISION 0x01) was made by ``make
release`` (through ``make eco``) on the routed database of the base of
pusch-12, in a clean checkout of commit 41f5924 with an empty build
folder, and signed off whole with ``signoff run signoff/pusch_eco.toml -j 4
--record`` in a second checkout of 41f5924 that read the same folder, with
the partition's release run of that build for ``levels``. The ``[frozen]``
table compared the final layout with the base's routed DEF; ``equiv``
compared the routed netlist with the patched RTL resynthesised, and
``rtl`` with the patched RTL. The bench's twelve runs, ``errors_stale``
among them, ran on the RTL and, in ``gatesim``, on the synthesised and the
final netlist. Its figures replaced the ``pusch_eco`` rows of
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26179 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5322.4 wire_length_um=5.2699e+05 power_mw=155.58 period_ns=1 setup_slack_ns=0.075823 hold_slack_ns=0.001815 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
frozen base layers, pins, order    0 changes each, outline 0 changes
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   22 of 341 (change log)
setup slack (SS), whole top        +75.8 ps
hold slack (FF), whole top         +1.8 ps
worst setup on a changed net       +154.3 ps at SS (``_07445_``, flow's extraction)
worst hold on a changed net        +5.3 ps at FF (``eco_status_errors_3_d``, flow's extraction)
longest changed net                76.0 um (``spare_26_sdfhx1_0_scan``, M1 to M7)
power (workload, TT)               155.6 mW
=================================  ==================================================

The change's nets, their cells, wires and slack in each mode are in
``build/pusch_eco/change_nets_func.rpt`` and ``change_nets_shift.rpt``;
the rows on changed nets come from that report, on the flow's own
extraction of the final database. The change log counts 45 nets routed
again; sign-off's frozen check counts 46.

The top's worst hold is on the change: +1.8 ps at FF in sign-off's
timing, from the register reset's pipeline flop (``u_rst_axil.rst_out_n``)
through one spare NOR to the new flag's spare flop
(``spare_12_sdfhx1_0/D``); the flow's extraction gives +5.3 ps on the same
net. On pusch_eco-1 (the base before the partition clock buffers) it was
+2.9 ps. It passes, and it is the thinnest margin of the release: a spare
buffer in that path, as the clear's path has, would add about 15 ps. The
worst setup is the base's (+75.8 ps at SS, the scan enable's port path
into ``u_det2``).
