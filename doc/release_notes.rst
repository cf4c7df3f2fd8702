=========================================
PASID Request Generator: Release Notes
=========================================

A Version 2.2
=============

A.1 Release
-----------

Version 2.2 of the ``pasid`` block times and repairs shift mode on every
register. The shift constraints of version 2.1 held ``scan_en`` at 1 on the
port, which also held the clock gates' test enable, and the timer then
passed no rising ``scan_clk`` edge through a gate: 4,553 of the 14,284 scan
flip-flops and 2 of the 3 lockup latches were neither timed nor repaired in
shift mode, in the flow, in sign-off and in the hand-off views. The shift
hold repair of the whole layout changes with the mend, so the RTL of
version 2.1, unchanged, is laid out anew on the pins, pin order and outline
of version 1.2, as version 2.0 was. The README names the release commit,
the runs that built and signed it off from a clean checkout, and their
figures.

A.2 Changes
-----------

- The shift constraints hold SE at 1 on the scan flip-flops' SE pins and
  leave the clock gates' SE pins free, and time ``scan_en`` from its pin to
  each gate against the tester's budget of 0 and 3 ns (*Specification*,
  8.2). Every register now gets both ``scan_clk`` edges in shift mode, in
  the flow's shift hold repair, in sign-off, in the stand-alone shift SDC
  and in the ``shift`` Liberty models. ``make check-shift-clocks`` fails
  when any register lacks an edge; on the constraints of version 2.1 it
  counts 4,553 scan flip-flops and 2 lockup latches with the falling edge
  only (run shiftclk-1).
- The four-state check raises ``hif_clk`` with every second rising edge of
  ``core_clk``, as the chip does; its generator of version 2.1 raised it on
  falling edges of ``core_clk``. The check now fails when ``hif_clk`` rises
  without ``core_clk``, which it did at all 2,795 rises with the old
  generator (run xprop-1), and passes with the new one.
- The layout is made anew: placement, clock trees and routing are new, and
  the copied cones of version 2.1's ECO are gone, since the layout holds
  the synthesis of the RTL itself. The scripts of that ECO stay in the
  tree and run at commit ``f67b4dd``.

Outcomes at the ports are those of version 2.1; no RTL changed.

A.3 What Changed for Integration
--------------------------------

The *Integration Notes* (13) list the views. The LEF abstract is byte for
byte that of version 2.1, and the pins, pin order and outline are judged by
sign-off against those of version 1.2. The GDS, DEF, netlists, SPEF,
Liberty models, stand-alone SDC and hold report are new, and the ``shift``
SDC and models differ in kind: ``scan_en`` is timed in shift mode, and the
``shift`` models carry the arcs of the registers behind the clock gates. The
window of ``hif_clk`` against ``core_clk`` is 43.2 ps before to 22.9 ps
after the ``core_clk`` edge (run skew-4), 16.4 ps narrower on the late side
than version 2.1's, so a top balanced for version 2.1 must be checked
again.

A.4 Figures That Moved
----------------------

The table gives every figure of version 2.1 that moved, with its cause,
from the runs on the layout of version 2.2 (runs/release22.rst).

=====================  ==================  ==================  ==========================================
Figure                 Version 2.1         Version 2.2         Cause
=====================  ==================  ==================  ==========================================
Setup, worst (SS)      +17.3 ps            +9.9 ps             New placement; the worst path runs from a
                                                               fetch entry's state to the entry address
                                                               of its fetch header
Hold, worst            +4.8 ps (FF,        +3.6 ps (FF,        The chain hops at the registers behind the
                       ``shift``)          ``shift``)          clock gates are now timed and repaired
Standard-cell area     10,931.6 um2        10,753.1 um2        No copied cones
Cells in the layout    74,709              72,012              The same
SLVT share             0.41%               0.30%               The same
Hold buffers           8,148, 6.06%        8,236, 6.41%        Shift repair of the gated registers
Clock skew (SS)        28.3 ps             37.0 ps             New clock trees
Shift Liberty arcs     666 in the model    0 in the model      The gated registers are clocked in shift
                       only                only, 1,066         mode
                                           compared
``hif_clk`` window     44.0 before,        43.2 before,        New clock trees
                       39.3 after          22.9 after
``scan_in`` hold (FF)  +9.5 ps driven,     +18.7 ps driven,    New clock trees
                       +6.5 ps ideal       +15.1 ps ideal
=====================  ==================  ==================  ==========================================

A.5 Known Weaknesses
--------------------

*Specification*, section 15, and the README list them. New or changed in
this version:

- The worst setup slack is +9.9 ps at SS in ``func``, the smallest of any
  release, on a path from a fetch entry's state through the
  adder of the entry address to the fetch header's address register.
- The late side of the ``hif_clk`` window is 22.9 ps at FF.

No longer listed: the ECO's copied cones and the unused logic beside them,
the setup slack that the copied cones cost, the registers behind clock
gates that shift mode did not time, and the 666 ``shift`` Liberty arcs
without a block figure.

B Version 2.1
=============

B.1 Release
-----------

Version 2.1 of the ``pasid`` block closes the cases of the bound of one
fetch per request (*Specification*, 7.1) that version 2.0 shipped without a
testbench case, and fixes the one of them that broke the bound. The fix is
a functional ECO on the routed layout of version 2.0, whose views chip
integration holds, so the pins, outline, placement and clock trees stay.
The README names the release commit, the runs that built and signed it off
from a clean checkout, and their figures.

B.2 Functional Change
---------------------

- A held fetch entry is marked lost also when a tag read that no table
  write has flagged finds its way invalid, an uncorrectable tag word
  included (*Specification*, 7.1 and 7.5). On version 2.0 a held way whose
  stored tag word became uncorrectable let a flagged lookup join a hold that
  kept nothing, and other queues then fetched its handle one after another:
  the run ``lost`` counted 4 fetches in a request's window against 2
  (*Design Review*, L.1). The same mark covers a fill that writes its way in
  the cycle in which a flush is written, whose entry version 2.0 held
  without the mark (L.3).

Outcomes at the ports are those of version 2.0 wherever no held way loses
its handle.

The table gives what changed in the verification.

=============================  ==============================================  ==============================================
Item                           Version 2.0                                     Version 2.1
=============================  ==============================================  ==============================================
Review row B.27                No testbench case                               Run ``lost`` in three forms (page response,
                                                                               flush, uncorrectable tag word), ``make lost``
                                                                               in both simulators; the response and flush
                                                                               forms also end ``test=fault``
Review row B.26                No testbench case                               ``walk_parked``: a fill parked during a flush
                                                                               walk is written after the walk, at the end of
                                                                               ``test=fault``
Flush in the cycle a fill      Not reached                                     ``walk_meet``, at the end of ``test=fault``
goes back
Wait for a free fault entry    Said reachable at 32 queues after a prq reset   Built (``faultfull``), not reached, and argued
(``FAULT_FULL``)                                                               unreachable at 32 queues (*Specification*,
                                                                               6.1)
Pipeline model                 No flush, no lost mark                          Flush, walk, lost mark, uncorrectable word and
                                                                               the window bound of 7.1 (``make bound``)
=============================  ==============================================  ==============================================

B.3 What Changed for Integration
--------------------------------

The *Integration Notes* (13) list the views. The LEF abstract is byte for
byte that of version 2.0, and the pins, pin order and outline are judged by
sign-off against version 2.0's routed DEF. The GDS, DEF, netlists, SPEF,
Liberty models, stand-alone SDC and hold report are new. The window of
``hif_clk`` against ``core_clk`` is now 44.0 ps before to 39.3 ps after the
``core_clk`` edge (run skew-3), and the scan port figures (*Integration
Notes*, 4.1 and 6) are measured on this layout (run scanports-3).

B.4 ECO
-------

The start is the routed layout of version 2.0, rebuilt by ``make`` from the
committed tree with the change taken out (the patch of the sign-off fault
``held_way_empty_removed``). The build stops unless its routed DEF has the
SHA-256 of version 2.0's (``8943a403...``). The ECO stage copies the fan-in
cones that the synthesis of the new RTL gives the eight lost marks and the
six bits of the count of fault entries in use, places them by incremental
global placement among the locked start cells, repairs setup and hold on
the touched nets and routes them again. The spare gates were not used: the
cone needs eight 8-bit set compares, and the block holds 24 spare XOR2 in
all. The figures below are sign-off's (run eco-6).

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Cells added            2,616 (2,180 copied gates, 436 repair cells)
Cells removed          0
Cells resized, moved   0, 0
Nets rerouted          3,730
Setup, worst           +17.3 ps (SS, ``func``), +28.1 ps in version 2.0
Hold, worst            +4.8 ps (FF, ``shift``), +4.7 ps in version 2.0
=====================  ==============================================

The table gives every figure of version 2.0 that moved, with its cause,
from the release run (runs/release21.rst). The others hold: hold at every
corner and mode, clock skew and insertion, IR drop, the pins, outline and
LEF abstract, global-route overflow of the start, the bench figures and
the mutants caught.

=====================  ==================  ==================  ==========================================
Figure                 Version 2.0         Version 2.1         Cause
=====================  ==================  ==================  ==========================================
Setup, worst (SS)      +28.1 ps            +17.3 ps            The start register of that path, a fetch
                                                               entry's state, also drives the copied
                                                               cones
Standard-cell area     10,692.0 um2        10,931.6 um2        2,616 cells of the ECO, 2.2%
Cells in the layout    72,093              74,709              The same
SLVT share             0.20%               0.41%               The copied cones keep the flavours of
                                                               synthesis
Hold buffers           8,144               8,148               Repair of the ECO's nets
Wire length            565,421 um          579,680 um          The ECO's 3,730 nets
Coverage               99.27%, 98.46%      99.725%, 99.342%    The new cases
``hif_clk`` window     43.7 before,        44.0 before,        Loads of the copied cones on the crossing
                       39.5 after          39.3 after          paths
=====================  ==================  ==================  ==========================================

B.5 Known Weaknesses
--------------------

*Specification*, section 15, and the README list them. New or changed in
this version:

- The worst setup slack fell from +28.1 ps to +17.3 ps at SS, on a path of
  version 2.0 whose start register also drives the copied cones. The ECO's
  repair keeps a 60 ps margin on estimates, because the copied cones' long
  nets routed 30 ps slower than estimated with the flow's 25 ps (run
  eco-5: +2.9 ps, and -11.3 ps with the hand-off parasitics).
- A head that hits and waits on a fault without having been woken by a
  fill holds nothing, so other queues can fetch its handle any number of
  times while it waits (7.1; *Design Review*, L.4). It waits on one fetch. A fix needs registers and is left
  to the next layout.
- The ECO copies whole cones, so the old logic of the 14 registers stays in
  place unused, and much of the copy repeats unchanged logic.
- The uncorrectable-tag form of ``lost`` needs a bit flip inside the tag
  SRAM model, which only the findings build makes, because sign-off's
  bench may not reach inside the design. Sign-off's fault that takes the
  change out is therefore judged by ``make lost`` on the patched copy, not
  by sign-off's bench.
- The wait for a free fault entry stays unreached at 32 queues, by an
  argument and a testbench case, not a formal proof.

No longer listed: review rows B.26 and B.27 without testbench cases, the
uncorrectable tag that did not set the lost mark, the pipeline model
without the flush, and the scan port figures of version 1.1's layout.

C Version 2.0
=============

C.1 Release
-----------

Version 2.0 of the ``pasid`` block restores the bound of one fetch per
request (*Specification*, 7.1), which version 1.2 listed as broken in two
cases. The change adds registers and reaches several units, more than a
functional ECO can carry, so the block is synthesized again and laid out
afresh on the outline and pins of version 1.2, whose abstract chip
integration holds. The README names the release commit, the runs that
built and signed it off from a clean checkout, and their figures.

C.2 Functional Change
---------------------

- A head that a fill woke keeps the hold of its way while it waits on a
  fault of another context of its PASID (rule 9 of 4.2) or for a free fault
  entry (``FAULT_FULL``). Each queue keeps the index of the fetch entry that
  it holds apart from its wait reason, so a third queue's fills no longer
  evict the context (*Specification*, 7.1).
- A fill that finds every way of its set valid and held no longer retries
  ahead of every other operation. It goes back to its fetch entry, which
  waits for an event that can free a way (a holder leaves or its hold ends,
  a page response decides, a flush walk ends), and is then offered again
  behind new fills and page responses (*Specification*, 2.3 and 7.1).
  Holds through fault waits therefore never stop a fill for good.
- A lookup that a table write flagged joins the fetch of its handle that is
  in flight, or the hold of the way that its fill wrote, instead of
  fetching again (rule 4 of 4.2, 7.1). A held way whose handle was lost to
  a response or a flush is marked, so that no flagged lookup joins it.

Outcomes at the ports are those of version 1.2. A request that waits on a
fetch or holds a way sees at most the fetches that the bound of 7.1 allows;
one that holds nothing can see its handle fetched any number of times. A fill that waits on a held
set waits for the page responses of its holders, with its waiters. The
review by reading of the change is rows B.1 to B.30 of the *Design Review*.

The table gives what changed in the verification.

=============================  ==============================================  ==============================================
Item                           Version 1.2                                     Version 2.0
=============================  ==============================================  ==============================================
Pipeline model, three queues   Fails in cycle 44 (a request waits on a second  Passes (1,136,185 states in 140 s); bad inputs
                               fetch)                                          that redo a fill of a held set ahead of all,
                                                                               or forget a way freed while a deferred fill
                                                                               is in flight, fail on liveness
``bound3``                     2 fetches against 1                             1 at seeds 1 to 5, both simulators
``test=miss``, seeds 38 and    3 fetches against 2                             1 at most
40 in Verilator, 7 in the
four-state simulator at
1ns/10ps
Sign-off run ``test=fault``    F2 parts                                        Also a context held through a fault wait and
                                                                               ten parts of a set held through fault waits
Sign-off run ``test=miss``     Set-fill rounds                                 Also 16 parts of flagged misses that must join
                                                                               a fetch or a hold
Sign-off faults                9                                               11: the change taken out, and the held-set
                                                                               fill redone ahead of all
``make bound``                 Fails, listed as pending                        Passes; runs in ``make signoff`` and
                                                                               ``make ci``
=============================  ==============================================  ==============================================

C.3 What Changed for Integration
--------------------------------

- Unchanged: the pins, their layers and positions, their order and the
  outline (die 227.232 x 153.36 um). Sign-off judges them against an extract
  of the routed DEF of version 1.2 (``flow/pasid_pins.def``, which names the
  SHA-256 of that DEF). The LEF abstract is byte for byte that of version
  1.2, rebuilt from its tag (run lef-1), so the top's abstract stands.
- New: macro placement, cell placement, clock trees and routing, and with
  them every timing view (Liberty models, SPEF, stand-alone SDC), the
  netlists, the GDS and the hold report. A top that timed version 1.2 must
  take the new views and time again.
- The window of ``hif_clk`` against ``core_clk`` at the block's pins is now
  43.7 ps before to 39.5 ps after the ``core_clk`` edge, against 27.4 ps
  before to 11.9 ps after in version 1.2 (*Integration Notes*, 1.1).
- The layout holds 192 spare gates with tied inputs in 24 clusters for a
  metal-only change (*Integration Notes*, 12). The ECO stage of version 1.2
  stays in the flow for a functional change on this layout.
- No cell stands between the two stages of any synchronizer, and every hold
  buffer is named by its class.

The figures below are sign-off's, on the layout that every run of the
release rebuilds (runs/release20.rst).

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Setup, worst           +28.1 ps (SS, ``func``), +11.9 ps in version 1.2
Hold, worst            +4.7 ps (FF, ``shift``), +7.9 ps in version 1.2
Placed setup slack     -38.3 ps (SS, ``func``; version 1.1: -62.6 ps)
Global-route overflow  11 tracks before repair, 8 after (version 1.1: 25)
``core_clk`` skew      28.3 ps at SS, insertion 300.9 to 329.2 ps
Hold buffers           8,144, 6.19% of the cell area, each named by class
Standard-cell area     10,692.0 um2, 1.4% below version 1.2
SLVT share             0.20% of instances
IR drop                1.70% (10.7 mV)
=====================  ==============================================

C.4 Known Weaknesses
--------------------

*Specification*, section 15, and the README list them. New or changed in
this version:

- Global routing still ends with overflow: 11 tracks on 11 gcell edges
  before repair and 8 after, each with free tracks, routed without a
  violation. Most lie in an M6 strap row over the data SRAMs of ways 1 and
  2.
- Coverage (99.27% of lines, 98.46% of branches) and the control mutants
  caught (16 of 20) are below version 1.2's figures. The lines that no run
  reaches include a flush in the cycle in which a fill goes back and the
  wait for a free fault entry, and both new control survivors are
  equivalent.
- Review rows B.26 and B.27 have no testbench case, an uncorrectable tag
  does not set the lost mark of B.27, and the pipeline model leaves out the
  flush and the lost mark.
- The scan port figures of the *Integration Notes* (4.1, 6) are those of
  version 1.1's layout; the shift Liberty models give this layout's.
- The surplus hold buffers of the shift-mode output constraints stay, for
  the next version.

No longer listed: the broken bound (fixed), the repair buffers between
synchronizer stages (none in this layout), the hold buffers with default
names (none), and the old logic that the ECO of version 1.2 left in place
(the layout is new).


D Version 1.2
=============

D.1 Release
-----------

Version 1.2 of the ``pasid`` block removes finding F2 of the pipeline model
(*Specification*, 14.4). Chip integration already holds the views of
version 1.1, so the change is patched into the routed layout of version 1.1
as a functional ECO, and the pins, the outline, every placed cell and the
clock trees of version 1.1 stay as they were. The README names the release
commit, the runs that built and signed it off from a clean checkout, and
their figures.

D.2 Functional Change
---------------------

A fill admitted while a page response of its handle was in cycle 6 or 7
read the tags after the response's invalidate and wrote the entry from
before the response, so the woken request sent a second page request for a
resident context. At the response's decision the lookup now makes such a
fill stale, so it writes nothing and its waiters fetch the entry anew, and
the miss handler marks its fetch entry stale until the fill decides, so
that no later miss joins it (*Specification*, 5 and 7.2). Outcomes at the
ports are those of version 1.1 except that the second page request no
longer follows. A failed fetch whose fill is made stale records its cause 4
event only when the lookup had already taken the fill (*Interface*, 3.6).

The table gives what changed in the verification.

=============================  ==============================================  ==============================================
Item                           Version 1.1                                     Version 1.2
=============================  ==============================================  ==============================================
Pipeline model                 Fails on F2 in cycle 39                         Passes with the change; a bad input without
                                                                               the lookup's marks fails on F2 again
F2 testbench case              Outside sign-off, two parts of seven in the     Nine parts in the sign-off run ``test=fault``,
                               window, both with a second page request         window judged at the ports, five parts in it
                                                                               for every seed; a sign-off fault reverts the
                                                                               change
Bound of one fetch             Reasoning only                                  Broken in two cases, checked by ``make bound``
                                                                               (section D.4)
Woken-head check of the        Heads that had been oldest for 32 cycles        Heads named once every fetch of a round is in
set-fill rounds                                                                flight, which no flagged lookup confuses
=============================  ==============================================  ==============================================

D.3 ECO
-------

The start is the routed layout of version 1.1, rebuilt by ``make`` from the
committed tree with the change taken out, and byte-identical to it. The ECO
stage copies the fan-in cones that the synthesis of the new RTL gives the
ten changed registers, places them by incremental global placement among
the locked start cells, repairs setup and hold on the touched nets with the
flow's margins and routes them again. The figures below are sign-off's
(runs/eco-1.rst).

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Cells added            1,946 (1,628 copied gates, 318 repair cells)
Cells removed          0
Cells resized, moved   0, 0
Nets rerouted          2,741
Standard-cell area     10,844.0 um2, 1.6% above version 1.1
Setup, worst           +11.9 ps (SS, ``func``), +21.0 ps before
Hold, worst            +7.9 ps (FF, ``shift``), as before
=====================  ==============================================

D.4 Known Weaknesses
--------------------

*Specification*, section 15, and the README list them. New in this version:

- The bound of one fetch per request (*Specification*, 7.1) breaks for a
  head that waits on a fault of another context of its PASID while a third
  queue's fills evict its context, and for a head whose lookups table writes
  flag again and again. ``make bound`` fails on both, as
  ``signoff/pending`` lists. Keeping the hold through a fault wait is
  beyond a functional ECO and is left for the next layout.
- The worst setup path lost 9.1 ps to the loads that the new cones put on
  the reset status of the hif domain.
- The routed netlist has a repair buffer between the stages of three
  synchronizers, since version 1.1.
- The old logic of the ten changed registers stays in place, and 36 of its
  gates drive nothing.

E Version 1.1
=============

E.1 Release
-----------

Version 1.1 of the ``pasid`` block keeps the RTL of version 1.0 and its
frozen outline of 227.232 x 153.36 um. It changes the macro placement, the
way the Liberty models are written and checked, and the verification around
the RTL: reset gating at the ports, a mutant that survived, and the pipeline
model, which now holds a filled way as the RTL does. The README names the
release commit, the runs that built and signed it off from a clean checkout,
and their figures.

E.2 Changes from Version 1.0
----------------------------

The changes below were made for the open items of version 1.0. Each names
the run or document that records it.

=============================  ==============================================  ==============================================
Item                           Version 1.0                                     Version 1.1
=============================  ==============================================  ==============================================
Liberty models                 94, 88 and 84 of 1,344 hold arcs over the       Every arc within the bound in ``func`` at
                               2 ps bound at SS, TT and FF, so                 SS, TT and FF and in ``shift`` at SS and FF,
                               ``check-liberty`` failed                        worst 0.84 ps on the layout of release 1.0
                                                                               (run views-3) and 1.17 ps on the release
                                                                               layout (run release-4). The models are
                                                                               written with every gate input timed alone,
                                                                               as the sign-off timer does, and the
                                                                               ``shift`` session drops the D-pin checks
                                                                               that its constraints cut
                                                                               (runs/views-3.rst, runs/release11.rst)
Reset gating at the ports      Removing the gate of six port handshakes went   The reset runs drive each port across its
                               unseen in the reset runs                        closing and opening edges. Four removals fail
                                                                               the bench and are sign-off faults. The
                                                                               page-response and register-request gates
                                                                               cannot be seen at any port, for the reasons
                                                                               in the testbench notes
Mutant of the hold's fetch     Caught on other seeds only                      Caught on seed 1 in both simulators by
index (``class_ready``)                                                        single-waiter rounds in the set-fill test
Pipeline model                 Checked before the hold of a filled way         Holds a filled way as the RTL does and checks
                                                                               one fetch waited on per request. It found F2
                                                                               (section 4), so ``make model`` fails
Global-route overflow          101 tracks, 67 of them over the first park      25 tracks. The park SRAMs stand over a strip
                               data column                                     of tapped rows that carries the park traffic
                                                                               on every layer (runs/park-1.rst)
Surplus hold buffers on the    Cause not found                                 Found: the shift-mode pass, against output
outputs                                                                        delays counted from the mean ``scan_clk``
                                                                               arrival in the ``core_clk`` tree. Not
                                                                               recovered in this release
                                                                               (runs/holddiag-1.rst)
Integration notes              No skew tolerance, ``scan_in`` hold from an     Tolerated ``core_clk`` to ``hif_clk`` skew
                               older layout                                    per corner and the scan port windows
                                                                               (*Integration Notes*, 1.1 and 4.1)
``scan_en`` in the modes       Case analysis only                              Asserted 0 in every functional run and 1
                                                                               on every SE net while the chains shift
=============================  ==============================================  ==============================================

E.3 Hand-off Views
------------------

``make views`` builds the views below into ``build/pasid/views``, with a
manifest that names each file, its mode and corner, its SHA-256 sum and the
commit. *Integration Notes*, section 10, describes each one.

======================================  ============================================
View                                    Files
======================================  ============================================
Layout, standard cells merged           ``pasid.gds``, ``pasid.def``
Abstract                                ``pasid.lef``
Netlists                                ``pasid.v``, ``pasid_supply.v`` (with
                                        supply connections)
Parasitics                              ``pasid_ss.spef``, ``pasid_tt.spef``,
                                        ``pasid_ff.spef``
Liberty models, ``func``                ``pasid_func_ss.lib``, ``_tt``, ``_ff``
Liberty models, ``shift``               ``pasid_shift_ss.lib``, ``_ff``
Stand-alone constraints                 ``pasid_func_<corner>.sdc``,
                                        ``pasid_shift_<corner>.sdc``
Hold report                             ``pasid_hold.rpt``
======================================  ============================================

E.4 Known Weaknesses
--------------------

The weaknesses below are known in this release. *Specification*, section 15,
and the testbench notes give the design's own.

- Finding F2 of the pipeline model (*Specification*, 14.4): a fill admitted
  while a page response is in its cycle 6 or 7 is not marked stale, so it can
  cache a context entry from before the response, and the woken request then
  sends a second page request for a context that is already resident. The
  outcomes stay correct. The RTL is unchanged in this release. ``make
  model`` fails on it, and so does the directed testbench case of ``make
  bench-findings``.
- The placed setup slack is -62.6 ps against the project's placement bar of
  -45 ps, on the fault unit's response registers. The clock-tree stage's
  repair meets it and sign-off passes.
- Global routing still ends with 25 tracks of overflow (all with free
  tracks, cleared by the detailed router), over the first park column and
  over the data SRAMs of ways 1 and 2.
- The host and register outputs still carry the surplus hold buffers of the
  shift-mode pass (runs/holddiag-1.rst). With the new macro placement the
  hold buffers rose from 6.08% to 6.95% of the cell area, most of the rise
  on scan paths, within the 10% budget.
- In ``shift``, 666 model arcs on 333 ports (``host_hdr`` and a few scan
  ports) have no block figure to compare with, because their registers sit
  behind clock gates through which the check's timer passes no clock edge.
- A request waits on at most one fetch, but its wait in cycles is not
  bounded. The 5-bit completion generation is reused after 32 ``hif_clk``
  resets.
- The models leave out the exceptions on the reset inputs, the held register
  fields and ``scan_out``, which the top must constrain itself
  (*Integration Notes*, 5).
- Every figure on an SRAM path rests on the typical-only SRAM views with a
  10% derate, and is an estimate.
- The equivalence recipe and the sign-off RTL comparison leave a few points
  (the SRAM write-data pins) to random simulation rather than proof.
- Mutants of the sign-off draws that survive are listed with their reasons in
  the testbench notes, and the link word's queue field is written but never
  read.

E.5 Pending Items
-----------------

``signoff/pending`` holds every item of the project's own checks that is
open at release, with its figure and cause, and the README lists them with
any sign-off item. In version 1.1 these are the pipeline model (F2) and its
directed testbench case.
