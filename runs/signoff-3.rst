==================================================
Run signoff-3: whole sign-off of the frozen design
==================================================

The design of commit ``8ce25bf`` (RTL frozen at ``7d6c6b0``, outline fixed,
the per-way placement regions of run orient-1) was rebuilt by ``make final``
from synthesis to GDS (layout run pnr-7), and ``signoff run
signoff/pasid.toml --record`` ran once on it, in about 35 minutes. It wrote
the figures of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pasid: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The slack at each mode and corner is given below, from the run's report.

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      +19.8        +56.7
func   TT      +225.8       +35.1
func   FF      +301.1       +22.4
shift  SS      +856.9       +11.7
shift  TT      +867.7       +12.6
shift  FF      +873.6       +8.0
=====  ======  ===========  ===========

The other main figures follow.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Static drop                     1.70% (limit 2%)
Power at SS, workload           139.5 mW (macros 3 or 5 mW each included)
Placed cells                    70,672 (cell area 10,494 um2), 17 macros
Utilization                     57.9%
Router and deck violations      0 and 0 (38,194 markers in 14 rules that
                                stock blocks break too, not judged)
Coverage                        99.4% of lines, 98.6% of branches
Mutants                         26 of 30, 18 of 20
==============================  ==========================================

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1102 s
         note: static, with ideal supplies: VDD over its 11 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 1222 s
         note: not a full proof: 62 of 44191 compare points rest on 20000
         random cycles (u_csr.rdata_core[12] ... and 59 more)
   PASS  drc          3 of 3 items passed, 746 s
         note: the deck ran on 74 of the die's 368 windows; --seed draws others

What was not judged: the deck ran on 74 of 368 windows; 62 register-data
points of the RTL comparison rest on random cycles; SRAM paths rest on
typical-only views with a 10% derate, so their figures are estimates. The
project checks on the same layout all pass: core_clk skew 41.6 ps and
insertion 293.6 to 335.2 ps at SS, SLVT 0.39%, hold buffers 6.98% of cell
area at every corner, 16 chains of 866 to 887 flops, the four-state run and
the LEF check.
