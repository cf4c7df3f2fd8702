==================================================================
Run scanports-1: scan port timing on the layout of release 2.1
==================================================================

Run scanports-1 was ``make scan-ports`` at commit ``b9a300e`` on the final
netlist, SPEF files and stand-alone shift SDCs of the layout of release 2.1
(the functional ECO on release 2.0's layout), with ``BUILD`` pointed at that
build's folder. Its manifest names commit ``f266f3c`` and marks the tree
``-dirty``. ``scripts/views/scan_ports.tcl`` ran one ``sta`` session per
corner (SS, TT and FF, about 1.5 minutes each), in two passes: once with
the SDC's ``set_driving_cell`` lines left out (ideal edges) and once with
them (``BUFx2`` on every input, ``scan_clk`` included). The integration
notes (sections 4.1 and 6) take their scan port figures from this run,
where they had those of release 1.1.

Clock gates
===========

The first session held ``scan_en`` at 1, as the shift SDC does, and 4,553
of the 14,284 scan flip-flops got no rising ``scan_clk`` edge. Seven
``scan_in`` ports (0, 1, 3, 5, 7, 9, 11) and six ``scan_out`` ports (0, 2,
4, 6, 8, 10) had no path at all. Their flip-flops sit behind the 53 clock
gates. In the gate's Liberty view the arcs from ``CLK`` to ``GCLK`` under
the condition ``ENA + !ENA*SE`` give the falling edge only, and once a
constant makes that condition true, the timer disables the unconditional
arcs beside them, which carry the rising edge:

.. code-block:: text

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 13.40:14.54
      v -> v 13.54:14.94
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 13.54:14.94

The step therefore leaves ``scan_en`` free. The SI checks are the same
either way, and the SDC false-paths every D pin. All 14,284 flip-flops are
then clocked, and every port has a figure. On the ports that the first
session did time, the figures did not change (at FF with ideal edges,
``scan_in[14]`` keeps 6.6 ps of hold and ``scan_out[15]`` 60.5 ps). The mean
arrival over the 9,731 flip-flops that the first session clocked was
191.2 ps at FF, against 191.5 ps over all of them.

Results
=======

The tightest port is ``scan_in[14]``, whose first flip-flop is
``u_order.u_park.free_map[268]``. It sets the hold at every corner and the
"held until" figure. ``scan_in[5]`` sets the "valid from" figure. The SS
session printed:

.. code-block:: text

    scan-mean ss ideal 296.169 over 14284 scan flip-flops
    scan-port ss ideal scan_in[14]  valid_from  161.251 held_until  260.628 setup_slack  6807.225 hold_slack    6.698 u_order.u_park.free_map[268]$_DFFE_PP_/SI
    scan-port ss ideal scan_in[5]   valid_from   43.774 held_until  145.118 setup_slack  6689.747 hold_slack  122.208 u_reqgen.pair_hdr[168]$_DFF_P_/SI
    scan-port ss driven scan_in[14]  valid_from  150.349 held_until  254.990 setup_slack  6796.323 hold_slack   12.336 u_order.u_park.free_map[268]$_DFFE_PP_/SI

With the drivers, the hold of ``scan_in[14]`` equals the worst ``shift``
hold slack that the SDC writer's own session reported on the project's
constraints, 12.336 ps at SS and 12.234 ps at TT. At FF that session's
worst, 8.374 ps, lies on a path that does not start at a scan port.

The table below sets the figures of release 1.1 (run park-1, integration
notes before this run) beside those of this run, in ps unless marked. The
window and clock-to-output rows are for ideal edges. The bounds are those
of the integration notes, 4.1.

=============================================  ======  ======  ======  ======  ======  ======
Figure                                         1.1 SS  1.1 TT  1.1 FF  2.1 SS  2.1 TT  2.1 FF
=============================================  ======  ======  ======  ======  ======  ======
Mean ``scan_clk`` arrival                      309.0   236.6   197.0   296.2   228.5   191.5
``scan_in`` valid from                         34.2    26.9    22.4    43.8    43.1    44.9
``scan_in`` held until                         278.9   206.2   167.5   260.6   196.8   163.5
``scan_out`` clock to output, minimum          428.1   315.7   252.9   439.3   323.4   246.6
``scan_out`` clock to output, maximum          750.3   545.7   429.3   761.4   541.9   416.4
``scan_in`` minimum input delay, ideal edge    -2.2    -11.0   -13.7   -6.7    -8.1    -6.6
``scan_in`` minimum input delay, ``BUFx2``     -10.6   -17.0   -18.0   -12.3   -12.2   -9.7
``scan_in`` maximum input delay (ns)           9.68    9.68    9.68    9.68    9.76    9.80
``scan_out`` minimum output delay              -139.0  -90.5   -63.7   -160.9  -105.9  -62.9
``scan_out`` maximum output delay (ns)         9.56    9.68    9.76    9.53    9.68    9.76
=============================================  ======  ======  ======  ======  ======  ======

The hold at the ``scan_in`` pins with the assumed driver is now tightest at
FF (+9.7 ps) where it was at SS (+10.6 ps). With ideal edges it is +6.6 ps
at FF and +6.7 ps at SS, against +2.2 ps at SS before.

Bad input
=========

The same target with ``SCAN_PORTS_EDIT=tests/cases/views/shift_scan_clk_removed.sed``,
which deletes the ``scan_clk`` definition from the copies of the SDCs,
stopped at SS after 15 s with exit status 2:

.. code-block:: text

    Error: scan_ports.tcl, 48 scan_ports: the SDC defines no scan_clk
    scan-ports: the ss session failed, see build/pasid/scan_ports/shift_scan_clk_removed/shift_ss.log.failed

Not checked
===========

The release 1.1 figures were not timed again, and the scripts of their
sessions were not kept. The records of release 1.0's views (run views-3)
note the same gap at the clock gates, so those figures may cover only the
ports that the timer clocked. Whether their "valid from" row counts as this
step does (the earliest over the 16 ports of capture insertion less data
delay and setup time) was not confirmed. The ideal pass reads the SDC's
port delays, whose reference arrival was taken with a driver on
``scan_clk`` (5.4, 3.7 and 2.7 ps later in the mean at SS, TT and FF), so
the ideal-edge bounds count from that reference. The shift Liberty models
of this layout were not compared with these figures, and no sign-off run
was made. Each port was judged on its worst path only, and the mean
arrival leaves out the three lockup latches and the eight reset
synchronizer flip-flops, which are no scan flip-flops.

Run scanports-2
===============

Run scanports-2 was ``make scan-ports`` on the build of the second form of
the ECO (run eco-5, commit ``0d628b6`` with ``400d0e8``), which is the
layout of the release. Every figure lies within 1.7 ps of scanports-1: the
``scan_out`` clock-to-output maximum at SS is 759.7 ps against 761.4, and
the ``scan_in`` hold at FF +9.4 ps with the driver and +6.3 ps with an ideal
edge, against +9.7 and +6.6. The integration notes give these figures.
