====================================
Run synth-1: first synthesis, QUEUES
====================================

The whole RTL was synthesized for the first time at the slow corner (SS,
0.63 V, 100 C), with the functional constraints and all three threshold
flavours, at commit ``ba5b138``. The same RTL was then synthesized with the
default ``QUEUES`` changed to 32 in a scratch copy.

The counts below come from the synthesis reports of the two runs. They hold
no scan flip-flops, clock tree or repair buffers yet.

=========  =======  =========  ==============  ==================  ==========
QUEUES     Cells    Registers  Area (um2)      Of which macros     SLVT share
=========  =======  =========  ==============  ==================  ==========
64         65,496   16,062     17,927          8,365               8.7%
32         55,910   13,962     16,563          8,365               n/a
=========  =======  =========  ==============  ==================  ==========

Both met the 888.9 ps clock by the synthesis estimate of the layout (5 and
4 ps to spare; the tool spends spare time on area). Scan, the clock tree and
repair add cells to either count, so 32 queues comes nearest the planned
48,000 placed instances. ``QUEUES`` was set to 32 at commit ``a59bd12``.

Not checked in this run: placement, timing after placement, and the
standard-cell area with scan flip-flops, which the floorplan derives later.
