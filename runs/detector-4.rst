Detector run 4: frozen outline and whole sign-off
=================================================

The outline was frozen from the routed area of run 3, whose cells, taps and
macros took 8,556 um2 (51.8% of a 128.52 um core). The core is now 125.82 um
square (233 row pairs) and the die 127.98 um. The whole flow was rebuilt from
synthesis at commit 6864b39, with the output last flags qualified by their
valid and with eight layout threads.

============================  ===========  ===========
Figure                        Run 3        Run 4
============================  ===========  ===========
Die                           130.68 um    127.98 um
Routed utilization            51.8%        54.1%
Cells after routing           33,134       33,496
Flow setup WNS (SS)           +34.8 ps     +34.8 ps
Flow hold WNS (FF)            --           +13.2 ps
Sign-off setup slack          +39.7 ps     +40.6 ps
Sign-off hold slack           +9.9 ps      +12.2 ps
Power (workload)              25.7 mW      25.6 mW
Router violations             0            0
============================  ===========  ===========

The whole sign-off run (``signoff run signoff/detector.toml --record``)
passed every check but record, which failed only because the pending row for
the record was left in after the record was written:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row detector:record: remove the row
   SIGNOFF FAIL detector (not signed off): 27 passed; failed: record

The row was removed and the figures committed in runs/signoff.csv. A further
whole run on the same layout then passed:

.. code-block:: text

   SIGNOFF PASS detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

With it, the top's levels check passes on this GDS (``--only levels``).

Four mutants in the partition survive the top's bench (det_sched lines 205
and 242, det_ici line 168, det_estimates line 99); the control bar of 14 of
20 still passes.
