=====================================================
PASID Request Generator: Release Notes, Version 1.0
=====================================================

1 Release
=========

Version 1.0 is the first release of the ``pasid`` block for chip
integration. It holds the RTL at 32 queues, with the hold of a filled way
added after the RTL freeze for review finding N1 (*Specification*, 1.5), and
the layout in the frozen outline of 227.232 x 153.36 um. The README names the
release commit, the runs that built and signed it off from a clean checkout,
and their figures.

2 Hand-off Views
================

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

3 Known Weaknesses
==================

The weaknesses below are known in this release. *Specification*, section 15,
and the testbench notes give the design's own.

- A request waits on at most one fetch, but its wait in cycles is not
  bounded, because a woken head waits for the replay streams of other queues
  and a head that waits for a free fetch entry competes with new misses.
- The 5-bit completion generation is reused after 32 ``hif_clk`` resets.
- Some Liberty hold arcs are larger than the block's own timing by more
  than the 2 ps bound of the project's model check (94, 88 and 84 of 1,344
  arcs at SS, TT and FF, most by about 2.8 ps and ``page_rsp_valid`` and
  ``page_req_ready`` by 9 ps), which therefore fails. The error is
  pessimistic.
- The models leave out the exceptions on the reset inputs, the held register
  fields and ``scan_out``, which the top must constrain itself
  (*Integration Notes*, 5).
- Every figure on an SRAM path rests on the typical-only SRAM views with a
  10% derate, and is an estimate.
- The equivalence recipe and the sign-off RTL comparison leave a few points
  (the SRAM write-data pins) to random simulation rather than proof.
- The hif outputs carry hold buffers that leave more than 50 ps of hold slack
  at FF (92.5 ps on ``host_hdr[17]``), more than the flow's 20 ps margin
  asks. A repair session with three corners loaded times them as a session
  with one does, so that is not the cause, and the cause was not found.
- Hold at ``scan_in`` in shift mode is thin (+1.7 ps with an ideal input
  edge at SS).
- Global routing ends with about 100 tracks of overflow at the pin face of
  the ``fakeram_256x128`` column, which the detailed router clears.
- Seven mutants of the sign-off draws survive (26 of 30 and 17 of 20 are
  caught), each for a reason given in the testbench notes, and the link
  word's queue field is written but never read.

4 Pending Items
===============

The README lists every sign-off item that is still open at release, and
``signoff/pending`` holds it with its figure and cause. An empty list means
that the release signs off.
