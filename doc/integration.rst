=============================================
PASID Request Generator: Integration Notes
=============================================

1 Clocks
========

The block takes five clocks on its west edge. ``core_clk`` and ``hif_clk``
come from the same PLL, and every ``hif_clk`` rising edge must coincide with
every second ``core_clk`` rising edge. The block times the paths between them
both ways with no exception, so the top must deliver them with their edges
aligned at the pins and must not insert any divider or gate between them
that shifts one against the other. The clocks are listed below.

============  =========  ==========================================================
Clock         Period     Relation
============  =========  ==========================================================
``core_clk``  888.9 ps   Reference
``hif_clk``   1777.8 ps  Synchronous 2:1 with ``core_clk``, edges aligned
``prq_clk``   2000 ps    Asynchronous, from the PCIe controller
``reg_clk``   5000 ps    Asynchronous
``scan_clk``  10 ns      Shift mode only, drives every domain
============  =========  ==========================================================

Each clock runs through a clock select beside the west edge, which passes
``scan_clk`` instead when ``scan_mode`` is 1. The ``core_clk`` tree has an
insertion delay of at most 350 ps, and the ``hif_clk`` tree is built to the
same insertion delay. The insertion delays are measured at the first clock
tree and given in the Liberty model.

2 Resets
========

Each domain has its own active-low reset input, synchronized inside the
block. The top may assert any reset at any time and release the four in any
order. Each reset must be held low for at least 8 cycles of its own clock,
with that clock running. The neighbours follow the same resets (the PCIe
controller ``hif_rst_n``, the page request handler ``prq_rst_n``, and the
register master ``reg_rst_n``).

After power-up all four resets are asserted together and then released. The
intake port opens after the table's initialization walk, 262 ``core_clk``
edges after ``core_rst_n`` rises, and ``STATUS.init_done`` reads 1 from then
on. The page port opens once both ``core_rst_n`` and ``prq_rst_n`` are high
and the crossing has restarted. The PCIe controller hands out its initial
header credits through ``host_credit`` after every ``hif_clk`` reset, from the
sixth ``hif_clk`` edge after ``hif_rst_n`` rises, because the block ignores
credits before then. What each reset alone does to traffic is given in
*Interface*, section 7.

3 Port Timing
=============

The port budgets below are the external input and output delays, counted
from the mean arrival of the port's clock at the block's port registers. The
internal share is what remains of the period after the budget and the 27 ps
setup uncertainty.

=================  ============  ===============  ================
Interface          Clock         Budget (ps)      Internal (ps)
=================  ============  ===============  ================
``intake_``        ``core_clk``  355              506.9
``host_``          ``hif_clk``   890              860.8
``page_``          ``prq_clk``   900              1,073
``csr_``           ``reg_clk``   2,500            2,473
=================  ============  ===============  ================

The host port is timed on ``hif_clk`` only, never on ``core_clk``. Every port
of the block is driven from or captured by a register next to its pins.

4 Drive and Load
================

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every
output to drive 2 fF. The top must drive each input at least as strongly and
must buffer an output next to the pin where its load exceeds 2 fF.

5 Routing Over the Block
========================

The top routes its packet buses over the block on M7. One M7 track in three
is reserved for the top across the whole block, a period of 0.192 um on the
0.064 um M7 pitch. The LEF abstract obstructs M7 everywhere except these
tracks, so that it gives their positions exactly, and obstructs M1 to M6
entirely. The block places no shape of its own on a reserved track or within
spacing of one. M8 and M9 carry the block's power mesh and are not free for
top signals.

6 Supply Pins
=============

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, which the LEF
abstract gives as pins. The top connects its own M9 supply to them.

7 IR Drop Share
===============

The drops of the levels add, so the 2% static IR limit of each rail is shared
between the block and the top. The block holds its own drop, from its M9
supply pins to every cell and macro, within 2% per rail (12.6 mV at 0.63 V).
The analysis uses the power of the sustained workload, with 3 mW added for
each SRAM and 5 mW for each ``fakeram_256x128``, 55 mW for the 17 macros. The
top must keep the drop of its own grid, up to the block's M9 pins, within the
chip's limit less this share.

8 Scan
======

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, whose lengths
differ by at most 5%. In the ``shift`` mode ``scan_mode`` and ``scan_en`` are
both 1 and ``scan_clk`` is the only clock. In the ``func`` mode both are tied
to 0. The chains change domain only at lockup latches, and every stage
inverts, so a chain of odd length delivers its input inverted. The reset
synchronizers and the SRAMs are not on the chains. The chain lengths are
measured at the first stitching.

9 Hand-off Views
================

The views below are handed to chip integration.

===================  ===============================================================
View                 Contents
===================  ===============================================================
GDS                  Layout of the block, macros merged
LEF                  Abstract with pins on their edges, M7 open on the reserved
                     tracks, supply pins on M9
Liberty              Timing model at each corner (SS, TT and FF)
Netlist              Routed netlist with scan chains stitched
SPEF                 Extracted parasitics at each corner
SDC                  Constraints for each mode (``func``, ``shift``)
Hold report          Hold-buffer area by class (cross-domain, SRAM, scan) per corner
===================  ===============================================================

The SRAM timing in these views rests on typical-only SRAM Liberty with a 10%
derate, so SRAM-related figures are estimates.
