=============================================
Run pnr-2: the clock tree read level by level
=============================================

The flow of commit ``7367f6c`` was run again unchanged on the same netlist,
to read its ``core_clk`` tree at the clock tree stage with ``make
check-skew``. The tree came out slower and wider than in pnr-1:

.. code-block:: text

   corner  sinks srams   min (ps)   max (ps)  skew (ps) result
   ss      13402    15      357.7      493.4      135.8   FAIL
   tt      13402    15      275.1      374.3       99.2   FAIL
   ff      13402    15      228.7      306.0       77.3   pass

The latest register at SS (``u_intake.port_desc[85]``) sat eleven cells
below the port. Its clock path, with the delay of each cell at SS, was:

======================================  =======  ============================
Cell                                    Delay    Note
======================================  =======  ============================
Two buffers on the port net             50 ps    the select is 2 um from the
                                                 pin
Clock select (OA222x2)                  45 ps
Buffer and trunk (BUFx12)               53 ps    trunk drives 50 fF
Three buffer levels                     130 ps
Wire to the clock gate                  63 ps    205 ps slew at ``CLK``
Clock gate (ICGx1, RVT)                 49 ps
Two buffer levels below the gate        73 ps
======================================  =======  ============================

About 4,600 of the 13,400 registers sit behind one of 53 clock gates, and
the tree builder balances every other register to them, so the gated
branches set the insertion delay. The leaf that fed the intake gate also
carried both intake SRAM clock pins, hung on it after the tree from 27 to
31 um away. Its 87 fF load gave the gate its 205 ps slew. The earliest sinks
were those SRAM pins (358 ps), 136 ps ahead of the gated registers behind
the same leaf.

The hold repair at the clock tree stage found 3,921 failing ends and added
7,846 buffers. Most were on scan inputs, timed in ``func`` across clocks at
every lockup latch.

========================================  ===================================
Figure                                    Value
========================================  ===================================
Insertion delay at SS (clock tree stage)  357.7 to 493.4 ps
Skew at SS                                135.8 ps
Hold ends repaired at the tree            3,921, with 7,846 buffers (+3.5%)
Setup after extraction                    +85.1 ps, TNS 0
Hold after extraction (flow report)       -14.6 ps
Global route overflow                     19 tracks
Detailed route violations                 0
Placed cell area                          18,474 um2, 55%
========================================  ===================================

What followed is in pnr-3. The KLayout deck was started on this GDS and
stopped after 30 of 74 windows, which showed 112 markers of M6.W.2, taken up
in pnr-4.
