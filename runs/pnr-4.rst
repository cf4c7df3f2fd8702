=========================================
Run pnr-4: M6 pads of the M5 to M8 stacks
=========================================

The KLayout deck, run on the GDS of pnr-2, marked every M5 to M8 via stack
of the grid (30 of 74 windows read before the run was stopped):

.. code-block:: text

   M6.W.2 : Max. vertical width of M6 : 640nm     112 markers
   polygon: (170.357,90.458;170.357,91.232;170.411,91.232;170.411,90.458)

Each marker is an M6 pad 0.054 um wide and 0.774 um tall. The stack fills
the 0.8 um width of the M8 strap with cuts, and its M6 pad follows, across
M6's direction and past the deck's 0.64 um. The connection now keeps to six
rows of cuts (``-max_rows 6`` in ``flow/pdn.tcl``), which leaves a pad
about 0.5 um tall, and the grid was otherwise left as it was. The flow was
run again with the changes of pnr-3.

========================================  ==============  ==============
Figure                                    pnr-3           pnr-4
========================================  ==============  ==============
Setup after extraction (flow report)      +91.8 ps        +95.2 ps
Hold after extraction (flow report)       -9.4 ps         -14.3 ps
Hold buffers                              1,936           1,898
Global route overflow                     19 tracks       11 tracks
Detailed route violations                 0               0
========================================  ==============  ==============

The project checks on the routed database of this run:

.. code-block:: text

   corner  sinks srams   min (ps)   max (ps)  skew (ps) result
   ss      13402    15      265.9      304.1       38.1   pass
   tt      13402    15      207.8      238.0       30.2   pass
   ff      13402    15      174.2      202.7       28.4   pass
   SLVT 0.20% of standard-cell instances, limit 28%
   ss           5.2 (  60)      43.8 ( 480)       0.0 (   0)     109.3 (1358)    10055.4   1.58%   pass

Scan shift passed through all 16 chains of 872 flops on the routed
netlist. The sign-off of this layout is in signoff-1.
