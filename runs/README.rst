Runs
====

One row per run that decided something. Slacks are at the slow corner in ns, area is the
standard-cell area in mm2. A record of each run is in the file named in the last column.

=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================
Date        Commit    Stage         WNS       TNS      Hold    Overflow   DRC   Area      Record
=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================
2026-12-22  e66c40a   synthesis     n/a       n/a      n/a     n/a        n/a   0.861     first_synthesis.rst
2026-12-22  820dd98   placement     +1.225    0.0      -0.652  n/a        n/a   1.026     first_synthesis.rst
=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================
