Changed top run 1: recorded sign-off of pusch_fast_eco
======================================================

The metal-only change (ERRORS[3], REVISION 0x01) was made on the routed
database of the frozen base ``pusch_fast`` by ``make GRADE=fast eco`` on the
development build folder, and signed off whole with ``signoff run
signoff/pusch_fast_eco.toml -j 4 --record`` in a checkout of commit 675bae3 reading
that folder. The ``[frozen]`` table compared the final layout with the
base's routed DEF, keeping the base layers, pins, pin order and outline;
``equiv`` compared the routed netlist with the patched RTL resynthesised,
and ``rtl`` with the patched RTL. The bench's twelve runs, the new
``errors_stale`` among them, ran on the RTL and, in ``gatesim``, on the
synthesised and the final netlist.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=26959 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5428.1 wire_length_um=5.1916e+05 power_mw=168.84 period_ns=0.888 setup_slack_ns=0.017284 hold_slack_ns=0.00632 timed_endpoints=42290 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2 re_per_kcycle=248.2 lanes=1
   SIGNOFF PASS pusch_fast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==================================================
figure                             value
=================================  ==================================================
cells added, removed, resized      0, 0, 0
cells moved                        0
nets routed again (frozen check)   46
spare cells used                   22 of 341
setup slack (SS), whole top        +17.3 ps
hold slack (FF), whole top         +6.3 ps
worst setup on a changed net       +200.5 ps at SS (eco_stale_both_n, flow's extraction)
worst hold on a changed net        +20.7 ps at FF (eco_status_errors_3_d, flow's extraction)
longest changed net                97.0 um (eco_stale_release_n_1, M1,M2,M3,M4,M5,M6,M7)
power (workload, TT)               168.8 mW
=================================  ==================================================

The change's nets, their cells, wires and slack in each mode are in
``build/pusch_fast_eco/change_nets_func.rpt`` and ``change_nets_shift.rpt``
(``flow/pusch/change_report.tcl``); the rows on changed nets come from
that report, on the flow's own extraction of the final database.


The changed grade keeps its base's worst paths: setup +17.3 ps at SS on the
partitions' scan enable (+18.4 ps on the base, the 1.1 ps from the changed
nets' coupling on the routes), and hold +6.3 ps at FF at bank 2's SRAM
address input, as on the base. The clear's short path from ``axil_clk``,
which held by 3.3 ps at FF on the first change, has its spare buffer and
holds by 36.9 ps. ``crossings`` found no unlisted crossing, and every bench
run, ``errors_stale`` among them, passed on the final netlist from three
random starts and from all ones (``gatesim``). IR drop 1.64% VDD and 1.23%
VSS, as on the base.
