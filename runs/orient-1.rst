==========================================================
Run orient-1: tag SRAM of way 2 facing away from its logic
==========================================================

The test command failed on a clean clone at commit ``a72a33b`` (run ci-2)::

    orientation  FAIL  1 macros facing away from their logic
                 {u_lookup.g_tag\[2\].u_ram.u_ram MY faces east, cells 31 west 4 east}

The placed layout of run pnr-6 showed the same (28 west, 7 east). Reading
the nets of that tag SRAM showed why: its 32 read-data pins are read by
cells at x = 72 to 76 um, in the channel of ways 0 and 1, while the SRAM
stands at x = 87.6 to 95.9 um with its pins to the east, facing the channel
of ways 2 and 3. The compare and select logic that all four ways share had
pulled way 2's read registers across two macro columns.

The read registers of each pair of ways (``s5_tag_word`` and
``s6_data_word``, 192 a pair) are now grouped in an inclusive region over
their own channel before global placement (commit ``8ce25bf``).

=====================================  ===============  ===============
Figure, at placement                   pnr-6            orient-1
=====================================  ===============  ===============
Floorplan check, orientation           FAIL (1 macro)   pass
Cells west / east of tag SRAM 2        28 / 7           facing
Worst setup slack, flow report         +14.5 ps         -69.2 ps
TNS, flow report                       0                -1.96 ns
=====================================  ===============  ===============

The placed slack moved on a miss-handler to decision path
(``u_miss.handle`` to ``u_decide.reason_kind``), which the regions do not
touch; the clock tree stage's setup repair, which aims 25 ps past zero,
follows. Not checked in this run: anything after placement.

The placed picture of run pnr-7 then showed both channels nearly empty: the
placer keeps every other cell out of a region, so each 21.7 um by 149 um
channel held 156 cells, 154 of them the grouped registers, and about a fifth
of the core went unused. Run region-2 (commit after ``e95bcd8``) shrinks
each region to a 12 um tall box about the top of the data SRAMs, between
the data and tag pins.

=====================================  ===============  ===============
Figure, at placement                   orient-1         region-2
=====================================  ===============  ===============
Floorplan check, orientation           pass             pass
Worst setup slack, flow report         -69.2 ps         +14.5 ps
TNS, flow report                       -1.96 ns         0
=====================================  ===============  ===============

Run full4 rebuilt that layout (pnr-8) and ran the whole sign-off on it. It
failed on one crossing, after 19 of the checks had passed::

    fail synchroniser/u_clkrst.u_core_tree.open: ... stage 1 of 2
         (u_clkrst.u_core_status_prq.meta) must feed one flip-flop of its own
         clock and nothing else, and feeds scan_lockup_15_2,
         u_clkrst.u_core_status_prq.q

On the new placement the scan stitch did not find that synchronizer's
second stage within the three gates it follows, so it treated the first
stage as a flop of its own and put a domain change behind it. The run was
stopped there, and the small regions were taken back out of the flow, so
that the committed flow is the one that signed off (run full3, full-height
regions). The stitch's search for a synchronizer's later stages, and then
the small regions, are the next changes to make.
