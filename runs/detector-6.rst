Detector run 6: recorded sign-off of release 1.1
================================================

Release 1.1 was built at commit 6b537ad in a clean checkout with an empty
build folder. After ``make cases``, the layouts and views of both lane
counts were made side by side (``make LANES=1 synth-detector synth-pusch
detector-abstract detector-gds pusch-gds views``, and the same with
``LANES=2``), and then ``make release`` and ``make derivative`` ran each
build's checks and pictures. The one-lane partition was signed off whole
with ``signoff run signoff/detector.toml -j 4 --record --out
build/signoff/detector``. It passed, and the record check wrote its 17
figures to ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_re_per_kcycle=248.2 bench_lanes=1 bench_sustained_from_ns=30758 bench_sustained_to_ns=70357 bench_cycles=92301 synth_cells=28610 die_area_um2=16379 core_area_um2=15831 cell_area_um2=5360.1 wire_length_um=1.7449e+05 power_mw=25.579 period_ns=1 setup_slack_ns=0.040648 hold_slack_ns=0.012192 timed_endpoints=33741 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures line is the one that the recorded run of release 1.0
(detector-5) printed, figure for figure, so release 1.0's figures stand
unchanged. The layout is release 1.0's too. ``make release`` compared the
netlists, the routed DEF files, the LEF and the three Liberty views by
SHA-256, and the GDS files without their time stamps, and printed
``check-release: the one-lane build equals release 1.0``. The verdict
counts two more checks than detector-5's. ``lock`` passed (``0 of 15
locked files are missing or changed``), since this time the checkout had
the locked limits beside it, and ``faults`` passed, because the
configuration now plants two bad inputs that the project's checks must
reject (``FAIL pins: est_req_addr[0] moved`` and ``sdc_detector_func_ss:
FAIL``). Every other check passed with the same notes as in release 1.0's
log, including the two mutant survivors and the 669 of 20,134 compare
points that the ``rtl`` check leaves to random cycles.

=========================  ============  ============
Figure                     Run 5 (1.0)   Run 6 (1.1)
=========================  ============  ============
Setup slack (SS)           +40.6 ps      +40.6 ps
Hold slack (FF)            +12.2 ps      +12.2 ps
Power (workload, TT)       25.6 mW       25.6 mW
IR drop, VDD               0.33%         0.33%
Synthesized cells          28,610        28,610
Routed cells               33,496        33,496
Die area                   16,379 um2    16,379 um2
Timed endpoints            33,741        33,741
=========================  ============  ============

Worst paths
-----------

=====  =====  ===========  ===================================  ===================================
mode   check  slack        start                                end
=====  =====  ===========  ===================================  ===================================
func   setup  +40.6 ps     ``u_estimates.e0_h_q[0]`` (SS)       ``u_estimates.e1_sq_q[21]/D``
func   hold   +12.2 ps     ``u_writer.u_derotate.rotated[39]``  ``u_smp_b.u_macro/wd_in[39]`` (FF)
shift  setup  +9,040.6 ps  ``u_estimates.e0_h_q[0]`` (SS)       ``u_estimates.e1_sq_q[21]/D``
shift  hold   +12.2 ps     the same path as in func (FF)
=====  =====  ===========  ===================================  ===================================

The setup path squares the first estimate's magnitude. The flop's output
drives 13 loads (111 ps), and 22 cells follow, nine of them full adders,
for another 0.77 ns. No net on the path carries more than 8.5 fF, so logic
depth dominates it and wire does not. In the report the capture pin's clock
comes 31 ps earlier than the launch pin's, although the timer's arrivals
without derating differ by less than 1 ps at the two pins. The 5% derate
on the two clock branches makes the difference, and reconvergence
pessimism removal returns 17 ps of it.

The hold path runs from the derotator's output register through an inverter
and one buffer (``rebuffer1146``) to the write data of sample macro B, in 80
ps. The macro's 50 ps hold time, from its typical-only view, dominates. The
capture clock reaches the macro 18.5 ps after the launch register, the
uncertainty adds 8 ps and reconvergence credit returns 8.5 ps, so the data
must take 68.0 ps and takes 80.2 ps. In shift the same hold path is the
worst, and the setup path has the 10 ns period's slack.

IR drop, coverage and mutants
-----------------------------

.. code-block:: text

   drop/VDD   pass  0.33486 % (at most 1), 2.34 mV at u_dec.u_macro (49.5, 22.272)
   drop/VSS   pass  0.31829 % (at most 1), 2.23 mV at u_dec.u_macro (49.5, 21.888)
   lines      pass  98.827 % (at least 90), 674 of 682 covered
   branches   pass  98.214 % (at least 90), 275 of 280 covered
   all        pass  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control    pass  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The worst point of both rails is on the decision macro (``u_dec.u_macro``,
``fakeram7_256x32``), which stands at the south edge. The worst standard
cell in the VDD map is a clock leaf buffer (``clkbuf_leaf_61_clk``, 1.88 mV
at (63.07, 14.85) um). The macro's power is the specification's estimate, so
the drop is an estimate too. The uncovered branches are the saturation
limits of ``det_saturate`` and ``det_tail`` and one header case of
``det_input`` (``coverage/uncovered.txt``). The two survivors among the 30
drawn mutants are ``u_ici.table_valid``'s condition stuck at 1 (mutant 27)
and bit 0 of ``u_writer.last_slot`` inverted (mutant 30), as in release 1.0.
Mutant 15, a clock gate's test pin, was set aside by rule and redrawn.

Read for this record: the run's log and ``report.json``, the setup and
hold reports of both modes at SS and FF with the timer's clock sink
list, both drop maps, ``coverage/uncovered.txt`` and
``mutants/mutants.csv``. The TT reports, the slew, capacitance and fanout
reports and the logs of drc, lvs, gatesim and equiv were not read beyond
their lines in the report. Release 1.0's run does not print the coverage
and mutant percentages, so only its notes were compared for those checks.
