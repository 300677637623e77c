Top run 5: root delay on extracted wires, port buffers and hold margin
======================================================================

Run 3 showed axil_clk arriving 24 ps to 38 ps after clk at the crossings once
the wires were extracted. The detailed route stage now extracts the wires
after the database is saved, and changes the axil_clk delay buffers one at a
time to SLVT (or RVT, to slow the root) while the largest gap shrinks. The
cells keep their footprint, so no wire moves, and the final stage takes the
list. A first version timed the extraction in place and read the crossings
about 80 ps later than they were:

.. code-block:: text

   Clock: extracted SS axil_clk against clk on 155 crossing paths +83.9 to +117.5 ps, mean +101.9

It changed 13 buffers, and the final timing found axil_clk 16 ps early on
average. The stage now writes the parasitics to a file and reads them into
each corner, as the final stage does, and then reads +12.1 ps to +37.2 ps; 8
buffers are changed.

The sign-off's slack and electrical checks were run on a copy of the top's
configuration whose typical partition view was written from the routed
partition by hand, since the partition flow writes no typical view yet. The
electrical check failed on 95 ports that meet logic without a buffer. The
partition's routed change that buffers bare ports serves the top as well: it
put 259 buffers at the ports and rerouted them with no violation, and both
checks then passed. Hold passed by 0.5 ps, and the flow's own timing missed by
0.5 ps on a shift path launched by an SLVT flop, so the hold margin on the
routes went from 4 ps to 8 ps.

===================================  =============  ==============  =============
Figure                               Run 3          Port buffers    Margin 8 ps
===================================  =============  ==============  =============
Cells                                37,173         32,760          32,866
axil_clk against clk, SS             +24 to +38     -14 to +13      -14 to +13
axil_clk against clk, FF             +3 to +9       -4 to +6        -4 to +6
Gap across a partition port          17.5 ps        26.4 ps         26.2 ps
Flow setup WNS (SS)                  +25.2 ps       +33.7 ps        +34.4 ps
Flow hold WNS (FF)                   +11.7 ps       -0.5 ps         +6.3 ps
Sign-off electrical                  95 bare ports  pass            \-
Sign-off setup / hold                +34.7 / +10.2  +41.4 / +0.5    \-
===================================  =============  ==============  =============

The second and third columns also have the shift chains ordered by leaf and
the hold repair of missed ends only (run 4).

A later run of the sign-off's layout checks on this layout passed placement,
grid, electrical, slack (setup +43.0 ps, hold +4.4 ps), corners, macros,
routing, exceptions, constrained, clocks and sdc, and failed parasitics on
seven lockup latch outputs, whose nets bore their latch's name. The tree
stage now renames such nets; the sign-off was not run again on that layout.
