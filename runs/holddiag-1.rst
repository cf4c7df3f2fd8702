======================================================================
Run holddiag-1: cause of the surplus hold buffers on the block outputs
======================================================================

The release layout (run release-2, commit ``809e822``) carries 1,183 hold
buffers (99.9 um2) on the ``host_`` outputs, which keep 72.1 ps of hold
slack at FF in ``func`` (159.9 ps at SS), and 240 buffers (24.5 um2) in the
``reg_clk`` register logic of ``u_csr``, which keep 162.8 ps. Both groups
were added by the shift-mode hold pass, not by the functional one. The check
that pass met is hold at the functional output ports in ``shift``, against
the minimum output delay of 0 that the shift constraints and the sign-off
configuration count from the mean ``scan_clk`` arrival. FF sets the number
of buffers on the host outputs. Before repair the ``csr_`` outputs miss by
95 to 117 ps in ``shift`` at every corner, and FF and TT ask for the most
buffers there.

Cause
=====

While the chains shift, ``scan_clk`` drives all four trees, and the mean of
its register arrivals lies in the ``core_clk`` tree, which holds nearly all
of the registers (185.0 ps at FF). The host-port registers hang on the
``hif_clk`` tree, whose mean is 145.6 ps, and the ``csr_rdata`` registers on
the shallow ``reg_clk`` tree, whose mean is 57.9 ps. A minimum output delay
of 0 from the ``scan_clk`` mean therefore asks each host output for about
39 ps more path and each register-port output for about 127 ps more than
``func`` does, where each port counts from the mean of its own tree.

The 240 buffers of the register logic belong to the same outputs. Each
``csr_rdata`` register drives its output through an inverter, and the same
inverter feeds the hold mux in front of the register's own D pin. The pass
put eight buffers between the register and that inverter, so they lie on the
``reg_clk`` path from the register back to itself as well. In ``shift`` that
D pin is a false path (the scan flip-flop loads SI), so the only shift check
through these buffers is the port. In ``func`` the hold report classes each
buffer by its shortest functional path, which is the loop back to D, and it
appears as local functional logic.

Two effects then add slack that sign-off does not ask for:

- The timer of the layout tool, which the repair uses, takes the late clock
  arrival of the reference register for this check, and the sign-off timer
  takes its early arrival. On the release layout with sign-off's own FF
  parasitics the two read the same data arrival and differ by 30.1 ps in the
  required time (see the excerpts below).
- The shift pass on global routes added 310 more buffers to the host outputs
  (among them the last buffer of ``host_hdr[17]``), and nothing later takes
  back what extraction shows is left over.

Passes and endpoints
====================

The tree stage's database of the release build was timed again in the
flow's own scripts and constraints, one corner per session, with placement
estimates as that stage's repair uses them. Its 4,993 hold buffers were
taken out, and the two hold passes were run again in the flow's order
(``func`` with the 20 ps margin, then ``shift`` with 5 ps). The table below
gives the worst hold slack of the two output groups at each step (ps). The
host group covers ``host_hdr`` and ``host_hdr_valid`` (322 ports), and the
register group covers ``csr_rdata`` and ``csr_ack``. The ``shift`` figures
of the first two rows were taken after the functional pass, which added
nothing on these paths.

==============================================  ======  ======  ======  ======  ======  ======
Step, group                                     func    func    func    shift   shift   shift
                                                SS      TT      FF      SS      TT      FF
==============================================  ======  ======  ======  ======  ======  ======
No hold buffers, host                           82.4    50.8    32.2    -4.7    -15.2   -23.0
No hold buffers, register                       99.1    65.2    45.5    -116.9  -101.3  -94.8
After the shift pass (rerun), host              n/a     n/a     n/a     25.6    19.9    16.3
After the shift pass (rerun), register          n/a     n/a     n/a     26.2    20.1    12.4
Release layout, layout tool's timer, host       n/a     n/a     70.7    n/a     n/a     17.0
Release layout, layout tool's timer, register   n/a     n/a     171.2   n/a     n/a     29.7
Release layout, sign-off timer, host            170.4   113.5   79.9    122.7   75.6    47.2
Release layout, sign-off timer, register        348.1   238.6   173.6   176.4   104.4   59.8
==============================================  ======  ======  ======  ======  ======  ======

The functional pass found every output above its 20 ps margin at every
corner and put no buffer on any output path (316, 844 and 1,706 buffers
elsewhere at SS, TT and FF). The shift pass put the following buffers on
paths to the outputs.

==========  ============  ================  ============
Corner      Host outputs  Register outputs  Page outputs
==========  ============  ================  ============
SS          305           195               147
TT          560           241               177
FF          819           236               259
==========  ============  ================  ============

In the release netlist every buffer of these groups comes from a shift
pass, by the pass's own class name and by the counts of each pass, as the
table below shows.

===================================  =======  ===========================  ===========================
Group                                Buffers  Shift pass at the tree       Shift pass on global routes
===================================  =======  ===========================  ===========================
Host outputs                         1,183    873                          310
Register logic (``u_csr``)           240      240                          0
Page outputs (``prq_clk`` group)     341      232                          109
===================================  =======  ===========================  ===========================

The 947 buffers of the shift pass on global routes have kept the repair's
default names (``hold18000`` drives ``host_hdr[17]``), so the hold report
cannot class them by name. The 341 buffers on the page outputs are the third
group of the hold report with the same cause.

Path reports
============

``host_hdr[17]`` at FF in ``shift``, release layout, sign-off timer. The
reference register of the mean arrival is in the ``core_clk`` tree.

.. code-block:: text

    Delay   Time   Description
      2.4  139.3 ^ u_host_if.host_hdr[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     30.3  169.6 v u_host_if.host_hdr[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      7.0  176.6 ^ _066450_/Y (INVx1_ASAP7_75t_R)
     11.8  188.4 ^ hold_scan_71605/Y (BUFx2_ASAP7_75t_R)
     10.8  199.1 ^ hold_scan_71606/Y (BUFx2_ASAP7_75t_R)
     15.2  214.3 ^ hold_scan_71607/Y (BUFx4_ASAP7_75t_R)
     15.9  230.2 ^ output7518/Y (BUFx4_ASAP7_75t_R)
     14.8  245.0 ^ hold18000/Y (BUFx2_ASAP7_75t_R)
      0.6  245.6 ^ host_hdr[17] (out)
           245.6   data arrival time
    ...
      1.5  169.5 ^ u_order.u_fault.handle[28][21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  177.5   clock uncertainty
      0.0  177.5   clock reconvergence pessimism
      0.0  177.5   output external delay
           177.5   data required time
            68.1   slack (MET)

The same check in the layout tool's timer, with the same parasitics:

.. code-block:: text

           245.6   data arrival time
    ...
      2.3  202.6 ^ u_order.u_fault.pasid[22][16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  210.6   clock uncertainty
     -3.0  207.6   clock reconvergence pessimism
      0.0  207.6   output external delay
           207.6   data required time
            38.0   slack (MET)

The same port in ``func`` at FF (sign-off timer) counts from a reference
register in the ``hif_clk`` tree and keeps 100.9 ps:

.. code-block:: text

      2.4  136.5 ^ u_host_if.host_hdr[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           242.8   data arrival time
    ...
      2.3  133.9 ^ u_host_if.host_hdr[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  141.9   clock uncertainty
           141.9   data required time
           100.9   slack (MET)

The register-logic endpoint ``u_csr.csr_rdata[11]$_DFFE_PP_/D`` at FF in
``func``, through the eight buffers (sign-off timer). In ``shift`` it is not
timed, and the port ``csr_rdata[11]`` behind the same buffers keeps 69.5 ps.

.. code-block:: text

      3.7   53.6 ^ u_csr.csr_rdata[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     32.7   86.2 ^ u_csr.csr_rdata[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     18.1  104.4 ^ hold_scan_70857/Y (BUFx4_ASAP7_75t_R)
    ...
     15.6  212.5 ^ hold_scan_70864/Y (BUFx4_ASAP7_75t_R)
      5.4  218.0 v _058586_/Y (INVx1_ASAP7_75t_R)
     12.9  230.9 v _069008_/Y (AO32x1_ASAP7_75t_R)
      0.0  230.9 v u_csr.csr_rdata[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           230.9   data arrival time
    ...
            68.4   data required time
           162.6   slack (MET)

Per endpoint, the rerun gives ``host_hdr[17]`` -16.8 ps in ``shift`` at FF
before the shift pass (+38.5 ps in ``func``) and +17.7 ps after it, and
``csr_rdata[11]`` -94.8 ps before and +14.5 ps after (+45.5 ps in ``func``).
In the tree stage's log of the release build, the shift pass starts at
-130.7 ps with ``csr_rdata[11]`` as its worst end.

Integration figures
===================

The same layout was timed in ``func`` and in ``shift`` at SS, TT and FF,
one corner per session, in the timer that sign-off runs, with sign-off's
extracted parasitics and the project's constraints. These are the sessions
named sign-off timer above. These sessions give the skew between
``core_clk`` and ``hif_clk`` and the scan port timing of the integration
notes (sections 1.1 and 4.1). Their hold slacks of the crossing paths equal
sign-off's slack report at every corner (for example 34.5 ps core to hif and
26.7 ps hif to core at FF). The ideal edge at ``scan_in`` was timed from a
copy of the shift constraints without the driving cell on those ports. On
this layout ``scan_in`` keeps +21.3 ps of hold at SS with the ``BUFx2``
driver and +12.7 ps with an ideal edge, against +5.1 and +1.7 ps on the
layout of run views-2.

What a recovery could change
============================

The recovery is not done here. No constraint or flow file was changed.

- Count the minimum output delay of each functional port in ``shift`` from
  the registers of its own domain on ``scan_clk`` (the ``hif_clk``,
  ``prq_clk`` or ``reg_clk`` registers), or take the hold check off the
  functional outputs in ``shift`` with a written reason, in the shift
  constraints and the sign-off configuration together. About 154 um2 of the
  635 um2 of hold buffers lie in the three groups above.
- Where the check stays, remove the hold buffers after extraction whose
  paths keep more than the margin in both modes at every corner, because the
  repair reads the reference arrival about 30 ps later than sign-off does
  and pads again on global routes.
- Let the hold report class a buffer by the mode of its worst path, so
  that these groups show as scan port timing.

Not checked
===========

The rerun timed one corner a session, where the flow repairs with SS, TT
and FF in one session. The flow's shift pass started at -130.7 ps, worse
than any single corner of the rerun (-116.9 ps at SS), and that difference
was not traced. Cells that the hold passes of the release build resized
kept their new sizes when the buffers were taken out. The passes on global
routes were not run again, and their share is taken from the release
netlist and the route stage's log. The figures on the release layout come
from sign-off's extracted parasitics of run release-2.
