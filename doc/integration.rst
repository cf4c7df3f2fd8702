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

============  =========  ==================  ===================================================
Clock         Period     Source              Phase and relation
============  =========  ==================  ===================================================
``core_clk``  888.9 ps   Core PLL            Reference
``hif_clk``   1777.8 ps  Core PLL, divided   Rises on every second ``core_clk`` rising edge,
                                             edges aligned at the pins
``prq_clk``   2000 ps    PCIe controller     Asynchronous to all others
``reg_clk``   5000 ps    Register master     Asynchronous to all others
``scan_clk``  10 ns      Tester              Shift mode only; drives every domain
============  =========  ==================  ===================================================

Each clock runs through a clock select beside the west edge, which passes
``scan_clk`` instead when ``scan_mode`` is 1, so in shift mode ``scan_clk``
clocks all four domains. The ``core_clk`` tree has an insertion delay of at
most 350 ps at SS, and the other trees are built to about the same. The
insertion delays of the routed block are in the Liberty models, one per corner
(section 10), and the top balances its own clock tree against them.

1.1 Skew Between core_clk and hif_clk
-------------------------------------

The block times every path between ``core_clk`` and ``hif_clk`` from the
edges at its own two pins, so any skew that the top leaves between the pins
moves all of these paths at once. A ``hif_clk`` edge that arrives later than
its ``core_clk`` edge takes slack from hold on the core-to-hif paths and from
setup on the hif-to-core paths, and an earlier one takes it from the other
two checks. The table below gives the worst slack of each check in the
layout of release 2.2 and the skew that the block tolerates in each
direction, in ps. The slacks already include the block's clock uncertainty
and derates, so the skew is allowed on top of them.

======  ===========  ===========  ===========  ===========  ================  ================
Corner  Core to hif  Core to hif  Hif to core  Hif to core  ``hif_clk``       ``hif_clk``
        setup        hold         setup        hold         later, at most    earlier, at most
======  ===========  ===========  ===========  ===========  ================  ================
SS      822.9        60.0         49.2         111.1        49.2              111.1
TT      841.8        37.0         294.2        70.2         37.0              70.2
FF      852.8        22.9         425.6        43.2         22.9              43.2
======  ===========  ===========  ===========  ===========  ================  ================

At all three corners together, the ``hif_clk`` edge at its pin must
therefore lie between 43.2 ps before and 22.9 ps after the ``core_clk`` edge
at its pin. The binding paths end at the host header register
(``host_hdr[62]``, core to hif hold) and at a data register of the miss
handler's fetch entries (``u_miss.data[4][9]``, hif to core hold). The port budgets of
section 4 count from each port's own clock and do not change with this
skew. The figures come from ``scripts/views/crossing_slack.tcl``, one timer
session per corner on the routed netlist of release 2.2 and the SPEF of its
hand-off views, with the stand-alone functional SDC and propagated clocks
(run skew-4).

Release 2.1 allowed 44.0 ps before and 39.3 ps after (run skew-3), release
2.0 43.7 ps and 39.5 ps (run skew-1), release 1.2 27.4 ps and 11.9 ps, and
release 1.1 27.8 ps and 21.0 ps. The layout of release 2.2 has new clock
trees, so a top that was balanced for release 2.1 must be checked again
against this window: the late side is 16.4 ps narrower.

2 Resets
========

Each domain has its own active-low reset input, synchronized inside the
block. The top may assert any reset at any time and release the four in any
order. Each reset must be held low for at least 8 cycles of its own clock,
with that clock running. The neighbours follow the same resets (the PCIe
controller ``hif_rst_n``, the page request handler ``prq_rst_n``, and the
register master ``reg_rst_n``).

After power-up all four resets are asserted together and then released. The
intake port opens after the table's initialization walk, at the 262nd
``core_clk`` edge after ``core_rst_n`` rises, and ``STATUS.init_done`` reads
1 from then on. The table below gives what a reset of one domain alone does
at each port. *Interface*, section 7, gives the exact closing and opening
edges and what happens to the traffic in flight.

==============  ==========================  ==============================  ==========================  ==========================
Reset alone     Intake port                 Host port                       Page port                   Register port
==============  ==========================  ==============================  ==========================  ==========================
``core_rst_n``  Closes at the second edge;  Header valids close; credits    Closes, then reopens        A held access is
                accepted descriptors are    kept; completions dropped       through the crossing's      acknowledged once after
                lost; reopens after the     until every earlier fetch has   restart handshake           the reset, on reset values
                walk                        completed
``hif_rst_n``   Unaffected                  Closes at the first edge;       Unaffected                  Unaffected
                                            credit count restarts at 0;
                                            reopens at the fifth edge,
                                            credits and completions taken
                                            from the sixth
``prq_rst_n``   Unaffected                  Unaffected                      Closes at the first edge;   Unaffected
                                                                            pending page requests are
                                                                            sent again after it
                                                                            reopens
``reg_rst_n``   Unaffected                  Unaffected                      Unaffected                  ``csr_ack`` low from the
                                                                                                        second edge; opens at the
                                                                                                        fourth edge; configuration
                                                                                                        kept
==============  ==========================  ==============================  ==========================  ==========================

3 Pin Map
=========

Every signal pin is on the die edge that faces its neighbour, on M4 (west
and east) or M5 (north and south). The pins of each edge are listed below,
with the span that they take along the edge.

======  ==============================================================  =====  =================
Edge    Pins                                                            Pins   Span (um)
======  ==============================================================  =====  =================
North   ``host_hdr[319:0]``, ``host_hdr_valid[1:0]``,                   399    x 2.0 to 225.1
        ``host_credit[1:0]``, ``host_cpl_valid``,
        ``host_cpl_tag[7:0]``, ``host_cpl_status[1:0]``,
        ``host_cpl_data[63:0]``
South   ``intake_valid``, ``intake_ready``, ``intake_queue[4:0]``,      135    x 7.0 to 54.4
        ``intake_desc[127:0]``
East    ``page_req_valid``, ``page_req_ready``,                         142    y 43.8 to 94.5
        ``page_req_msg[91:0]``, ``page_rsp_valid``,
        ``page_rsp_ready``, ``page_rsp_msg[45:0]``
West    ``csr_req``, ``csr_ack``, ``csr_write``, ``csr_addr[11:0]``,    122    y 2.0 to 151.1
        ``csr_wdata[31:0]``, ``csr_rdata[31:0]``, the five clocks,
        the four resets, ``scan_mode``, ``scan_en``,
        ``scan_in[15:0]``, ``scan_out[15:0]``
======  ==============================================================  =====  =================

The exact pin positions are in the LEF abstract. The width of
``intake_queue`` follows ``QUEUES``: it is 5 bits at the 32 queues of this
release. The requirements assumed 6 bits for 64 queues, so the top must
connect the queue engines' low 5 bits and keep queue numbers below 32.

4 Port Timing
=============

The port budgets below are the external input and output delays, counted
from the mean arrival of the port's clock at the block's port registers. The
internal share is what remains of the period after the budget and the 27 ps
setup uncertainty. Hold is met against a minimum delay of zero at the same
reference, so the top must hold each input for as long as its own register's
clock-to-output at that reference.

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

4.1 Scan Ports in Shift Mode
----------------------------

In shift mode the 16 ``scan_in`` and 16 ``scan_out`` ports are timed on
``scan_clk``. The clock reaches the scan flip-flops through the block's
trees, on average 187 ps after its pin at FF and 294 ps at SS, so
``scan_in`` must be held well after each edge at the pins, and that hold is
the only tight figure at these ports. The table below gives the timing at
the pins in ps, counted from the ``scan_clk`` rising edge at the
``scan_clk`` pin. A new ``scan_in`` value must be valid at the pin from the
first figure after the capturing edge and held until the second. Each is
the earliest or the latest of the 16 ports, so one input timing meets them
all. ``scan_out`` changes between the two clock-to-output figures after the
launching edge. The rows with the assumed ``BUFx2`` driver place it on
every input, ``scan_clk`` included, and count from the edge at the
drivers' inputs.

===================================================  =========  =========  =========
Figure                                               SS         TT         FF
===================================================  =========  =========  =========
Mean ``scan_clk`` arrival at the scan flip-flops     294.1      224.5      186.5
``scan_in`` valid from, ideal edge                   65.3       55.4       48.1
``scan_in`` held until, ideal edge                   242.8      175.9      150.5
``scan_in`` valid from, ``BUFx2`` driver             57.0       50.7       43.9
``scan_in`` held until, ``BUFx2`` driver             236.9      171.7      146.9
``scan_out`` clock to output, minimum                416.8      307.2      240.9
``scan_out`` clock to output, maximum                700.8      504.5      396.2
===================================================  =========  =========  =========

Counted as the shift constraints count them, from the mean ``scan_clk``
arrival, the minimum input delay at ``scan_in`` may fall to -22.9 ps at SS,
-25.3 ps at TT and -15.1 ps at FF with an ideal edge (-28.8, -29.5 and -18.7
ps with the assumed ``BUFx2`` driver), and the maximum may rise to 9.71,
9.78 and 9.81 ns. At ``scan_out`` the minimum output delay may fall to
-139.4, -93.0 and -61.4 ps and the maximum may rise to 9.59, 9.71 and 9.78
ns. The constraints give 0 and 3 ns at both. Except for the ideal-edge
minimum at ``scan_in``, the bounds are taken with the drivers of the
stand-alone SDC, as sign-off times the block. The figures come from ``make
scan-ports``, one timer session per corner on the routed netlist and
parasitics of the layout of release 2.2 with its stand-alone shift SDC, as
written, which holds SE at 1 on the scan flip-flops and leaves the clock
gates' SE pins free, so that ``scan_clk`` reaches every scan flip-flop
(run scanports-4). In shift mode ``scan_en`` is timed from its pin to the
test enable of every clock gate against the same budget of 0 and 3 ns, and
the ``shift`` model carries its arcs.

5 Exceptions at the Ports
=========================

Some port arcs carry an exception inside the block, and the top must
constrain them the same way, because the Liberty models leave out every
exception given with ``-through`` or ``-to`` (section 10). They are listed
below.

======================================  =============================================  ==============================================
Ports                                   In the block                                   At the top
======================================  =============================================  ==============================================
``core_rst_n``, ``hif_rst_n``,          Asynchronous; assertion bounded to 888.9 ps,   ``set_max_delay 888.9 -ignore_clock_latency``
``prq_rst_n``, ``reg_rst_n``            removal not checked (two-stage synchronizer)   and ``set_false_path -hold`` from the ports
``csr_write``, ``csr_addr``,            Held by the master while ``csr_req`` is high,  The same pair from the ports, and the master
``csr_wdata``                           sampled into ``core_clk`` after the request    must keep the fields stable from before
                                        synchronizer; bounded like a crossing          ``csr_req`` rises until ``csr_ack`` rises
``scan_out``                            Read only while shifting; bounded to 888.9 ps  The same pair to the ports in ``func``; timed
                                        in ``func``, no hold check                     on ``scan_clk`` in ``shift``
``scan_in``, ``scan_en``,               Held at 0 by case analysis in ``func``         ``set_case_analysis 0`` in ``func``
``scan_mode``, ``scan_clk``
======================================  =============================================  ==============================================

The stand-alone SDC of each mode (section 10) holds these lines as written.

6 Drive and Load
================

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every
output to drive 2 fF. The top must buffer an output next to the pin where
its load exceeds 2 fF. A stronger driver on an input only helps setup. Hold
at the ``scan_in`` pins in shift mode is thin. On the layout of release 2.2
it is +18.7 ps with the assumed driver and +15.1 ps with an ideal edge, both
at FF, the tightest corner (run scanports-4). The top's scan-input path must therefore not arrive earlier
than a ``BUFx2`` driver would.

7 Routing Over the Block
========================

The top routes its packet buses over the block on M7. One M7 track in three
is reserved for the top across the whole block. The reserved tracks are the
vertical M7 tracks at x = 0.016 + 0.192 *k* um from the die origin, 1,184 of
them, each 0.032 um wide, on the 0.064 um M7 pitch. The LEF abstract
obstructs M7 everywhere except these tracks, so that it gives their positions
exactly, and obstructs M1 to M6 entirely. The block places no shape of its
own on a reserved track or within spacing of one. Any top-level signal may
use them, and the packet buses between the PCIe controller and the queue
engines are the ones planned there. M8 and M9 carry the block's power mesh
and are not free for top signals.

8 Supply Pins
=============

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, which the LEF
abstract gives as pins. Each is 1.6 um wide and runs north to south from y =
2.151 to 151.209 um. They repeat every 21.504 um (112 reserved-track
periods), as listed below.

=======  =======  ============================================
Net      Straps   Centre x (um)
=======  =======  ============================================
``VSS``  11       7.160 + 21.504 *k*, *k* = 0 to 10 (to 222.2)
``VDD``  11       9.760 + 21.504 *k*, *k* = 0 to 10 (to 224.8)
=======  =======  ============================================

The top's M9 grid must land on these straps, at the same pitch and offset,
or connect to them from M9 stripes of its own. The block's IR drop was
analysed with every strap fed over its whole length.

9 IR Drop Share
===============

The drops of the levels add, so the 2% static IR limit of each rail is shared
between the block and the top. The block's own drop, from its M9 supply pins
to every cell and macro, is given in the README's results table, for the
power of the sustained workload at SS with 3 mW added for each SRAM and 5 mW
for each ``fakeram_256x128`` (55 mW for the 17 macros). The top must keep the
drop of its own grid, up to the block's M9 pins, within the chip's limit less
this figure.

10 Hand-off Views
=================

``make views`` builds the views from the routed layout into
``build/pasid/views``. Beside them, ``MANIFEST`` lists every file with its
kind, mode, corner, size and SHA-256 sum, and the commit that built them,
marked ``-dirty`` where the working tree differed from it. The views are
listed in the following table.

===============================  ===========  ==========  ================================================
File                             Mode         Corner      Contents
===============================  ===========  ==========  ================================================
``pasid.gds``                    all          all         Layout with the standard cells merged
``pasid.lef``                    all          all         Abstract (sections 3, 7 and 8)
``pasid.def``                    all          all         Placed and routed layout
``pasid.v``                      all          all         Routed netlist, scan chains stitched
``pasid_supply.v``               all          all         Routed netlist with ``VDD`` and ``VSS`` on every
                                                          cell, for LVS at the top
``pasid_<corner>.spef``          all          SS, TT, FF  Extracted parasitics
``pasid_func_<corner>.lib``      ``func``     SS, TT, FF  Liberty timing model
``pasid_shift_<corner>.lib``     ``shift``    SS, FF      Liberty timing model
``pasid_<mode>_<corner>.sdc``    ``func``,    SS, TT, FF  Stand-alone constraints
                                 ``shift``
``pasid_hold.rpt``               both         SS, TT, FF  Hold buffers by class and cause
===============================  ===========  ==========  ================================================

The SRAM macros have no layout in the PDK, so the GDS holds an empty cell for
each under its macro name, and the top must merge the memory layouts in
their place.

Each Liberty model is written with one corner loaded alone, from the mode's
constraints without ``set_driving_cell``, so that its arcs hold the block's
own clock insertion and no input driver. The delay arcs (clock to output)
carry no OCV derate, and the top applies its own 5% to them as to any cell.
The setup and hold arcs already include the block's derates. The shift model
is written at SS and FF only, which bound setup and hold on the 10 ns
``scan_clk``. The models leave out every exception with ``-through`` or
``-to`` (section 5), except the D-pin checks of the ``shift`` model below. In the ``func`` model, ``scan_out`` therefore has an
ordinary clock-to-output arc, and the resets and the held register-port
fields keep a setup arc against ``core_clk``.

``check-liberty`` compares the model's port arcs with a timer session on the
routed netlist and its parasitics in each mode and corner, and each arc must
agree within 2 ps or 2%, the larger. The layout tool that writes the models
times the inputs of a gate that carry one signal as switching together,
which made the clock selects 3.3 ps slower and some early data edges 6 ps
faster than the sign-off timer reads them. The models are therefore written
with every input timed alone. In the ``shift`` session the D-pin checks of
the scan flip-flops are disabled before the model is written, since the
writer would otherwise keep the checks that the shift constraints cut with
``-to``. On the layout of release 2.2 every arc agreed, 1,344 in ``func``
at each corner and 1,066 in ``shift`` at SS and FF, the worst by 0.906 ps
(``func`` at SS), and no arc exists in the model only (run checks-3), which
the check now fails on (run libcheck-1). The
shift constraints hold SE at 1 on the scan flip-flops and leave the clock
gates' test enable free, so ``scan_clk`` reaches the registers behind the
gates, and ``scan_en`` has setup and hold arcs against ``scan_clk`` in the
``shift`` model.

The SDC files are written from the project's constraints for each mode and
corner. The project's constraints count each port budget from the mean clock
arrival at the block's registers, and the written files give the result as a
number, so they read no other file and name no path of the build machine.
Because those numbers hold only for the built tree, each file sets
``set_propagated_clock [all_clocks]``. ``check-sdc`` times the routed netlist
with both and fails unless the worst setup and hold slack agree within 1 ps
in each mode at each corner.

The hold report gives at SS, TT and FF the count and area of the hold
buffers by class, and the worst hold slack of the paths through each class
in both modes, against the limit of 10% of the standard-cell area. Buffers
outside the cross-domain, SRAM and scan classes are named by their cause:
port minimum delays against the built tree, SRAM pins behind logic, a gated
branch that arrives late, and local functional paths.

11 Estimates
============

The SRAM macros have a typical Liberty view only, which every corner reads
with a 10% derate either way. Every figure on a path that starts or ends at
an SRAM is therefore an estimate: setup and hold slack at the SRAM pins, the
SRAM hold buffers, the clock-to-output of the SRAM read paths inside the
Liberty models, and the macro power behind the IR drop, which adds the fixed
figures of section 9 for the macros.

12 Spare Cells
==============

The layout holds spare gates for a later metal-only change. They are placed
after global placement in 24 clusters, one at each point of a 6 by 4 grid
over the core or at the nearest free spot outside the macros, their halos
and the placement regions. Each cluster holds one gate of each kind below,
all LVT, 192 gates in all, about one for every 310 logic cells. No
flip-flop is spared.

=====  =======================  ===========================
Kind   Cell                     Use
=====  =======================  ===========================
inv    ``INVx2_ASAP7_75t_L``    Inversion
buf    ``BUFx2_ASAP7_75t_L``    Buffering, a delay
nand2  ``NAND2x1_ASAP7_75t_L``  Two-input logic
nor2   ``NOR2x1_ASAP7_75t_L``   Two-input logic
aoi21  ``AOI21x1_ASAP7_75t_L``  Three-input logic
oai21  ``OAI21x1_ASAP7_75t_L``  Three-input logic
xor2   ``XOR2x1_ASAP7_75t_L``   Parity, compare
ao22   ``AO22x1_ASAP7_75t_L``   A select, with the inverter
=====  =======================  ===========================

Every input of a spare gate is tied low by a ``TIELOx1_ASAP7_75t_L`` of its
own (432 tie cells), and its output is left open. Gates and ties are marked
do-not-touch, so repair, the clock-tree builder and the fill leave them in
place and unsized. A spare gate is named ``spare_NN_KIND`` (``NN`` the
cluster, 00 to 23) and its tie cells ``spare_NN_KIND_PIN_tie``, so a change
finds the nearest free gate of a kind by name and location in the routed
database, removes the tie wire of each input that it uses and connects the
new nets. A functional change that needs new cells instead can take the
ECO scripts of release 2.1 (``flow/eco.tcl``, which runs at commit
``f67b4dd``).

13 Changes in Release 2.2
=========================

Release 2.2 changes the shift constraints so that every register is timed
and repaired in shift mode (section 10), and lays out the RTL of release
2.1, unchanged, anew on the pins, pin order and outline of release 1.2. The
table below gives what a top that holds the views of release 2.1 must take
again.

==========================  ===============================================================
View                        Release 2.2 against release 2.1
==========================  ===============================================================
LEF abstract                Byte for byte the same (SHA-256 ``2b766f64...``), so pins, pin
                            order, outline, obstructions and supply pins stand
Pins and outline            Unchanged, judged by sign-off against release 1.2's pins and
                            outline
GDS and DEF                 New layout: placement, clock trees and routing
Netlists                    New; the same registers and 16 chains of 892 to 893 flops
SPEF                        New at SS, TT and FF
Liberty models              New; the ``shift`` models now carry the arcs of the registers
                            behind the clock gates and of ``scan_en``
Stand-alone SDC             New; in ``shift`` SE is held on the scan flip-flops, and
                            ``scan_en`` is timed to the clock gates
Hold report                 New
Clock trees                 New; skew at SS 37.0 ps, insertion 292.5 to 329.5 ps
==========================  ===============================================================

The worst setup slack of the block is +9.9 ps (SS, ``func``), and the worst
hold slack +3.6 ps (FF, ``shift``) (run record-10). The window of
``hif_clk`` against ``core_clk`` (1.1) is 43.2 ps before to 22.9 ps after
(run skew-4), and the scan port timing (4.1) was measured on this layout
(run scanports-4).
