Detector run 1: global route at the stock reserve
=================================================

The partition was taken from placement through the clock tree to global
routing, with a quarter of every layer from M2 to M6 held back for the
detailed router. The tree was built on M5 wire values from BUFx12 cells, with
the SRAM clock pins taken off the tree and hung on its nearest leaves
afterwards. Setup and hold were repaired with the slow and the fast corner
loaded together.

Timing after the tree and after global routing was clean, but two gcell
edges stayed over their adjusted capacity:

.. code-block:: text

   M6              266946         47228           17.69%             1 /  0 /  2
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (50.2, 3.4) (52.4, 5.7) um: 91% of what detailed routing can fill

Both edges lie over the east end of the decision SRAM (u_dec.u_macro, x = 45.3
to 53.7 um), at x = 52.4 to 53.6 um and y = 5.1 to 5.7 um. Their seven nets
are the low read data bits of the two sample SRAMs (u_smp_a and u_smp_b,
rd_out[12] to rd_out[37], whose pins sit near the south end of the east edge).
They cross the decision SRAM on M6 to their hold registers and drop to the
cells there. M6 already loses about a third of its tracks to the supply straps
(5.4 um pitch), and its usage over the die is under 18%, so its reserve was
lowered from 0.25 to 0.10. The other layers were left as they were, since none
of them came near its capacity.

=================  ==========  ==========
Figure             M6 at 0.25  M6 at 0.10
=================  ==========  ==========
Edges over         2           0
M6 usage           17.7%       13.7%
Setup WNS (SS)     +25.6 ps    +25.4 ps
Hold WNS (FF)      +15.0 ps    +15.0 ps
=================  ==========  ==========

The tightest area then moved onto the same SRAM's south-west corner at 104%
of what the detailed router can fill. The detailed router closed it with no
violation in run 2.
