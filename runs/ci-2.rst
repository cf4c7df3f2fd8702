======================================
Runs ci-2 and ci-3: test command again
======================================

``.ci/run`` was run twice more on fresh clones, each in a folder of its own
with an empty HOME and the locked limits beside it, as CI runs it.

Run ci-2 (commit ``a72a33b``) failed after 750 s, on the floorplan check
alone::

    orientation  FAIL  1 macros facing away from their logic
                 {u_lookup.g_tag\[2\].u_ram.u_ram MY faces east, cells 31 west 4 east}

Every other step passed. Run orient-1 has the cause and the fix.

Run ci-3 (commit ``8ce25bf``) passed in 736 s.

============================  ==========================================
Step                          Result in ci-3
============================  ==========================================
lock, design, bench           PASS
coverage, mutants             PASS
synthesis to placement        53,579 cells synthesized
equivalence                   EQUIVALENT
early sign-off                PARTIAL: lock, placement, constrained,
                              exceptions, sdc pass
placement checks              pass (timing setup, macros, supplies)
floorplan check               all passed
============================  ==========================================
