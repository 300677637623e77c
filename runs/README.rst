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

Release 1.3 development rows (the spare-cell bases and the metal-only
change, on the development build folder, not from a clean build):

====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                         Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
39    detector (base commit)       sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   0af26f4
40    detector_l2 (base commit)    sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   0af26f4
41    detector_fast (base commit)  sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   0af26f4
42    pusch-10 (record)            sign-off      +39.7 ps  0     +6.3 ps   0         0     --      0af26f4
43    pusch_l2 (record, stopped)   sign-off      --        --    --        --        --    --      0af26f4
44    pusch_fast-3 (record)        sign-off      +18.4 ps  0     +6.3 ps   0         0     --      0af26f4
45    pusch_fast_eco (partial)     frozen        --        --    --        --        --    --      f7a8ca4
46    pusch_eco (partial)          equiv, rtl    --        --    --        --        --    --      f7a8ca4
47    pusch-11 (record)            sign-off      +56.7 ps  0     +7.2 ps   0         0     --      675bae3
48    pusch_l2-4 (record)          sign-off      +51.9 ps  0     +6.7 ps   0         0     --      675bae3
49    pusch_eco-1 (record)         sign-off      +56.7 ps  0     +2.9 ps   0         0     --      675bae3
50    pusch_fast_eco (record)      sign-off      --        --    --        --        --    --      675bae3
51    pusch_fast_eco-1 (record)    sign-off      +17.3 ps  0     +6.3 ps   0         0     --      675bae3
52    pusch_l2_eco (record)        sign-off      --        --    --        --        --    --      675bae3
53    pusch_l2_eco-1 (record)      sign-off      +51.9 ps  0     +6.7 ps   0         0     --      db4216f
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 39 to 41 are the partitions' runs at the bases' first commit, which
the bases' bench reads; all three gave SIGNOFF PASS with 30 checks, and
their figures equal those of their releases. Row 42 failed one item, the
pin check of the hand-off faults, since the pin placer had moved 125 north
pins of the base (pusch-10.rst). Row 43 ran twice: the first run ran out
of memory beside three development builds and two other top runs, and the
second was stopped when row 42 showed that its pins had moved too. Row 44
gave SIGNOFF PASS and wrote the grade base's record (pusch_fast-3.rst).
Rows 45 and 46 were partial runs of the development change: row 45's
``frozen`` check passed but its target counted one cell removed, the
tie-low cell of REVISION bit 0, which the first change left with no net
(the change now moves the readers to the tie-high cell's net and leaves
the tie-low cell its own); row 46's ``equiv``, ``rtl`` and ``frozen``
passed. Rows 47 and 48 are the bases of the release and the derivative
with their pins from the frozen tables (pusch-11.rst, pusch_l2-4.rst),
with the partition runs of rows 39 and 40 for ``levels``.
Rows 49 to 53 are the changed tops. Row 50 ran out of memory (exit 137)
beside two top runs and two development builds, and was made again as row
51. Row 52 read the base's routed DEF through a wrong path in its
configuration and was stopped (pusch_l2_eco-1.rst); row 53 is the run after
the path was mended. Rows 49, 51 and 53 gave SIGNOFF PASS with 30 checks
and wrote the changed tops' rows of ``runs/signoff.csv``
(pusch_eco-1.rst, pusch_fast_eco-1.rst, pusch_l2_eco-1.rst).


Release 1.3 rows, first clean build (commit 41f5924 from an empty folder,
all three builds; the release runs of five tops at commit 30dc2b7, which
adds only the records, the open-items list and notes):

====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                         Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
54    detector (no lock)           sign-off      --        --    --        --        --    --      41f5924
55    detector_fast (no lock)      sign-off      --        --    --        --        --    --      41f5924
56    detector_l2 (stopped)        sign-off      --        --    --        --        --    --      41f5924
57    pusch (record, stopped)      sign-off      --        --    --        --        --    --      41f5924
58    detector release (1.3)       sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   41f5924
59    detector_l2 release (1.3)    sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   41f5924
60    detector_fast release (1.3)  sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   41f5924
61    pusch (record)               sign-off      --        --    --        --        --    --      41f5924
62    pusch_eco (record)           sign-off      --        --    --        --        --    --      41f5924
63    pusch_l2 (record, stopped)   sign-off      --        --    --        --        --    --      41f5924
64    pusch_l2_eco (stopped)       sign-off      --        --    --        --        --    --      41f5924
65    pusch_fast_eco (stopped)     sign-off      --        --    --        --        --    --      41f5924
66    pusch-12 (record)            sign-off      +76.4 ps  0     +5.1 ps   0         0     --      41f5924
67    pusch_eco-2 (record)         sign-off      +75.8 ps  0     +1.8 ps   0         0     --      41f5924
68    pusch_l2-5 (record)          sign-off      +10.7 ps  0     +6.6 ps   0         0     --      41f5924
69    pusch_l2_eco-2 (record)      sign-off      +9.3 ps   0     +6.6 ps   0         0     --      41f5924
70    pusch_fast_eco-2 (record)    sign-off      +17.3 ps  0     +6.3 ps   0         0     --      41f5924
71    pusch_fast release (1.3)     sign-off      +18.4 ps  0     +6.3 ps   0         0     --      41f5924
72    pusch release (1.3)          sign-off      --        --    --        --        --    --      30dc2b7
73    pusch_l2 release (1.3)       sign-off      --        --    --        --        --    --      30dc2b7
74    pusch_eco release (1.3)      sign-off      --        --    --        --        --    --      30dc2b7
75    pusch_fast_eco release       sign-off      --        --    --        --        --    --      30dc2b7
76    pusch_l2_eco release         sign-off      --        --    --        --        --    --      30dc2b7
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 54 to 76 are release 1.3's first clean build (``doc/release.rst``): one clean checkout of
commit 41f5924 with the three builds made side by side in one empty build
folder (``make release``, ``make derivative``, ``make grade``, each ending
with ``check-release`` passed), a checkout of its own for each recorded
run, reading that folder, and the tops' release runs in the first checkout
moved to the commit that holds the records. Rows 54 to 57 were set aside:
the first checkout did not have the locked limits beside it, so the
partitions' release runs passed with the lock check not applicable (rows
54 and 55); they and the first recorded run were stopped when this was
seen. Rows 61 to 65 were set aside too: the partitions' release runs of
rows 58 to 60 had been written to ``build/signoff/release/NAME``, where
the tops' ``levels`` check does not look, so rows 61 and 62 failed
``levels`` alone ("no run of its own has judged this GDS") and rows 63 to
65 were stopped. The three partition runs were then moved, unchanged, to
``build/signoff/NAME``, where ``levels`` found them, and the recorded runs
were made again (rows 66 onwards). Every top run ran at most three at a
time: three top runs held up to 44.8 GB of the machine's 47 GB.
Rows 66 to 70 are the recorded runs (pusch-12.rst, pusch_eco-2.rst,
pusch_l2-5.rst, pusch_l2_eco-2.rst, pusch_fast_eco-2.rst): all gave
SIGNOFF PASS with 30 checks but row 69, which failed ``electrical`` alone
(0.346 ns of slew at SS on the changed derivative's new flag net, listed in
``tb/pending``). Row 71 is ``pusch_fast``'s release run (SIGNOFF PASS, 31
checks, the lock and the record of pusch_fast-3 compared). Rows 72 to 76 are the other tops' release runs at 30dc2b7:
the machine shut down while they ran, and they gave no verdict; the build
folder went with it, and release 1.3 was built again (rows 77 onwards).

Release 1.3 rows, second clean build (commit 432b4e6 from an empty folder,
all three builds; the records at 9fce998, the release runs at 1585027 and
83ffb16, which add only records, the open-items list, notes and the
specification's text):

====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                              Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
77    detector release (1.3)            sign-off      +40.6 ps  0     +12.2 ps  0         0     54.1%   432b4e6
78    detector_l2 release (1.3)         sign-off      +39.0 ps  0     +5.0 ps   0         0     54.1%   432b4e6
79    detector_fast release (1.3)       sign-off      +26.9 ps  0     +8.1 ps   0         0     54.4%   432b4e6
80    pusch_l2_eco (record, stopped)    sign-off      --        --    --        --        --    --      432b4e6
81    pusch_eco (record, stopped)       sign-off      --        --    --        --        --    --      432b4e6
82    pusch_fast_eco (record, stopped)  sign-off      --        --    --        --        --    --      432b4e6
83    pusch_l2_eco (record, killed)     sign-off      --        --    --        --        --    --      9fce998
84    pusch_eco-3 (record)              sign-off      +75.8 ps  0     +1.8 ps   0         0     --      9fce998
85    pusch_fast_eco-3 (record)         sign-off      +17.3 ps  0     +6.3 ps   0         0     --      9fce998
86    pusch_l2_eco-3 (record)           sign-off      +10.0 ps  0     +6.6 ps   0         0     --      9fce998
87    pusch_eco release (1.3)           sign-off      +75.8 ps  0     +1.8 ps   0         0     --      1585027
88    pusch_fast_eco release            sign-off      +17.3 ps  0     +6.3 ps   0         0     --      1585027
89    pusch_l2_eco release              sign-off      +10.0 ps  0     +6.6 ps   0         0     --      83ffb16
90    pusch release (1.3)               sign-off      +76.4 ps  0     +5.1 ps   0         0     --      83ffb16
91    pusch_l2 release (1.3)            sign-off      +10.7 ps  0     +6.6 ps   0         0     --      83ffb16
92    pusch_fast release (1.3)          sign-off      +18.4 ps  0     +6.3 ps   0         0     --      83ffb16
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 77 to 92 are release 1.3 as released (``doc/release.rst``): one
clean checkout of commit 432b4e6, which adds the flag's spare buffer to
the change stage, with the three builds made side by side in one empty
build folder (each ending with ``check-release`` passed), the partitions'
release runs in that checkout, written to ``build/signoff/NAME``, and a
checkout of its own for each recorded run, reading that folder. Rows 80
to 82 were stopped: row 80's ``electrical`` check failed because nothing
failed any more under the open-items row of the derivative's slew miss,
which sign-off asks to remove, and rows 81 and 82 were stopped with it so
that all three records would come from one commit; 9fce998 removes the
row. Row 83 was killed out of memory 15 minutes in, with three top runs
started within five minutes of each other (the machine's 47 GB), and was
made again as row 86, beside the other two records. Rows 84 to 86 gave
SIGNOFF PASS with 30 checks (pusch_eco-3.rst, pusch_fast_eco-3.rst,
pusch_l2_eco-3.rst); rows 84 and 85 have the figures of rows 67 and 70 to
the digit. The tops' release runs (rows 87 to 92) were then started at
most three at a time, 18 minutes apart; memory in use, sampled every 20 s
from the start of row 86, peaked at 37.7 GB.
Rows 87 to 92 gave SIGNOFF PASS with 31 checks each, the lock and every
figure of the committed record compared; their setup and hold slacks
equal their records' to 0.1 ps (pusch_eco-3, pusch_fast_eco-3,
pusch_l2_eco-3, and for the bases pusch-12, pusch_l2-5 and pusch_fast-3).

Release 1.4 rows (the builds of commit a52869e, made side by side in one
checkout with its own build folder; each recorded or released run in a
checkout of its own at the commit named, reading that folder):

====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                              Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
93    detector-7 (record)               sign-off      +38.5 ps  0     +10.8 ps  0         0     54.0%   6dee7d8
94    detector_l2-2 (record)            sign-off      +39.8 ps  0     +5.8 ps   0         0     53.8%   6dee7d8
95    detector_fast-3 (record)          sign-off      +32.2 ps  0     +8.0 ps   0         0     54.5%   6dee7d8
96    pusch (record, killed)            sign-off      --        --    --        --        --    --      3449bbb
97    pusch_l2 (record, killed)         sign-off      --        --    --        --        --    --      3449bbb
98    detector release (1.4)            sign-off      +38.5 ps  0     +10.8 ps  0         0     54.0%   f39f7b0
99    detector_l2 release (1.4)         sign-off      +39.8 ps  0     +5.8 ps   0         0     53.8%   f39f7b0
100   detector_fast release (1.4)       sign-off      +32.2 ps  0     +8.0 ps   0         0     54.5%   f39f7b0
101   pusch_fast-4 (record)             sign-off      +11.4 ps  0     +5.0 ps   0         0     --      3449bbb
102   pusch-13 (record)                 sign-off      +59.2 ps  0     +2.2 ps   0         0     --      3449bbb
103   pusch_l2-6 (record)               sign-off      +41.4 ps  0     +5.3 ps   0         0     --      3449bbb
104   pusch_fast release (stopped)      sign-off      --        --    --        --        --    --      f39f7b0
105   pusch_fast release (1.4)          sign-off      +11.4 ps  0     +5.0 ps   0         0     --      dd3db4b
106   pusch release (1.4)               sign-off      +59.2 ps  0     +2.2 ps   0         0     --      39155b5
107   pusch_l2 release (1.4)            sign-off      +41.4 ps  0     +5.3 ps   0         0     --      29a7435
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========

Rows 93 to 95 gave SIGNOFF PASS with 29 checks (detector-7.rst,
detector_l2-2.rst, detector_fast-3.rst), and rows 98 to 100 with 30, the
lock and every recorded figure compared; they were written to
``build/signoff/release/NAME`` and moved, unchanged, to
``build/signoff/NAME`` once no top run read that folder. Rows 96 and 97
were killed within 15 minutes, when the machine ran out of memory with
three top runs and the three partitions' release runs side by side, and
were made again as rows 102 and 103 once the partitions' runs had ended,
with at most three top runs at a time. Row 104 was started before the commit that holds
pusch_fast-4 had been made, and was stopped at once.
Rows 101 to 103 gave SIGNOFF PASS with 30 checks (pusch_fast-4.rst,
pusch-13.rst, pusch_l2-6.rst), and rows 105 to 107 with 31, the lock and
every figure of the committed record compared, each at the commit that
holds its record; their setup and hold slacks equal their records'.

Sign-off from a clean checkout (commit 8b922d9, an empty build folder that
is a plain folder in the checkout; ``make signoff`` without flags, its
three steps ``make LANES=1 signoff-levels``, ``make LANES=2
signoff-levels`` and ``make GRADE=fast signoff-levels`` run side by side):

====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
Run   Name                              Stage         WNS       TNS   Hold      Overflow  DRC   Area    Commit
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========
108   detector (clean checkout)         sign-off      +38.5 ps  0     +10.8 ps  0         0     54.0%   8b922d9
109   detector_l2 (clean checkout)      sign-off      +39.8 ps  0     +5.8 ps   0         0     53.8%   8b922d9
110   detector_fast (clean checkout)    sign-off      +32.2 ps  0     +8.0 ps   0         0     54.5%   8b922d9
111   pusch (clean checkout)            sign-off      +59.2 ps  0     +2.2 ps   0         0     --      8b922d9
112   pusch_l2 (clean checkout)         sign-off      +41.4 ps  0     +5.3 ps   0         0     --      8b922d9
113   pusch_fast (clean checkout)       sign-off      +11.4 ps  0     +5.0 ps   0         0     --      8b922d9
====  ================================  ============  ========  ====  ========  ========  ====  ======  ===========

Each level's layout and hand-off views were made by its sign-off target
from synthesis on. Rows 108 to 110 gave SIGNOFF PASS with 30 checks and
rows 111 to 113 with 31, the lock and every figure of the committed record
compared, among them ``faults`` with both items (the partition's view
read-back fault and the top's dropped abstract pin). Their setup and hold
slacks equal those of rows 93 to 107, and ``make check-release`` then
passed on all three builds. The first start of the release's step stopped
at once, before any layout, because the two steps side by side rewrote the
test cases' stamp ``build/cases/inputs.sha256`` at the same moment; it was
started again at once.
