================================================================
Runs floorplan-1: park pair level with the context band for 2.0
================================================================

Release 2.0 keeps the outline and the pins of release 1.2 and places the
block again. The trials below decide its floorplan. Each ran on the same
synthesized netlist (55,156 cells, 14,162 registers, from the RTL of the
release 2.0 work before its freeze), with every signal pin where the routed
DEF of release 1.2 has it, and with the flow of commit ``f2ec5b1`` but for
the changes named. A trial was judged at placement (the flow's report, at SS
in ``func`` on placement estimates) and at global routing, which was run on
the tree database with the settings of the route stage and stopped there.
No detailed routing was run.

Placed slack changes a great deal from one seed of the placer to the next
on this netlist, so every trial was placed with seeds 1 (the flow's), 2 and
3, and the trials that were kept were routed with all three. Seed 1 of the
release 1.2 floorplan placed at -8.0 ps, and seed 3 of the same layout at
-123.9 ps.

Release 1.2 floorplan (trial fp-0)
==================================

Global routing overflowed by 59 tracks on 52 gcell edges, every one
horizontal. 38 of them lay over the data SRAMs of ways 1 and 2, at y = 64
to 81 um, in gcells whose only horizontal layer is M6 and which hold an M6
strap pair (capacity 2 or 3). 12 more lay over the first park column at
y = 27 to 38 um, 6 in the strip under the park pair and 3 elsewhere.

.. code-block:: text

   [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (164.2, 12.5) (166.4, 14.8) um: 98% of what detailed routing can fill

Cause over the lookup band. The nets over ways 1 and 2 are the read data
words of ways 0 and 1 (``u_lookup.s6_data_word[0]`` and ``[1]``), on their
way from the first lookup channel to the way select in the second. The read
registers were held to a box of 12 um about the top of the data SRAMs, but
the read pins of those SRAMs sit on their lowest 18 um (y = 32.4 to
50.6 um). The registers stood 20 to 35 um above their pins, and all 128
crossings ran in one band of 17 um together with the tag words.

Cause at the park pair. The park pair stood backed onto the last context
pair, with the link SRAMs above it. From x = 126 to 160 um that made one
wall of macros from the strip under the park pair to the north edge, with
the lookup and decision logic west of it and the park channel, the east
strip and the page-request crossing east of it. A picture of the placed
cells coloured by unit showed the decision logic on either side of the wall
from seed to seed, and the fault unit (26% of the standard-cell area,
2,476 um2) spread along the whole south strip from x = 60 to 215 um and up
the park channel. Its entry selects and the pending-fault match then ran
the length of the strip and back. The worst placed paths of the three seeds
were those loops, with wires two to six times the distance between their
ends.

.. code-block:: text

   seed  slack (ps)  end                             start                          length   detour
   1       -7.4      u_order.u_fault.send_pasid[0]   u_clkrst.u_core_tree.level[2]  320 um   2.4
   2      -86.9      u_order.u_fault.rsp_handle[16]  u_clkrst.u_core_tree.level[2]  290 um   6.3
   3     -115.5      u_order.u_fault.state[7]        u_order.u_fault.pasid[30]      352 um   6.2

The ``rsp_handle`` path of seed 2 is the one that release 1.1 placed at
-62.6 ps. Its cells run from the lookup band (x = 75 to 111 um) down to the
south strip and back to the band. Seed 3 failed 1,137 ends, 227 of them in
the park free map, all behind the pending-fault match. The paths need no
change to the RTL once their cells stay together (trials fp-1 on).

Park pair and read registers (trials fp-1 and fp-2)
===================================================

Three changes went into trial fp-1.

1. The park SRAMs stand level with the context band (y = 32.4 um), so the
   strips of rows under and over the band run the width of the core. The
   strip under the pair is 30 um high, where it was 19 um.
2. The link SRAMs leave the park columns for the two corners of the east
   edge, flush with it and pins to the west, below and above the crossing
   register files. The north band is then open over the first park column,
   and the wall of the last context pair and the first park column is
   86 um high where it was 128 um.
3. The read registers of each lookup channel are held level with the read
   pins of their SRAMs, in two boxes of 8 um: data words on the data SRAMs'
   pins, tag words on the tag SRAMs' pins.

The overflow over the park column and in the strip went, and the placed
slack of the three seeds stayed within the bar. 19 tracks were left, all
over the data SRAMs of ways 1 and 2 at y = 33 to 43 um, in the 8 um band of
the data word boxes.

In trial fp-2 the data word boxes take the whole height of the data SRAMs'
read pins, 18.2 um, and the tag word boxes keep 8 um, since the tag words
cross only the two tag columns. The overflow over the lookup band went.
Seeds 1 and 3 left 3 and 1 tracks in the channels. Seed 2 left 35 tracks in
the strip under the park channel (x = 159 to 170 um, y = 11 to 22 um), all
on nets inside the fault unit's pending-fault match
(``u_order.u_fault.pasid`` and the compare gates behind it), which that
seed packed there at the target density of 0.50.

.. code-block:: text

   seed 1  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks
   seed 2  [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 35 tracks
   seed 3  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks

Placement density (trial fp-5)
==============================

Trial fp-5 is fp-2 at a placement density of 0.45, which leaves the pins of
the match logic more room. It cut the overflow of seed 2 from 35 to 12
tracks, and in every seed the setup slack after the tree's repair rose, by
4 to 34 ps. The placed slack fell in every seed, to between -34.1 and
-39.5 ps, which is still within the bar. Of the 12 tracks of seed 2, 7 lie
over the top of the second park column (y = 103 to 115 um), five of them in
gcells of M6 capacity 1, next to decision logic that this seed placed
north-east of the pair. This is the layout that the flow now builds.

.. code-block:: text

   seed 1  worst slack max -39.45 (placed)  +40.19 (tree)  1 gcell edges exceed the adjusted capacity by 1 tracks
   seed 2  worst slack max -34.11 (placed)  +19.92 (tree)  12 gcell edges exceed the adjusted capacity by 12 tracks
   seed 3  worst slack max -36.04 (placed)  +35.24 (tree)  2 gcell edges exceed the adjusted capacity by 2 tracks

The route stage of seed 1, run up to detailed routing, kept that one track
(x = 25 um, y = 130 um, in the register unit by the west pins) after its
repair and incremental global routing, with setup at +29.2 ps and hold at
+23.5 ps on global routes.

The floorplan check passes on the placed layouts of fp-2 and fp-5,
orientation included, with every channel between 61% and 102% of the
core's average density.

Trials not taken
================

Trial fp-3 gave the placer the route stage's layer adjustment (a quarter of
every layer held back) before global placement. Its own congestion estimate
hardly moved (top 1% at 0.85 of its target, against 0.88), and seed 1
routed with 6 tracks over where fp-2 had 3. Trial fp-4 lowered the
placer's routability target to 0.8, which made it swell cells. Seed 1
routed with 8 tracks over and seed 2 with 24, and seed 2 placed at
-34.1 ps where fp-2 had -23.1 ps.

Results
=======

The table below gives the flow's placed slack (worst setup at SS in
``func``), the setup slack after the tree's repair, and the global routing
overflow, by seed of the placer.

=====  ======================  =====================  ==========  ==========
Trial  Placed WNS (ps),        Tree slack (ps),       Overflow    Wire (um),
       seeds 1, 2, 3           seeds routed           (tracks)    seed 1
=====  ======================  =====================  ==========  ==========
fp-0   -8.0, -64.5, -123.9     +39.1                  59          674,148
fp-1   -9.1, +26.5, -17.5      +44.9                  19          657,250
fp-2   +22.5, -23.1, +13.8     +30.3, +15.8, +1.7     3, 35, 1    670,249
fp-3   +12.2                   +45.0                  6           672,337
fp-4   +23.9, -34.1            +42.7, +12.8           8, 24       674,886
fp-5   -39.5, -34.1, -36.0     +40.2, +19.9, +35.2    1, 12, 2    681,983
=====  ======================  =====================  ==========  ==========

The longest core_clk latency at the tree stage is 335 to 374 ps on
estimates in the seeds of fp-2 and fp-5, at request-generator and register
flops by the north edge, against 363 ps at the same stage of release 1.1,
whose final layout measured 346 ps within the 350 ps limit.

What is left open. Global routing of fp-5 is not free of overflow in any
seed (1, 12 and 2 tracks), and the placed slack keeps 5.5 ps to the bar in
the worst seed. Seed 3 of fp-5 has the longest clock latency of all the
trials at the tree stage (374 ps), so insertion delay must be checked on
the first routed layout. The RTL of release 2.0 was still changing in the
decision, lookup and miss units, so these figures must be taken again on
the frozen netlist. No trial was routed in detail, timed after extraction
or signed off, and skew and insertion delay were not measured with the
project's check.

Frozen netlist (run pnr-9)
===========================

The floorplan of fp-5 was then built by the committed flow on the netlist
of the frozen RTL (commit ``906249a``: 55,929 cells, 14,292 registers), at
seed 1 only, through detailed routing and the final stage. The figures
below are the flow's own. The layout of this run is the one that the
release sign-off rebuilds.

=====================================  =============================
Figure                                 pnr-9
=====================================  =============================
Placed setup slack, SS ``func``        -38.3 ps
Setup slack after the tree's repair    +27.9 ps
Global routing, before repair          11 tracks on 11 gcell edges
Global routing, after repair           8 tracks on 8 gcell edges
Detailed routing violations, last      0
=====================================  =============================

Five of the eight edges left over after repair lie in one gcell row,
y = 38.19 to 38.76 um, over the data SRAMs of ways 1 and 2 (x = 78 to
95 um) and at x = 95 um one row higher. That row holds an M6 strap pair and
keeps 2 tracks, and the nets crossing it are the read words between the
lookup channels, as in fp-0, now one track over each. The other three lie
in the strip under the first park column and the last data SRAM (x = 143 to
154 um, y = 15 to 21 um), where the edges keep 11 to 16 tracks and 12 to 17
nets of the park and fault logic meet. Every edge still has free tracks for
the detailed router (GRT-9010), which routed without a violation. The
count changes from one netlist to the next as much as from one seed to the
next: fp-5 at seed 1 gave one track on the netlist of the trials. Nothing
further was tried.

Layer adjustment trials (runs gr-1 to gr-3)
===========================================

Three global routes were then tried on the tree-stage database of the
layout that pnr-9 gives (rebuilt at commit ``e106117``, the same RTL, with
the same figures), each with the flow's settings and one change to the
reserve of M6, the only horizontal layer over the SRAMs. Each ran in a
session of three threads beside the flow, with the functional constraints
and propagated clocks, and stopped after global routing and the estimate of
its slack. The flow was not changed.

==========  ==========================================  =================  ==============================  ==========
Run         Change to the global route of the flow      Overflow (tracks)  Tightest gcell                  Setup (GR)
==========  ==========================================  =================  ==============================  ==========
pnr-9       none: 25% off M2 to M7                      11 on 11 edges     96% (147.1, 17.1 um)            +30.9 ps
gr-1        M6 15% off                                  5 on 5 edges       99% (147.1, 17.1 um)            +28.1 ps
gr-2        M6 15% off, and nothing off M6 over the     601 on 301 edges   95% (145.9, 18.2 um)            +28.9 ps
            SRAMs (region adjustment)
gr-3        M6 nothing off                              5 on 5 edges       115% (88.9, 77.5 um), 0.1% of   +30.3 ps
                                                                           the die above 100%
==========  ==========================================  =================  ==============================  ==========

A smaller reserve on M6 halves the overflow but leaves the edges of the
strap row over ways 1 and 2 (capacity 2, usage 3, the same three nets: two
park read bits and one data word bit of way 1, whose register sits west of
the SRAM of way 1 and whose decision gate east of way 2), and one edge of
the strip at x = 143 um. With no reserve at all, the router piles wires in
the column at x = 89 um to 115% of what the detailed router can fill, a
worse outcome for detailed routing than one track over on five edges. A
region adjustment over the SRAMs raised the overflow to 601 tracks, which
shows that the router reads such a region otherwise than as a reserve of
that layer alone; it was not pursued. None of the three was taken into the
flow: the overflow of pnr-9 stays listed, with its cause, the crossing of
the data SRAMs of ways 1 and 2 by read words whose logic sits on both sides.
