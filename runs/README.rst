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
