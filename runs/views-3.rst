==========================================
Run views-3: Liberty models within 2 ps
==========================================

Run views-3 rebuilt the hand-off views from the routed layout of release 1.0
(commit ``809e822``), copied into a build folder of its own, with the view
scripts of this record in the working tree on top of commit ``c7e4db3``. Every
session ran alone on two threads. ``make views`` took 17.6 minutes (20 to 28 s
for each Liberty model, 140 s for the hold report, about 2.3 minutes for each
SDC), and ``check-liberty`` 27.5 minutes from nothing, most of it in the five
block sessions. ``check-liberty`` compared both modes, the ``shift`` models
at SS and FF beside the ``func`` models at SS, TT and FF. The extracted
parasitics and the stand-alone SDC files came out identical to those of
release 1.0.

Cause
=====

The block side of ``check-liberty`` and the model writer read the same SPEF
file, one corner each, with no driver on any port, so both begin the clock
at an ideal edge (the port buffer ``prq_clk_port_buffer8525`` gives 20.665 ps
in both). Their delay tables agree too. The difference lies in how the
layout tool times a gate whose inputs carry one signal: it counts them as
switching together, which OpenSTA does not. Its delay calculation says so
for the clock select of ``prq_clk`` (``OA222x2``, the clock on ``B2`` and
``C2``) and for the gate that sets the shortest ``page_req_ready`` path
(``AO32x1`` ``_078355_``, whose ``A1`` and ``B2`` are a signal and its
inverse)::

    layout tool   _071583_/C2 -> Y  late   43.132 ps   slew 31.069
    OpenSTA       _071583_/C2 -> Y  late   39.809 ps   slew 33.694
    layout tool   _078355_/B2 -> Y  early  Table value = 29.198
                  Inputs that switch together: delay -5.974, slew -0.885

Each hold arc gains the slower clock select, 2.8 ps at the capture flop at
SS. ``page_req_ready`` also loses 5.7 ps of early data delay (22.063 against
27.736 ps after derating), for 112.41 ps in the model against 103.77 in the
block. On ``page_rsp_valid`` the layout tool's own path report gives 75.04
ps (the clock select, and 0.47 ps of hold time from a sharper slew at D), but
the model it wrote gave 80.71 ps. Which pair of inputs added the last 5.7 ps
inside the model writer was not found. With the inputs timed one at a time
(``set_joint_inputs 0``), the session and the model both give 71.12 ps,
against 71.73 ps in the block.

OpenSTA's own ``write_timing_model``, run again from the constraints
without ``set_driving_cell``, was no closer than before. The arcs of
``page_rsp_valid`` at SS show why: its hold arc of 53.44 ps is the block's
71.73 ps without the 5% derates (217.98 / 1.05 + 4.04 - 150.29 / 0.95), and
its outputs carry one clock-to-output table, the late one, which the check
then reads as the early arc too (561.6 ps for ``page_req_valid``, against
390.6 ps in the block). The driving cell was not the cause.

The ``shift`` models were checked for the first time. Shift mode
false-paths the D pin of every scan flip-flop, an exception given with
``-to``, which the model writer leaves out. The models therefore held the
functional paths into D pins, and four arcs at SS and five at FF missed
(``host_cpl_valid`` hold 132.25 ps in the model against -2.81 in the
block). The model session now removes those setup and hold checks itself,
which the writer then leaves out too.

Results
=======

The check compared 1,344 arcs of each ``func`` model and 398 of each
``shift`` model, as listed below.

============  ===================  ==================  =================  =================
Mode, corner  Before: arcs over    Before: worst (ps)  After: arcs over   After: worst (ps)
============  ===================  ==================  =================  =================
func SS       94                   8.978               0                  0.795
func TT       88                   6.234               0                  0.484
func FF       84                   4.719               0                  0.353
shift SS      4                    135.060             0                  0.844
shift FF      5                    81.841              0                  0.456
============  ===================  ==================  =================  =================

The ``func`` figures before are those of release 1.0. The ``shift``
figures before are from the models written with the inputs one at a time,
before the D-pin checks were removed. OpenSTA's writer had 894 of the 1,344
``func`` arcs over the bound at SS (setup and hold 10 to 26 ps low, early
clock-to-output 20 to 171 ps late), and 894 at FF (setup and hold 5 to 14
ps low, early clock-to-output up to 91 ps late). It was not run at TT or in
``shift``.

Bad inputs
==========

Both model edits in ``tests/cases/views`` fail the check, as listed below.

=================================  ==========================================
Edit                               Result
=================================  ==========================================
``liberty_intake_zeroed.sed``      fail: ``intake_valid`` setup and hold in
                                   every mode and corner, worst 145.7 ps
                                   (``func`` SS)
``liberty_scan_in_zeroed.sed``     fail: ``scan_in[2]`` setup and hold in
                                   ``shift`` SS and FF, worst 195.1 ps (SS);
                                   ``func`` passes
=================================  ==========================================

Not checked
===========

In ``shift`` mode 333 ports have arcs in the model only: ``host_hdr``
(320 bits), seven ``scan_in`` and six ``scan_out``. Their registers sit
behind clock gates whose test enable is held at 1, where OpenSTA passes no
clock edge, so the block side has no path to compare with and the check
passes them unseen. A first try of the scan-input edit on ``scan_in[0]``,
one of them, passed the check for that reason. The layout tool times these
registers, and the arcs come from it alone.
