Layout runs
===========

Each layout run that decided something has a record of its own in this
folder. The table lists them with what each one settled.

=========  ======  ===================================================================
Run        Level   Outcome
=========  ======  ===================================================================
pusch-1    top     Banks clocked from their own buffers, clock gates left out of the
                   arrival figures, LVT delay chain on axil_clk, delay cells for hold
pusch-2    top     No buffering against crosstalk after placement; tree evened out on
                   its routes
pusch-3    top     Die height on the M4 track grid for the mirrored partitions; routed
                   with no violation, axil_clk crossings 38 ps apart once extracted
pusch-4    top     Shift chains ordered by clock leaf after the tree, hold repair of
                   missed ends only: 32,402 cells against 37,173
pusch-5    top     axil_clk root trimmed on extracted wires, port buffers, hold margin
                   of 8 ps on the routes; sign-off slack and electrical pass
=========  ======  ===================================================================
