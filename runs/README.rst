Layout runs
===========

Each run that decided something has a record beside this file; rows 4 and 5
are detector-4.rst and pusch-6.rst. Slacks are
the flow's at global route for run 1, and the sign-off's after extraction for
the others. Setup is at the slow corner and hold at the fast one.

====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                         Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
1     detector-stock-reserve       global route  +25.6 ps  0     +15 ps    2 edges   --    51.8%   uncommitted
2     detector-routed              sign-off      +39.7 ps  0     +9.9 ps   0         0     51.8%   uncommitted
3     detector-port-buffers        sign-off      +39.7 ps  0     +9.9 ps   0         0     51.8%   0805bd7
4     detector-frozen              sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   5505f83
5     pusch-frozen                 sign-off      +51.8 ps  0     +6.5 ps   0         0     --      5505f83
6     pusch-ir-frozen-grid         final, ir     +36.1 ps  0     +8.2 ps   0         0     --      4842f3c
7     pusch-grid-a                 final, ir     +48.0 ps  0     +8.2 ps   0         0     --      uncommitted
8     pusch-grid-b                 final, ir     +55.6 ps  0     +8.1 ps   0         0     --      uncommitted
9     pusch-grid-c                 final, ir     +50.3 ps  0     +8.5 ps   0         0     --      uncommitted
10    pusch-grid-d                 final, ir     +51.9 ps  0     +8.5 ps   0         0     --      uncommitted
11    detector-release-record      sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   68f28ae
12    pusch-release-record         sign-off      +60.4 ps  0     +7.5 ps   0         0     --      68f28ae
13    detector-release             sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   68f28ae
14    pusch-release                sign-off      +60.4 ps  0     +7.5 ps   0         0     --      9f390d0
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 11 and 12 are recorded in detector-5.rst and pusch-8.rst, and were
made with ``--record`` from a clean checkout and an empty build folder. Rows
13 and 14 are the release runs (``--release``) of the same build; row 14 ran
at commit 9f390d0, which adds only the top's recorded figures. All four gave
SIGNOFF PASS; the release runs also
compared the lock and the record.

Rows 6 to 10 are recorded in pusch-7.rst. Their slacks are the layout
flow's final report, and their IR drops (top limit 2.0%) were 9.60%, 3.21%,
2.68%, 1.49% and 2.00% on VDD. Grid C went into the flow.

Release 1.1 rows (build of commit 6b537ad from an empty folder):

====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                         Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
15    pusch_l2-grid-a to -d        final, ir     +42.7 ps  0     +8.3 ps   0         0     --      uncommitted
16    detector-6 (record)          sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   6b537ad
17    detector_l2-1 (record)       sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   6b537ad
18    pusch-9 (record)             sign-off      +60.4 ps  0     +7.5 ps   0         0     --      6b537ad
19    pusch_l2-2 (record)          sign-off      +44.3 ps  0     +6.8 ps   0         0     --      bbd9e2c
20    detector release             sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   4de1825
21    detector_l2 release          sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   4de1825
22    detector release (1.1)       sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   1feaac1
23    detector_l2 release (1.1)    sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   1feaac1
24    pusch release (1.1)          sign-off      +60.4 ps  0     +7.5 ps   0         0     --      1feaac1
25    detector release (1.1)       sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   f0ac51f
26    detector_l2 release (1.1)    sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   f0ac51f
27    pusch release (1.1)          sign-off      +60.4 ps  0     +7.5 ps   0         0     --      f0ac51f
28    pusch_l2 release (1.1)       sign-off      +44.3 ps  0     +6.8 ps   0         0     --      f0ac51f
29    detector_fast-1 (record)     sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   696511a
30    pusch_fast (unfinished)      final         +10.0 ps  0     +8.7 ps   0         0     --      696511a
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========

Row 15 is recorded in pusch_l2-1.rst (grid A's slacks; the four grids' drops
were 1.85%, 1.82%, 1.59% and 1.33% on VDD). Rows 16 to 21 gave SIGNOFF PASS.
detector-6 and pusch-9 wrote the figures of release 1.0 unchanged.
pusch_l2-2 gave 177.7 mW, 1.33% VDD drop, 100% of mutants (90% of control)
and 496.3 REs per 1,000 cycles.

Rows 22 to 24 are release runs (``--release``) of a clean build of commit
1feaac1. Both partitions gave SIGNOFF PASS (30 passed). The tops were
started beside their partitions' runs, and their ``levels`` check ran before
those runs had judged the partitions' GDS: ``pusch`` gave SIGNOFF FAIL
(``levels``, and ``record`` on power, 52.8 mW without the partitions against
155.1 mW recorded), with its other 29 checks passed, and ``pusch_l2`` was
stopped for the same reason. Rows 25 to 28 are the release runs of a clean
build of commit f0ac51f, each top started after its partition's run had
ended. Rows 25 to 27 gave SIGNOFF PASS; row 28 gave SIGNOFF FAIL on power,
ir, levels and record, because ``signoff/pusch_l2.toml`` reads the
partition's report from ``build/signoff/detector_l2``, where the release
run of row 26 had not written it. Rows 29 and 30 are
the speed grade's recorded runs, at commit 696511a on the development build
folder, not a clean one (detector_fast-1.rst). Row 29 gave SIGNOFF PASS.
Row 30's slacks are the layout flow's final report; its recorded run then
gave SIGNOFF PASS (30 passed, +13.0 ps setup, +6.5 ps hold, 168.7 mW) and
wrote the ``pusch_fast`` rows of ``runs/signoff.csv``.

Release 1.2 rows (build of commit 3b6d9fe from an empty folder, all three builds):

====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                         Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
31    detector release (1.2)       sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   3b6d9fe
32    detector_l2 release (1.2)    sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   3b6d9fe
33    detector_fast release (1.2)  sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   3b6d9fe
34    detector_fast-2 (record)     sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   3b6d9fe
35    pusch release (1.2)          sign-off      +60.4 ps  0     +7.5 ps   0         0     --      3b6d9fe
36    pusch_l2 release (1.2)       sign-off      +44.3 ps  0     +6.8 ps   0         0     --      3b6d9fe
37    pusch_fast release (1.2)     sign-off      +13.0 ps  0     +6.5 ps   0         0     --      3b6d9fe
38    pusch_fast-2 (record)        sign-off      +13.0 ps  0     +6.5 ps   0         0     --      3b6d9fe
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 31 to 38 are release 1.2 (``doc/release.rst``): one clean checkout of
commit 3b6d9fe, with the three builds made side by side in one empty build
folder, and a second checkout of the same commit, reading that folder, for
the two recorded runs. The partitions' runs (rows 31 to 34) ran four at
once and wrote to ``build/signoff/NAME``; the tops' runs (rows 35 to 38)
started after all of them had ended, three at once, the recorded one when
the first had ended. Every row gave SIGNOFF PASS: the release runs of the
partitions with 30 checks passed and of the tops with 31, each comparing
the lock and the record; detector_fast-2 (detector_fast-2.rst) with 29 and
pusch_fast-2 (pusch_fast-2.rst) with 30, whose figures equal those
recorded at 696511a. A first attempt on the same build ran in a checkout
without the locked limits beside it, so the partitions passed with the
lock check not applicable; its four top runs, started together, ran out
of memory (two killed, two stopped), and it was made again as above.
Row 37's top, pusch_fast, has pusch_fast-1 (commit 696511a) as its first
record, which has no record file, since its reports were lost with the
development build folder.

