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

``make views`` builds every hand-off view of both levels under ``build/``,
and ``make all`` builds them too. The GDS, netlists and most SPEF files come
from the layout stages. The top's LEF and Liberty views, the top's typical
SPEF and the flat SDC files are written by the views stage into
``build/pusch/views/`` and ``build/detector/views/``. Each Liberty view is
written from the routed level in a session of its own, under its
constraints without the driving cells, with the SPEF of its corner and, at
the top, the partition's view of the same corner. ``make check-views``
reads every view back, and ``make check-views-bad`` shows that its SDC
comparison rejects a wrong number.

===================================  =============================================================  =====================
view                                 file                                                           make target
===================================  =============================================================  =====================
top GDS                              ``build/pusch/final/pusch.gds``                                ``pusch-gds``
top LEF                              ``build/pusch/views/pusch.lef``                                ``pusch-abstract``
top Liberty, SS TT FF                ``build/pusch/views/pusch_{ss,tt,ff}.lib``                     ``pusch-abstract``
top netlist with scan                ``build/pusch/final/pusch.v``                                  ``pusch-final``
top SPEF, SS and FF                  ``build/pusch/final/pusch_{ss,ff}.spef``                       ``pusch-final``
top SPEF, TT                         ``build/pusch/views/pusch_tt.spef``                            ``views``
top SDC, each mode and corner        ``build/pusch/views/pusch_{func,shift}_{ss,tt,ff}.sdc``        ``views-sdc``
partition GDS                        ``build/detector/final/detector.gds``                          ``detector-gds``
partition LEF                        ``build/detector/detector.lef``                                ``detector-abstract``
partition Liberty, SS TT FF          ``build/detector/detector_{ss,tt,ff}.lib``                     ``detector-abstract``
partition netlist with scan          ``build/detector/final/detector.v``                            ``detector-final``
partition SPEF, SS TT FF             ``build/detector/final/detector_{ss,tt,ff}.spef``              ``detector-final``
partition SDC, each mode and corner  ``build/detector/views/detector_{func,shift}_{ss,tt,ff}.sdc``  ``views-sdc``
===================================  =============================================================  =====================

The two-lane derivative (``pusch_l2``) has the same views in its own
folders: ``make LANES=2 views`` builds them and ``make LANES=2 check-views``
reads them back.

===================================  ===================================================================
view                                 file, two-lane derivative
===================================  ===================================================================
top GDS                              ``build/pusch_l2/final/pusch.gds``
top LEF                              ``build/pusch_l2/views/pusch.lef``
top Liberty, SS TT FF                ``build/pusch_l2/views/pusch_{ss,tt,ff}.lib``
top netlist with scan                ``build/pusch_l2/final/pusch.v``
top SPEF, SS and FF                  ``build/pusch_l2/final/pusch_{ss,ff}.spef``
top SPEF, TT                         ``build/pusch_l2/views/pusch_tt.spef``
top SDC, each mode and corner        ``build/pusch_l2/views/pusch_{func,shift}_{ss,tt,ff}.sdc``
partition GDS                        ``build/detector_l2/final/detector.gds``
partition LEF                        ``build/detector_l2/detector.lef``
partition Liberty, SS TT FF          ``build/detector_l2/detector_{ss,tt,ff}.lib``
partition netlist with scan          ``build/detector_l2/final/detector.v``
partition SPEF, SS TT FF             ``build/detector_l2/final/detector_{ss,tt,ff}.spef``
partition SDC, each mode and corner  ``build/detector_l2/views/detector_{func,shift}_{ss,tt,ff}.sdc``
===================================  ===================================================================

The speed grade (``pusch_fast``) has the same views again, in
``build/pusch_fast`` and ``build/detector_fast``: ``make GRADE=fast views``
builds them and ``make GRADE=fast check-views`` reads them back. Its Liberty
views are written at the grade's periods (``clk`` 0.888 ns, ``axil_clk``
1.776 ns), and its outline, pins and frozen table (``flow/pins.tsv``) are
the release's, so its LEF and GDS take the release's place in the chip's
floorplan unchanged.

===================================  =====================================================================
view                                 file, speed grade
===================================  =====================================================================
top GDS                              ``build/pusch_fast/final/pusch.gds``
top LEF                              ``build/pusch_fast/views/pusch.lef``
top Liberty, SS TT FF                ``build/pusch_fast/views/pusch_{ss,tt,ff}.lib``
top netlist with scan                ``build/pusch_fast/final/pusch.v``
top SPEF, SS and FF                  ``build/pusch_fast/final/pusch_{ss,ff}.spef``
top SPEF, TT                         ``build/pusch_fast/views/pusch_tt.spef``
top SDC, each mode and corner        ``build/pusch_fast/views/pusch_{func,shift}_{ss,tt,ff}.sdc``
partition GDS                        ``build/detector_fast/final/detector.gds``
partition LEF                        ``build/detector_fast/detector.lef``
partition Liberty, SS TT FF          ``build/detector_fast/detector_{ss,tt,ff}.lib``
partition netlist with scan          ``build/detector_fast/final/detector.v``
partition SPEF, SS TT FF             ``build/detector_fast/final/detector_{ss,tt,ff}.spef``
partition SDC, each mode and corner  ``build/detector_fast/views/detector_{func,shift}_{ss,tt,ff}.sdc``
===================================  =====================================================================

The derivative's cells, module and port names are those of the release, so
its views replace the release's one for one. Its die is 449.71 x 281.06 um,
its partition 135.54 um square, and its frozen outline and pins are in
``flow/pins_l2.tsv``. The south pins keep the fabric's order of the release,
spread over the wider column, so their positions differ from the release's.

Flat SDC files
~~~~~~~~~~~~~~

The project's SDC (``constraints/pusch.sdc``, ``constraints/detector.sdc``)
sets each port delay against ``at_mean_arrival``, which needs the sign-off's
helper and a timer session on the layout. The flat files need neither. Each
is written by ``flow/common/view_sdc.tcl``, which reads the routed database
and the SPEF of one corner, reads the project's SDC in one mode, and writes
what the timer then holds (``write_sdc``), with the driving cells, loads,
uncertainties, derates of ``constraints/margins.sdc`` and, in ``shift``,
the case analysis on ``scan_en``. Each reference pin is replaced by a
number: the early or late clock arrival at the reference register at that
corner, less the clock pessimism that the timer would remove between that
register and the port's own registers. The header of each file names the
reference register of every clock with its early and late arrival and the
registers' mean arrival.

You need the file of the corner that you time, because the arrivals differ
between corners. For the partition in ``func``, the input delay of 600 ps
becomes 817.8 ps at SS and 722.6 ps at FF, and the top's reference
registers see ``clk`` at 353 to 405 ps at SS and 204 to 233 ps at FF. The
files keep ps and fF, as the kit's Liberty files do.

Read-back results
~~~~~~~~~~~~~~~~~

``make check-views`` runs the following. Every check passed in the release
build (commit 68f28ae, ``make all`` from an empty build folder), whose
figures are given here.

==================  ====================================================================================
view                what was run and what it gave
==================  ====================================================================================
GDS, both levels    Read by KLayout: the top cell is the level's alone and lies inside the DEF's die
                    (425.52 x 265.944 um and 127.98 x 127.98 um). The top holds ``detector`` four times
                    with its routed layout (195 subcells), and both SRAM cells have no shapes.
LEF, both levels    Read by the timer with the kit's technology LEF (``read_lef``, no error): class
                    BLOCK, size equal to the DEF's die, 464 signal pins at the top and 355 at the
                    partition, supply pins VDD and VSS on M9 (top) and M6 (partition), obstructions on
                    M1 to M9 (top) and M1 to M6 (partition).
Liberty, both       Read by the timer (``read_liberty``, no error). Every corner's pins equal the LEF's
levels              signal pins. The top has 309 setup and 309 hold arcs and 236 clock-to-output arcs,
                    the partition 241, 241 and 158. The ``clk`` insertion at 20 ps slew falls from SS to
                    TT to FF (top 367.4, 275.4 and 221.7 ps; partition 182.8, 137.3 and 110.9 ps), as it
                    must when each corner has its own session.
netlists and SPEF   Linked and read in every SDC run below, at each corner. The top netlist has 7,538
                    scan flops of its own and each partition 6,578. ``make check-scan`` flushes the
                    chains.
SDC, 12 files       Each timed on the routed netlist, that corner's SPEF and Liberty files, in a
                    session of its own and the project's SDC of the same mode in another. The worst
                    setup and hold slack, and the worst slack of every port on each side, must agree
                    within 1 ps. Each file is also timed in OpenROAD's timer (Limits of the views).
==================  ====================================================================================

===========  ======  ===================  ==================  ====================
level, mode  corner  setup, project/flat  hold, project/flat  port paths compared
===========  ======  ===================  ==================  ====================
partition,   SS      34.76 / 34.76 ps     39.74 / 39.74 ps    640, all within 0.01 ps
func         TT      148.27 / 148.27 ps   23.18 / 23.18 ps    640, all within 0.01 ps
             FF      195.50 / 195.50 ps   13.19 / 13.19 ps    640, all within 0.01 ps
partition,   SS      9034.76 / 9034.76    39.74 / 39.74 ps    638, all within 0.01 ps
shift        TT      9205.40 / 9205.40    23.18 / 23.18 ps    638, all within 0.01 ps
             FF      9255.67 / 9255.67    13.19 / 13.19 ps    638, all within 0.01 ps
top, func    SS      50.27 / 50.27 ps     25.70 / 25.70 ps    852, all within 0.01 ps
             TT      217.07 / 217.07 ps   16.10 / 16.10 ps    852, all within 0.01 ps
             FF      285.15 / 285.15 ps   8.49 / 8.49 ps      852, all within 0.01 ps
top, shift   SS      4647.33 / 4647.33    25.70 / 25.70 ps    850, all within 0.01 ps
             TT      4755.41 / 4755.41    16.10 / 16.10 ps    850, all within 0.01 ps
             FF      4812.45 / 4812.45    8.49 / 8.49 ps      850, all within 0.01 ps
===========  ======  ===================  ==================  ====================

``make check-views-bad`` moves the first ``set_output_delay -max`` of the
partition's ``func`` SS file by 5 ps (403.6964 to 408.6964 ps, 63 ports).
The comparison ends with exit status 1, names ten of the ports
(``out_data[0] max project 189.16 ps view 184.16 ps``) and counts the
other 53, and the target checks that the first moved port is named. The
worst setup and hold slack of the block stay at 34.76 and 39.74 ps with the
wrong file, because no output path is the worst one, so only the
comparison port by port finds it.

The typical SPEF of the top is extracted again from the final database
with the kit's only rules. Its total capacitance equals that of the SS file
on each of the 36,217 nets, and only the numbering of a few internal nodes
differs. This was compared once by hand, on the build of commit 51f3873,
and is not part of ``check-views``.

Limits of the views
~~~~~~~~~~~~~~~~~~~

The SRAM macros have no drawn layout in the kit. In both GDS files,
``fakeram_256x128`` and ``fakeram7_256x32`` are cells of those names with no
shapes at all, placed where the macros stand (eight banks in the top, two
``fakeram_256x128`` and one ``fakeram7_256x32`` in every partition). The
stream step empties them on purpose, since the kit's GDS files hold
standard cells only. Before tape-out you must merge the real memory
layouts by cell name, with the same footprint (16.72 x 84.0 um and
8.36 x 42.0 um) and the same pins.

The macros' LEF and Liberty views are the kit's own (``lef/`` and
``lib/NLDM/`` of the ASAP7 platform, read by ``flow/common/platform.tcl``).
The LEF views are generated abstracts: signal pins on M4 along the left
edge, VDD and VSS stripes on M4, and an obstruction over the whole macro on
M1 to M4. The partition and top LEF views carry no memory pins, and the
macros lie under their obstructions like any other cell. Each macro has one
typical Liberty view (``tt_1.0_25.0``, 0.7 V, 25 C), which every corner
reads, so the SS and FF Liberty views of both levels hold typical SRAM
timing, derated by 10% as the SDC sets. Every figure that contains an SRAM
path is therefore an estimate. The simulation models are the project's own
(``macros/``).

The kit has one set of extraction rules, so the SS, TT and FF SPEF files of
a level hold the same parasitics, and no file is extracted on maximum or
minimum RC.

The flat SDC files give every port delay as a number, counted from a
reference register's clock arrival the way the layout tool's timer reads the
project's ``set_output_delay -reference_pin`` commands, and any timer reads
such a number alike. OpenROAD's timer, which sign-off runs, reads the
project's own SDC otherwise: it captures an output at the reference
register's late arrival for setup and its early arrival for hold, and gives
back no clock pessimism, while the layout tool's timer takes the early
arrival for setup and the late one for hold and gives back the shared
pessimism. The two readings differ by the register's late minus early
arrival on every output. Inputs are read alike, within 1.2 ps, because the
two timers pick different reference registers whose arrivals differ
slightly.

``make check-views`` times every flat file in both timers on the routed
netlist and parasitics, and judges in ``func`` that OpenROAD's reading of the
file agrees with the layout tool's within 1 ps on every port. It also times
the project's SDC in OpenROAD's timer and reports the difference to the
view, which is the limit of the views. On the release build:

==================  ===============================  =============================  =============================
view                timers on the view, worst port   OpenROAD, output setup         OpenROAD, output hold
                                                     (project / view)               (project / view)
==================  ===============================  =============================  =============================
partition func SS   +0.09 ps                         149.77 / 123.36 ps             98.95 / 77.01 ps
partition func TT   +0.10 ps                         223.87 / 205.35 ps             63.15 / 47.61 ps
partition func FF   -0.11 ps                         266.27 / 255.68 ps             43.51 / 29.72 ps
top func SS         +0.83 ps                         188.78 / 159.77 ps             113.91 / 93.49 ps
top func TT         +0.46 ps                         287.93 / 262.21 ps             74.98 / 59.86 ps
top func FF         +0.66 ps                         336.13 / 313.05 ps             52.10 / 33.24 ps
==================  ===============================  =============================  =============================

The flat files are therefore more pessimistic on the output ports than
sign-off's own figures, by up to 26 ps at the partition and 29 ps at the
top at SS, and by 52.6 ps on one top port (``scan_out[8]``). Writing the
reference pins into the views does not help: OpenROAD's timer then picks
another reference register and misses by 1.17 ps at FF, and in ``shift``
leaves every port untimed. In ``shift``, OpenROAD's timer passes no rising
clock edge through a clock gate whose test enable is held at 1, so it times
none of the registers behind the gates with either file; the comparison of
the timers is reported there but not judged. The agreement of 0.83 ps at the
top's SS corner is close to the 1 ps tolerance.
On the speed grade's build of commit 3b6d9fe the partition's views agreed
within 0.12 ps in ``func``, and the top's did not: on ``s_est_tlast``
(setup) the layout tool's timer gave 111.73 ps at SS, 202.03 ps at TT and
246.26 ps at FF, and OpenROAD's 114.32, 206.40 and 249.92 ps. Both timers
take the same Liberty arc of the two AND-OR cells on that path. For
``AO32x1_ASAP7_75t_SL`` (B2 to Y) that is the worst of its arcs, whose
condition is ``A1 * A2 * !A3 * B1``. For ``AO332x1_ASAP7_75t_SL`` (A2 to Y)
it is the arc without a condition, whose rising table repeats that of
``A1 * A3 * B1 * !B2 * !B3 * !C1 * !C2``. At TT the path's slews and loads
give 17.12 and 21.28 ps from these tables, 17.98 and 22.35 ps with the 5%
derate, which is OpenROAD's reading. In each cell one net drives two input
pins (A3 and B2 of the AO32, A2 and A3 of the AO332). By default the layout
tool's timer times such inputs as switching together and adds 1.78 and
2.28 ps at TT, which no Liberty table carries. The tables' worst arc is the
right reading for static timing, since no case analysis fixes the side
inputs. A circuit simulation of the kit's extracted cells at TT (an
estimate, with a linear input ramp) found the shared pair on the AO32 0.8
ps faster than its worst arc and that on the AO332 1.4 ps slower, so
neither timer is exact for these pairs. Sign-off reads the tables alone
and keeps 114 ps of setup slack on the path at SS. The read-back now times
shared-net inputs one at a time in the layout tool too (``tools/``,
View read-back), which brings every port of the grade's views within
0.28 ps of OpenROAD's at the three corners of that build, and within 1 ps
on the bases. The 1 ps tolerance is unchanged. The two-lane base had failed
in the same way (2.46 ps at TT) before this setting.
``make check-views-bad`` shows that both comparisons fail on a wrong file:
one with an output budget moved by 5 ps, and one with every output budget
counted from the reference pin again.

Partition abstract and budgets
------------------------------

The partition is a square of 127.98 um (``build/detector/detector.lef``).
All 355 signal pins lie on its east edge on M4, at a pitch of 0.096 um, in
three groups from south to north. The pin placer orders the pins inside a
group, and ``flow/pins.tsv`` freezes that order.

==========================================  =================  =====  ====
group                                       y (um)             layer  pins
==========================================  =================  =====  ====
stream: ``in_*``, ``out_*``                 2.03 to 63.95      M4     199
control: ``clk``, ``rst_n``, ``cfg_*``,     64.04 to 76.72     M4     15
``scan_en``, ``scan_in``, ``scan_out``
estimates: ``est_req_*``, ``est_rsp_*``     76.81 to 125.87    M4     141
==========================================  =================  =====  ====

In every orientation of the partition the estimate group lies toward the
die's mid-height, next to the banks. The supply pins are the partition's
M6 straps (VDD and VSS, 24 shapes each), and the top reaches them from its
M7 straps. The partition's grid has M1 and M2 rails and M5 and M6 straps.
Its share of the static IR drop is 1.0% of the supply, measured from the
M6 pins.

Every partition port is registered on both sides. A port path gets 400 ps
inside the partition and 600 ps in the top, in both modes. The partition's
SDC (``constraints/detector.sdc``) states the 600 ps of the top as a
maximum input and output delay against the mean clock arrival of the
partition's own registers, with a minimum of 0, so the partition meets its
400 ps on its own. The top's SDC sets nothing on the partition pins: the
top times them through the partition's Liberty view, whose arcs hold the
partition's side.

The partition's clock insertion delay at its ``clk`` pin comes from its
Liberty views, at an input slew of 20 ps:

======  ========================
corner  insertion delay at clk
======  ========================
SS      182.8 ps
TT      137.3 ps
FF      110.9 ps
======  ========================

The top's tree reaches each partition's ``clk`` pin earlier by that delay,
so that the registers on the two sides of every port see the same arrival.
Flat timing measures the result: over the 1,480 register-to-register port
paths the arrivals differ by at most 21.3 ps at SS and 8.9 ps at FF, within
the specification's 30 ps.

The partition passed its whole sign-off in run detector-5
(``runs/detector-5.rst``):

=======================  ==========================
figure                   value
=======================  ==========================
setup slack, SS          +40.6 ps
hold slack               +12.2 ps
power (workload, TT)     25.6 mW
static IR drop           within 1.0% (passed)
routed cells             33,496
utilization, routed      54.1%
die area                 16,379 um2
=======================  ==========================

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

Top floorplan
-------------

.. figure:: images/pusch_floorplan.png
   :width: 100%

   The top after its floorplan step, drawn by ``make floorplan-image``.

The four partitions stand at the corners of the 425.52 x 265.944 um die,
each named with its orientation. Their three macros lie along the outer
edge, and the dark blue band marks the partition's pin edge, which faces
the column. The banks B0 to B7 stand upright in two rows of facing pairs,
with a 10 um channel ("ch") between the banks of a pair. The channel between
the stacked partitions is 9.984 um high. Every signal pin of the top is
drawn on the south or north edge in the colour of its group.

``make floorplan-image`` runs ``scripts/floorplan_image.py`` on
``build/pusch/1_floorplan.def`` and ``build/detector/1_floorplan.def`` and
writes ``doc/images/pusch_floorplan.png``. The committed picture comes from
the release build (commit 68f28ae, ``make all``). The script draws with
ImageMagick, which the layout pictures use too, in the DejaVu Sans font.

South edge
~~~~~~~~~~

The 335 south pins follow the fabric's order from west to east, each bus
bit 0 first. Every pin is an M5 shape of 0.024 x 0.084 um, and the pins
stand 0.48 um apart (10 M5 tracks). The positions are the centres of the
pins, measured from the die's south-west corner.

================  ====  ==========  ============  ===========
port              pins  order       first x (um)  last x (um)
================  ====  ==========  ============  ===========
``s_smp_tvalid``  1     1           130.332
``s_smp_tready``  1     2           130.812
``s_smp_tdata``   96    3 to 98     131.292       176.892
``s_smp_tuser``   32    99 to 130   177.372       192.252
``s_smp_tlast``   1     131         192.732
``s_est_tvalid``  1     132         193.212
``s_est_tready``  1     133         193.692
``s_est_tdata``   128   134 to 261  194.172       255.132
``s_est_tuser``   4     262 to 265  255.612       257.052
``s_est_tlast``   1     266         257.532
``m_sym_tvalid``  1     267         258.012
``m_sym_tready``  1     268         258.492
``m_sym_tdata``   64    269 to 332  258.972       289.212
``m_sym_tid``     2     333 to 334  289.692       290.172
``m_sym_tlast``   1     335         290.652
================  ====  ==========  ============  ===========

The pin table (below) lists every bit with its position, layer and width.

North edge
~~~~~~~~~~

The 129 north pins are M5 shapes of the same size. The pin placer orders
them, between x 130.332 and 295.452 um, so the groups interleave. Their
places are frozen all the same, and the table guards them as it guards
the south pins.

=================  ====  =========================================
pins               pins  x (um)
=================  ====  =========================================
``clk``            1     201.852
``rst_n``          1     165.852
``axil_clk``       1     150.972
``axil_rst_n``     1     134.172
``s_axil_*``       106   134.652 to 291.132
``scan_en``        1     195.612
``scan_in[8:0]``   9     130.332 to 131.772 (bits 0 to 3), 271.932 (bit 8), 294.012 to 295.452 (bits 4 to 7)
``scan_out[8:0]``  9     132.252 to 133.692 (bits 0 to 3), 200.892 (bit 8), 292.092 to 293.532 (bits 4 to 7)
=================  ====  =========================================

Frozen pin table
~~~~~~~~~~~~~~~~

``flow/pins.tsv`` holds the frozen outline and pins of both levels. It is
generated by ``make pin-table``, which runs ``scripts/pin_table.py`` on the
two floorplan DEFs and says so in its header. Rerun it only where the
freeze is lifted, because every floorplan check holds its level to it.

========  ===========================================================================
item      content
========  ===========================================================================
die       the die's lower-left corner, width and height
rows      the extent of the placement rows, since a DEF holds no core area
pin       each signal pin: edge, order along the edge, direction, layer, centre, size
supply    each shape of the supply pins: layer, centre, size
========  ===========================================================================

Pins are numbered west to east on the south and north edges, and south to
north on the partition's east edge. The partition has 355 signal pins on
M4 at its east edge and 48 M6 supply shapes. The top has 335 south pins,
129 north pins and 17 M9 supply shapes.

Checking the pins
~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` compares every DEF that it checks with the
table, to the database unit. With ``--frozen-only`` it checks only the
outline and pins, as on a floorplan or a cut-down DEF. It prints one line
for each difference and exits with 1:

- ``FAIL outline: ...`` for a die or row extent that differs,
- ``FAIL pins: NAME removed``, ``added``, ``moved`` or ``changed`` (layer,
  direction or size) for a signal pin, and ``now follows`` for two pins
  out of the frozen order,
- ``FAIL pins: VDD lost ...`` or ``gained ...`` for a supply shape.

================================  =========  =============================================================
target                            in CI      what it checks
================================  =========  =============================================================
``check-floorplan``               yes        the placed partition (``build/detector/2_place.def``), with
                                             the other floorplan targets
``check-floorplan-pins``          yes        the top's floorplan, run in ``build/pins`` on an abstract of
                                             the placed partition
``check-floorplan-pins-bad``      yes        ``tests/cases/floorplan/bad_pusch_pins.def`` must fail with
                                             exactly its expected lines
``check-floorplan-bad``           yes        ``bad_detector.def`` must also fail ``outline`` and ``pins``
``check-floorplan-pusch``         no         the placed top, with the other floorplan targets
``check-floorplan-pins-routed``   no         both routed levels (``final/*.def``)
================================  =========  =============================================================

CI builds the partition through placement only. ``check-floorplan-pins``
therefore writes an abstract of the placed partition
(``scripts/placed_abstract.tcl``) and runs the top's own floorplan script
with it, in ``build/pins`` so that the main build is left alone. The
outline and pins of the placed abstract equal those of the routed
partition, and the top's floorplan then places the same pins as the main
build. The target took 4.6 s here, so CI grows by about 5 s.

The bad case moves ``m_sym_tdata[5]`` 0.24 um east and swaps
``s_est_tdata[7]`` and ``s_est_tdata[8]``. The check gives:

.. code-block:: text

   PASS outline: die and rows as frozen in flow/pins.tsv
   FAIL pins: s_est_tdata[7] moved on the south edge from (197.532, 0.042) um to (198.012, 0.042) um
   FAIL pins: s_est_tdata[8] moved on the south edge from (198.012, 0.042) um to (197.532, 0.042) um
   FAIL pins: m_sym_tdata[5] moved on the south edge from (261.372, 0.042) um to (261.612, 0.042) um
   FAIL pins: s_est_tdata[7] now follows s_est_tdata[8] west to east on the south edge, frozen 141st and 142nd

Note that the table guards the extent of the rows, not the core that the
floorplan script sets. In the partition the two are the same. In the top
the rows show the core margin on the south and north edges only, since the
partitions and their halos cut the rows on the west and east. The places
and orientations of the partitions and banks are held by the placed top's
check (``check-floorplan-pusch``), which runs outside CI.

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
M7       straps over the whole die                       0.544 um  5.4 um
M8       straps                                          1.6 um    10 um
M9       straps, the block's supply pins                 1.6 um    10 um
=======  ==============================================  ========  ========

The vertical M9 straps of VSS lie at ``x = 4.66 + 10i`` um and those of VDD
5 um further east. The horizontal M8 straps of VSS lie at ``y = 7.5 + 10j``
um and those of VDD 5 um further north. The chip feeds the M9 straps at bump
points 50 um apart on each rail, with VDD and VSS offset by 25 um in both
directions, so every bump lies on a crossing of an M8 and an M9 strap of its
rail. The top's sign-off configuration lists these points as the sources of
its IR-drop analysis (coordinates from the die's lower-left corner in R0):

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

The offset that each top tolerates between ``axil_clk`` and ``clk`` at its
pins is the smaller of the slacks that the offset takes away: for
``axil_clk`` late, the setup slack at SS from ``axil_clk`` to ``clk`` and
the hold slack at FF from ``clk`` to ``axil_clk``, and for ``axil_clk``
early the other two. The figures below come from the register-to-register
crossings of both levels timed flat in ``func`` (the timer session of
``make check-flat-timing``) on the builds of commit a52869e, with the
uncertainties above already taken.

===========  ===================  ===================  =============================================
top          ``axil_clk`` late    ``axil_clk`` early   binding crossing
===========  ===================  ===================  =============================================
release      41.9 ps              26.6 ps              early: ``u_regs.cfg_sym1[2]`` to ``u_est.slot_sym1[2]``, hold at FF
derivative   34.5 ps              22.7 ps              early: ``u_regs.cfg_sym1[0]`` to ``u_est.slot_sym1[0]``, hold at FF
speed grade  38.4 ps              31.5 ps              early: ``u_regs.cfg_scale[1]`` to ``u_est.slot_scale[1]``, hold at FF
===========  ===================  ===================  =============================================

A late ``axil_clk`` is bound by the hold of ``clk`` to ``axil_clk`` at FF
on every top, into the read data register (``u_regs.s_axil_rdata``). The
setup slacks of the crossings are over 200 ps at SS.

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

In the speed grade the south-stream and AXI4-Lite delays are the same
absolute values, and ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
keep 40% and 45% of the 0.888 ns period (355 ps and 400 ps).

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

Flat timing
-----------

The sign-off of the top times the partitions by their Liberty views, so
``make check-flat-timing`` also times both levels flat: the routed top
netlist with the routed partition netlist in all four instances, each
level's extracted SPEF of the corner (``read_spef -path`` for each
instance), and the top's SDC of the mode, in OpenROAD's timer. It reports
the worst setup slack at SS, the worst hold slack at SS and FF, and the
worst path through any partition pin. Each run writes
``build/checks/flat/MODE_CORNER.txt`` and its log.

=====  ======  ===========  ==========  ====================================================================
mode   corner  setup        hold        worst path through a partition pin (slack)
=====  ======  ===========  ==========  ====================================================================
func   SS      +34.76 ps    +25.70 ps   setup: ``scan_en`` to an ICG of ``u_det0`` (+93.99 ps);
                                        hold: ``u_det2/u_output.out_data[15]`` to
                                        ``u_merge.g_part[2].word[15]`` (+39.51 ps)
func   FF      \-           +8.49 ps    hold: the same path (+13.61 ps)
shift  SS      +4649.22 ps  +25.70 ps   setup: ``scan_lockup_2`` to the first flop of a ``u_det1`` chain
                                        (+4649.22 ps); hold: as in func (+39.51 ps)
shift  FF      \-           +8.49 ps    hold: as in func (+13.61 ps)
=====  ======  ===========  ==========  ====================================================================

In ``func`` the worst setup path through a partition pin is the scan
enable's, which has the port budget of an input, so every register path
through a partition pin has at least 94 ps of setup slack at SS. The worst
hold path of the block does not cross a partition pin. The worst setup path
(+34.76 ps) lies inside the partitions (``u_estimates.e1_sq_q[21]``), with
the slack that the partition's own layout timing gives it.

The figures come from the release build (commit 68f28ae, ``make all`` from
an empty build folder), made by its step

.. code-block:: text

   make check-flat-timing

Read latency
------------

Every estimate read passes the same seven registers, from the partition's
request register (edge 0) through the crossbar request, bank command, SRAM
access, bank read, return select and return repeat registers to the
partition's input register (edge 7). Without contention it must take exactly
seven cycles for every bank and partition pair. ``make check-latency-gates``
measures it on the routed netlists and fails unless each of the 32 pairs
takes seven cycles. The figure is a cycle count of a zero-delay simulation,
so setup and hold on these paths are left to the flat timing check.

Method
~~~~~~

The check simulates ``build/pusch/final/pusch.v`` with the four instances of
``build/detector/final/detector.v`` in the simulator, in four states and
from unknown register contents. The cells are modelled from the kit's
Liberty functions, and the SRAM macros and clock gates by the project's own
models, as in the scan shift check. ``scan_en`` is held at 0, both resets are
held for 16 cycles, and every other input of the top stays at 0.

The registers are found by their names in the netlists:

==================  ========  ======================================================
register            level     instances
==================  ========  ======================================================
request             detector  ``u_estimates.est_req_valid``, ``est_req_addr[10:0]``
crossbar request    top       ``u_xbar.u_portN.valid[0]``
bank command        top       ``u_xbar.u_bankK.command_valid``
SRAM access tag     top       ``u_xbar.u_bankK.access_tag[N]``
bank read tag       top       ``u_xbar.u_bankK.read_tag[N]``
return select       top       ``u_xbar.u_selectN.select_valid``
return repeat       top       ``u_xbar.u_portN.repeat_valid``
input               detector  ``u_estimates.rsp_valid``, ``rsp_data[127:0]``
==================  ========  ======================================================

After the reset the testbench writes one word for each pair (bank ``K``,
word 200 plus the partition number) at the bank macro's pins, with a value
that differs from pair to pair. It then launches one read at a time. The D
pins of the partition's request register (the valid bit and the 11 address
bits) are forced for one cycle, so that the register itself captures the
request at edge 0 and reloads its idle value at the next edge. The outputs
of the registers are sampled at every falling clock edge. The latency is the
number of rising edges from the request register's capture to the edge at
which the input register first holds the valid bit. The input register's
data must hold the pair's word from that same edge. The edge of each
intermediate register is printed too, and every pair showed edges 1 to 6 in
the order of the pipeline table.

Contention is kept out as follows. No chunk is dispatched and no estimate
arrives, so the partitions' prefetch logic and the estimator stay idle. At
the sample before each launch and at each of the 24 samples from edge 0 on,
the testbench requires that the other partitions' request registers are
low, that the crossbar request FIFO of every other requester (the
estimator's included) is empty, and that no other bank's command register
is set. It also requires exactly one cycle of request, one bank access and
one response, and no response at any other partition. A pair that breaks
any of these is reported with the reason and fails. All 32 pairs were clean.

Results
~~~~~~~

The table gives the cycles from the request register to the input register
for each pair, beside the figure of the crossbar's RTL unit test
(``xbar_latency_tb``), which times the same reads on the ``xbar`` module
alone.

==========  ====  ===============  ======================
partition   bank  routed netlists  RTL crossbar unit test
==========  ====  ===============  ======================
``u_det0``     0                7                       7
``u_det0``     1                7                       7
``u_det0``     2                7                       7
``u_det0``     3                7                       7
``u_det0``     4                7                       7
``u_det0``     5                7                       7
``u_det0``     6                7                       7
``u_det0``     7                7                       7
``u_det1``     0                7                       7
``u_det1``     1                7                       7
``u_det1``     2                7                       7
``u_det1``     3                7                       7
``u_det1``     4                7                       7
``u_det1``     5                7                       7
``u_det1``     6                7                       7
``u_det1``     7                7                       7
``u_det2``     0                7                       7
``u_det2``     1                7                       7
``u_det2``     2                7                       7
``u_det2``     3                7                       7
``u_det2``     4                7                       7
``u_det2``     5                7                       7
``u_det2``     6                7                       7
``u_det2``     7                7                       7
``u_det3``     0                7                       7
``u_det3``     1                7                       7
``u_det3``     2                7                       7
``u_det3``     3                7                       7
``u_det3``     4                7                       7
``u_det3``     5                7                       7
``u_det3``     6                7                       7
``u_det3``     7                7                       7
==========  ====  ===============  ======================

The table comes from the release build (commit 68f28ae, ``make all`` from
an empty build folder), whose ``checks`` step runs ``make
check-latency-gates`` on ``build/pusch/final/pusch.v`` and
``build/detector/final/detector.v``. The check takes about 30 s on four
threads and writes ``build/checks/latency/latency.txt``.

The unit test's table came from ``scripts/run_unit.sh xbar_latency_tb``.

``make check-latency-gates-bad`` shows that the check fails when it must,
in two runs of about 25 s each. In the first, the return repeat register of
``u_det2`` is held back by one cycle during its read of bank 5, and the check
fails that pair alone (8 cycles for the valid bit, 7 for the data). In the
second, the expected figure is 6, and all 32 pairs fail. A run that cannot
build, that ends early, or that does not find one of the registers fails as
well. ``make check-latency-gates LATENCY_CYCLES=6`` gives the same result as
the second run.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* The simulation has no delays, so it counts cycles and says nothing of
  timing. The clock tree and the hold buffers at the bank inputs are
  simulated as wires.
* Requests are forced into the request register, so the partition's own
  prefetch logic ahead of edge 0 is not exercised, and the bank words are
  written at the macro pins rather than by the estimator.
* Each pair reads one word, from one start state (four states, seed 1).
* Reads with contention are not timed here.

Status
------

Both levels of release 1.0 are signed off: the recorded sign-off runs of the
release build (commit 68f28ae, runs detector-5 and pusch-8) gave SIGNOFF
PASS, and so did the release runs of the same build (``doc/release.rst``).
The two-lane derivative of release 1.1 was recorded at commit 6b537ad
(detector_l2-1, pusch_l2-2). Release 1.2 is commit 3b6d9fe: there, with all
three builds made in one empty build folder, the release runs of all
six levels gave SIGNOFF PASS, which also completes release 1.1
(``doc/release.rst``). That build's one-lane and two-lane views equal
those of 68f28ae and 6b537ad by SHA-256. The speed grade's views come
from the same build, whose levels were recorded there (detector_fast-2,
pusch_fast-2) with the figures of their first records (commit 696511a).
Its top's flat SDC views differ between the two timers by up to 4.4 ps
(Read-back results). Every figure that contains an
SRAM path, and the power and IR figures, rest on the kit's typical-only
SRAM views and are estimates.
