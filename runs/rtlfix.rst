======================================
Run rtlfix: long paths back to the RTL
======================================

The placed design missed the 888.9 ps clock at SS in ``func``. Worst paths
after placement, grouped by cause, went back to the RTL in three rounds,
each followed by synthesis, placement and the bench. The first run of this
series (rtlfix-0, the RTL of commit ``82d788e``) read -50.3 ps in the flow's
placement report; the -122 ps of run pnr-1 came from an earlier netlist.

The slacks below come from a session that re-estimates the wires on the
final placement, which reads a little worse than the flow's own report.

=====================================  ======================================  ===========
Path (cause)                           Fix                                     Before
=====================================  ======================================  ===========
``u_miss.stale_flag`` (32-to-1 handle  reuse the miss handler's handle         -46.3 ps
mux, then a 32-bit compare)            compare on the response's own handle
``u_park.candidate`` (clearing the     search the free map registers           -50.6 ps
candidate before the first-free        directly
search)
``u_fault.send_page`` (search, then a  pick the entry one cycle before          -47.7 ps
75-bit 32-to-1 mux)                    copying its fields
``u_decide.reason_kind``, ``head``     build both results, select by the       -41.2 ps
(selections after the fault match)     match last
``u_park.free_map``, ``park_used``     apply the pop's updates a cycle later   -60 ps
``dec_context.pasid`` fan-out (65)     a copy of the PASID for the match       main cause
=====================================  ======================================  ===========

============================  ===============  ===============
Figure                        rtlfix-0         rtlfix-3
============================  ===============  ===============
Placed WNS, flow report       -50.3 ps         +1.3 ps
Placed TNS, flow report       -3.67 ns         0
Placed WNS, re-estimated      -83 ps           -8.6 ps
Cells after synthesis         56,156           53,579
Placed cell area              18,474 um2       18,153 um2
============================  ===============  ===============

The remaining worst endpoints are ``u_decide.head`` (131 endpoints, -8.6
ps), whose path holds the single-cycle fault match, and two near -3 ps.
Bench, coverage (99.4% of lines, 98.6% of branches) and mutants (26 of 30,
18 of 20) pass on the final RTL (commit ``6865be2``).

Seen and left to the layout: setup repair picks the hold delay cells (HB*)
as buffers, one of 125 ps on ``u_fault.rsp_handle``.
