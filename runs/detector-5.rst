Detector run 5: recorded sign-off of release 1.0
================================================

The partition was rebuilt at commit 68f28ae in a clean checkout with an
empty build folder (``make all``), and signed off whole with
``signoff run signoff/detector.toml --record``. It passed, and its figures
are the partition's rows in ``runs/signoff.csv``. The partition's layout is
the same as in run 4: the netlist, DEF and parasitics of the release build
have the same checksums as those of the build of commit 4842f3c, and only
the GDS differs, by its time stamp.

.. code-block:: text

   SIGNOFF PASS detector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=16379 core_area_um2=15831 cell_area_um2=5360.1 power_mw=25.579
            period_ns=1 setup_slack_ns=0.040648 hold_slack_ns=0.012192 timed_endpoints=33741

The lock check was not applicable in this run, because the clean checkout
had no copy of the locked limits beside it. The release run of the same
build (run 6 of the table) compared them and passed the lock check. The goals
check judged the die area of 16,379 um2 against 16,350 to 16,400 um2.

======================  ==========  ==========
Figure                  Run 4       Run 5
======================  ==========  ==========
Setup slack (SS)        +40.6 ps    +40.6 ps
Hold slack (FF)         +12.2 ps    +12.2 ps
Power (workload, TT)    25.6 mW     25.6 mW
IR drop                 0.33%       0.33%
Routed cells            33,496      33,496
Die area                16,379 um2  16,379 um2
======================  ==========  ==========

Worst paths
-----------

=====  =====  ==========  ===================================  ===================================
mode   check  slack       start                                end
=====  =====  ==========  ===================================  ===================================
func   setup  +40.6 ps    ``u_estimates.e0_h_q[0]`` (SS)       ``u_estimates.e1_sq_q[21]/D``
func   hold   +12.2 ps    ``u_writer.u_derotate.rotated[39]``  ``u_smp_b.u_macro/wd_in[39]`` (FF)
shift  setup  +9,040.6    ``u_estimates.e0_h_q[0]`` (SS)       ``u_estimates.e1_sq_q[21]/D``
shift  hold   +12.2 ps    the same path as in func (FF)
=====  =====  ==========  ===================================  ===================================

The setup path is the square of the first estimate's magnitude: 20 levels
of full adders and gates from the register to ``e1_sq_q``, 0.77 ns of the
period, which is logic depth and not wire. The hold path runs from the
derotator's output register to the write data of sample macro B through an
inverter and one repair buffer, and the macro's 50 ps hold time (typical
view, derated) dominates it. In shift the same hold path is the worst, and
setup has the 10 ns period's slack.
