=======================================
Run pnr-1: first layout of the full RTL
=======================================

The full netlist (55,910 cells at 32 queues) went through the whole layout
flow for the first time, to GDS, at 8 threads. The floorplan came from the
synthesized cell area at scan size (9,215 um2) and the 8,593 um2 of macros at
53% utilization: a core of 224.59 by 149.58 um.

Two faults of the flow were found and fixed on the way. Stacked macros left
the pins of the upper one 0.05 um above the lower one, so one 2.16 um grid
step now separates them. Scan chains were ordered by x alone, which crossed
the die many times; ordering by location halved the routing demand and took
placed TNS from -109 ns to -3 ns.

The figures below are from the flow's own reports at the slow corner.

========================================  ===================================
Figure                                    Value
========================================  ===================================
Placed worst setup slack, ``func``        -122 ps (``u_order.u_miss``
                                          stale flags, logic depth)
Placed TNS                                -3.2 ns
After the tree and repair                 +2.5 ps
After extraction                          +85 ps setup, -16.5 ps hold (a
                                          lockup latch to SI path)
Global route                              21.6% used, overflow 20
Detailed route violations                 0
Hold buffers                              8,275 cells, 6.2% of cell area
``core_clk`` insertion at SS              375 to 431 ps (limit 350)
``core_clk`` skew at SS                   56 ps (limit 80)
========================================  ===================================

What followed: the long paths go back to the RTL (target -45 ps placed),
the insertion delay and the scan paths timed in ``func`` to the clock tree
and the constraints. Not run here: DRC, LVS, IR drop and sign-off.
