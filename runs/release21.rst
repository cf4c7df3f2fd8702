=============
Release 2.1
=============

Release 2.1 is a functional ECO on the routed layout of release 2.0 for the
lost mark of a held entry (*Specification*, 7.1), with the testbench cases
and the pipeline model of the bound of one fetch. The runs below built and
judged it. Each names the commit it ran on.

Release
=======

Run release-11 was ``make signoff`` on a clean clone of the release commit
``f67b4dd`` with ``build/`` empty (a link to an empty folder). It rebuilt
the start in ``build/start``, whose routed DEF has release 2.0's SHA-256
``8943a403...`` (the build stops otherwise), the ECO, the final layout and
the hand-off views, ran the whole sign-off and then every project check, and
ended with exit status 0 after 6,941 s. Its routed DEF has the SHA-256
``7010dd00...``, the same as the build of run eco-6. Sign-off ended::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pasid: 31 passed; not applicable: antenna, rebuilt, levels

=====================================  ==========================================
Figure                                 release-11
=====================================  ==========================================
Setup, worst                           +17.3 ps, SS ``func`` (release 2.0 +28.1)
Setup, TT and FF ``func``              +222.4 ps, +305.9 ps
Hold, worst                            +4.8 ps, FF ``shift`` (release 2.0 +4.7)
Hold, ``func`` at SS, TT, FF           +37.6, +23.5, +14.7 ps
Frozen against release 2.0             2,616 cells added, 0 removed, resized or
                                       moved, 3,730 nets rerouted
Standard-cell area                     10,931.6 um2 (release 2.0 10,692.0)
Cells in the layout                    74,709 (release 2.0 72,093)
Wire length                            579,680 um (release 2.0 565,421)
Power                                  139.5 mW (release 2.0 139.3)
IR drop                                1.70% (10.7 mV), as release 2.0
Coverage, lines and branches           99.725%, 99.342%
Mutants, all and control               26 of 30, 16 of 20
Faults                                 12 of 12 caught
=====================================  ==========================================

The project checks that ``make signoff`` runs after the verdict gave::

    CLOCK SKEW PASS    (SS: skew 28.3 ps, insertion 301.1 to 329.3 ps)
    VT SHARE PASS      (SLVT 0.41% of 74,709 cells)
    HOLD BUFFERS PASS  (8,148 buffers, 6.06% at SS, TT and FF)
    SCAN TRACE PASS    (16 chains of 892 to 893 flops; synchronizers on
                        chains 32, in functional mode 36, stages apart 0)
    SCAN SHIFT PASS    (scan enable nets 660, 0 of 989 shift cycles with
                        one of them not high)
    XPROP PASS
    LEF CHECK PASS
    SDC CHECK PASS     (worst setup and hold equal; SS ``func`` setup
                        +11.6 ps with the hand-off SPEF)
    LIBERTY CHECK PASS (worst 0.752 ps)
    model              (message model 7,323,360 states in 89 s, pipeline
                        model 938,604 states in 107 s)
    F2 PASS            (5 parts in the window, probe agrees in 9 of 9)
    BOUND PASS         (three-queue, flush and two-way copies; bound3,
                        held4 and miss as in tb/README.rst)
    LOST PASS          (response 15, flush 9, ECC 9 parts reached, no
                        fetch of h in any window, both simulators)

``make views`` within that run (run views-6) wrote the 20 views with a
manifest naming ``f67b4dd``. Run release-12 was ``signoff run
signoff/pasid.toml --release`` on the same build, with its own output
folder: SIGNOFF PASS, 31 checks passed, faults 12 of 12, record 19 of 19,
the same figures, after 2,884 s.

Run ci-9 was ``.ci/run`` on a clean clone of ``533c175`` (the release
commit with later records) with an empty HOME, while release-12 ran: ``make
ci`` ended with exit status 0 after 1,857 s. A first attempt was stopped
by hand in its first minute; its leftover build of the start wrote errors
into the same log before it ended, and the second attempt built everything
again in an emptied build folder.

The record (runs/signoff.csv) was written by the whole ``--record`` run
record-9 on the first form of the ECO; release-11 compared its 17 figures
and found each within 2%. Every release 2.0 figure holds or moved for the
cause given in the release notes (B.4).

Start and ECO
=============

Run start-2 built the start in a worktree of commit ``a68cb77``: ``make``
copied the tree with rsync into ``build/start``, applied the patch that
takes the change out, and ran synthesis and the layout stages there, in 5
minutes at eight threads. The routed DEF has the SHA-256
``8943a403d26065408ac48062e2ff1e6f3736c85a9423395698ff63f64f84bf20``, that of
release 2.0 (runs release-8 and release-9), and the Makefile now stops the
build when the start's DEF differs.

Run eco-4 was the ECO of the first form of the change, which marked a held
entry lost only when a read found its tag word uncorrectable (commit
``a68cb77``): 2,023 gates copied for the eight lost marks, 0 start cells
changed, routed with 0 violations. Sign-off's frozen, slack and electrical
groups passed, with +17.0 ps of setup at SS. Run record-9 was one whole
``signoff run --record`` on that build::

    FAIL  faults       11 of 12 items passed
            fail held_tag_lost_removed: no item of bench went from pass to fail
    ERROR equiv        5 of 6 items passed
            error registers: 1 of 14293 registers' next states are undecided:
                  u_order.u_fault.faults_used[2]
    SIGNOFF FAIL pasid (not signed off): 28 passed; failed: equiv, faults

The fault failed because that build's bench predated the lost run. The
equivalence point is the count of fault entries in use: the new synthesis
builds its adder tree differently, and the check's conflict limit ran out
before it proved the start's tree equal to it. Its 17 figures were written
to runs/signoff.csv.

The change was then widened to mark a held entry whose way a read finds
invalid, an uncorrectable word included, and the ECO also copies the six
bits of that count (commits ``d9ac4e3`` and ``400d0e8``). Run eco-5 is that
ECO, built at ``0d628b6`` with the change of ``400d0e8`` on top and checked by
sign-off's frozen, equiv and slack groups::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed

=====================  ==============================================
Figure                 eco-5
=====================  ==============================================
Cells copied           2,180 for 14 registers
Cells added            2,500 (with 320 repair cells), none removed,
                       resized or moved
Nets rerouted          3,590
Setup, worst           +2.9 ps, SS ``func``, ``u_order.u_miss.state[0][1]``
                       to ``u_order.u_miss.lost[0]``
Setup, next            +16.7 ps, ``u_miss.state[6][0]`` to
                       ``u_lookup.s3_stale``, a start path
Hold, worst            +4.8 ps, FF ``shift``; +14.7 ps in ``func`` at FF
=====================  ==============================================

The worst path crosses seven copied gates, of which several drive nets of
14 to 15 fF, because the copied cone lies where incremental placement found
room. The ECO's repair reached +18.9 ps on global-route estimates, against
its 25 ps margin, and the routed figure is 16 ps lower.

Timed with the SPEF of the hand-off views in OpenSTA (``scripts/views/
worst_slack.tcl``), the same path had -11.3 ps, against +23.4 ps for the
worst path of release 2.0's layout with its own views, so the copied nets
routed about 30 ps slower than the repair's estimate. The ECO's repair now
keeps a margin of 60 ps (``ECO_SETUP_MARGIN``, flow/eco.mk). Run eco-6 is
that ECO, built at ``4cd364e`` with the margin of the next commit and
checked by the same groups::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed

=====================  ==============================================
Figure                 eco-6
=====================  ==============================================
Cells added            2,616 (with 436 repair cells), none removed,
                       resized or moved
Nets rerouted          3,730
Setup, worst           +17.3 ps, SS ``func``, ``u_miss.state[6][0]`` to
                       ``u_lookup.s3_stale``, a path of release 2.0 whose
                       start register also drives the copied cones
Setup, hand-off SPEF   +11.6 ps, the same path
Hold, worst            +4.8 ps, FF ``shift``; +14.7 ps in ``func`` at FF
=====================  ==============================================

Run checks-2 ran the project's clock, threshold, hold-buffer and scan
checks on that build: skew 28.3 ps at SS (insertion 301.1 to 329.3 ps),
SLVT 0.41% of 74,709 cells, 8,148 hold buffers (6.06% of the cell area at
every corner), 16 chains of 892 to 893 flops, no cell between synchronizer
stages. All pass.

Bench, cases and models
=======================

Run lost-1 was ``make lost`` on commit ``33fcf10`` and with the patches of
``tests/cases/faults`` (tb/README.rst, section 5). Run bench-3 was
``signoff run signoff/pasid.toml --only design,bench,coverage,mutants,faults,gatesim``
on the same commit::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  faults       11 of 12 items passed
            fail held_way_empty_removed: no item of bench went from pass to fail

Coverage is 99.725% of lines (1,089 of 1,092) and 99.342% of branches (453
of 456); the points left are the wait for a free fault entry
(``pasid_decide.sv``, lines 414 to 416). Mutants: 26 of 30 and 16 of 20,
the same survivors as release 2.0. The fault that takes
the change out was not caught, because the uncorrectable-tag form of the
lost run needs a bit flip inside the tag SRAM model and sign-off's bench
may not reach inside the design (its design check failed on a first bench
that bound the flip into the model). The fault now runs ``make lost`` on
the patched copy, whose ECC form fails.

Views and integration
=====================

Run skew-2 timed the routed netlist of eco-5 with the SPEF of its views by
``scripts/views/crossing_slack.tcl``, one session per corner: the
``hif_clk`` window is 44.1 ps before to 39.2 ps after ``core_clk``
(*Integration Notes*, 1.1). Run lef-2 built the LEF abstract of the start
and compared it with that of eco-5: identical byte for byte (SHA-256
``2b766f64...``). Run scanports-1 (runs/scanports-1.rst) measured the scan
port timing on the build of eco-4, and scanports-2 on that of eco-5.

Runs skew-3 and scanports-3 repeated both on the build of eco-6, after
``make views`` there (run views-5a, the 20 views with a manifest): the
window is 44.0 ps before to 39.3 ps after, and every scan port figure lies
within 0.6 ps of scanports-2 (``scan_in`` hold at FF +9.5 ps with the driver
and +6.5 ps with an ideal edge). The integration notes give these figures.
