===================================================
Run pnr-5: shift hold, port buffers and macro grids
===================================================

The layout was rebuilt on the netlist of commit ``a72a33b`` (53,579 cells,
14,032 registers), whose RTL is newer than that of pnr-4, with the changes
below for the open items of signoff-1. A trial of the same flow in a
scratch folder, with the macro grids but the old M8 pitch, was judged by
sign-off's ``crossings``, ``slack``, ``electrical``, ``power`` and ``ir``
checks before this run.

Shift hold. After the functional repair at the clock tree and again on
global routes, the shift constraints replace the functional ones and hold
is repaired once more (``repair_shift_hold`` in ``flow/setup.tcl``). Shift
mode false-paths every D pin, so the pass pads scan inputs, lockup latches
and outputs only, and the next stage reads the functional constraints
again. The route and final stages now propagate the clocks, as the tree
stage did, where they had timed ideal clocks. A margin of 20 ps in this
pass cost 12,508 buffers at the tree, since most scan inputs meet hold by
about 20 ps on estimates, so it aims 5 ps past zero (``SHIFT_HOLD_MARGIN``).

.. code-block:: text

   worst slack min -81.12
   [INFO RSZ-0046] Found 2029 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4034 hold buffers.
   hold buffers: sram 0 scan 4034 cross 0 local 0

Port buffers. Placement puts a BUFx4 on every data port, and one on each
input that functional mode holds by case analysis (``scan_mode``,
``scan_clk``, ``scan_en``, ``scan_in``). The tree step still removes the
builder's two levels on each clock port, and now places one BUFx4 at the
pin, taken to SLVT with the select.

Synchronizers on the chains. The stitch finds each first stage (data from
a flop of another domain, through a few gates) and the stage that it alone
feeds, and keeps the stages of a synchronizer together on the chain.
Chains are cut only between such units. It kept 33 of them.

Power grid. Each macro narrower than two M5 strap pitches (the crossing,
intake, tag and link SRAMs) gets a grid of its own with an M5 pair every
1.536 um, tied to its M4 stripes and up to M8. In the trial this took VSS
from 5.6% to 3.1%, and VDD stayed at 5.6%:

.. code-block:: text

   fail drop/VDD: 5.6395 % (at most 2), 35.5 mV at u_prq_cdc.u_response_queue.g_ram[0].u_ram.u_ram (222.032, 93.984)

The macro grid takes the core's M6 straps off the macro, so its M5 straps
reach the supply only through the stacks under the M8 straps, which
crossed that macro once for VDD and twice for VSS. The M8 pitch was
halved to 5.4 um, one pair in every gap between M6 pairs, for this run.

Outline. ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` now hold the
outline that the 53% and 3:2 rule gives for this netlist, 222.912 by
149.04 um of core.

The following table compares the flow's own figures. The final report of
pnr-4 timed ideal clocks, so its hold figure is not comparable.

========================================  ================  ================
Figure                                    pnr-4             pnr-5
========================================  ================  ================
Core (um)                                 225.07 x 149.58   222.91 x 149.04
Setup after extraction (flow report)      +95.2 ps          +48.9 ps
Hold after extraction (flow report)       -14.3 ps          -11.2 ps
Hold buffers                              1,898             8,095
Hold buffers, share of cell area (SS)     1.58%             6.42%
Insertion delay at SS                     265.9-304.1 ps    281.6-312.0 ps
Skew at SS                                38.1 ps           30.4 ps
Global route overflow                     11 tracks         27 tracks
Detailed route violations                 0                 0
Scan chains                               872 flops         857 to 896 flops
========================================  ================  ================

The project checks passed on this layout: skew, SLVT share (0.21%), hold
buffers (6.42% at every corner, of which scan 300.5 um2), scan shift through
all 16 chains, unknown outputs after reset and the LEF abstract. The
floorplan check passed but for the orientation of
``u_lookup.g_tag[2].u_ram.u_ram``, whose logic the placer put mostly west of
it (29 cells west, 6 east). The flow of commit ``a72a33b`` places it so too,
so the netlist and not this change moved it. The chain lengths spread 4.6%,
against 0.1% in the trial, because a cut is put off past flops that take
data from another domain. The sign-off of this layout is in signoff-2.
