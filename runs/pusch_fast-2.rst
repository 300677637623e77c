Speed grade top run 2: recorded sign-off of pusch_fast, clean build
=====================================================================

The speed grade's top was built at commit 3b6d9fe from a clean checkout
with an empty build folder (``make -k GRADE=fast build``, beside the
release's and the derivative's builds of the same checkout), and signed off
whole with ``signoff run signoff/pusch_fast.toml -j 4 --record`` at that
commit, in a second checkout of the same commit that read the same build
folder, after the partition's runs (detector_fast-2 and the partition's
release run) had passed. It passed. The figures it wrote to
``runs/signoff.csv`` equal those of the top's first recorded run
(pusch_fast-1, commit 696511a, development build folder) digit for digit,
so the file did not change. The lock check compared 17 locked files and
passed, and ``levels`` took the partition's release run
(``build/signoff/detector_fast/report.json says PASS``). The release run
of the same build (row 37 of the run table) passed with 31 checks, the
record among them (22 of 22 figures within 2%), and its timing reports and
drop maps are the same as this run's.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=26676 die_area_um2=1.1316e+05 core_area_um2=43244 cell_area_um2=5391.2 wire_length_um=5.2503e+05 power_mw=168.73 period_ns=0.888 setup_slack_ns=0.013039 hold_slack_ns=0.006453 timed_endpoints=42189 exceptions=1 excepted_endpoints=0 re_per_lane_kcycle=248.2 re_per_kcycle=248.2 lanes=1
   SIGNOFF PASS pusch_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

The first recorded run of the top, pusch_fast-1 at commit 696511a on the
development build folder, wrote the ``pusch_fast`` rows that release 1.2's
run compared with; it has no record file of its own, since its reports
were lost with that build folder; this record gives the paths and maps of
the same figures.

=========================  ======================  ======================
figure                     pusch (pusch-9)         pusch_fast-2
=========================  ======================  ======================
period                     1.0 ns                  0.888 ns
setup slack (SS)           +60.4 ps                +13.0 ps
hold slack (FF)            +7.5 ps                 +6.5 ps
power (workload, TT)       155.1 mW                168.7 mW
IR drop (limit 2.0%)       1.49% VDD, 1.12% VSS    1.64% VDD, 1.30% VSS
synth_cells figure         26,043                  26,676
coverage, lines/branches   98.9% / 98.1%           98.9% / 98.1%
mutants, all/control       97% / 85%               97% / 85%
REs per 1,000 cycles       248.2                   248.2
=========================  ======================  ======================

Worst paths
-----------

Read from the run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

=====  =====  ============  ================================================  ==================================================
mode   check  slack         start                                             end
=====  =====  ============  ================================================  ==================================================
func   setup  +13.0 ps      ``s_est_tvalid`` (input, SS)                      ``u_est.slot_qam[1]/D``
func   hold   +6.5 ps       ``u_xbar.u_bank0.command_data[121]`` (FF)         ``u_xbar.u_bank0.u_sram.u_macro/wd_in[121]``
shift  setup  +4,684.0 ps   ``scan_lockup_6`` (SS)                            ``u_det3`` (partition scan input)
shift  hold   +6.5 ps       the same path as in func (FF)
=====  =====  ============  ================================================  ==================================================

The setup path enters at the estimate stream's valid bit. The port's
input budget, 400 ps counted from the clock pin of the reference register
``u_est.state[2]`` (which the tree reaches at 381 ps), takes 45% of the
period; 13 cells after the port (its buffer, three AND gates and the
inverter and buffer pairs that repair put on the valid's fan-out of 11,
an AO32 and a hold buffer) take 376 ps, and the capture flop's clock
arrives 47 ps before the reference register's. The port budget and the
fan-out's buffering dominate it, not logic depth: the top's share of the
grade's input budget (Faster speed grade in the specification) is what
limits it. In release 1.0 (pusch-9) the worst setup path was the
correlator's product, ``u_est.u_prefetch.g_entry[0].data[2]`` to
``u_est.u_correlator.product_i[0][21]``, +60.3 ps at 1.0 ns, 20 cells of
logic; at 0.888 ns synthesis and repair shortened it with SLVT cells, and
it is no longer among the worst.

The hold path is a bank's write data into its SRAM: two cells after the
launch flop (QN and an inverter, 84 ps), against the macro's 50 ps hold
requirement and a macro clock that arrives 29 ps after the launch flop's,
on its own buffer. The SRAM's hold requirement dominates it. In release
1.0 the worst hold path was a scan hop from the correlator into the
prefetch buffer (``u_est.u_correlator.second_held[8]`` to
``u_est.u_prefetch.g_entry[0].data[13]``, +7.5 ps), between two gated
clock branches. In shift the worst setup path is the half-cycle hop from a
lockup latch into a partition's scan input, at the 10 ns shift clock, as in
the release.

Drop map
--------

The top's static drop is 1.64% on VDD (11.5 mV at ``u_det0``, (63.99,
64.08) um) and 1.30% on VSS (9.12 mV at the clock leaf buffer
``clkbuf_leaf_34_clk``, (223.29, 164.70) um), against the limit of 2.0%
per rail. The maps of this run and of the release run of ``pusch`` on the
same build (row 35 of the run table) were compared in 25 um tiles, by the
worst drop in each tile (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of both runs):

=============================  ==========  ===========
tiles (81 in all)              pusch       pusch_fast
=============================  ==========  ===========
VDD over 0.5% of 0.7 V         30          39
VDD over 1.0%                  4           7
VDD over 1.5%                  0           2
VSS over 0.5%                  39          43
VSS over 1.0%                  5           7
VSS over 1.5%                  0           0
=============================  ==========  ===========

The higher power deepens the map without moving it on VDD: the four worst
tiles are the same, one over each partition (the tiles from x = 50 and
350 um, y = 50 and 200 um), and the worst
point is the same point of ``u_det0``, 10.4 mV in the release and 11.5 mV
here. The median tile is 7.2% deeper on VDD and 8.7% on VSS, about the
power's rise (8.8%). The two tiles over 1.5% lie over the two western
partitions. On VSS the worst point moves from ``u_det2`` (7.87 mV) to a
clock leaf buffer between the banks in the middle of the die, whose tile
deepened most (6.6 to 9.1 mV, 38%); the next four tiles that deepened most
(by 2.2 to 2.4 mV) lie between the banks too. The top's own logic there,
its clock tree among it, runs 12.6% faster, and the partitions' own power
rose 9.8%. No tile comes within 0.3 points of the limit.

Coverage and mutants, as the report gives them:

.. code-block:: text

   lines 98.9 % (at least 90), 1529 of 1546 covered
   branches 98.104 % (at least 90), 621 of 633 covered
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The four survivors are those of the release top (pusch-9): mutant 27, a
saturation bound stuck in ``rtl/det_saturate.sv:12``, and the control
mutants 98 (``rtl/det_sched.sv:242``), 99 (``rtl/det_sched.sv:205``) and
106 (``rtl/det_ici.sv:168``), whose reasons the release's record gives. They were not worked again in
this run. The TT timing reports, the slew, capacitance and fanout reports
and the logs of drc, lvs, gatesim and equiv were not read beyond their
lines in the report.
