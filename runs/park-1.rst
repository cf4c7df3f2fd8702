======================================================
Run park-1: park pair lifted off the south edge
======================================================

Global routing of the release 1.0 layout (run release-2, commit
``809e822``) ended with 101 tracks of overflow on 87 gcell edges, which the
detailed router cleared. The congestion report and the pins of the listed
nets were read on that run's routed database.

Cause. Of the 101 tracks, 67 lay over the first park data column
(x 143 to 160 um, y 4 to 26 um), all horizontal, on M6, the only
horizontal layer over an SRAM. The park pair stood on the south edge, both
pin faces turned into the channel between the two columns, while half of the
park logic (the bank select of the read data, the fault unit) was placed in
the strip south of the data SRAMs, west of the pair. Every wire between
them had to cross the first column. 396 signal nets crossed it, among them
126 bits of park read data from both banks and 63 of intake read data on
their way to the park write data. The read data pins sit on the lowest
37 um of each park SRAM, so the crossings gathered there. They were not
hold buffers on SRAM pins, and the channel itself was not full. Another 31
tracks lay over the data SRAMs of ways 1 and 2 (y 66 to 72 um), where
the read registers of ways 0 and 1 feed the select logic in the second
lookup channel, and 3 in the park channel.

Fix. The park pair and the link SRAMs above it are lifted by 19.44 um,
the height left above the link SRAMs on the 2.16 um grid, so that a strip of
tapped rows runs under the pair from the south-west strip to the east
region. A trial with that strip under a soft placement blockage, as a
routing channel only, placed at -70.8 ps and was not taken further. A
second trial on top of the lift made the region boxes of the way read
registers 18 um high, where they are 12 um, to spread the crossings over
the data SRAMs of ways 1 and 2 over more M6 tracks. It placed at -76.6 ps
and ended global routing with 79 tracks over, 57 of them over those SRAMs,
so the boxes stay at 12 um.

The following table compares the two layouts, from the same netlist.

==========================================  ======================  ======================
Figure                                      release-2               park-1
==========================================  ======================  ======================
Global route overflow                       101 tracks, 87 edges    25 tracks, 25 edges
Overflow over the first park column         67 tracks               9 tracks
Overflow over the data SRAMs of ways 1, 2   31 tracks               9 tracks
Overflow in the park channel                3 tracks                5 tracks
Tightest area                               106% at x 171, y 75     108% at x 168, y 79
Global route wire length                    698,050 um              708,405 um
Detailed route violations, first pass       5,046                   5,184
Detailed route violations, last pass        0                       0
Placed setup slack (flow report)            -31.5 ps                -62.6 ps
Setup slack after the tree (flow report)    +43.3 ps                +13.5 ps
Setup slack on global routes (flow)         +32.1 ps                +29.9 ps
Sign-off setup, worst of both modes         +13.3 ps                +21.0 ps
Sign-off hold, worst of both modes          +6.1 ps (FF shift)      +7.9 ps (FF shift)
Sign-off hold in ``func``                   +21.7 ps (FF)           +22.0 ps (FF)
Channel use, macro channels                 74% to 105%             91% to 104%
Hold buffers, share of cell area            6.08%                   6.95%
==========================================  ======================  ======================

The park-1 sign-off figures come from the ``timing`` and ``electrical``
groups alone (``--only``), which passed in slack, corners, parasitics and
electrical; the rest of that group was stopped before it ended. The whole
sign-off of this layout is run release-4, which also gave the hold-buffer
share of the table (runs/release11.rst).

What is left open. Global routing still ends with 25 tracks over. The
first park column still takes 9 of them, at gcell rows that hold an M6
strap pair (capacity 2 tracks there), and the read registers of ways 0 and
1 still cross the data SRAMs of ways 1 and 2 for 9 more. The placed setup
slack misses the project's placement bar of -45 ps: the worst paths end at
the fault unit's response registers (``rsp_handle``), whose entry select
now spreads from the park channel to the south strip and back to the lookup
band. The tree stage's repair meets them (+13.5 ps), and so does sign-off.
