Releases
========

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
