=========================================
PASID Request Generator: Release Notes
=========================================

A Version 1.2
=============

A.1 Release
-----------

Version 1.2 of the ``pasid`` block removes finding F2 of the pipeline model
(*Specification*, 14.4). Chip integration already holds the views of
version 1.1, so the change is patched into the routed layout of version 1.1
as a functional ECO, and the pins, the outline, every placed cell and the
clock trees of version 1.1 stay as they were. The README names the release
commit, the runs that built and signed it off from a clean checkout, and
their figures.

A.2 Functional Change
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
                                                                               (section A.4)
Woken-head check of the        Heads that had been oldest for 32 cycles        Heads named once every fetch of a round is in
set-fill rounds                                                                flight, which no flagged lookup confuses
=============================  ==============================================  ==============================================

A.3 ECO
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

A.4 Known Weaknesses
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

B Version 1.1
=============

B.1 Release
-----------

Version 1.1 of the ``pasid`` block keeps the RTL of version 1.0 and its
frozen outline of 227.232 x 153.36 um. It changes the macro placement, the
way the Liberty models are written and checked, and the verification around
the RTL: reset gating at the ports, a mutant that survived, and the pipeline
model, which now holds a filled way as the RTL does. The README names the
release commit, the runs that built and signed it off from a clean checkout,
and their figures.

B.2 Changes from Version 1.0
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

B.3 Hand-off Views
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

B.4 Known Weaknesses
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

B.5 Pending Items
-----------------

``signoff/pending`` holds every item of the project's own checks that is
open at release, with its figure and cause, and the README lists them with
any sign-off item. In version 1.1 these are the pipeline model (F2) and its
directed testbench case.
