Top run 6: frozen partition, hold repair on the routes and whole sign-off
==========================================================================

The top was rebuilt on the frozen partition (127.98 um square). Its die is
425.52 x 265.94 um, twice the partition height plus a 9.98 um channel, and
1.6 times as wide as it is high. The lockup latches' output nets are now
named apart from the latches when the chains are stitched, so the scan shift
simulation reads the stitched netlist as written.

On the extracted routes one shift path missed hold at FF by 2.9 ps
(scan_in[7] to a bank's read register, whose clock arrived 30 ps after the
mean). A new routed stage, after the port buffers and the axil_clk trims,
extracts the wires, repairs hold at both corners to 8 ps and reroutes only
the nets of the added cells: 18 buffers, 0 router violations.

=====================  ==============  ==============
Figure                 Before repair   After repair
=====================  ==============  ==============
Flow setup WNS (SS)    +36.1 ps        +36.1 ps
Flow hold WNS (FF)     -2.9 ps         +8.2 ps
Sign-off setup slack   --              +51.8 ps
Sign-off hold slack    --              +6.5 ps
=====================  ==============  ==============

The whole sign-off (``signoff run signoff/pusch.toml``, both modes, every
corner) passed 24 checks, among them slack, clocks, electrical, parasitics,
lvs, drc, bench, gatesim, coverage (98.9% of lines, 98.1% of branches) and
mutants (93% and 80%), and failed six:

.. code-block:: text

   ERROR rtl      error run: [[inserted]] ports: u_det*/scan_in* matches no port of the final netlist
   ERROR equiv    error run: [[inserted]] ports: u_det*/scan_in* matches no port of the final netlist
   ERROR power    error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR ir       error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   FAIL  levels   fail detector: no run of its own has judged this GDS
   ERROR record   error run: runs/signoff.csv has no row for pusch

The entry for the partitions' scan inputs was taken out again. Without it,
an earlier run of the same layout failed equiv only on those eight macro
inputs, which the layout joins to the top's chains and the RTL ties low.
The entry named the pins as ports; held at 0 as instance pins under
``hold``, they pass (run pusch-8). The
power and ir checks refuse the macro power that the specification's limits
then gave the decision SRAM, which sits only inside the partition. The
fault was in those limits, not in the sign-off command: the limits have
since dropped the entry, and the top takes each partition's power from the
partition's own run (run pusch-8). The pending rows that blamed the command
were wrong. levels waits for a passing partition run on
the same GDS, and record for a whole run with ``--record``. Each is listed in
signoff/pending.

The project's own checks ran on the routed netlists and parasitics: flat
timing met setup (+34.8 ps at SS) and hold (+8.2 ps at FF) in both modes, the
scan shift passed through all nine top chains, and the target check passed
(utilization 54.1%, channels 9.98 um, SLVT 0.4% and 5.0%, partition port
arrival 21.3 ps, axil_clk crossings 22.9 ps, read latency 7 for all 32
pairs).
