Top run 4: hold buffers on the shift paths
==========================================

After run 3 the top had 37,173 cells against the ceiling of 34,000, and 5,860
of them were hold cells. Most stood on shift paths, ahead of scan inputs:

.. code-block:: text

   sink FLOP/SI 1586
   sink FLOP/D 610
   sink BUF/A 2572      (hold cells in chains ahead of these)

A sample of one shift path in seven showed that the paths between flops on
different clock leaves needed hold cells four times as often as those on one
leaf (39% against 10%), and made up four in five of the buffered ones. The
chains had been stitched by place before the tree existed. After the tree,
the inner flops of each run of a chain are now ordered by their clock leaf,
keeping the leaves in the order that the run reaches them, and the first and
last flop of the run where they were.

The global route's hold repair then still added 2,153 cells, although its
first pass found no end below the margin:

.. code-block:: text

           0 |       0 |       0 |            0 |    +0.0% |   0.385 |   0.000 | u_est.in_data\[56\]$_DFF_P_/D
       final |      58 |    2153 |            0 |    +0.1% |   9.909 |   0.000 | u_est.in_data\[45\]$_DFF_P_/SI

By default the repair also pads ends that meet the margin. Both repairs now
pad only the ends that miss it (10 ps after the tree, 4 ps on the routes).

==========================  ========  ===============  ================
Figure                      Run 3     Chains by leaf   Missed ends only
==========================  ========  ===============  ================
Cells after the tree        33,851    32,440           32,362
Hold cells at global route  2,974     2,153            23
Cells after global route    37,173    34,647           32,402
==========================  ========  ===============  ================

The chains now run in another order than the placement's check saw. The
sign-off does not trace them, so a shift test of the final netlist is still
to be run.
