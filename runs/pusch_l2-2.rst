Two-lane top run 2: recorded sign-off of release 1.1
====================================================

The two-lane top comes from the release 1.1 build of detector-6 and pusch-9
(commit 6b537ad, a clean checkout and an empty build folder, ``make LANES=2
...`` beside ``make LANES=1 ...``, then ``make derivative``), with grid D of
pusch_l2-1. In its routed DEF the M7 straps stand in pairs every 2.7 um (5.4
um in pusch-9), and the M8 and M9 straps are 2.0 um wide (1.6 um) at the
same pitch. A first recorded run at 6b537ad failed the crossings check,
because ``related_clocks`` stood under ``[vars]`` in
``signoff/pusch_l2.toml`` and was read as a variable. Commit bbd9e2c moves
the line to the top level and changes no source, constraint or flow file.
``signoff run signoff/pusch_l2.toml --record`` then ran at bbd9e2c on the
same build folder, after detector_l2-1. The failed run's report was not read
for this record.

.. code-block:: text

   figures: bench_re_per_kcycle=496.3 bench_lanes=2 bench_sustained_from_ns=20850 bench_sustained_to_ns=40653 bench_cycles=51733 synth_cells=26083 die_area_um2=1.264e+05 core_area_um2=48254 cell_area_um2=5242.1 wire_length_um=5.46e+05 power_mw=177.66 period_ns=1 setup_slack_ns=0.044253 hold_slack_ns=0.006813 timed_endpoints=42189 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.15 re_per_kcycle=496.3 lanes=2
   SIGNOFF PASS pusch_l2: 30 passed; not applicable: frozen, antenna, rebuilt, record

The crossings check now notes that clk and axil_clk are declared related and
left to timing. ``levels`` read detector_l2-1's passing report (the checksum
in ``report.json`` is that run's), and ``power`` counted each partition with
30.79 mW. The ``rtl`` check leaves pusch-9's 211 compare points and bit 20
of ``u_est.u_correlator.dot[2]`` to random cycles.

=========================  ===============  ===============
Figure                     pusch-9          pusch_l2-2
=========================  ===============  ===============
Setup slack (SS)           +60.4 ps         +44.3 ps
Hold slack (FF)            +7.5 ps          +6.8 ps
Power (workload, TT)       155.1 mW         177.7 mW
IR drop, VDD / VSS         1.49% / 1.12%    1.33% / 1.15%
Coverage, lines/branches   98.9% / 98.1%    98.9% / 98.1%
Mutants, all / control     97% / 85%        100% / 90%
Cells, top (synth/routed)  26,043 / 33,633  26,083 / 32,918
Die area                   113,164 um2      126,398 um2
=========================  ===============  ===============

Worst paths
-----------

=====  =====  ==========  =============================================  ===============================================
mode   check  slack       start                                          end
=====  =====  ==========  =============================================  ===============================================
func   setup  +44.3 ps    ``u_est.u_prefetch.g_entry[0].data[3]`` (SS)   ``u_est.u_correlator.product_i[0][17]/D``
func   hold   +6.8 ps     ``s_est_tdata[27]`` (input, FF)                ``u_est.in_data[27]/D``
shift  setup  +4,671 ps   ``scan_lockup_1/Q`` (SS)                       ``u_det0/scan_in[1]``
shift  hold   +6.8 ps     the same path as in func (FF)
=====  =====  ==========  =============================================  ===============================================

The setup path is pusch-9's, from the same prefetch entry (bit 3 against bit
2) into the same product (bit 17 against bit 21). After the flop, 17 cells,
three of them full adders, take 0.80 ns on nets of M1 to M4, so logic depth
dominates. The data path is 22.6 ps longer than pusch-9's, and its slowest
stages are an AO22 driving 16 loads over 8.2 um (11.7 fF, 57 ps) and the
adder chain, whose edges slow to 110 ps. Both clocks arrive later on the
wider die (414 against 386 ps mean register arrival at SS, without
derating), which costs 2.4 ps net, and reconvergence credit and a smaller
setup time return 8.9 ps, so the path lost 16.1 ps.

The hold path replaces pusch-9's scan hop, which the derivative's chain
order does not contain. The input's minimum delay is 0 from the clock pin
that the constraints take as the port reference, at the mean arrival
(``u_xbar.u_bank1.read_data[51]``), 225.0 ps after the edge with the early
derate. The input register's clock comes through the estimator's input clock
gate at 252.1 ps with the late derate (3.8 ps before the reference without
derating), and no reconvergence credit applies. With 8 ps of uncertainty and
2.5 ps of hold time the data needs 37.6 ps. It takes 44.4 ps through the
port's driver, 82 um of M5 up from the south edge and one hold buffer
(``hold5683``), so the clock derate dominates. In pusch-9 this bit has a
buffer at the pin and two hold buffers, and the worst estimate input has
+11.6 ps. The shift setup paths of both tops run from a lockup latch, which
launches on the falling edge, into a partition's scan input.

None of these paths' data nets crosses the channel between partitions or
uses M6 or M7, so the denser M7 straps do not show in them. The plain
channel is 9.98 um in both tops, and the column between the partition pairs
is 178.6 um wide against 169.6 um. In the top's own timing the worst setup
into a partition's data pins is +195.2 ps (``u_disp.bus_data[80]`` to
``u_det3/in_data[80]``, pusch-9 +215.0 ps), and the worst hold there
+64.9 ps (``u_det1/est_rsp_data[50]``, pusch-9 +71.8 ps).

IR drop, coverage and mutants
-----------------------------

.. code-block:: text

   drop/VDD   pass  1.3257 % (at most 2), 9.28 mV at u_det2 (381.942, 66.777)
   drop/VSS   pass  1.1544 % (at most 2), 8.08 mV at u_det0 (67.77, 66.393)
   lines      pass  98.91 % (at least 90), 1542 of 1559 covered
   branches   pass  98.119 % (at least 90), 626 of 638 covered
   all        pass  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control    pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

These are grid D's drops in pusch_l2-1. The worst points lie near the
centres of ``u_det2`` and ``u_det0``, where the analysis takes each
partition's current, and see 9.28 mV on VDD against 10.42 mV in pusch-9
although each partition draws 20% more. Among the top's own cells the VDD
map is worst at the clock buffer ``clkbuf_leaf_20_clk``, 6.54 mV (0.93%) at
(258.77, 166.59) um, as in pusch-9 (6.50 mV), and the VSS map at
``clkbuf_leaf_62_clk``, 5.49 mV (0.78%) at (188.08, 124.20) um, against
7.63 mV. The uncovered branch points are pusch-9's 12. Mutants 99 and 108
survive, the same changes as pusch-9's 99 and 106. pusch-9's survivors 27
and 98 were not among this run's draws.

Read for this record: the log (which does not repeat its command line),
``report.json``, the SS and FF setup and hold reports of both modes with the
timer's endpoint and clock sink lists, the routed DEF of the worst paths'
nets and the grid, both drop maps, ``rtl/points.txt``,
``coverage/uncovered.txt`` and ``mutants/mutants.csv``. The TT reports, the
slew, capacitance and fanout reports and the other checks' logs were not
read.
