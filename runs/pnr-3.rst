======================================================
Run pnr-3: clock tree, scan exceptions and hold margin
======================================================

Three changes followed pnr-2, and the flow was run again on the same
netlist.

Clock tree (``flow/cts.tcl``). The 53 clock gates are taken from ICGx1 at
RVT to ICGx4 at LVT before the tree is built. The buffers that the tree
builder put on each clock port net are removed, so the select takes its
port net directly. The select and the three buffer levels below it,
common to nearly every register, are taken to SLVT (18 cells). Each SRAM
clock pin gets a BUFx12 of its own beside the macro, fed from the net that
feeds the nearest leaf, with a leaf that hangs higher in the tree counted
20 um further per level. The trunk and the root are BUFx16f.

Scan paths in ``func``. The SI pin of ``SDFHx1`` has an unconditional setup
and hold arc beside the arcs qualified by SE, so case analysis on
``scan_en`` alone does not stop the timer. With ``scan_en`` at 0 the mux of
each scan flip-flop passes D, so a false path to every SI pin and lockup
latch input is written in ``pasid_func.sdc`` with that reason. Shift mode
keeps timing them.

Hold margin. Repair now aims 20 ps past zero (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``), against 10 before.

.. code-block:: text

   corner  sinks srams   min (ps)   max (ps)  skew (ps) result
   ss      13402    15      302.8      333.4       30.6   pass
   tt      13402    15      234.8      257.6       22.8   pass
   ff      13402    15      196.5      216.7       20.2   pass

========================================  ==============  ==============
Figure                                    pnr-2           pnr-3
========================================  ==============  ==============
Insertion delay at SS, tree stage         357.7-493.4 ps  302.8-333.4 ps
Skew at SS, tree stage                    135.8 ps        30.6 ps
Setup after repair at the tree            -1.9 ps         +18.1 ps
Hold ends repaired at the tree            3,921           914
Hold buffers                              7,846           1,936
Hold buffers, share of cell area          n/a             1.66%
SLVT share                                n/a             0.26%
Setup after extraction                    +85.1 ps        +91.8 ps
Hold after extraction (flow report)       -14.6 ps        -9.4 ps
Global route overflow                     19 tracks       19 tracks
Detailed route violations                 0               0
========================================  ==============  ==============

The flow's last report still reads a hold miss after extraction. It loads
all three corners in one session, and the sign-off run of pnr-4 times each
corner alone. Not run here: DRC, IR drop and sign-off.
