================================================
Runs release-4, release-5 and ci-4: release 1.1
================================================

Run release-4 was ``make signoff`` on a clean clone of commit ``1f89b6f``,
with ``build/`` empty, in 5,889 s: synthesis, layout, views, the whole
sign-off and the project checks. The synthesized netlist and the placed
layout came out identical to those of run park-1 (the same netlist byte for
byte, placed setup slack -62.61 ps in both), and sign-off's figures equal
those that run record-5 wrote into runs/signoff.csv. Sign-off passed::

    PASS  faults       8 of 8 items passed, 230 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The count of timed endpoints rose from 44,911 to 45,301 with the new
layout, within the record's 2%, and was not written again.

Every project check passed but the two that ``signoff/pending`` lists for
finding F2, so ``make signoff`` ended with exit status 2::

    CLOCK SKEW PASS    (SS: skew 34.6 ps, insertion 311.1 to 345.7 ps)
    VT SHARE PASS      (SLVT 0.24%)
    HOLD BUFFERS PASS  (6.95% at SS, TT and FF)
    SCAN TRACE PASS    (16 chains of 884 to 885 flops, 32 synchronizers, none apart)
    SCAN SHIFT PASS    (scan enable nets 901, cycles with one of them not high 0 of 981)
    XPROP PASS
    LEF CHECK PASS
    SDC CHECK PASS
    LIBERTY CHECK PASS (worst 1.151 ps func SS, 1.165 ps shift SS)
    model: pasid_messages 7323360 states, 24512886 rules fired in 112s.
    model: pasid_pipeline FAILED (invariant "table sees the response")
    F2 FAIL [four_state: reproduced, 2 parts in the window, 2 with a second page request]
            [verilator: reproduced, 2 parts in the window, 2 with a second page request]

The Liberty check compared the views of this build, as below.

::

    view         arcs  failed    worst ps    no arc model only  result
    func SS      1344       0       1.151       244         0  pass
    func TT      1344       0       0.537       244         0  pass
    func FF      1344       0       0.366       244         0  pass
    shift SS      400       0       1.165      1194       664  pass
    shift FF      400       0       0.335      1194       664  pass

The hold report of the release views, at FF, is excerpted below. Against
release 1.0 the layout has 1,260 more hold buffers (9,001 against 7,741),
850 of them on scan paths and 345 at port minimum delays, and the share rose
from 6.08% to 6.95%.

::

    class                     count  area um2   share   func slack  shift slack
    cross-domain                331      25.1   0.24%         20.2         49.9
    sram                        886      77.0   0.72%         31.2         31.2
    scan                       3752     289.3   2.71%            -         12.1
    sram pin behind logic       862      77.6   0.73%         32.3         32.3
    port minimum delay         2347     205.8   1.93%         23.1         10.1
    gated branch late           472      37.9   0.36%         24.0            -
    local functional            351      28.4   0.27%         25.1         12.0
    total                      9001     741.1   6.95%  pass

``make views`` in the same run wrote the 20 views with a manifest that names
commit ``1f89b6f49fcefc43f0c87f4198719c663c2f4f71``.

Run release-5 was ``signoff run signoff/pasid.toml --release`` on the same
build, with its own output folder, started beside the project checks of
release-4. It passed the release bars in 2,908 s::

    PASS  faults       8 of 8 items passed, 224 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run ci-4 was the test command, ``make ci`` with an empty HOME, on a clean
clone of ``1f89b6f``: the sign-off lock, design, bench, coverage and
mutant checks, the unit testbench, the flow through placement, the
equivalence proof, the early sign-off run and the floorplan check all
passed, in 778 s. The lock check found no locked copy beside the clone and
compared nothing, as in CI.

Two further draws of the DRC deck's windows on the release-4 layout,
``signoff run signoff/pasid.toml --only drc --seed 2`` and ``--seed 3``
(runs drc-seed2-11 and drc-seed3-11), passed in 648 s and 593 s, each on
74 of the 368 windows, with only markers of the 14 rules that stock blocks
break too.

Run ci-5 was ``.ci/run`` itself on a clean clone of ``2e5d870``, the last
commit of the release documents, with an empty HOME: it passed in 893 s.
