Release 1.4
===========

Release 1.4 adds the speed grade ``dre32_150`` (runs/dre32_150_first_layout.rst,
runs/dre32_150_signoff.rst) beside ``dre``, ``dre_eco1`` and ``dre32``, on commit fa47062. That
commit was built and judged at all four levels from a clean clone, with build/ empty, an empty
HOME and the locked limits beside it, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12" SIGNOFF_DRE32_150_OPTIONS="--release -j 12"

The run started at 17:25 and is in progress; this record is completed from its log as each level
ends.

A clean clone of the same commit ran ``.ci/run`` beside it with an empty HOME and passed its 40
steps in 12.6 minutes (754 s), the levels side by side.

Verdicts
--------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib views-compare-pins views-compare-models
    dre: sign-off command exit 0, own checks exit 0
