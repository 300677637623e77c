Top run 1: clock tree with the partitions as sinks
===================================================

The top's tree was built from the placed top on the partition's views of its
own tree stage. The tree builder honoured the insertion delay that the views
give for the partition clock pins (about 235 ps at SS): it reached them at
about 205 ps, against 414 ps to 420 ps for the registers beside them.

Two things spoilt the arrivals. First, the eight banks, taken off the clock
for the tree and hung on their nearest leaves afterwards, picked only two
leaves, and the four northern banks shared one from up to 55 um away. That
leaf and its registers came late, and so did the banks:

.. code-block:: text

      190.9         network latency u_det0/clk
              557.9 network latency u_xbar.u_bank7.u_sram.u_macro/clk

Each bank now gets a buffer of its own beside its leaf's buffer, fed from the
net above the leaf, so that the bank stands at the leaves' depth and its wire
loads no register leaf. Second, the clock gates counted as crossing registers.
Their enable checks sit about 100 ps ahead of their registers and read as a
spread of 114 ps at the axil_clk crossings. Clock gates are now left out of the
port and crossing figures.

axil_clk's root is delayed by a chain of BUFx2 cells, added one at a time while
the worse corner's mean gap at the crossings shrinks. RVT cells scaled worse
than the LVT tree between the corners (SS +16.6 ps, FF -23.8 ps after 13
cells), so the chain is now LVT.

Hold repair then took 7,696 buffers, most of them on shift paths and ahead of
the bank inputs, and left 38,692 cells against the ceiling of 34,000. The HB
delay cells are freed for hold repair alone, which takes one or two of them
where five buffers were needed.

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
Gap across a partition port (SS)  88.4 ps     28.3 ps
Gap at an axil_clk crossing (SS)  124.4 ps    17.0 ps
Hold buffers after the tree       7,696       2,994
Cells after the tree              38,692      33,651
================================  ==========  ==========

These figures come from the partition's tree-stage views and are estimates.
