Top run 3: detailed route and the mirrored partitions' pins
===========================================================

The detailed router stopped at its first step on the two northern
partitions, which are mirrored in y (MX and R180):

.. code-block:: text

   [ERROR DRT-0073] No access point for u_det1/est_req_valid (detector). 706 pins have none
   ... 706 pins of blocks lie on no track of their layer

The partition pins lie on M4 tracks (offset 0.012 um, pitch 0.048 um) in the
partition's own frame. A copy mirrored in y keeps them on the top's tracks
only if the die height is twice the offset plus whole pitches, and the die
was 271.35 um high. The floorplan now lowers the die to the next such height,
271.32 um, which keeps the channel between the stacked partitions at
9.96 um. The southern copies were not affected.

The route then closed in 15 s with no violation and no wiring fault after
fill. On extracted wires the top met setup and hold, and the partition ports
stayed within 30 ps, but the axil_clk crossings did not, since clk reached them
about 30 ps sooner than on the estimates that the root delay had been set on:

==================================  ==============  =============
Figure                              Global route    Extracted
==================================  ==============  =============
Setup WNS, SS                       +43.3 ps        +25.2 ps
Hold WNS, FF                        +12.3 ps        +11.7 ps
Gap across a partition port         31.0 ps         17.5 ps
axil_clk against clk, SS            -12.8 to +5.3   +23.7 to +38.1
axil_clk against clk, FF            -25.3 to -4.1   +3.0 to +8.9
Cells                               37,173          37,173
==================================  ==============  =============

The cells stayed over the ceiling of 34,000 (run 4).
