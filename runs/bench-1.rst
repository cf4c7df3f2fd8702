===================================================
Run bench-1: first bench runs on the integrated RTL
===================================================

The twelve bench runs were built and run by ``signoff run --only
design,bench`` on the integrated RTL.

First result: all twelve runs failed at the first core edge. The two-state
simulator starts every register at a random value, the reset tree included,
so the RTL assertions were live before the reset had reached their unit, and
fired on random state. The assertions now start at each unit's first reset
(commit ``c5c48c2`` and the next), and eleven runs passed.

``test=reset_core`` still failed::

    fail run/test=reset_core: BENCH FAIL, after: ERROR 10043000: host header
    valid at hif edge 3 after the core reset fell

A header pair loaded while the core reset was still travelling down the
reset tree reached the host register at the following hif edges. The host
register now drops pairs once the core's port gate has closed, and a dropped
pair spends no credit (commit ``ecd0bca``).

============================  ==================  ==================
Figure                        Before              After
============================  ==================  ==================
Runs passing                  0 of 12, then 11    12 of 12
``bench_hit_throughput_pct``  not reached         100
============================  ==================  ==================

Not run here: coverage and mutants, which were run next (see the table).
