Two-lane partition run 1: recorded sign-off of release 1.1
==========================================================

The two-lane partition was built at commit 6b537ad in a clean checkout with
an empty build folder (``make LANES=2 ... views``, then ``make derivative``
for the project's own checks), and signed off whole with
``signoff run signoff/detector_l2.toml --record``. It passed, and its
figures are the ``detector_l2`` rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS detector_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_re_per_kcycle=496.3 bench_lanes=2 synth_cells=35082 die_area_um2=18371
            core_area_um2=17790 cell_area_um2=6402.1 power_mw=30.793 setup_slack_ns=0.038978
            hold_slack_ns=0.004969 timed_endpoints=38657 lanes=2

The lock check compared the project's limits with the locked ones and
passed. The goals check judged the lane count (2) and the workload's rate
of 496.3 REs per 1,000 cycles, and the faults check saw both planted bad
inputs (two pins swapped in the routed DEF, an output delay moved in a flat
SDC view) fail the project's checks.

========================  ==================  ==================
figure                    one lane (det.-6)   two lanes
========================  ==================  ==================
setup slack (SS)          +40.6 ps            +39.0 ps
hold slack (FF)           +12.2 ps            +5.0 ps
power (workload, TT)      25.6 mW             30.8 mW
IR drop (limit 1.0%)      0.33%               0.74%
synthesized cells         28,610              35,082
routed cells              33,496              40,343
die area                  16,379 um2          18,371 um2
routed utilization        54.1%               54.1%
coverage, lines/branches  98.8% / 98.2%       98.8% / 98.2%
mutants, all/control      93% / 100%          97% / 100%
========================  ==================  ==================

Worst paths
-----------

=====  =====  ==========  =====================================  =====================================
mode   check  slack       start                                  end
=====  =====  ==========  =====================================  =====================================
func   setup  +39.0 ps    ``u_tail.early[22]`` (SS)              ``u_tail.t1_high[23]/D``
func   hold   +5.0 ps     ``in_data[61]`` (FF)                   ``u_input.bus_data[61]/D``
shift  setup  +9,039 ps   ``u_tail.early[22]`` (SS)              ``u_tail.t1_high[23]/D``
shift  hold   +5.0 ps     the same path as in func (FF)
=====  =====  ==========  =====================================  =====================================

The setup path is the tail's first product, which sums the late lane's
branch into the high half: 33 cells, nine of them full adders, take 0.82 ns
of the period, so logic depth dominates it and the wires do not. The hold
path runs from an input port, whose minimum delay the budget sets at 0 from
the partition's clock pin, through one repair buffer into the input
register; the partition's clock tree reaches the register 18.6 ps after
the port's reference, which the repair buffer and the register's 7.5 ps
hold time nearly use up. In the block, that port is driven by a top
register across the column, and flat timing of both levels gives +8.2 ps
of hold at FF and +4.0 ps at SS (``make LANES=2 check-flat-timing``).

The partition's IR drop is 0.74% (5.2 mV, at a clock leaf buffer at
(57.24, 45.63) um), against 0.33% with one lane and the partition's share
of 1.0%. The drop map was not read further.
