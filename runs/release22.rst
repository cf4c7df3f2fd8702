=============
Release 2.2
=============

Release 2.2 restores the shift-mode timing of the scan flip-flops behind
the clock gates and the clock phase of the four-state check, and lays the
RTL of release 2.1 out anew (*Release Notes*, A). The runs below decided
it. Each names the commit it ran on; ``+`` marks uncommitted changes on top
of that commit, named in the run's paragraph.

Cause
=====

The shift constraints of release 2.1 held the ``scan_en`` port at 1. The
port also drives the SE pin of every clock gate (``ICGx4_ASAP7_75t_L``),
whose CLK to GCLK arc under the condition ``ENA+(!ENA*SE)`` carries only
the falling edge; once the constant makes the condition true, the timer
disables the unconditional arcs beside it, and no rising ``scan_clk`` edge
reaches a register behind a gate. The flow's shift hold repair, sign-off's
``shift`` mode and the hand-off views all read those constraints. The mend
holds SE at 1 on the scan flip-flops' SE pins, leaves the gates' SE free,
and times ``scan_en`` from its port to the gates against the tester's
budget of 0 and 3 ns.

Checks on bad inputs
====================

Run shiftclk-1 ran ``make check-shift-clocks`` on the routed netlist of run
pnr-11 with its SS parasitics, first with the new shift constraints::

    scan flip-flop       14284        14284            0            0
    shift-clocks: SS, 14312 registers, 0 without both edges of scan_clk
    SHIFT CLOCKS PASS

and then with ``SHIFT_CLOCKS_EDIT=tests/cases/shift_scan_en_port_held.sed``,
which puts back the case analysis on the port::

    latch                    3            1            2            0
    scan flip-flop       14284         9731         4553            0
    shift-clocks: SS, 14312 registers, 4555 without both edges of scan_clk
    SHIFT CLOCKS FAIL

Run xprop-1 ran ``make check-xprop`` at commit ``ddab584+`` (the new clock
generator and its check): XPROP PASS, with 2,795 rises of ``hif_clk``, each
in the step of a ``core_clk`` rise. With
``XPROP_TB_EDIT=tests/cases/xprop_hif_on_falling_edge.sed``, which puts
back the generator of release 2.1, the check failed: 2,795 of 2,795 rises
of ``hif_clk`` without a ``core_clk`` rise (``hif_clk rose at 888.90 ps,
core_clk last rose at 444.45 ps``). No control output was unknown in
either run.

Run libcheck-1 ran ``make check-liberty`` on the build of pnr-12 at commit
``622e611+`` (the comparison now failing on an arc that only the model has).
With ``LIB_EDIT=tests/cases/views/liberty_model_only.sed``, which gives
``intake_desc[0]`` a setup arc against ``scan_clk`` in the model copies, the
``shift`` views failed at SS and FF (``intake_desc[0] max side block none
model an arc``) and the ``func`` views passed; without it, all five views
passed with no arc in the model only.

Layout
======

Run pnr-11 built synthesis and the layout stages from the RTL at commit
``ddab584+`` (the new shift constraints) in a build folder of its own, on
eight threads. The shift hold pass after the tree started from -151.0 ps
and added 3,808 buffers; the pass on global routes started from -13.5 ps
and added 1,324. Global routing ended with 18 tracks over the adjusted
capacity on 18 gcell edges, and 9 on 9 after the repair, each with free
tracks; detailed routing ended with 0 violations. Run timing-1 was
``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``
on that build: all six passed, setup +9.9 ps (SS, ``func``) and hold
+3.6 ps (FF, ``shift``).

Run pnr-12 built the same stages at commit ``8cee554`` in ``build/pasid``;
its routed DEF is the same file as pnr-11's (SHA-256 ``78862b08...``).
``make views`` there (run views-7) wrote the 20 views with a manifest
naming ``8cee554``; the LEF abstract is byte for byte release 2.1's
(SHA-256 ``2b766f64...``).

Run checks-3 ran the project checks on that build: CLOCK SKEW PASS (SS:
skew 37.0 ps, insertion 292.5 to 329.5 ps), VT SHARE PASS (SLVT 0.30% of
72,012 cells), HOLD BUFFERS PASS (8,236, 6.41% at SS, TT and FF), SCAN
TRACE PASS and SCAN SHIFT PASS (16 chains of 892 to 893 flops, 687 scan
enable nets, 0 of 989 shift cycles with one not high), LEF CHECK PASS, SDC
CHECK PASS (``shift`` hold at FF +3.573 ps with both SDC files), LIBERTY
CHECK PASS (1,344 ``func`` and 1,066 ``shift`` arcs compared, worst
0.906 ps, no arc in the model only) and SHIFT CLOCKS PASS.

Run scanports-4 (``make scan-ports``) and run skew-4
(``scripts/views/crossing_slack.tcl`` with the stand-alone functional SDC,
one session per corner) measured the scan port timing and the ``hif_clk``
window on that build (*Integration Notes*, 1.1, 4.1 and 6): ``scan_in``
hold at FF +18.7 ps with the driver and +15.1 ps with an ideal edge, and
the window 43.2 ps before to 22.9 ps after ``core_clk``, bound at FF by the
core to hif hold at ``host_hdr[62]`` (22.9 ps) and the hif to core hold at
``u_miss.data[4][9]`` (43.2 ps).

Record
======

Run record-10 was one whole ``signoff run signoff/pasid.toml --record`` on
the build of pnr-12, with its own output folder::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pasid: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +9.9 ps (SS ``func``; TT +187.9, FF +269.4), hold
+3.6 ps (FF ``shift``; SS +25.1, TT +12.1), ``func`` hold +36.9, +23.1 and
+14.8 ps at SS, TT and FF, cell area 10,753.1 um2, 72,012 cells placed,
56,096 synthesized, wire length 538,986 um, power 139.7 mW, IR drop 1.70%
(10.7 mV). The worst setup path runs from ``u_miss.state[3][1]`` through
24 cells to ``u_miss.send_address[63]``, the top bit of the entry address
of a fetch header.

Release
=======

Run release-13 was ``make signoff`` on a clean clone of the release commit
``0e563a9`` with ``build/`` empty (a link to an empty folder). It
synthesized the RTL, built the layout (routed DEF SHA-256 ``78862b08...``,
the same file as pnr-11 and pnr-12), the hand-off views (run views-8, 20
views with a manifest naming ``0e563a9``), ran the whole sign-off and then
every project check, and ended with exit status 0 after 6,195 s. Sign-off
ended::

    PASS  frozen       3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        19 of 19 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pasid: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone stood where sign-off finds no locked limits, so the lock check
had nothing to judge. The figures are those of record-10. The project
checks that ``make signoff`` runs after the verdict gave::

    CLOCK SKEW PASS    (SS: skew 37.0 ps, insertion 292.5 to 329.5 ps)
    VT SHARE PASS      (SLVT 0.30% of 72,012 cells)
    HOLD BUFFERS PASS  (8,236 buffers, 6.41% at SS, TT and FF)
    SCAN TRACE PASS, SCAN SHIFT PASS, XPROP PASS, LEF CHECK PASS
    SHIFT CLOCKS PASS  (14,312 registers, each with both scan_clk edges)
    SDC CHECK PASS, LIBERTY CHECK PASS
    model              (message model 7,323,360 states in 77 s, pipeline
                        model 938,604 states in 107 s)
    F2 PASS            (5 parts in the window, probe agrees in 9 of 9)
    BOUND PASS, LOST PASS

Run release-14 was ``signoff run signoff/pasid.toml --release`` on the same
build, with its own output folder: SIGNOFF PASS, 30 checks passed, faults
12 of 12, record 19 of 19, the same figures, after 2,459 s.

Run ci-10 was ``.ci/run`` on a clean clone of ``0e563a9`` with an empty
HOME, beside release-13: it installed rumur, which was missing, and
``make ci`` ended with exit status 0 after 2,028 s.
