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
====  ===========================  ============  ========  ====  ========  ========  ====  ======  ===========
