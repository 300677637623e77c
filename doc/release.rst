Releases
========

Release 1.4
-----------

Release 1.4 mends two defects of the function and lays every level out
again. The pass-1 energy keeps the square of an estimate component in 23
bits, so that a component at -2048 no longer wraps to 0 (specification,
Numerics, Pass 1). The ICI taps of k = -1 and +1 take the sign of the DFT
leakage, in the specification, the model and the RTL tables (Numerics, ICI
taps), and the case generator forms its samples from the DFT of a
time-domain symbol that carries the offset. ERRORS[3], which release 1.3
made in metal, is in the RTL of every top, and REVISION reads 0x02. The
FIFO and credit assertions of the prefetch, the crossbar ports and the
crossbar are back, held from the first edge after a reset, and ``make ci``
runs every unit test and the early sign-off, equivalence and bench of
every build. All six levels gave SIGNOFF PASS in their recorded and release
runs on one build of commit a52869e.

What 1.4 changes
~~~~~~~~~~~~~~~~

* ``rtl/det_estimates.sv``: the squares and their sum in 23 and 24 bits.
  Test ``full_scale`` puts components at -2048 in I and in Q, and failed
  on the 22-bit squares.
* ``model/tables.py`` and ``rtl/pusch_tables_pkg.sv``: taps
  ``round(2048 * (-1)^k * sinc(k + eps))``. ``model/gen_cases.py`` builds
  every case's samples by a 4,096-point DFT. Its check that pass 2 lowers
  the large-offset case's error, and test ``offsets``, failed on the old
  taps.
* ERRORS[3] and REVISION 0x02 in ``rtl/``, the bench runs ``errors_stale``
  among its twelve, and ``status_flags_tb`` runs on the plain RTL.
* The FIFO and credit assertions, ``fifo_assertions_tb``, and ``make
  check-assertions-bad``, which sees each fire on its bad input.
* ``make ci``: the seven unit tests with their verdict kept, then the same
  checks for each build (``ci-build``). ``check-targets`` keeps the latency
  test's verdict.
* Layout: the partitions' pins from the frozen tables in every build (the
  pin placer had moved 332 of the release partition's pins with the new
  netlist); the partitions' clock-pin delays set anew from flat timing
  (none on the derivative, two on ``u_det0`` and one on each other
  partition of the speed grade); the speed grade's routed stage swaps
  threshold voltages on the same footprint before hold repair. The scan
  check follows chains through clock inverters, which repair had put on a
  chain of the release partition.
* ``make check-release`` holds each build to release 1.4's sums
  (``tests/release/``), written by ``make release-sums``.
* Release 1.3's metal-only change (``eco/``, ``flow/pusch/change*.tcl``,
  ``signoff/pusch*_eco.toml``, ``designs/pusch*_eco.json``) stays in the
  tree, outside the build and CI, and runs at commit 89c55ea.

Sign-off
~~~~~~~~

The three builds were made side by side in one checkout with its own build
folder (``make release``, ``make derivative``, ``make grade``). The first
layouts, at commits d82be1e to d76f697, failed the project's own checks
(moved partition pins, the clock arrival at the partition ports, a scan
chain through a clock inverter that the check did not follow) or the
grade's setup, and the settings above came from them. The builds of commit
a52869e passed every check, and a second layout run of the release and the
derivative gave the same sums. The build checkout stood at 50967f6, a
commit off the main line whose tree is a52869e's without the sums of
releases 1.0 to 1.3 under ``tests/release/``, which no build step reads. The partitions were recorded in a checkout
of 6dee7d8 and released in one of f39f7b0, into a folder of their own, and
their release runs were then moved to ``build/signoff/NAME``, where the
tops' ``levels`` check reads them. The tops were recorded in a checkout of
3449bbb and released each at the commit that holds its record. Last, a
clean checkout of 29a7435 with an empty build folder was built (``make
release``, ``make derivative``, ``make grade``, side by side), and each
build ended with ``check-release`` passed: its netlists, layouts, partition
views and GDS equal the signed-off build's by their sums, and its pictures
equal the committed ones. It was not signed off again.

``make signoff`` makes each level's layout and hand-off views before its
sign-off from commit 8b922d9 on; at the commits above, ``make`` must come
first in a clean checkout, since the partition's view read-back fault
reads the views. A clean checkout of 8b922d9 with an empty build folder
then ran ``make signoff`` without flags (its three steps side by side):
all six levels gave SIGNOFF PASS with release 1.4's slacks, with 30 checks
at the partitions and 31 at the tops, and ``check-release`` passed on its
three builds (rows 108 to 113 of the run table).

==============  ==========================  ======================================  ========
level           run                         verdict                                 commit
==============  ==========================  ======================================  ========
detector        detector-7 (row 93)         SIGNOFF PASS, 29 passed (record)        6dee7d8
detector_l2     detector_l2-2 (row 94)      SIGNOFF PASS, 29 passed (record)        6dee7d8
detector_fast   detector_fast-3 (row 95)    SIGNOFF PASS, 29 passed (record)        6dee7d8
detector        release (row 98)            SIGNOFF PASS, 30 passed                 f39f7b0
detector_l2     release (row 99)            SIGNOFF PASS, 30 passed                 f39f7b0
detector_fast   release (row 100)           SIGNOFF PASS, 30 passed                 f39f7b0
pusch_fast      pusch_fast-4 (row 101)      SIGNOFF PASS, 30 passed (record)        3449bbb
pusch           pusch-13 (row 102)          SIGNOFF PASS, 30 passed (record)        3449bbb
pusch_l2        pusch_l2-6 (row 103)        SIGNOFF PASS, 30 passed (record)        3449bbb
pusch_fast      release (row 105)           SIGNOFF PASS, 31 passed                 dd3db4b
pusch           release (row 106)           SIGNOFF PASS, 31 passed                 39155b5
pusch_l2        release (row 107)           SIGNOFF PASS, 31 passed                 29a7435
==============  ==========================  ======================================  ========

Each release run compared the lock and every recorded figure. The
figures, from the recorded runs and the build's own checks:

=========================  ================  ================  ================
figure                     pusch             pusch_l2          pusch_fast
=========================  ================  ================  ================
setup slack (SS)           +59.2 ps          +41.4 ps          +11.4 ps
hold slack (FF)            +2.2 ps           +5.3 ps           +5.0 ps
flat setup / hold          +28.4 / +7.5 ps   +32.3 / +8.4 ps   +1.4 / +8.2 ps
clock arrival, ports (SS)  +25.2 ps          -23.7 ps          +27.3 ps
power (workload, TT)       155.6 mW          178.0 mW          169.2 mW
=========================  ================  ================  ================

Setup and hold are sign-off's. The flat figures and the clock arrival at
the partition ports (the largest difference over the 1,480 port paths,
limit 30 ps) are ``check-flat-timing`` and ``check-targets`` of the build.
The partitions' setup at SS is +38.5, +39.8 and +32.2 ps and their hold at
FF +10.8, +5.8 and +8.0 ps (detector-7, detector_l2-2, detector_fast-3).


Open items
~~~~~~~~~~

* Thin margins. Hold +2.2 ps at FF on ``pusch``, on the estimate input
  ``s_est_tdata[120]`` into ``u_est.in_data[120]``: the input budgets
  follow the mean clock arrival of both levels' registers, so this path
  moves with every layout of the partitions (+5.1 ps in pusch-12; in the
  grade's first layout of this release ``s_est_tdata[111]`` missed hold by
  5.2 ps timed flat). Setup +11.4 ps at SS on ``pusch_fast`` (+1.4 ps timed flat by
  the layout tool), on paths from the clock-gated prefetch registers into
  the correlator whose capture clock comes about 70 ps before the launch:
  the repair behind the tree met them at global route in some layout runs
  of this release and missed them by up to 25.5 ps in others, and the
  routed stage's threshold-voltage swaps that close them took 1,262 hold
  buffers, which was not traced further. The clock arrival at the grade's
  partition ports is 27.3 ps against 30 ps, and the delay buffers that set
  it were chosen from the flat timing of three layout runs.
* CI leaves out coverage and mutants of the derivative and the grade, the
  top's placement (its early sign-off runs on the synthesized netlist),
  ``make checks``, ``check-release`` and the pictures. ``.ci/run`` took 23
  minutes at commit 29a7435 and 29 at e21506c on this machine, alone on
  it, with an empty HOME and an empty build folder, over the 20 that the
  requirements aim at.
* The unit tests run in the two-state simulator only.
* Two builds' targets started side by side in one checkout both rewrite
  the test cases' stamp ``build/cases/inputs.sha256``, and one can fail at
  once on the other's rename (seen once, row 108's step); ``make`` and
  ``make signoff`` run their steps one after the other.
* Earlier open items stand: the SRAMs are empty cells in the GDS with
  typical-only views, the kit has one set of extraction rules, the flat
  views follow the layout tool's reading of the output budgets, the
  surviving mutants are worked by hand (testbench notes), and the RTL
  comparison rests on random runs for 168 compare points of the top.
* The release's sign-off runs ran on one build across the commits that add
  their records (6dee7d8 to 29a7435), which change records, sums, notes and
  documents only.

Release 1.3
-----------

Release 1.3 gives each top a new base with spare cells and a revision field
that metal can set, and makes the first functional change on each base in
metal only (specification, Spare cells and revision field, and Metal-only
change). The bases keep the release names (``pusch``, ``pusch_l2``,
``pusch_fast``); the changed tops are ``pusch_eco``, ``pusch_l2_eco`` and
``pusch_fast_eco``. The partitions are those of releases 1.0 to 1.2.
Release 1.3 is commit 83ffb16, built as commit 432b4e6; the commits between
the two add only the records, the open-items list, notes and the
specification's text. All nine levels passed their release runs: the three partitions at
432b4e6, the release's and the grade's changed tops at 1585027, and the
three bases and the derivative's changed top at 83ffb16; the three changed
tops passed their recorded runs at 9fce998.

What 1.3 adds
~~~~~~~~~~~~~

* The revision field (``rtl/revision_field.sv``): a tie-high and a tie-low
  cell for each bit of INFO[15:8], kept through synthesis, placed side by
  side beside the register block, and traced on each routed top from its
  tie cell to the read data register (``make check-revision``, with a bad
  case).
* 31 clusters of 341 spare cells in each top's column (``flow/pusch/spares.tcl``),
  their flops on the scan chains and the clock trees.
* Pins of every top from its frozen table, and the routed pins checked
  against it in ``make checks``; the partitions' scan-enable branch from the
  port ahead of repair on the derivative and the grade; a delay buffer on
  the partition clock pins that came early against the top's port
  registers when timed flat (all four on the release, three on the
  derivative).
* ``make check-release`` holds each partition to its release (1.0, 1.1 and
  1.2) and each top to its frozen base.
* The change: ``eco/errors_stale.patch`` (RTL, bench, unit test),
  ``make eco``, ``flow/pusch/change.tcl`` and ``change_report.tcl``, and
  ``signoff/*_eco.toml`` with a frozen table and zero-cell targets. The
  change stage gives the new flag a spare buffer beside its flop when a
  reader lies over 60 um from the flop: on the derivative's base the
  flop's readers lie 125 um away, and without the buffer the smallest spare
  flop drove them with 0.346 ns of slew at SS against 0.32 (pusch_l2_eco-2,
  on the first build of this release). The release's and the grade's
  changed tops, whose readers lie 35 and 20 um from the flop, are made as
  before.
* The view read-back times shared-net inputs one at a time in the layout
  tool, as OpenROAD's timer does (tools/README.rst, View read-back).
* ``make ci`` runs the change's patch, unit test and bench, and the lock and
  design checks of every configuration.

Sign-off
~~~~~~~~

From a clean checkout of 432b4e6 with an empty build folder and the locked
limits beside it, the three builds were made side by side (``make
release``, ``make derivative``, ``make grade``, 62 to 70 minutes, beside
the partitions' runs once the partitions were built); each built its base,
held its partition to its release and its base to the frozen sums
(``check-release``), made its changed top (``make eco``) and ran every check
of both, and each exited 0. The partitions' release runs were made in that
checkout, written to ``build/signoff/NAME``, where the tops' ``levels``
check reads them. The three changed tops were then recorded, each in a
checkout of 9fce998 of its own that read the same build folder (9fce998
drops the derivative's slew row from ``tb/pending``), and last the tops'
release runs followed at most three at a time, 18 minutes apart:
``pusch_eco``'s and ``pusch_fast_eco``'s in a checkout of 1585027 (their
records), and those of ``pusch_l2_eco`` and the three bases in a checkout
of 83ffb16 (the derivative's changed-top record). The bases keep
their records pusch-12 and pusch_l2-5 (commit 41f5924) and pusch_fast-3
(0af26f4): their netlists, routed DEF and GDS have the frozen sums at
every one of these commits.

==============  ==========================  ======================================  ========
level           run                         verdict                                 commit
==============  ==========================  ======================================  ========
detector        release (row 77)            SIGNOFF PASS, 30 passed                 432b4e6
detector_l2     release (row 78)            SIGNOFF PASS, 30 passed                 432b4e6
detector_fast   release (row 79)            SIGNOFF PASS, 30 passed                 432b4e6
pusch_eco       pusch_eco-3 (row 84)        SIGNOFF PASS, 30 passed (record)        9fce998
pusch_fast_eco  pusch_fast_eco-3 (row 85)   SIGNOFF PASS, 30 passed (record)        9fce998
pusch_l2_eco    pusch_l2_eco-3 (row 86)     SIGNOFF PASS, 30 passed (record)        9fce998
pusch_eco       release (row 87)            SIGNOFF PASS, 31 passed                 1585027
pusch_fast_eco  release (row 88)            SIGNOFF PASS, 31 passed                 1585027
pusch_l2_eco    release (row 89)            SIGNOFF PASS, 31 passed                 83ffb16
pusch           release (row 90)            SIGNOFF PASS, 31 passed                 83ffb16
pusch_l2        release (row 91)            SIGNOFF PASS, 31 passed                 83ffb16
pusch_fast      release (row 92)            SIGNOFF PASS, 31 passed                 83ffb16
==============  ==========================  ======================================  ========

The partitions' figures equal their releases', and each release run
compared the lock and every recorded figure. Each changed top's
``[frozen]`` table kept its base's base layers, pins, pin order and
outline with 0 changes each, and its targets of no cell added, removed,
resized or moved passed; ``equiv`` and ``rtl`` compared it with the patched
RTL, and every bench run, the new one included, passed on its routed
netlist. The figures, from the recorded runs and the build's own checks:

=========================  ================  ================  ================  ================  ================  ================
figure                     pusch             pusch_eco         pusch_l2          pusch_l2_eco      pusch_fast        pusch_fast_eco
=========================  ================  ================  ================  ================  ================  ================
setup slack (SS)           +76.4 ps          +75.8 ps          +10.7 ps          +10.0 ps          +18.4 ps          +17.3 ps
hold slack (FF)            +5.1 ps           +1.8 ps           +6.6 ps           +6.6 ps           +6.3 ps           +6.3 ps
flat setup / hold          +34.8 / +8.3 ps   +34.8 / +5.3 ps   +10.1 / +8.4 ps   +9.5 / +8.4 ps    +21.8 / +8.1 ps   +21.8 / +8.1 ps
clock arrival, ports (SS)  -23.3 ps          -23.3 ps          +22.2 ps          +22.2 ps          -19.9 ps          -19.9 ps
spare cells used           --                22 of 341         --                23 of 341         --                22 of 341
nets routed again          --                46                --                46                --                46
worst slew at SS           --                0.256 ns          --                0.223 ns          --                0.268 ns
power (workload, TT)       155.6 mW          155.6 mW          177.7 mW          177.7 mW          168.8 mW          168.8 mW
=========================  ================  ================  ================  ================  ================  ================

Setup and hold are sign-off's; the flat figures and the clock arrival at
the partition ports (the largest difference over the 1,480 port paths,
limit 30 ps) are ``check-flat-timing`` and ``check-targets`` of the build;
``pusch_fast``'s setup, hold and power are those of pusch_fast-3.

Two earlier series of these runs did not give the release. The first, at
ac7d34e, was cut off when the machine shut down, and its build folder and
reports were lost. The second, on a clean build of 41f5924 (rows 54 to 76
of ``runs/README.rst``), signed off the partitions, the bases and the
release's and grade's changed tops, and ``pusch_fast``'s release run;
``pusch_l2_eco`` failed ``electrical`` there (pusch_l2_eco-2), and the
machine shut down again during the other five tops' release runs, taking
the build folder with it. The change stage's flag buffer (432b4e6) came
from that failure.

Open items
~~~~~~~~~~

* ``pusch_l2_eco``'s flag buffer is the change stage's only bound on the
  slew of the nets it builds: a reader over 60 um from the flag's flop
  gets a buffer; the stage does not measure the slew of its other nets,
  which sign-off's ``electrical`` check judged on all three tops.
* Thin margins: hold +1.8 ps at FF on ``pusch_eco``, on the new flag's
  reset path (pusch_eco-3): a spare buffer in that path, as the clear's
  path has, would add about 15 ps, and was not made, since the run passes;
  setup +10.7 ps at SS on ``pusch_l2``, on ``s_est_tvalid`` to
  ``u_est.slot_scale[3]`` (pusch_l2-5), whose cause was not traced; hold
  5.1 to 6.6 ps at the bases' SRAM inputs, and 5.0 ps at the derivative's
  partition inputs.
* Three top sign-off runs side by side can exhaust the machine's 47 GB: in
  this series one recorded run was killed out of memory (row 83 of
  ``runs/README.rst``) and made again, and the release runs were then
  started 18 minutes apart.
* The open items of release 1.2 stand (Notes at release 1.2).

Rebuilding it
~~~~~~~~~~~~~

Check out the release commit with its locked limits beside it, point
``build/`` at an empty folder, and run ``make release``, ``make
derivative`` and ``make grade`` (each builds its base, checks it against
its sums, then makes its changed top with ``make eco``). Then run
``signoff run signoff/NAME.toml -j 4 --release --out build/signoff/NAME``
for the three partitions; the tops' ``levels`` check reads those reports
from ``build/signoff/NAME`` and from nowhere else. After those, run the
bases and the changed tops with ``--release`` and an ``--out`` of their
own, at most three at a time and well apart: three top runs started
within five minutes of each other ran out of the machine's 47 GB. A
recorded run (``--record``) writes ``runs/signoff.csv`` and goes in a
checkout of its own; sign-off refuses ``--release`` and ``--record`` in one
run, and a release run compares its figures with the committed record.
The builds took 62 to 70 minutes side by side, a partition's run about 38
minutes beside them, and a top's 50 to 60 minutes.

Release 1.2
-----------

Release 1.2 is commit 3b6d9fe. It adds the speed grade ``pusch_fast``
(Faster speed grade in the specification): the one-lane release timed at
0.888 ns (1.125 GHz rounded down), with the release's RTL, bench, outline,
macro places and pins, built by ``make GRADE=fast``, for a chip whose
baseband clock runs at 1.125 GHz and needs three carriers (279 M REs/s)
from the smaller die. The release (``make LANES=1``) and the two-lane
derivative (``make LANES=2``) are unchanged: at 3b6d9fe their netlists,
routed DEF files, partition views and GDS files have the sums of release
1.0 and of release 1.1's build (``make check-release``).

What 1.2 adds
~~~~~~~~~~~~~

* The grade's build: ``constraints/*_fast.sdc`` set the period and the
  partition's re-split port budgets (388 ps inside and 500 ps for the top
  on inputs, 308 ps and 580 ps on outputs) and read the release's;
  ``flow/*/settings_fast.tcl`` free SLVT for setup repair, swap threshold
  voltage on the same footprint first, and keep the partition under the
  55% utilization ceiling; ``designs/*_fast.json`` and
  ``signoff/*_fast.toml`` name it; its folders are ``build/*_fast``.
* Layouts of both levels at 0.888 ns with the release's outline and the
  pins of ``flow/pins.tsv``, placed from the table.
* The utilization ceiling in both utilization checks, with a crowded bad
  case in CI, and ``make check-release`` extended to the derivative with
  its bad case.
* The grade's lock, design and floorplan checks in ``make ci``.

Sign-off
~~~~~~~~

From a clean checkout of 3b6d9fe with an empty build folder, the three
builds were made side by side (``make LANES=1 build``, ``make LANES=2
build``, ``make -k GRADE=fast build``); the first two ended with ``make
check-release`` passed, the third with the ``check-views`` failure listed
below. The grade's levels were then recorded (``--record``), and every
level's release run (``--release``) followed on the same build, with each
partition's release run written to ``build/signoff/NAME``, where the tops'
configurations read it, and the tops started after all partitions' runs
had ended. The recorded runs ran in a second checkout of the same commit
that read the same build folder, so that the record did not change the
release runs' checkout; they wrote the figures already in
``runs/signoff.csv`` again, digit for digit.

=============  ====================  ======================================  ========
level          run                   verdict                                 commit
=============  ====================  ======================================  ========
detector       release (row 31)      SIGNOFF PASS, 30 passed                 3b6d9fe
detector_l2    release (row 32)      SIGNOFF PASS, 30 passed                 3b6d9fe
detector_fast  release (row 33)      SIGNOFF PASS, 30 passed                 3b6d9fe
detector_fast  detector_fast-2       SIGNOFF PASS, 29 passed (record)        3b6d9fe
pusch          release (row 35)      SIGNOFF PASS, 31 passed                 3b6d9fe
pusch_l2       release (row 36)      SIGNOFF PASS, 31 passed                 3b6d9fe
pusch_fast     release (row 37)      SIGNOFF PASS, 31 passed                 3b6d9fe
pusch_fast     pusch_fast-2          SIGNOFF PASS, 30 passed (record)        3b6d9fe
=============  ====================  ======================================  ========

Each release run compared the lock (17 locked files) and every recorded
figure within the record's 2%. A first attempt on the same build ran in a
checkout whose locked limits were not at hand, so its partition runs passed
with the lock check not applicable, and its four top runs, started
together, ran out of memory; it was set aside and made again as above.

The figures of the grade, from its release 1.2 runs:

=========================  ====================  ====================  =======================================
figure                     detector_fast         pusch_fast            source
=========================  ====================  ====================  =======================================
setup slack, SS            +26.9 ps              +13.0 ps              detector_fast-2, pusch_fast-2
hold slack, FF             +8.1 ps               +6.5 ps               detector_fast-2, pusch_fast-2
flat setup / hold          \-                    +11.2 / +8.1 ps       check-flat-timing (SS / FF), both levels
power, workload at TT      28.1 mW               168.7 mW              detector_fast-2, pusch_fast-2
static IR drop             0.37% VDD, 0.36% VSS  1.64% VDD, 1.30% VSS  detector_fast-2, pusch_fast-2
synthesized cells          29,748                26,663                size check of the same runs
routed cells               33,845                34,351                final logs
SLVT share                 10.2%                 8.1%                  final logs, check-targets
routed utilization         54.4%                 \-                    final log, check-targets
REs per 1,000 cycles       248.2                 248.2                 bench at 0.888 ns
read latency               \-                    7 cycles, 32 pairs    check-latency-gates
=========================  ====================  ====================  =======================================

The release's and the derivative's figures are those of release 1.1 below,
which their release 1.2 runs matched.

Open items
~~~~~~~~~~

* ``check-views`` fails on ``pusch_fast``: OpenROAD's timer and the layout
  tool's read the top's flat SDC views apart on ``s_est_tlast`` by 2.6 ps
  at SS, 4.4 ps at TT and 3.7 ps at FF, over the check's 1 ps; the layout
  tool's reading is the more pessimistic. ``make grade`` and ``make`` end
  with this failure; ``make -k GRADE=fast build`` builds the rest.
* The grade's margins are thin: flat setup +11.2 ps at SS, partition hold
  +8.1 ps, top hold +6.5 ps (an SRAM's write data), and the partition
  routed at 54.4% against the ceiling of 55%.
* The open items of release 1.1 below stand for all three builds.

Rebuilding it
~~~~~~~~~~~~~

Check out commit 3b6d9fe with its locked limits beside it, point
``build/`` at an empty folder, run ``make LANES=1
build``, ``make LANES=2 build`` and ``make -k GRADE=fast build`` (side by
side if memory allows), then ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME`` for ``detector``, ``detector_l2`` and
``detector_fast``, and after those ``signoff run signoff/NAME.toml
--release --out build/signoff/release/NAME`` for ``pusch``, ``pusch_l2``
and ``pusch_fast``. A top's run took 38 to 47 minutes with four threads,
three at once, and its sign-off process held about 8 GB beside up to 3 GB
for each tool that it ran; four at once ran out of the machine's 47 GB.
The builds took 24 minutes side by side, and each partition's run about 23
minutes, four at once.

Release 1.1
-----------

Release 1.1 adds the two-lane derivative ``pusch_l2`` for three 100 MHz
carriers, with its partition ``detector_l2``, beside the one-lane release
of 1.0, which it leaves unchanged. Both builds come from the same sources
and the same testbench: the derivative's design descriptions define
``PUSCH_LANES`` as 2, and ``make LANES=2`` builds it into folders of its
own. Release 1.1 is commit 3b6d9fe, the commit of release 1.2: there, on
a build from an empty folder, all four of its levels passed their release
runs (Release 1.2, Sign-off). Its earlier release runs, at commit f0ac51f,
passed three of the four levels, and ``pusch_l2`` failed on the partition
report's place (Sign-off below). The design is unchanged from commit
6b537ad, where the recorded runs were made: the one-lane and two-lane
netlists, routed DEF files, partition views and GDS files of the builds
of f0ac51f and 3b6d9fe have the sums of release 1.0 and of 6b537ad's build
(``make check-release`` in both builds).

What 1.1 adds
~~~~~~~~~~~~~

* The derivative: two branch lanes per partition, 496.3 REs per 1,000
  cycles on the workload, a 135.54 um partition and a 449.71 x 281.06 um
  top, frozen in ``flow/pins_l2.tsv`` and checked in CI.
* A grid sized for the two-lane partition's current (run pusch_l2-1, review
  finding DR-18): M7 straps every 2.7 um, M8 and M9 straps of 2.0 um, and its
  own bump array.
* ``make check-release``, which shows that the one-lane build equals release
  1.0 and the two-lane build 6b537ad's: netlists, routed DEF files and
  partition views by SHA-256, GDS files by SHA-256 without dates.
* Faults planted in every whole sign-off run: two pins swapped in a routed
  DEF, which the frozen table check must reject, and a wrong flat SDC or LEF
  view, which the view read-back must reject.
* The flat SDC views read back in OpenROAD's timer too, with the difference
  from OpenROAD's reading of the project's SDC stated as a limit
  (integration notes, Limits of the views).
* ``make equiv-pusch``, the synthesized top proved against the RTL, in CI
  for both builds.
* Pictures titled with their sign-off level and written without time
  stamps; the clean builds of 1feaac1 and f0ac51f wrote the committed
  pictures again byte for byte.

Sign-off
~~~~~~~~

The recorded runs were made on a clean build of commit 6b537ad, and the
release runs on clean builds of commits 1feaac1, f0ac51f (``make
cases``, each build's ``make LANES=N build``, then each level's
``signoff run signoff/NAME.toml --release``, the top after its
partition's run had ended) and 3b6d9fe (as Release 1.2 gives):

=============  ===============  ======================================  ========
level          run              verdict                                 commit
=============  ===============  ======================================  ========
detector       detector-6       SIGNOFF PASS, 29 passed                 6b537ad
detector_l2    detector_l2-1    SIGNOFF PASS, 29 passed                 6b537ad
pusch          pusch-9          SIGNOFF PASS, 30 passed                 6b537ad
pusch_l2       pusch_l2-2       SIGNOFF PASS, 30 passed                 bbd9e2c
detector       release          SIGNOFF PASS, 30 passed                 1feaac1
detector_l2    release          SIGNOFF PASS, 30 passed                 1feaac1
pusch          release          SIGNOFF FAIL: levels, record            1feaac1
detector       release          SIGNOFF PASS, 30 passed                 f0ac51f
detector_l2    release          SIGNOFF PASS, 30 passed                 f0ac51f
pusch          release          SIGNOFF PASS, 31 passed                 f0ac51f
pusch_l2       release          SIGNOFF FAIL, 4 checks (see text)       f0ac51f
detector       release          SIGNOFF PASS, 30 passed                 3b6d9fe
detector_l2    release          SIGNOFF PASS, 30 passed                 3b6d9fe
pusch          release          SIGNOFF PASS, 31 passed                 3b6d9fe
pusch_l2       release          SIGNOFF PASS, 31 passed                 3b6d9fe
=============  ===============  ======================================  ========

At 1feaac1 the tops' release runs were started beside their partitions'
runs, so their ``levels`` check found no run that had judged the
partitions' GDS, and the top's power left the partitions out (52.8 mW
against 155.1 mW recorded). ``pusch_l2``'s run was stopped. At f0ac51f each
top ran after its partition. ``pusch_l2``'s configuration reads the
partition's report from ``build/signoff/detector_l2/report.json``, the
recorded run's folder, while the release run of ``detector_l2`` wrote its
report under ``build/signoff/release/``, so power, ir, levels and record
failed there; its other 27 checks passed and its slacks equal the record.
At 3b6d9fe each partition's release run wrote its report to
``build/signoff/NAME``, and all four levels passed. The release runs
compare every figure with ``runs/signoff.csv`` within 2%.

============================  ================  ================  ================  ================
figure                        detector          detector_l2       pusch             pusch_l2
============================  ================  ================  ================  ================
setup slack, SS               +40.6 ps          +39.0 ps          +60.4 ps          +44.3 ps
hold slack, FF                +12.2 ps          +5.0 ps           +7.5 ps           +6.8 ps
power, workload at TT         25.6 mW           30.8 mW           155.1 mW          177.7 mW
static IR drop                0.33%             0.74%             1.49%             1.33%
synthesized cells             28,604            35,076            26,030            26,070
routed cells                  33,496            40,343            33,633            32,918
die area                      16,379 um2        18,371 um2        113,164 um2       126,398 um2
REs per 1,000 cycles          248.2             496.3             248.2             496.3
============================  ================  ================  ================  ================

The figures are those of the recorded runs (detector-6, detector_l2-1,
pusch-9, pusch_l2-2), which the release runs matched.

Open items
~~~~~~~~~~

* The open items of the README (Closed and open) stand: empty SRAM cells
  and typical-only SRAM views, one set of extraction rules, the views'
  difference in OpenROAD's timer, four surviving mutants of the release,
  the RTL comparison's random-cycle points, thin hold margins.

Rebuilding it
~~~~~~~~~~~~~

Check out commit 3b6d9fe and follow Release 1.2, Rebuilding it, for the
four levels ``detector``, ``detector_l2``, ``pusch`` and ``pusch_l2``:
each partition's release run with ``--out build/signoff/NAME``, since
``signoff/pusch_l2.toml`` reads the partition's report from
``build/signoff/detector_l2``.

Release 1.0
-----------

Release 1.0 of Semporna-PUSCH is the design at commit 68f28ae. It holds the
RTL of the top ``pusch`` and the ``detector`` partition, the testbench with
its unit tests and cases, the constraints of both modes, the layout flow of
both levels with the frozen pin table, the sign-off configurations and the
documents. The RTL is the one frozen at commit 5505f83, with the
correlator's product registers written element by element since commit
4842f3c, which leaves the synthesized netlist as it was. Commit 9f390d0
adds only the top's recorded sign-off figures.

Sign-off
~~~~~~~~

Both levels were rebuilt from a clean checkout of commit 68f28ae with an
empty build folder, and signed off first with their figures recorded and
then with the release bars:

.. code-block:: text

   make all
   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/detector.toml --release
   signoff run signoff/pusch.toml --release

The recorded runs write ``runs/signoff.csv``, and a release run compares its
figures with that record, so the two cannot be one run. ``make signoff``
stops after the partition when its run fails, because the top's run reads
the partition's report.

=========  ============================  =========================  ========
level      run                           verdict                    commit
=========  ============================  =========================  ========
partition  recorded (run detector-5)     SIGNOFF PASS, 27 passed    68f28ae
top        recorded (run pusch-8)        SIGNOFF PASS, 29 passed    68f28ae
partition  release                       SIGNOFF PASS, 29 passed    68f28ae
top        release                       SIGNOFF PASS, 30 passed    9f390d0
=========  ============================  =========================  ========

The partition's recorded run found no locked limits beside the clean
checkout and left the lock check out (not applicable); the other three
compared the project's limits with the locked ones and passed.

The RTL comparison (check ``rtl``) passes at both levels, but not by a full
proof. Each run notes the compare points that rest on 64 random runs of
20,000 cycles instead:

.. code-block:: text

   pusch:    not a full proof: 211 of 24933 compare points rest on 20000 random cycles (u_est.u_correlator.product_i[0][10], u_est.u_correlator.product_i[0][11], u_est.u_correlator.product_i[0][12] and 208 more)
   detector: not a full proof: 669 of 20134 compare points rest on 20000 random cycles (g_lane[0].u_lane.l1_common[10], g_lane[0].u_lane.l1_common[11], g_lane[0].u_lane.l1_common[12] and 666 more)

At the top these are the estimator's multiplier registers
(``u_est.u_correlator.product_i`` and ``product_q``), the correlator's
``sum`` and the offset unit's ``mul_p``. In the partition they are mostly
products and sums in the lane, the derotator and the estimate unit. Every
random run matched the RTL.

============================  ================  ===================
figure                        partition         top
============================  ================  ===================
setup slack, SS               +40.6 ps          +60.4 ps
hold slack, FF                +12.2 ps          +7.5 ps
power, workload at TT         25.6 mW           155.1 mW
static IR drop (limit)        0.33% (1.0%)      1.49% (2.0%)
cells, synthesized / routed   28,610 / 33,496   26,043 / 33,633
die area                      16,379 um2        113,164 um2
coverage, lines / branches    \-                98.9% / 98.1%
mutants, all / control        \-                29 of 30 / 17 of 20
============================  ================  ===================

The top's power counts each partition with the power of its own run. The
same build passed the project's own checks under ``make all``: flat timing
of both levels (+34.8 ps setup at SS, +8.5 ps hold at FF, both modes), the
scan shift of every chain, the four-state check, the targets, the
read-back of every hand-off view and the gate-level read latency (seven
cycles for all 32 pairs). CI (``make ci``) passed on commit 68f28ae.

Contents
~~~~~~~~

The hand-off views are built by ``make views`` and listed, with what was
run on each, in the integration notes (Views). They are not committed: the
GDS, LEF, Liberty, netlist, SPEF and SDC files of both levels are rebuilt
from the release commit.

Open items
~~~~~~~~~~

Nothing is listed in ``signoff/pending``. The following limits stay and
are described in the README (Closed and open) and the integration notes:

* The SRAM macros are empty cells in both GDS files and have typical-only
  timing views, so every SRAM path and the power and IR figures are
  estimates. The memory layouts must be merged by cell name before
  tape-out.
* The SPEF files of the three corners hold the same parasitics, since the
  kit has one set of extraction rules.
* Four mutants survive, for reasons worked by hand in ``tb/README.rst``.
* The top's own logic is about 26,000 cells (26,043 synthesized, 26,030
  without buffers and ties), against the 17,000 first planned. The size
  check allows 1.5 times each level's ``cells`` setting in synthesized
  cells without buffers and ties: 51,000 at the top (setting 34,000) and
  81,000 in the partition (setting 54,000). Routed cells are not limited.
* The RTL comparison leaves 211 compare points of the top and 669 of the
  partition to random cycles (Sign-off), because its prover gives no answer
  on arithmetic that synthesis restructured. The project's own equivalence
  run of release 1.0 (``make equiv-detector``) proved only the placed
  partition. ``make equiv-pusch``, added after the release, proves the
  synthesized top equal to the RTL at its outputs and at the pins of the
  partitions and SRAMs, with registers free rather than paired, so it names
  no register either.

Rebuilding it
~~~~~~~~~~~~~

Check out commit 68f28ae, point ``build/`` at an empty folder, and run the
four commands above. On this machine ``make all`` took about 25 minutes
with eight layout threads, the partition's sign-off about 40 minutes and
the top's about an hour, of which the DRC deck is most.

Notes at release 1.2
--------------------

These are the README's status, closed and open items, and RTL freeze notes
as they stood at release 1.2, before the spare-cell bases. They keep the
history of earlier runs: first attempts, runs made again and configuration
fixes.

Status at release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 3b6d9fe, and release 1.1 is complete at the same
commit. From a clean checkout of 3b6d9fe with an empty build folder, the
three builds were made side by side (``make LANES=1 build``, `make LANES=2
build``, ``make -k GRADE=fast build``). ``make check-release` showed the
one-lane build equal to release 1.0 and the two-lane build equal to the
build of commit 6b537ad, where release 1.1's recorded runs were made. The
speed grade was then signed off whole with ``--record`` at both levels
(detector_fast-2, pusch_fast-2: SIGNOFF PASS, the same figures as the
first recorded runs of commit 696511a), and every one of the six levels
gave SIGNOFF PASS in its release run (``--release``) on the same build, the
tops after all partitions' runs had ended: ``detector``, ``detector_l2`` and
``detector_fast`` with 30 checks passed, ``pusch``, ``pusch_l2`` and ``pusch_fast``
with 31 (run table rows 31 to 38; ``doc/release.rst``). Each release run
compared the lock and matched the recorded figures within the record's
2%. Release 1.1's four levels thereby pass at one commit; its recorded runs
remain those of 6b537ad (detector-6, detector_l2-1, pusch-9, pusch_l2-2).

The grade's build ends with one failing check of the project's own
(``check-views``: the two timers read the top's flat SDC views up to 4.4 ps
apart on one port path; Closed and open), so ``make grade`` and ``make`` end
with an error. ``tb/pending`` is empty.

Closed and open at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed in release 1.2, the speed grade: its build (`make
GRADE=fast`, own constraints, settings, sign-off configurations and
folders), its recorded and release runs at both levels (SIGNOFF PASS,
runs detector_fast-2 and pusch_fast-2), the top's power and IR drop at the
new clock with its drop map compared with the release's (pusch_fast-2),
layouts of both levels at 0.888 ns with the release's outline and
the frozen pins of ``flow/pins.tsv``, SLVT freed for the partition's setup
repair with threshold swaps first and a utilization ceiling (review
findings DR-19 to DR-21), the re-split partition budgets, the utilization
ceiling in both utilization checks with a crowded bad case, its views,
flat timing, scan shift, four-state, targets and gate-level read latency,
and its lock, design and floorplan checks in CI. ``make check-release`` now
holds the two-lane build to release 1.1 too.

Closed in release 1.1: the two-lane derivative at both levels (recorded and
release runs, SIGNOFF PASS), its grid sized for the two-lane partition's
current (review finding DR-18, run pusch_l2-1), its frozen outline and pins
with their CI check, its hand-off views and the project's own checks on
it, the check that the one-lane build equals release 1.0, faults planted
in every whole sign-off run for the frozen table and the view read-back,
the comparison of the flat SDC views in OpenROAD's timer, the equivalence
run of the synthesized top, and the corrected cell figures. Closed in
release 1.0: equivalence and the RTL comparison at the top, the top's
power and IR drop (run pusch-7), the frozen pin table, the hand-off views,
the gate-level read latency and the surviving mutants' reasons.

Open, with their reasons:

- The SRAM macros are empty cells in every GDS file, since the kit has no
  drawn memory layout, and their timing views are typical only.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  of each level are the same; none is extracted on maximum or minimum RC.
- The flat SDC views follow the layout tool's reading of the project's
  reference-pin output budgets. OpenROAD's timer reads the project's SDC up
  to 26 ps (partition) and 29 ps (top) less pessimistically on the output
  ports at SS, and 53 to 55 ps on the top's ``scan_out[8]``, and passes no
  clock edge through a clock gate whose test enable is held at 1, so
  ``shift`` is compared but not judged there (integration notes, Limits of
  the views). The two timers agree on the views within 0.90 ps in ``func``,
  close to the 1 ps tolerance.
- Four mutants survive in the release for reasons worked by hand, not
  proved.
- The sign-off's RTL comparison is not a full proof at any level. At the
  top, 211 of 24,933 compare points rest on 64 random runs of 20,000 cycles:
  the estimator's multiplier registers (``u_est.u_correlator.product_i`` and
  ``product_q``, 160 bits), the correlator's ``sum`` (25 bits) and the offset
  unit's ``mul_p`` (26 bits). In the one-lane partition 669 of 20,134 points
  rest on the same runs, and in the two-lane partition 941 of 23,086, mostly
  products and sums in the lanes, the derotator and the estimate unit. The
  comparison's prover gives no answer on arithmetic that synthesis
  restructured. The project's own equivalence runs do not pair these
  registers either: ``make equiv-detector`` proves the placed partition, and
  ``make equiv-pusch`` (in CI for both builds) proves the synthesized top
  equal to the RTL from reset at its outputs and the pins of the partitions
  and SRAMs, with registers free rather than paired (about 20 s). The
  products are thereby proved through what they drive, not register by
  register. The sign-off's equivalence check proves the synthesized netlist
  equal to the routed one register by register.
- Release 1.2's first release runs on the build of 3b6d9fe ran in a
  checkout whose locked limits were not at hand, so the partitions' runs
  gave SIGNOFF PASS with the lock check not applicable; and the four top
  runs, started together, ran out of memory (two were killed, the other
  two were stopped). All were made again with the lock compared, three
  top runs at a time (run table, rows 31 to 38).
- ``make grade``, and so ``make``, end with a failing check of the project's
  own: ``check-views`` reads the speed grade top's flat SDC views in both
  timers, and they differ on ``s_est_tlast`` by 2.6 ps at SS (layout tool
  111.7 ps, OpenROAD's timer 114.3 ps), 4.4 ps at TT and 3.7 ps at FF
  (build of 3b6d9fe), over the check's 1 ps. The path's report at TT in
  both timers (the view ``pusch_func_tt.sdc``, from ``s_est_tlast`` to
  ``u_est.u_offset.head``) puts the difference in two AND-OR cells on
  lightly loaded nets: ``AO32x1_ASAP7_75t_SL`` (19.8 ps in the layout tool,
  18.0 ps in OpenROAD's timer) and ``AO332x1_ASAP7_75t_SL`` (24.7 and 22.3
  ps), with input slews within 0.02 ps and the same loads; every other
  cell agrees within 0.6 ps. On the grade's earlier layout (commit
  f0ac51f) the difference was 8.7 ps on ``s_est_tvalid``, and lay in one
  cell, ``AO33x2_ASAP7_75t_L`` (66.4 and 58.2 ps). The layout tool's
  reading is the more pessimistic each time. It was not mended, and the
  check stays in as a failure.
- The speed grade's partition is routed at 54.4% against the ceiling of
  55%, and its flat setup across both levels has +11.2 ps at SS.
- Release 1.1's first release runs, at commit 1feaac1, started the tops
  beside their partitions, so ``pusch`` failed ``levels`` and ``record`` and
  ``pusch_l2`` was stopped. The release runs at commit f0ac51f ran each top
  after its partition, and ``pusch_l2`` failed there because its
  configuration reads the partition's report from
  ``build/signoff/detector_l2``, where that run had not written it. At
  3b6d9fe each partition's release run wrote to ``build/signoff/NAME``, and
  all four levels passed.
- ``pusch_l2``'s recorded run ran at commit bbd9e2c, after the build's
  commit 6b537ad: its configuration had taken ``related_clocks`` into its
  ``[vars]`` table, so the first run failed crossings (339 unlisted clk to
  axil_clk crossings) and was stopped. No build input changed.
- Hold margins are thin: the release top has +7.5 ps at sign-off, on a
  scan hop between two gated clock branches, and the two-lane partition
  +5.0 ps at an input port, whose minimum input delay the budget sets at 0
  (flat timing gives +8.2 ps at FF and +4.0 ps at SS across both levels).
- The clock arrival across the derivative's partition ports spreads by
  28.1 ps at SS, against 30 ps.
- The derivative's partition power (30.8 mW) was measured on its first
  routed layout, not its placement, since the power check needs routed
  nets. The grid runs of pusch_l2-1 gave each partition that power by the
  configuration, since the top takes a partition's own run only when it has
  judged the partition's GDS.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5505f83. One change followed, with a reason from
a sign-off report: the top's RTL comparison found 192 unmatched registers
because the correlator's product registers were assigned as whole arrays,
which the sign-off's RTL reader keeps as one flat vector. They are now
written element by element (commit 4842f3c). Synthesis writes the same
netlist as before. The comparison now pairs these registers, but it does
not prove their next states, which rest on its random runs (Closed and
open).

The partition outline is fixed at a 125.82 um core with 1.08 um margins, a
die of 127.98 x 127.98 um (16,379 um2), which puts the routed partition at
54.1%. The top's die is 425.52 x 265.94 um (113,164 um2): twice the
partition height plus a 9.98 um channel, rounded to the pin tracks, and 1.6
times as wide. ``flow/pins.tsv`` holds both outlines and every pin, and the
floorplan check in CI fails on any pin that moves, appears, disappears or
changes order. The top's supply pins, its M9 straps, changed with the grid
fix of run pusch-7; no signal pin moved.

The derivative's outline was sized by the same rules at its own freeze:
its first layout routed at 53.7% on a 133.92 um core, so the core is
133.38 um, a die of 135.54 x 135.54 um (18,371 um2), routed at 54.1%. Its
top's die is 449.71 x 281.06 um. ``flow/pins_l2.tsv`` (from `make LANES=2
pin-table`) holds both outlines and every pin, and CI checks the
derivative's placed partition and top floorplan against it.
