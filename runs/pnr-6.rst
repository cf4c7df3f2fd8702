===============================================
Run pnr-6: setup margin and denser macro straps
===============================================

Two changes followed signoff-2, and the flow was run again on the same
netlist (commit ``a72a33b``).

Setup margin. Sign-off read -3.7 ps at SS on three paths of the host
header pair, where repair on global routes had read +12.7 ps. Setup repair
at the tree and on global routes now aims 25 ps past zero
(``SETUP_SLACK_MARGIN`` in ``flow/config.mk``). A trial of the pnr-5 flow
with this margin alone met setup at +12.0 ps in sign-off's ``slack`` check.

Macro straps. The M5 pairs over each narrow macro now repeat every 0.96 um
(five periods of 0.192 um) where they repeated every 1.536 um. The east
crossing SRAM then has six VDD straps and 18 VDD stacks to M8, against four
and 12. The reserved M7 tracks stay clear:

.. code-block:: text

   blockages    pass  1184 of 1184 reserved M7 tracks blocked
   tracks       pass  0 of 6082 M7 shapes on or beside a reserved track

The following table compares the flow's own figures and the project checks.

========================================  ==============  ==============
Figure                                    pnr-5           pnr-6
========================================  ==============  ==============
Setup on global routes after repair       +12.7 ps        +32.3 ps
Setup after extraction (flow report)      +48.9 ps        +79.8 ps
Hold after extraction (flow report)       -11.2 ps        -12.2 ps
Hold buffers                              8,095           8,006
Hold buffers, share of cell area (SS)     6.42%           6.34%
Insertion delay at SS                     281.6-312.0 ps  283.5-315.3 ps
Skew at SS                                30.4 ps         31.9 ps
SLVT share                                0.21%           0.23%
Global route overflow                     27 tracks       19 tracks
Detailed route violations                 0               0
Scan chains                               857 to 896      863 to 890
========================================  ==============  ==============

Every project check passed on this layout (skew, SLVT share, hold buffers,
scan shift, unknown outputs after reset, LEF abstract). The floorplan check
fails only on the orientation of ``u_lookup.g_tag[2].u_ram.u_ram`` (28 of
its cells west of it, 7 east), as in pnr-5.

The sign-off groups that the two changes can move were run again on this
layout (``--only slack,electrical,power,ir,drc,routing,grid,placement,
crossings,lvs,equiv``, in ``build/signoff/fix2``), with the results given
in the section below. The clock, constraint and exception checks, the
testbench and the RTL comparison were not run again.

Checked again
=============

Slack, the port buffers, IR drop, DRC, LVS, routing, the grid, placement,
the crossings and equivalence with the synthesized netlist all passed. The
four failed checks fail only on rows of ``signoff/pending`` under which
nothing fails any more, and those rows were removed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 606 s
   PASS  power        7 of 7 items passed, 645 s
   FAIL  ir           2 of 3 items passed, 784 s
           fail pending/drop/*: nothing fails under the pending row pasid:ir:drop/*: remove the row
   figures: ... power_mw=138.98 period_ns=0.8889 setup_slack_ns=0.025534 hold_slack_ns=0.007478

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      +25.5        +53.2
func   TT      +212.6       +34.3
func   FF      +294.6       +23.0
shift  SS      +858.0       +13.2
shift  TT      +868.5       +11.9
shift  FF      +874.2       +7.5
=====  ======  ===========  ===========

==============================  ==============  ==============
Figure (sign-off)               full2           pnr-6
==============================  ==============  ==============
Setup at SS                     -3.7 ps         +25.5 ps
Hold, worst of both modes       +6.8 ps         +7.5 ps
IR drop on VDD                  2.20%           1.69%
IR drop on VSS                  under 2%        1.31%
Power at SS                     138.7 mW        139.0 mW
Standard-cell area              10,291 um2      10,322 um2
==============================  ==============  ==============

The worst drop stays at the east crossing SRAM, 10.7 mV on VDD at
(222.0, 94.0 um). A whole sign-off of this layout, with ``--record``, has
not been run, so ``runs/signoff.csv`` still holds the figures of full2.
