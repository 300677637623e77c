Speed grade partition run 2: recorded sign-off of detector_fast, clean build
=============================================================================

The speed grade's partition was built at commit 3b6d9fe from a clean
checkout with an empty build folder (``make -k GRADE=fast build``, beside
``make LANES=1 build`` and ``make LANES=2 build`` of the same checkout),
and signed off whole with ``signoff run signoff/detector_fast.toml -j 4
--record`` at that commit, in a second checkout of the same commit that
read the same build folder. It passed. The figures it wrote to
``runs/signoff.csv`` equal those of detector_fast-1 (commit 696511a, on the
development build folder) digit for digit, so the file did not change; the
routed partition is the same layout.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=27313 bench_sustained_to_ns=62477 bench_cycles=92301 synth_cells=29754 die_area_um2=16379 core_area_um2=15831 cell_area_um2=5408.1 wire_length_um=1.7752e+05 power_mw=28.104 period_ns=0.888 setup_slack_ns=0.02693 hold_slack_ns=0.008106 timed_endpoints=33721 exceptions=1 excepted_endpoints=0 lanes=1
   SIGNOFF PASS detector_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check compared the grade's limits and the other locked files with
the locked ones and passed (17 files). The release run of the same build
(``--release``, run table row 33) passed with 30 checks, the record among
them (20 of 20 figures within 2%).

=========================  ===================  ===================
figure                     detector (det.-6)    detector_fast-2
=========================  ===================  ===================
period                     1.0 ns               0.888 ns
setup slack (SS)           +40.6 ps             +26.9 ps
hold slack (FF)            +12.2 ps             +8.1 ps
power (workload, TT)       25.6 mW              28.1 mW
IR drop (limit 1.0%)       0.33%                0.37% VDD, 0.36% VSS
synth_cells figure         28,610               29,754
routed utilization         54.1%                54.4%
SLVT share, routed         0.4%                 10.2%
coverage, lines/branches   98.8% / 98.2%        98.8% / 98.2%
mutants, all/control       93% / 100%           93% / 100%
=========================  ===================  ===================

Worst paths
-----------

Read from the run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

=====  =====  ============  ==================================================  ===========================================
mode   check  slack         start                                               end
=====  =====  ============  ==================================================  ===========================================
func   setup  +26.9 ps      ``g_lane[0].u_lane.w[7][3]`` (SS)                   ``g_lane[0].u_lane.l8_wp_q[26]/D``
func   hold   +8.1 ps       ``u_writer.u_derotate.g_branch[3].common[4]`` (FF)  ``u_estimates.g_ring[1].stored[33]/SI``
shift  setup  +9,138.9 ps   the same path as in func (SS)
shift  hold   +8.1 ps       the same path as in func (FF)
=====  =====  ============  ==================================================  ===========================================

The setup path is a lane's weight product: 20 cells after the launching
flop's clock pin (its QN among them), five of them full adders, take 0.78
ns from the clock pin to the capture pin, so logic depth dominates it. The
capture flop's clock arrives 0.171 ns after the next edge against 0.203 ns
at the launch, on another leaf of the tree, which the reconvergence credit
(15.4 ps) partly returns. In release 1.0 (detector-6) the worst setup path
was the estimate unit's square, ``u_estimates.e0_h_q[0]`` to
``u_estimates.e1_sq_q[21]``, +40.6 ps at 1.0 ns; at 0.888 ns it would
have missed by about 71 ps in the release's cells (review finding DR-19),
and with SLVT freed for repair it is no longer among the worst paths.

The hold path is a scan hop from the derotator into the estimate ring,
whose capture flop sits behind the ring's clock gate and is clocked 17 ps
after the launch; the hop has no delay cell, so the clock skew dominates
it. Release 1.0's worst hold path was a derotator register into the
sample SRAM ``u_smp_b.u_macro`` (+12.2 ps at FF), whose hold requirement
dominated it.

The partition's IR drop is 0.37% on VDD and 0.36% on VSS (2.56 mV at the
clock leaf buffer ``clkbuf_leaf_15_clk`` at (25.60, 91.53) um), against the
share of 1.0%. Power rose 9.8% from the release's 25.6 mW, less than the
clock's 12.6%. The drop map was not read beyond the worst point.

Coverage and mutants, as the report gives them:

.. code-block:: text

   lines 98.827 % (at least 90), 674 of 682 covered
   branches 98.214 % (at least 90), 275 of 280 covered
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The two survivors are mutants 27 (``rtl/det_ici.sv:101``, a condition of
the table's rebuild stuck at 1) and 30 (``rtl/det_writer.sv:155``, a bit of
``last_slot`` inverted), the same as in detector_fast-1 and the release's.
Neither was worked by hand in this run. The TT timing reports, the slew,
capacitance and fanout reports and the logs of drc, lvs, gatesim and equiv
were not read beyond their lines in the report.
