===================================================
Runs start-1 and eco-1 to eco-3: the ECO for F2
===================================================

Release 1.2 patches the change for finding F2 (*Specification*, 1.5 and
7.2) into the routed layout of release 1.1.

Start
=====

Run start-1 was ``make start`` at commit ``b1bfb7c``: a copy of the tree in
``build/start``, with ``eco/start_rtl.patch`` taking the RTL back to release
1.1, synthesized and laid out up to routing by the same flow. Its netlist and
routed DEF are byte-identical to those of run release-4, the clean-checkout
build of release 1.1 (commit ``1f89b6f``)::

    sha256  synthesized netlist   aad42adbb4aab2b290292756358dad9fe2e71ef5b20d77bed4c1a44015904dc4
    sha256  routed DEF            406368e434e0687b951ec3afc4f72edae5cfc9b73c796ebe901f5318ae585311

The route stage of release-4 wrote the same DEF as its final stage. Every
later start build in this record (after changes to the layout makefile)
gave the same two sums.

ECO stage
=========

The stage copies the fan-in cones of the ten changed registers, taken from
the synthesis of the new RTL by ``scripts/eco_cones.py``, into the start's
routed database. Each cone ends at register, clock-gate and macro outputs,
whose names both netlists share. No cone reached a port, and no new register
was needed, so the scan chains and the clock tree stay as they were.

::

    registers   10
    cells       1639
    new nets    1639
    leaf nets   525 (0 ports)

Three runs of the stage decided its form. Each started from the same
database and cones.

======  ==================================  ===========  ===========  ===========  =============
Run     Placement of the new cells          GR overflow  WNS before   WNS after    Start cells
                                            (tracks)     repair (ps)  repair (ps)  changed
======  ==================================  ===========  ===========  ===========  =============
eco-1   fan-in centroid, detailed placer    727          -306.4       +7.1         50 moved
eco-2   the same, start cells locked        not kept     -306.4       +6.5         0
eco-3   incremental global placement at     45, then 5   -133.2       +12.5        0
        0.50, start cells locked
======  ==================================  ===========  ===========  ===========  =============

The slacks are the stage's own, on global-route estimates at SS. In eco-1
setup repair made room for its buffers by shifting 50 start cells by one
site, which sign-off's frozen placement check failed; the start cells now
stay locked from the first step to the fill, and the stage stops if any of
them moved, turned or changed size. Left at their fan-in centroids, the new
cells were packed into the nearest free sites by the detailed placer, and
incremental global routing overflowed by 727 tracks on 659 gcell edges
there. Incremental global placement at the flow's density spreads them
(``doc/layout_eco.png``), which left 45 tracks before repair and 5 after it,
and halved the setup deficit before repair.

Result
======

The layout of eco-3 was built by ``make final`` at commit ``a776681`` and
judged by a partial sign-off run (eco-3s: frozen, equiv, rtl, slack,
electrical, clocks, placement, routing and IR), all of which passed. The
frozen check compares the final DEF with the start's routed DEF::

    PASS  frozen       5 of 5 items passed, 285 s
    cells_added=1946 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2741

Of the 1,946 cells added, 1,628 are the copied gates that repair kept (of
1,639), 291 are setup buffers, 13 gates that repair rebuilt, 5 slew buffers
and 9 hold buffers (7 local, 2 cross-domain). The old logic of the ten
registers stays in place; 36 of its gates now drive nothing. The table
gives sign-off's worst slacks against those of release-4 (ps).

======  ======  ============  ============  ===========  ===========
Mode    Corner  Setup 1.1     Setup ECO     Hold 1.1     Hold ECO
======  ======  ============  ============  ===========  ===========
func    SS      +21.0         +11.9         +49.6        +49.7
func    TT      +206.0        +206.0        +33.7        +33.7
func    FF      +295.3        +295.3        +22.0        +22.0
shift   SS      +856.9        +856.9        +10.6        +11.8
shift   TT      +867.8        +867.8        +15.2        +15.2
shift   FF      +873.7        +873.7        +7.9         +7.9
======  ======  ============  ============  ===========  ===========

The worst setup path is now ``u_clkrst.u_hif_tree.open`` to
``u_reqgen.pair_hdr[231]``, 9.1 ps worse than before: the reset status of
the hif domain is an input of every stale-flag cone, so its net took new
loads, and setup repair on the touched nets stopped at +12.5 ps on
global-route estimates against its 25 ps margin (RSZ-0062), as further
buffers gained less than they cost. The next path is the copied cone into
``u_lookup.s3_stale`` (+13.7 ps). Standard-cell area rose from 10,669.6 to
10,844.0 um2 (1.6%), and static IR drop stayed at 1.70%.

The project's checks on the ECO's database gave the figures below.

::

    CLOCK SKEW PASS    (SS: skew 34.6 ps, insertion 311.3 to 345.9 ps)
    VT SHARE PASS      (SLVT 0.50%: the copied gates keep synthesis's flavours)
    HOLD BUFFERS PASS  (9,010 buffers, 6.84% at SS, TT and FF)
    SCAN TRACE PASS    (stitched netlist of the start, 16 chains of 884 to 885)
    SCAN SHIFT PASS
    XPROP PASS
    LEF CHECK PASS
    equivalence: EQUIVALENT (final netlist against the RTL, 44 s)

Not passed on the routed netlist: the scan trace of the final netlist finds
three synchronizers whose stages a repair buffer separates
(``u_clkrst.u_core_status_reg``, ``u_write_gray_sync`` bits 2 and 3 of the
page-response queue). The routed netlist of release 1.1 fails the trace on
the same three, which the trace had read only at placement. The shift
simulation of the final netlist passes. The start cells are frozen, so the
buffers stay in this release.

Record
======

Run record-6 was one whole ``signoff run --record`` on the layout of eco-3,
with the bench of commit ``ffceda4``, in 3,158 s. Every check passed but
one::

    PASS  frozen       5 of 5 items passed, 240 s
    PASS  bench        19 of 19 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1324 s
    ERROR faults       8 of 9 items passed, 568 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pasid (not signed off): 29 passed; failed: faults

The fault that plants a lockup latch between synchronizer stages still
edited the placed netlist of ``build/pasid``, which no longer exists, while
the scan trace now reads the start's; its entry now names the start's
netlist. The figures that the run wrote differ from release 1.1's in cell
area (10,669.6 to 10,844 um2), setup slack (+21.0 to +11.9 ps), synthesized
cells (55,044 to 55,139), timed endpoints (44,911 to 45,301), wire length
(559,303 to 570,555 um) and power (139.6 to 139.8 mW).
