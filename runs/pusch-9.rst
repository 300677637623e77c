Top run 9: recorded sign-off of release 1.1
===========================================

The one-lane top was signed off from the release 1.1 build of detector-6
(commit 6b537ad, a clean checkout and an empty build folder, both lane
counts built with ``make LANES=1 ...`` and ``make LANES=2 ...``, then
``make release`` and ``make derivative``). After the partition's recorded
run, the top was signed off whole with ``signoff run signoff/pusch.toml
--record``. It passed, and the record check wrote its 18 figures to
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=26043 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5317 wire_length_um=5.2658e+05 power_mw=155.11 period_ns=1 setup_slack_ns=0.06035 hold_slack_ns=0.0075 timed_endpoints=42189 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2
   SIGNOFF PASS pusch: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures line is the one that the recorded run of release 1.0 (pusch-8)
printed, figure for figure, so release 1.0's figures stand unchanged. The
top's netlist and routed DEF are release 1.0's by SHA-256, as ``make
release`` checked for the whole one-lane build. The verdict counts one
more check than pusch-8's, because ``faults`` now plants two bad inputs
and saw both rejected (``FAIL pins: s_smp_tdata[0] now follows
s_smp_tdata[1]`` and ``pusch_abstract: FAIL``). ``levels`` read
detector-6's passing report, and ``power`` counted each partition with the
25.58 mW of that run. The ``rtl`` check again leaves 211 of 24,933 compare
points to 20,000 random cycles. Its ``rtl/points.txt`` lists them as the
correlator's eight products and its sum and ``u_est.u_offset.mul_p``, the
registers that pusch-8 names.

=========================  ===============  ===============
Figure                     Run 8 (1.0)      Run 9 (1.1)
=========================  ===============  ===============
Setup slack (SS)           +60.4 ps         +60.4 ps
Hold slack (FF)            +7.5 ps          +7.5 ps
Power (workload, TT)       155.1 mW         155.1 mW
IR drop, VDD / VSS         1.49% / 1.12%    1.49% / 1.12%
Coverage, lines/branches   98.9% / 98.1%    98.9% / 98.1%
Mutants, all / control     97% / 85%        97% / 85%
Cells, top (routed)        33,633           33,633
Die area                   113,164 um2      113,164 um2
=========================  ===============  ===============

Worst paths
-----------

=====  =====  ==========  =============================================  ===============================================
mode   check  slack       start                                          end
=====  =====  ==========  =============================================  ===============================================
func   setup  +60.4 ps    ``u_est.u_prefetch.g_entry[0].data[2]`` (SS)   ``u_est.u_correlator.product_i[0][21]/D``
func   hold   +7.5 ps     ``u_est.u_correlator.second_held[8]`` (FF)     ``u_est.u_prefetch.g_entry[0].data[13]/SI``
shift  setup  +4,648 ps   ``scan_lockup_2/Q`` (SS)                       ``u_det1/scan_in[0]``
shift  hold   +7.5 ps     the same path as in func (FF)
=====  =====  ==========  =============================================  ===============================================

The setup path is the correlator's multiplier from a prefetched estimate
word. After the flop, 18 cells, three of them full adders, take 0.78 ns.
Its nets are at most 3.7 um long on M1 to M4 and carry at most 4.6 fF, so
logic depth dominates. Both ends sit behind clock gates (the prefetch
entry's and the product's), and in the report the capture clock comes
61 ps earlier than the launch clock. Without derating the two pins differ
by 7.5 ps, and reconvergence pessimism removal returns 31 ps.

The hold path is a scan hop with no cell between the two flops, so the data
takes only the flop's 40 ps. The launching flop sits behind the correlator's
``u_second_gate`` and the capturing one behind the prefetch entry's gate,
and the capture clock arrives 34.6 ps later in the report (4.9 ps without
derating). With 8 ps of uncertainty and a 6.9 ps hold time, less 17.3 ps of
reconvergence credit, the data must take 32.2 ps, and it takes 39.7 ps, so
the clock dominates. In shift the setup path is the lockup latch ahead of
``u_det1``'s chain. The latch opens on the falling edge, so the path has
half the 10 ns period, and the data takes 143 ps from the latch's clock
through one buffer.

IR drop, coverage and mutants
-----------------------------

.. code-block:: text

   drop/VDD   pass  1.4889 % (at most 2), 10.4 mV at u_det0 (63.99, 64.077)
   drop/VSS   pass  1.1239 % (at most 2), 7.87 mV at u_det2 (361.53, 63.693)
   lines      pass  98.9 % (at least 90), 1529 of 1546 covered
   branches   pass  98.104 % (at least 90), 621 of 633 covered
   all        pass  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control    pass  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The worst point of each rail lies near the centre of a partition, where the
analysis takes the partition's whole current. Among the top's own cells the
VDD map is worst at the clock buffer ``clkbuf_3_1_0_clk`` in the column,
6.50 mV (0.93%) at (223.29, 150.93) um, and the VSS map at a read register
of bank 1 (``u_xbar.u_bank1.read_data[117]``), 7.63 mV (1.09%) at
(248.43, 118.80) um. The macros' power is the specification's estimate, so
these drops are estimates. The survivors are mutant 27 (a bit of
``u_det0``'s sample saturation stuck at 1), 98 (``chain_valid[0]`` of
``u_det0.u_sched`` stuck at 1), 99 (``u_det3.u_sched.decide`` stuck at 1)
and 106 (the ICI table builder's ``state == BUILD`` stuck at 1 in
``u_det3``), the same four as in release 1.0.

Read for this record: the run's log and ``report.json``, the setup and
hold reports of both modes at SS and FF with the timer's endpoint and
clock sink lists, the routed DEF for the worst paths' nets, both drop maps,
``rtl/points.txt``, ``coverage/uncovered.txt`` and ``mutants/mutants.csv``.
The TT reports, the slew, capacitance and fanout reports and the logs of
drc, lvs, gatesim and equiv were not read beyond their lines in the
report. The run's log does not repeat its
command line, and its record check's line (``18 figures were written to
runs/signoff.csv``) shows that it ran with ``--record``.
