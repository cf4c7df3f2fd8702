============================================
Run views-2: first build of the hand-off set
============================================

Run views-2 built the whole hand-off set from a copy of the routed layout of
run full4 (small way regions, frozen RTL) at commit ``a4c7916`` with the view
scripts of commit ``951aaa1`` in the working tree, three timer sessions side
by side at one thread each. It took about 20 minutes from nothing: 45 s for
each ``func`` Liberty model, 28 s for each ``shift`` model, 2 minutes for
each SDC, and 5.5 minutes for each block session of the Liberty check.

=================  ================================================  ========================================
Check              Input                                             Result
=================  ================================================  ========================================
``check-sdc``      written SDCs, ``func`` and ``shift`` at SS/TT/FF   pass, every slack within 0.001 ps
                                                                     (``func`` SS: setup 11.239, hold 59.133)
``check-sdc``      ``SDC_EDIT=tests/cases/views/                     fail: ``func`` hold 59.133 to -148.709
                   sdc_tree_left_out.sed``                           (SS), 37.099 to -135.726 (TT)
``check-liberty``  written ``func`` models                           fail: 209 of 222 hold arcs at SS, 150 at
                                                                     TT and 51 at FF over 2 ps
``check-liberty``  ``LIB_EDIT=tests/cases/views/                     fail: ``intake_valid`` setup and hold off
                   liberty_intake_zeroed.sed``                       by 65 and 116 ps
``check-lef``      LEF abstract                                      pass: 1,184 of 1,184 reserved M7 tracks
                                                                     free, 800 pins as in the DEF
=================  ================================================  ========================================

The Liberty check compares 1,344 arcs a corner. Setup arcs agree within
0.22 ps and minimum clock-to-output within 0.5 ps; maximum clock-to-output
is 2.2 to 3.6 ps later in the model, under 2%. Hold arcs are 2.0 to 3.3 ps
larger in the model, and ``page_rsp_valid`` 10 to 11 ps. The layout tool
times the clock-select cell on the late clock path at 39.881 ps at SS where
the sign-off timer gives 36.621 ps, and ``intake_valid``'s hold arc in the
layout tool's own session is 119.35 ps, exactly the model's, against 116.45
ps in the timer. Writing the model with the delay calculator that the timer
uses left the count at 209, and OpenSTA's own model writer, tried as a
stand-in, was 24 to 27 ps off on setup and hold. The check stays failing.

The hold report of that layout, at FF, is excerpted below (the release
layout's report is in the release record).

::

    class                     count  area um2   share   func slack  shift slack
    cross-domain                405      30.8   0.30%         26.5         73.8
    sram                        797      65.0   0.62%         28.8         31.5
    scan                       3925     313.6   3.01%        171.7         12.5
    sram pin behind logic       783      71.8   0.69%         35.2         35.2
    port minimum delay         1768     152.2   1.46%         25.6         18.2
    gated branch late           347      27.5   0.26%         26.6            -
    local functional            383      29.0   0.28%         26.5         19.4
    total                      8408     689.8   6.62%  pass

The largest groups by cause were the ``hif_clk`` outputs of the host
interface (786 buffers, 59.5 um2, worst hold +58.4 ps at FF), the intake
inputs (515, 48.1 um2), SRAM pins behind the intake logic (478, 44.3 um2) and
late gated branches in the request generator (237, 19.3 um2).

The host outputs keep far more slack than the 20 ps margin of the flow's
repair asks. A later probe timed ``host_hdr[17]`` on the routed closure-2
database with placement estimates, once with all three corners loaded and
once with FF alone. Both gave 92.5 ps of hold slack at FF (clock at 133.8
ps, 76 ps of buffers after the flop), so the multi-corner session is not the
cause. The cause was not found.
