========================================================
Runs of release 2.0: sign-off, record, release and CI
========================================================

Run release-8 was ``make signoff`` on a clean clone of commit ``e106117``,
with ``build/`` empty: synthesis of the frozen RTL (55,929 cells, 14,292
registers), the layout from the extract of release 1.2's pins, the views,
the whole sign-off and the project checks. The flow's own reports gave
-38.3 ps of placed setup slack at SS in ``func``, +27.9 ps after the tree's
repair, 11 tracks of global-route overflow before repair and 8 after, and
no violation after detailed routing, as run pnr-9 had. The routed DEF has
the SHA-256 ``8943a403d26065408ac4...``, the same as the build of the same
RTL in which the trials gr-1 to gr-3 ran. Sign-off ended::

    PASS  frozen       3 of 3 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 1951 s
    PASS  exceptions   3 of 3 items passed, 4106 s
    ERROR faults       10 of 11 items passed, 614 s
            error f2_fix_reverted: patch exited with 1: 1 out of 3 hunks FAILED
    FAIL  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL pasid (not signed off): 28 passed; failed: faults, record;
            not applicable: lock, antenna, rebuilt, levels

The fault patch that takes the F2 change out no longer matched the miss
handler that the bound fix had changed, and the record held the figures of
release 1.2, four of which the fix changes: the set-fill figures of the
miss run (1 fetch of a request's handle at most, against 2; 6 fetches of a
handle, against 5; 1,349 cycles to an outcome, against 1,591) and the count
of excepted endpoints (42,925 against 42,535). The clone stood where
sign-off finds no locked limits, so the lock check had nothing to judge.
Every other check passed, with these figures:

=====================================  ==========================================
Figure                                 release-8
=====================================  ==========================================
Setup, worst                           +28.1 ps, SS ``func``, ``u_order.u_miss.
                                       state[6][1]`` to ``u_lookup.s3_stale``
Setup, TT and FF ``func``              +222.5 ps, +306.0 ps
Hold, worst                            +4.7 ps, FF ``shift``, a scan input of
                                       ``u_reqgen.fetch_hdr``
Hold, ``func`` at SS, TT, FF           +37.7, +23.5, +14.8 ps
Standard-cell area                     10,692.0 um2 (release 1.2: 10,844.0)
Cells in the layout                    72,093
Wire length                            565,421 um
IR drop, VDD and VSS                   1.70% (10.7 mV), 1.31%
Coverage, lines and branches           99.27%, 98.46%
Mutants, all and control               26 of 30, 16 of 20
Faults                                 10 of 11 caught, the eleventh not applied
=====================================  ==========================================

The project checks that ``make signoff`` runs after the verdict gave:

    CLOCK SKEW PASS    (SS: skew 28.3 ps, insertion 300.9 to 329.2 ps)
    VT SHARE PASS      (SLVT 0.20%)
    HOLD BUFFERS PASS  (8,144 buffers, 6.19% at SS, TT and FF)
    SCAN TRACE PASS    (16 chains of 892 to 893 flops; synchronizers on
                        chains 32, in functional mode 36, stages apart 0)
    SCAN SHIFT PASS    (scan enable nets 660, shift cycles with one of them
                        not high 0 of 989)
    XPROP PASS
    LEF CHECK PASS
    SDC CHECK PASS     (setup and hold equal to 0.001 ps in both modes at
                        every corner)
    LIBERTY CHECK PASS (worst 0.752 ps func SS, 0.756 ps shift SS)
    model: pasid_messages 7323360 states, 24512886 rules fired in 114s.
    model: pasid_pipeline 804179 states, 2655404 rules fired in 101s.
    F2 PASS [four_state: not reproduced, 5 parts in the window; probe agrees
            in 9 of 9 parts] [verilator: the same]
    bound: model pasid_pipeline_3q 1136185 states, 2761420 rules fired in 153s.
    bound: bound3 at seeds 1 to 5, both simulators: bound3_fetches_max 1
    bound: held4, both simulators: held4_fill_cycles_max 58
    bound: miss at seed 7 (four-state, 1ns/10ps), 38 and 40 (Verilator):
           setfill_request_fetches_max 1
    BOUND PASS

Every project check passed, so ``make signoff`` ended with exit status 2
only because the verdict had failed, after 11,476 s. The hold buffers all
carry the name of their class (110 ``hold_cross_``, 2,343 ``hold_local_``,
4,954 ``hold_scan_``, 737 ``hold_sram_``), and the final netlist holds 192
spare gates and 432 tie cells.

Commit ``eb26d91`` made the F2 fault patch again on the new RTL. Built in
Verilator with the bench, the patched RTL fails ``test=fault`` with a second
page request for a resident context, and the other eleven runs pass.

Run record-7 was ``signoff run signoff/pasid.toml --record`` on the build of
release-8, with the clone at commit ``eb26d91`` where sign-off finds the
locked limits (the build's inputs unchanged, since the commits after
``e106117`` change only documents and the fault patch). It shared the
machine with the project checks of release-8 and with run ci-7, and the
timer's audit of the functional constraints at SS, which runs on one core,
did not finish within the 60 minutes that the default patience gives::

    ERROR sdc          0 of 1 items passed, 4561 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out)
    ERROR exceptions   0 of 1 items passed, 4561 s
    ERROR clocks       0 of 1 items passed, 4561 s
    ERROR constrained  0 of 1 items passed, 4561 s

Every other check that had ended had passed, the fault of commit
``eb26d91`` among them. The run was stopped before its end, and its record
was not kept. Commit ``7f9afc4`` set the patience to 5 (100 minutes). A
release run and a record run can't be one run: sign-off refuses
``--release --record`` ("CI and releases compare figures with the record;
write it in a run of your own").

Run record-8 was the same command on the same build, with the clone at
commit ``7f9afc4`` and the machine otherwise idle. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 713 s
    PASS  bench        19 of 19 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  exceptions   3 of 3 items passed, 3880 s
    PASS  faults       11 of 11 items passed, 397 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pasid: 30 passed; not applicable: antenna, rebuilt, levels, record

in 4,313 s. Its figures equal those of release-8 (setup +28.1 ps, hold
+4.7 ps, cell area 10,692 um2, 55,912 cells by sign-off's count, 139.3 mW),
and commit ``d91e409`` holds the record that it wrote.

Run release-9 was ``make signoff`` on a clean clone of the release commit
``d91e409``, with ``build/`` empty, where sign-off finds the locked limits,
while short bench, coverage and mutant runs of the later bench parts shared
the machine on four cores (runs cov-1, bench-1 and mut-1). Synthesis gave
the same 55,929 cells and 14,292 registers, and the routed DEF has the
SHA-256 of release-8 (``8943a403d26065408ac4...``), so its layout is the
same file. The flow took 10 minutes, the views 1, and sign-off ended::

    PASS  frozen       3 of 3 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  constrained  19 of 19 items passed, 2486 s
    PASS  sdc          26 of 26 items passed, 2487 s
    PASS  faults       11 of 11 items passed, 427 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals that of release-8 (setup +28.1 ps, hold +4.7 ps, cell
area 10,692 um2, 55,912 cells by sign-off's count, 139.33 mW, IR drop
1.70%, coverage 99.27% and 98.46%, mutants 26 of 30 and 16 of 20), and the
record compared all 19 items. The project checks gave the figures of
release-8 (skew 28.3 ps, SLVT 0.20%, 8,144 hold buffers at 6.19%, scan
trace 0 stages apart, scan shift 0 of 989, Liberty worst 0.756 ps) except
the run times of the models::

    model: pasid_messages 7323360 states, 24512886 rules fired in 103s.
    model: pasid_pipeline 804179 states, 2655404 rules fired in 86s.
    F2 PASS [four_state: not reproduced, 5 parts in the window; probe agrees
            in 9 of 9 parts] [verilator: the same]
    bound: model pasid_pipeline_3q 1136185 states, 2761420 rules fired in 133s.
    BOUND PASS

``make signoff`` ended with exit status 0 after 6,798 s. The views that it
wrote carry a manifest of 20 views naming commit ``d91e409``.

Run release-10 was ``signoff run signoff/pasid.toml --release`` on the same
build and clone, with the machine otherwise idle. It ended::

    PASS  frozen       3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 1177 s
    PASS  sdc          26 of 26 items passed, 2271 s
    PASS  faults       11 of 11 items passed, 429 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pasid: 31 passed; not applicable: antenna, rebuilt, levels

in 2,736 s, with the figures of release-9. Run views-4 was ``make views`` on
the same build and clone afterwards. It found every view up to date, wrote
the set again and gave the manifest::

    manifest: 20 views, commit d91e409bfdefe3ee234424be74c3589ab183394b

Runs drc-2 and drc-3 drew two further samples of 74 windows from the same
layout, ``signoff run signoff/pasid.toml --only drc --seed 2`` and
``--seed 3``, each with a folder of its own. Both passed::

    PASS  drc          3 of 3 items passed, 391 s     (--seed 2)
    PASS  drc          3 of 3 items passed, 423 s     (--seed 3)

Runs cov-1, bench-1 and mut-1 judged the three bench parts of commit
``7883448`` (tb/README.rst, section 2), which came after the release:
``signoff run signoff/pasid.toml --only coverage``, ``--only bench`` and
``--only mutants``, each with a folder of its own, from a clone of that
commit. A run of the coverage check at ``d91e409`` first gave the figures of
release-9 again.

===========================  ====================  =====================
Figure                       release-9             cov-1, bench-1, mut-1
===========================  ====================  =====================
Lines covered                99.27% (1,084/1,092)  99.54% (1,087/1,092)
Branches covered             98.46% (449/456)      99.12% (452/456)
Bench                        19 of 19 items        19 of 19 items
Hit throughput               99.951%               99.951%
Mutants, all and control     26 of 30, 16 of 20    26 of 30, 16 of 20
===========================  ====================  =====================

The parts reach a page response redone after the flush walk writes its set,
a miss decided in the cycle of a ``hif_clk`` abort, and the credit count
saturated at 63. The items left uncovered are the flush in the cycle in
which a fill goes back (``pasid_miss.sv``, line 365) and the wait for a free
fault entry (``pasid_decide.sv``, lines 414 and 415). The twelve runs took
21.2 s together. No further mutant is caught, and the survivors are those of
release-9.

Run ci-7 was ``.ci/run`` on a clean clone of commit ``cf50cb1`` (the tree of
``e106117`` with documents added), with an empty environment but ``PATH``,
beside runs release-8 and record-7.

Every step passed and ``make ci`` ended with 0 after 3,672 s, on a machine
that ran the project checks of release-8 and the record run beside it::

    SIGNOFF PARTIAL pasid (not signed off): 4 passed; not applicable: lock; ...
    UNIT PASS
    (equivalence proof of the final netlist: passed)
    SIGNOFF PARTIAL pasid (not signed off): 4 passed; ...   (early run, placed layout)
    floorplan check: all passed
    BOUND PASS
    ci: make ci ended with 0 after 3672 s

The sign-off lock, design, bench, coverage and mutant checks, the unit
testbench, the equivalence proof of the final netlist, the early run on the
placed layout, the floorplan check and the bound checks all ran. rumur was
already installed, so the run did not exercise the install step of
``.ci/run``.

Run ci-8 was ``.ci/run`` on a clean clone of commit ``4aee228``, which holds
the bench parts of ``7883448``, with an empty environment but ``PATH`` and
with rumur removed from the machine beforehand. ``.ci/run`` printed ``ci:
installing rumur``, installed it, and ran every step, beside the two DRC
runs::

    SIGNOFF PARTIAL pasid (not signed off): 5 passed; ...   (RTL checks)
    UNIT PASS
    (equivalence proof of the final netlist: passed)
    SIGNOFF PARTIAL pasid (not signed off): 5 passed; ...   (early run, placed layout)
    floorplan check: all passed
    BOUND PASS
    ci: make ci ended with 0 after 2296 s

Run synth-r12 was ``make synth`` on a worktree of tag ``release-1.2``: 55,156
cells, 14,162 registers, the count against which specification 1.5 gives
the cost of the change. Run trace-1 then built that tag's flow to its final
stage in the same worktree (the release 1.1 start, the ECO of release 1.2
and the final stage, on cores 8 to 14 with eight threads), whose routed DEF
has the SHA-256 ``e30c02bc...`` that ``flow/pasid_pins.def`` names, and ran
the project's scan trace on its routed netlist (``make check-scan
SCAN_NETLIST=...``). The trace failed: 3 synchronizers apart on the chains
and 11 in functional mode, the repair buffers in ``u_core_status_reg`` and
``u_write_gray_sync`` bits 2 and 3 among them.

Run lef-1 built the LEF abstract of release 1.2 in the same worktree
(``make build/pasid/abstract/pasid.lef``) and compared it with that of
release-8: the two files are identical byte for byte.

Run skew-1 timed the routed netlist of release-8 with the SPEF of its
views, one ``sta`` session per corner, by ``scripts/views/crossing_slack.tcl``,
for the ``hif_clk`` window of the integration notes (1.1).

