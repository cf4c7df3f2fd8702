==============================================================
Runs release-6, release-7, ci-6 and the DRC draws: release 1.2
==============================================================

Run release-6 was ``make signoff`` on a clean clone of commit ``cbab6a9``,
with ``build/`` empty, in 7,877 s on a machine shared with run ci-6: the
start layout of release 1.1 rebuilt in ``build/start``, the synthesis of
the present RTL, the ECO, the final stage, the views, the whole sign-off
and the project checks. The start's routed DEF and the ECO's DEF came out
byte-identical to those of runs start-1 and eco-3 (SHA-256 ``406368e4...``
and ``e30c02bc...``), and sign-off passed with the frozen check judged::

    PASS  frozen       5 of 5 items passed, 280 s
    PASS  faults       9 of 9 items passed, 282 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 31 passed; not applicable: antenna, rebuilt, levels

Every project check passed but ``make bound``, which ``signoff/pending``
lists, so the make target ended with exit status 2 after the verdict::

    CLOCK SKEW PASS    (SS: skew 34.6 ps, insertion 311.3 to 345.9 ps)
    VT SHARE PASS      (SLVT 0.50%)
    HOLD BUFFERS PASS  (9,010 buffers, 6.84% at SS, TT and FF)
    SCAN TRACE PASS    (16 chains of 884 to 885 flops, 32 synchronizers)
    SCAN SHIFT PASS    (scan enable nets 901, cycles with one of them not high 0 of 981)
    XPROP PASS
    LEF CHECK PASS
    SDC CHECK PASS
    LIBERTY CHECK PASS (worst 1.141 ps func SS, 1.164 ps shift SS)
    model: pasid_messages 7323360 states, 24512886 rules fired in 97s.
    model: pasid_pipeline 687735 states, 2336936 rules fired in 78s.
    F2 PASS [four_state: not reproduced, 5 parts in the window; probe agrees in 9 of 9 parts]
            [verilator: not reproduced, 5 parts in the window; probe agrees in 9 of 9 parts]
    BOUND FAIL [model: pasid_pipeline_3q FAILED] [bound3_four_state: bound3_fetches_max 2, BENCH FAIL]
               [bound3_verilator: bound3_fetches_max 2, BENCH FAIL]
               [miss_seed38: setfill_request_fetches_max 3, BENCH FAIL]

Run release-7 was ``signoff run signoff/pasid.toml --release`` on the same
build, in 2,688 s, started while release-6's project checks ran. It gave
``SIGNOFF PASS pasid: 31 passed``. ``make views`` had written the hand-off
set with a manifest that names commit ``cbab6a9``.

Run ci-6 was ``.ci/run`` on a clean clone of commit ``066d48b``, which
changes only documents after ``cbab6a9``, in 1,537 s beside release-6 on
cores 8 to 14: the sign-off lock, design, bench, coverage and mutant checks,
the unit testbench, the equivalence proof of the final netlist (EQUIVALENT),
the early run on the start's placed layout and the floorplan check all
passed, and ``make ci`` ended with 0.

The DRC deck was drawn on two further samples of windows of the ECO's
layout, ``signoff run --only drc --seed 2`` and ``--seed 3``, and passed
both times (579 s and 458 s).

Not compared: the 666 ``shift`` arcs of 333 ports whose registers sit
behind clock gates have no block figure in the Liberty check.
