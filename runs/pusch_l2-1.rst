Two-lane top run 1: partition power and the derivative's grid
=============================================================

Review finding DR-18 expected a two-lane partition to draw 36 to 44 mW
against the release's 25.6 mW, which would lift the release's worst point of
drop, a partition's own node, from 1.49% to 2.1 to 2.6% of the supply. The
derivative's grid and bumps were therefore sized from a measured partition
power, on the derivative's own floorplan, before its outline and pins were
frozen.

Partition power
---------------

The power check refused the placed partition
(``signoff run signoff/detector_l2.toml --only power -D layout=2_place``
ended with "extraction found no routed net"), so it ran on the first routed
layout at the partition's final outline (135.54 um square, 54.1% routed),
with the top's workload as the partition's bench runs it:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1292 s
   figures: power_mw=30.793

A two-lane partition draws 30.8 mW, 20% more than a one-lane one and below
the review's estimate. Its macros account for 15.6 mW of it (the
specification's 3 mW and 1 mW per macro, and the Liberty views' own
figures).

Grid and bumps
--------------

The top was laid out to its routed GDS four times on the same netlist and
partition, with ``flow/pusch/settings_l2.tcl`` and the bumps of
``signoff/pusch_l2.toml`` as in the table, and judged with
``signoff run signoff/pusch_l2.toml --only power,ir``. These runs gave each
partition its 30.793 mW by ``power.macro_mw.detector``, because the top takes
a partition's own run only where that run has judged the partition's GDS,
and the power-only run had not. Run A is the release's grid and bump array
on the wider die, where the VSS bumps lie up to 29.7 um from a partition's
centre.

=====  ===========================================  ================  ==========  ==========  ================
run    grid                                         bumps             VDD drop    VSS drop    worst place
=====  ===========================================  ================  ==========  ==========  ================
A      M7 0.544 um / 5.4 um, M8 and M9 1.6 um / 10   release's array   1.85%       1.61%       ``u_det0``
B      as A                                         10 um NE, 48/45   1.82%       1.55%       ``u_det0``
C      as B, M8 and M9 2.0 um                        10 um NE, 48/45   1.59%       1.33%       ``u_det0``
D      as C, M7 every 2.7 um                         10 um NE, 48/45   1.33%       1.15%       ``u_det2``
=====  ===========================================  ================  ==========  ==========  ================

Every run passed the top's 2.0%, since the partition drew less than the
review expected. Shifting the array 10 um east and north brings the nearest
bump of each rail to within 21.5 um of every partition's centre and gained
little. The wider M8 and M9 straps (2.0 um is the kit's widest on these
layers; 3.2 um stopped the grid generator with PDN-0107) and the denser M7
straps gained 0.25 and 0.26 points each, because the partition's current
enters the top's grid at one point and spreads through M7 first. Grid D
leaves 0.67 points of the top's share free, room for a partition that draws
up to about 45 mW, the top of the review's range. It went into the flow:

.. code-block:: text

   pass drop/VDD: 1.3257 % (at most 2), 9.28 mV at u_det2 (381.942, 66.777)
   pass drop/VSS: 1.1544 % (at most 2), 8.08 mV at u_det0 (67.77, 66.393)
   total: 177.7 mW on the run test=workload, mode func, corner TT

Denser M7 straps take routing tracks from the top's highest signal layer.
In the layout flow's final report, setup at SS went from +42.7 ps (grid A)
to +41.0 ps (C) and +37.7 ps (D), and hold at FF stayed between +8.2 and
+8.5 ps; the routed top had no violation in any run.

Each run was built in a copy of the working tree with the routed partition
copied in. The sign-off figures of the derivative are those of its recorded
run, pusch_l2-2.
