Top run 2: global route and the buffers against crosstalk
=========================================================

The first global route of the top had one gcell edge over capacity and clean
timing, with 11 hold ends short at FF. The repair that followed buffered 4,327
nets that it found too soft at the partitions, which no limit asked for:

.. code-block:: text

   [INFO RSZ-9972] Found 5854 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4474 buffers in 4327 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 432.

The partition views ask for 320 ps at their inputs, and the sign-off does not
time crosstalk, so that buffering is turned off in every stage after placement
(the router's noise cures). The rerouted changes then left no overflow.

On the routes the partition clock pins moved by up to 21 ps against the
registers beside them, and the largest gap across a partition port grew from
27.0 ps to 39.8 ps. The tree is now evened out on its routes before the
repair, which brought the gap back to 31.0 ps on the estimates (17.5 ps once
extracted, in run 3).

======================  =============  =============
Figure                  Cures on       Cures off
======================  =============  =============
Buffers of the repair   4,474          14
Hold buffers            4,014          2,974
Overflow after repair   432            0
Cells                   41,743         36,593
======================  =============  =============
