Semporna-PUSCH integration notes
================================

``pusch`` is a hard block, and the chip holds four instances of it. Each
contains the top's own logic, eight estimate banks and four hardened
``detector`` partitions. You place it with its long side to the south,
against the uplink symbol fabric, which carries all three streams. Clocks,
resets, the register port and the scan ports are on the north edge. The
ports and their protocols are given in Interface, Top ports.

Views
-----

The layout flow writes every view under ``build/``. The top's targets build
the partition's views first.

===========================  =================================================  =====================
view                         file                                               make target
===========================  =================================================  =====================
top GDS                      ``build/pusch/final/pusch.gds``                    ``pusch-gds``
top DEF                      ``build/pusch/final/pusch.def``                    ``pusch-final``
top netlist                  ``build/pusch/final/pusch.v``                      ``pusch-final``
top SPEF, SS and FF          ``build/pusch/final/pusch_{ss,ff}.spef``           ``pusch-final``
partition GDS                ``build/detector/final/detector.gds``              ``detector-gds``
partition LEF                ``build/detector/detector.lef``                    ``detector-abstract``
partition Liberty, SS TT FF  ``build/detector/detector_{ss,tt,ff}.lib``         ``detector-abstract``
partition netlist and DEF    ``build/detector/final/detector.{v,def}``          ``detector-final``
partition SPEF, SS TT FF     ``build/detector/final/detector_{ss,tt,ff}.spef``  ``detector-final``
SDC, top                     ``constraints/pusch.sdc``                          none
SDC, partition               ``constraints/detector.sdc``                       none
===========================  =================================================  =====================

The top's GDS is built after the partition's, and its stream merges the
partition's layout into each instance. The stream stops with an error if the
partition's GDS is missing. The SRAM macros (``fakeram_256x128``,
``fakeram7_256x32``) are empty cells in both GDS files, because the kit has no
layout for them.

The kit has one set of extraction rules, so each level is extracted once and
the SPEF files of its corners hold the same parasitics. Each partition
Liberty view is written from the routed partition with the SPEF of its
corner, under its constraints without the driving cells. No LEF or Liberty
view of the top is written. The top's outline and pin shapes are those of
its DEF, and the top is timed from its netlist and SPEF with the partition
views.

The SDC holds both modes in one file per level, and the environment variable
``SDC_MODE`` picks ``func`` (the default) or ``shift``. Read it from the
repository's root, because it sources ``constraints/margins.sdc`` by a
relative path. It also sources the sign-off's SDC helper
(``/opt/signoff/sdc.tcl``), which defines ``at_mean_arrival`` (see Port
budgets). Times are in ps and loads in fF, as in the kit's Liberty files.

Outline
-------

The partition's layout settings fix its core at 125.82 um (233 row pairs of
0.54 um) with a margin of 1.08 um on each side, so the partition die is
127.98 um square. Its outline and pins stay as they are from this freeze on.

The top floorplan step derives the top's die from the partition LEF's height
``h``. The die is two partitions and a 10 um channel high, and 1.6 times as
wide. The channel is rounded down to whole rows (0.27 um), and the height is
lowered onto the M4 tracks (offset 0.012 um, pitch 0.048 um), since the
mirrored northern partitions have their M4 pins on the tracks only at such a
height. The width is rounded to whole sites (0.054 um).

======================================  ===================================================  ===================
figure                                  formula                                              with h = 127.98 um
======================================  ===================================================  ===================
channel in whole rows                   ``floor(10 / 0.27) * 0.27``                          9.99 um
height before the track rounding        ``H0 = 2 * h + 9.99``                                265.95 um
die height                              ``H = floor((H0 - 0.024) / 0.048) * 0.048 + 0.024``  265.944 um
die width                               ``W = round(1.6 * H / 0.054) * 0.054``               425.52 um
channel between stacked partitions      ``H - 2 * h``                                        9.984 um
======================================  ===================================================  ===================

The floorplan log (``build/pusch/logs/1_floorplan.log``, line
``Floorplan: partition ... die ...``) gives the exact figures of each build,
with the place of every partition and bank. Rows and straps stop
2.16 um short of the die's edges, which leaves the pins their room, and the
partitions stand flush with the die's edges in that margin.

==========  ==========  ======================  ===========
instance    corner      origin                  orientation
==========  ==========  ======================  ===========
``u_det0``  south-west  ``(0, 0)``              R0
``u_det1``  north-west  ``(0, H - h)``          MX
``u_det2``  south-east  ``(W - h, 0)``          MY
``u_det3``  north-east  ``(W - h, H - h)``      R180
==========  ==========  ======================  ===========

The top routes signals on M2 to M7 and the partitions on M2 to M6, so the
top's M7 wires and straps pass over the partitions. M8 and M9 carry supply
only, and the block uses every layer up to M9 inside its outline.

Pins
----

Every signal pin is on M5, within the column between the partitions (from
``h + 2.0`` um to ``W - h - 2.0`` um). The west and east edges have no pins.
The south pins follow the fabric's order from west to east, each bus bit 0
first. Pins keep a minimum distance in whole M5 tracks, the number that
spreads the 335 south pins over the column.

=======  =========================================================================  ====
edge     ports, in order                                                            pins
=======  =========================================================================  ====
south    ``s_smp_tvalid``, ``s_smp_tready``, ``s_smp_tdata``, ``s_smp_tuser``,      131
         ``s_smp_tlast``
south    ``s_est_tvalid``, ``s_est_tready``, ``s_est_tdata``, ``s_est_tuser``,      135
         ``s_est_tlast``
south    ``m_sym_tvalid``, ``m_sym_tready``, ``m_sym_tdata``, ``m_sym_tid``,        69
         ``m_sym_tlast``
north    ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, ``s_axil_*``,            \-
         ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]`` (order left to the
         pin placer)
=======  =========================================================================  ====

Power
-----

The top's M7 to M9 straps cover the whole die, and its supply pins are the
M9 straps. The M7 straps join the partitions' M6 straps, which are the
partitions' grid pins.

=======  ==============================================  ========  ========
layer    use                                             width     pitch
=======  ==============================================  ========  ========
M1, M2   rails on the rows                               0.018 um  0.54 um
M5       straps                                          0.12 um   5.4 um
M6       straps, the partitions' grid pins               0.288 um  5.4 um
M7       straps over the whole die                       0.544 um  10.8 um
M8       straps                                          1.6 um    50 um
M9       straps, the block's supply pins                 1.6 um    50 um
=======  ==============================================  ========  ========

The vertical M9 straps of VSS lie at ``x = 14.66 + 50i`` um and those of VDD
25 um further east. The chip feeds them at bump points 50 um apart on each
rail, with VDD and VSS offset by 25 um in both directions. The top's
sign-off configuration lists these points as the sources of its IR-drop
analysis (coordinates from the die's lower-left corner in R0):

=====  =========================  ========================  ======
rail   x                          y                         points
=====  =========================  ========================  ======
VDD    ``39.66 + 50i``, i = 0..7  ``12.5 + 50j``, j = 0..5  48
VSS    ``14.66 + 50i``, i = 0..8  ``37.5 + 50j``, j = 0..4  45
=====  =========================  ========================  ======

Static IR drop is limited to 2.0% for the top and 1.0% for a partition,
measured from these points, with 3 mW for each ``fakeram_256x128`` and 1 mW
for each ``fakeram7_256x32`` (estimates). The drop in the chip's grid up to
the bumps is not part of it.

Clocks
------

==========  ============  ===========  ============
clock       port          ``func``     ``shift``
==========  ============  ===========  ============
clk         ``clk``       1.0 ns       10 ns
axil_clk    ``axil_clk``  2.0 ns       10 ns
==========  ============  ===========  ============

Both clocks are created on their ports with their rising edges at 0, and
they are timed together as synchronous clocks. ``axil_clk`` must be ``clk``
divided by two in the chip, and its rising edges must coincide with every
other rising edge of ``clk`` at the block's pins. No path between the two
has a synchronizer, so any offset between them at the pins comes out of the
slack of the crossing paths. Inside the block the root of the ``axil_clk``
tree is delayed until it meets ``clk`` at the crossing registers.

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% each way, and the SRAM macros by 10%, because their
timing view is typical only.

Port budgets
------------

Each port delay is set as a maximum with a minimum of 0. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

================================================  ==========  ============  =============  ===========
ports                                             clock       func, input   func, output   shift
================================================  ==========  ============  =============  ===========
``s_smp_*``, ``s_est_*``, ``m_sym_*``             clk         400 ps        450 ps         4.0 ns
``s_axil_*``, ``axil_rst_n``                      axil_clk    1100 ps       1100 ps        4.0 ns
``rst_n``, ``scan_en``, ``scan_in``               clk         400 ps        \-             4.0 ns
``scan_out``                                      clk         \-            450 ps         4.0 ns
================================================  ==========  ============  =============  ===========

The SDC sets each delay against ``at_mean_arrival``. Once the block's clock
tree exists, it returns the clock with a reference pin, the register clock
pin nearest the mean clock arrival of that clock's registers at every
corner. A budget therefore counts from the clock edge as the block's
registers see it, and the block's own insertion delay is not part of it.
Your registers on the other side of a port must be clocked at the same
arrival as the block's registers. Before the tree, the delays are set
against the ideal clock.

Modes and scan
--------------

In ``func`` the block runs at the periods above, and ``scan_en`` must be
held low. In ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1 by
case analysis, and every port budget is 40% of the period. No other test
mode is constrained.

Every flop is replaced by a scan flop in the floorplan step, with its scan
enable on ``scan_en``. The top has 9 chains, which the placement step
stitches by location and splits by clock. A chain that ends in a partition
has a lockup latch ahead of it, on the clock of the last top flop.

=========  ================================================================
chain      content
=========  ================================================================
0, 1       top flops on clk, a lockup latch, ``u_det0`` chains 0 and 1
2, 3       top flops on clk, a lockup latch, ``u_det1`` chains 0 and 1
4, 5       top flops on clk, a lockup latch, ``u_det2`` chains 0 and 1
6, 7       top flops on clk, a lockup latch, ``u_det3`` chains 0 and 1
8          the flops on axil_clk (register block)
=========  ================================================================

The placement log (``build/pusch/logs/2_place.log``, lines ``Scan: chain``)
gives the number of top flops in each chain.

Resets
------

``rst_n`` (on ``clk``) and ``axil_rst_n`` (on ``axil_clk``) are active low
and synchronous, so each clock must run while its reset is asserted, and
each reset must meet its budget above. The block then behaves as follows,
and the chip must allow for it (see Interface, Resets):

* A unit's registers are reset at the third rising edge of ``clk`` after the
  edge that first samples ``rst_n`` low. Meanwhile ``s_smp_tready``,
  ``s_est_tready`` and ``m_sym_tvalid`` are held low.
* After ``rst_n`` is sampled high at edge ``t``, the first stream transfer
  can take place at edge ``t + 4``.
* The estimator discards estimate words up to and including the next
  ``s_est_tlast`` after every core reset, the first one after power-up
  included. The fabric's first slot after a core reset is therefore lost, and
  the second is the first that can be detected.
* A core reset alone keeps the registers, counters and flags.
* An ``axil_rst_n`` reset alone returns the registers to their reset values
  and clears the counters and flags, while the core keeps running.
  ``awready``, ``wready`` and ``arready`` stay low until the second
  ``axil_clk`` edge after ``axil_rst_n`` is sampled high.

Status
------

The block is not signed off. ``signoff/pending`` lists each open item with
its reason, and the README (Targets and results) gives the measured figures
with their runs. Those runs were made before the partition outline was
frozen, with a larger partition, so the top outline that they used is not the
one derived above. Treat every view as preliminary until ``make signoff``
passes at both levels.
