Top run 7: power and IR drop, and the top grid
==============================================

The specification's limits dropped the macro power of the decision SRAM at
the top, so the power and IR checks ran at the top for the first time
(``signoff run signoff/pusch.toml --only power,ir``), on the frozen layout
of the build at commit 4842f3c. Power passed at 155.1 mW, each partition
counting with the 25.58 mW of its own run. IR drop failed at 9.6% on both
rails against the top's 2.0%:

.. code-block:: text

   fail drop/VDD: 9.6039 % (at most 2), 67.2 mV at u_det0 (63.99, 64.077)
   fail drop/VSS: 9.6043 % (at most 2), 67.2 mV at u_det0 (63.99, 63.693)

The drop map (``ir/VDD.voltage.csv``, worst cell in each 25 um square) was
high everywhere, 23 mV next to the bumps and 35 to 41 mV in the middle of
the column, with each partition's own point 20 to 30 mV below the cells
around it. The M8 and M9 straps were 1.6 um wide at a 50 um pitch, one
strap of each rail per bump, at 0.40 ohm a square, so the current of each
bump (about 4.6 mA) spread through a mesh of about 12.5 ohm a square.

Three changes to the grid, and none to the placement, were tried on the
same netlist, each as a full layout of the top from its floorplan:

=====  ==========================================================  ==========  ==========  ==============
step   grid                                                        VDD drop    VSS drop    worst place
=====  ==========================================================  ==========  ==========  ==============
0      M7 0.544 um / 10.8 um, M8 and M9 1.6 um / 50 um             9.60%       9.60%       ``u_det0``
A      M8 and M9 1.6 um / 10 um                                    3.21%       3.14%       ``u_det0``
B      as A, M7 every 5.4 um                                       2.68%       2.54%       ``u_det0``
C      as B, M8 straps of each rail under its bumps                1.49%       1.12%       ``u_det0``    
D      as A, M8 straps of each rail under its bumps                2.00%       \-          ``u_det0``    
=====  ==========================================================  ==========  ==========  ==============

Denser M8 and M9 straps took the drop to a third. The segment currents
(``ir/VDD.current.csv``) then showed each bump's whole current, 5.7 to
6.1 mA, running 6 to 7 um along its M9 strap to the next M8 strap of its
rail, since the M8 straps of VDD lay at 9.66 + 10k um and the bumps at
12.5 + 50j um. That run alone cost about 8 mV. With the M8 offset at
5.34 um the M8 straps of VDD lie at 12.5 + 10k um and those of VSS at
7.5 + 10k um, so every bump sits on an M8 and M9 crossing of its rail.

Grid C passed, and is the grid of the flow from this run on:

.. code-block:: text

   PASS  power        4 of 4 items passed, 575 s
           note: each detector counts with the 25.58 mW of its own run
   PASS  ir           2 of 2 items passed, 1191 s
           pass drop/VDD: 1.4889 % (at most 2), 10.4 mV at u_det0 (63.99, 64.077)
           pass drop/VSS: 1.1239 % (at most 2), 7.87 mV at u_det2 (361.53, 63.693)

Grid D, with the M7 straps at their old 10.8 um pitch, missed on VDD by
0.002% (14 mV at ``u_det0``), so the denser M7 straps stay. Its VSS result
was not read. The worst point of every grid is a partition's own node, at
which the analysis takes the partition's whole current. The top's own cells
saw at most 14.3 mV in grid B, and the middle of the column, where the
banks stand, was the worst part of the top.

The grid changes moved the top's layout, since the placement and routing
see the new straps and vias. In the layout flow's final timing, setup at SS
went from +36.1 to +50.3 ps and hold at FF from +8.2 to +8.5 ps in grid C.
The sign-off figures of the new layout are those of the release run. The
top's supply pins are the M9 straps, so the frozen pin table
(``flow/pins.tsv``) now holds 84 supply shapes of the top in place of 17;
its signal pins and both outlines are unchanged.

Each grid was built in a clone of commit 4842f3c with the partition's
layout copied in (``make pusch-gds``), and judged with
``signoff run signoff/pusch.toml --only power,ir`` beside the partition's
passing run.
