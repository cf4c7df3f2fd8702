=================================
Run ci-1: test command on a clone
=================================

``.ci/run`` was run on a fresh clone of commit ``7367f6c`` in a folder of its
own, with an empty HOME, as CI runs it. It passed in 786 s.

============================  ==========================================
Step                          Result
============================  ==========================================
design, bench                 PASS, 12 runs, 70 s
coverage                      PASS, 79 s
mutants                       PASS, 331 s
synthesis                     56,156 cells, 13,962 registers
floorplan, grid, placement    3 s, 2 s, 42 s
equivalence                   EQUIVALENT (registers matched by
                              behaviour, scan_en held at 0)
early sign-off                PARTIAL: lock, placement, constrained,
                              exceptions and sdc pass
floorplan check               all passed: 225.07 x 149.58 um, 54.4%
                              placed, 16 chains of 872 to 873 flops
============================  ==========================================

The lock check read N/A in this run, because the locked limits were not yet
copied beside the clone when it started; the early run, which started
later, passed it.
