==================================================================
Runs closure-1 to closure-3: small way regions and the N1 RTL
==================================================================

Run full4 had failed one crossing because the scan stitch followed gates to
find a synchronizer's second stage and missed ``u_clkrst.u_core_status_prq``,
so a lockup latch came behind its first stage. The stitch now takes the two
registers of every synchronizer wrapper, ``meta`` and ``q``, by name, and the
scan trace fails when a first stage is not followed straight by its own
second stage. On the full4 netlist the trace reports both broken
synchronizers (the second, ``u_core_status_reg``, had a foreign flop between
its stages); on the new stitch it finds 32 synchronizers, none apart.

Run closure-1 (frozen RTL, commit ``eefd5b0``) put the 12 um way regions of
run region-2 back. The placed picture of that layout showed the placer
clustering the cells at its target density of 0.60, with the west channel
at half the core average. At 0.50 every channel lies between 88% and 104% of
the average, for 2 ps of placed slack. Setup repair now runs with the delay
cells barred, and hold repair after it.

The N1 RTL (commit ``6b91d29``) then moved the placed slack to -57.2 ps on
the pseudo-LRU read, whose set register also drives the data SRAM addresses
across the core. A copy of that register for the pseudo-LRU read and the
hold compare cleared it, and the next worst, the fault count for ``STATUS``
at -57.6 ps, was registered. The placed slack then read -31.5 ps on a
decision path, within the placement bar. Run closure-2 is that netlist
(55,061 cells) through GDS and a whole sign-off.

=====================================  ===========  ===========  ===========  ===========
Figure                                 full3        closure-1    place-n1     closure-2
=====================================  ===========  ===========  ===========  ===========
RTL                                    frozen       frozen       N1           N1, timing
Way regions                            full height  12 um boxes  12 um boxes  12 um boxes
Placement density                      0.60         0.50         0.50         0.50
Synthesized cells                      53,562       53,562       55,058       55,061
Placed WNS, flow report                -69.2 ps     +12.4 ps     -57.2 ps     -31.5 ps
Lowest channel use, share of average   2%           88%          n/a          74%
Global-route overflow (tracks)         52           52           n/a          101
Router DRC markers                     0            0            n/a          0
Sign-off setup, worst                  +19.8 ps     +33.1 ps     n/a          +13.3 ps
Sign-off hold, worst                   +8.0 ps      +4.8 ps      n/a          +6.1 ps
Hold buffers, share of cell area       6.98%        6.13%        n/a          6.08%
core_clk skew, insertion at SS         41.6, 335    31.9, 320    n/a          27.9, 314
=====================================  ===========  ===========  ===========  ===========

The global-route overflow of closure-2 lies almost all at x = 143 to 155 um,
y = 4 to 40 um, where horizontal routes crowd the west pin face of the
``fakeram_256x128`` column. The detailed router cleared it with no marker,
as in every earlier run, and it was left.

Run closure-2 (commit ``8fffcea`` with the layout built from ``6b91d29``'s
RTL and flow) passed 29 checks of the whole sign-off, the four special faults
among them, and failed only ``record``, because the synthesized count and the
wire length had moved by more than 2% from run full3::

    fail synth_cells: 55044, recorded as 53562 (within 1.07e+03)
    fail wire_length_um: 5.5137e+05, recorded as 5.689e+05 (within 1.14e+04)
    SIGNOFF FAIL pasid (not signed off): 29 passed; failed: record

Its figures per mode and corner are below (ps). The worst setup at SS runs
from the last flop of chain 15 to ``scan_out[15]`` under its 888.9 ps bound,
and the worst hold is a shift path between two request-generator flops at
FF.

=======  ===========  ==========  ===========  ==========
Corner   func setup   func hold   shift setup  shift hold
=======  ===========  ==========  ===========  ==========
SS       +13.3        +57.3       +855.6       +21.3
TT       +225.8       +35.9       +866.9       +14.9
FF       +310.0       +21.7       +873.0       +6.1
=======  ===========  ==========  ===========  ==========

Run closure-3 renewed the recorded figures on the same layout
(``signoff run --only size,placement,power,routing,slack --record``), and
runs/signoff.csv is its output. Mutants: 26 of 30 and 17 of 20 caught;
coverage 99.0% of lines and 97.9% of branches; IR drop 1.69% (10.7 mV);
power 138.9 mW at SS; 69,179 placed cells. The DRC group was also run with
``--seed 2`` and ``--seed 3`` on this layout, each on another draw of
windows (below).

=====================  ==============  ==================  =========================
DRC draw               Windows drawn   Verdict             Markers in stock rules
=====================  ==============  ==================  =========================
default (closure-2)    74 of 368       pass, 0 judged      36,713 in 14 rules
``--seed 2``           74 of 368       pass, 0 judged      35,762 in 15 rules
``--seed 3``           74 of 368       pass, 0 judged      36,423 in 16 rules
=====================  ==============  ==================  =========================

Each draw ran as ``signoff run signoff/pasid.toml --only drc --seed N`` with
its own ``--out`` on the closure-2 layout. The three draws together cover at
most 222 of the 368 windows; the rest of the die was not drawn.
