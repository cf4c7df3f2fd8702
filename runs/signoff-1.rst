===================================
Run signoff-1: first whole sign-off
===================================

``signoff run signoff/pasid.toml`` ran once on the routed layout of pnr-4
(netlist of commit ``7367f6c``, layout changes of pnr-3 and pnr-4), in
about 32 minutes. The configuration gained its related clocks, the lockup
latches under ``[[allow]]``, one ``[[crossing]]`` entry for each scheme of
the specification (*Specification*, 8.3) and ``[power]`` at SS.

.. code-block:: text

   SIGNOFF FAIL pasid (not signed off): 20 passed; failed: gatesim, rtl,
   structure, crossings, ir, slack, electrical, constrained, record

Timing in ``func`` met at every corner, and hold with it. Shift mode met
setup and missed hold.

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      +14.9        +45.9
func   TT      +220.3       +27.3
func   FF      +293.3       +7.4
shift  SS      +886.4       -122.4
shift  TT      +887.1       -111.3
shift  FF      +887.5       -105.6
=====  ======  ===========  ===========

DRC, LVS, routing, grid, placement, macros, power, equivalence with the
synthesized netlist, clocks, sdc, exceptions, bench, coverage and mutants
passed. The deck found no marker beyond the rules that stock blocks break
(38,090 markers there), so the M6 pads of pnr-4 are clean.

Each failure, its cause and what followed are given below.

==============================  ===================================  ===========================================
Check and item                  Report line                          Cause and action
==============================  ===================================  ===========================================
structure: unread_input         40 unread inputs not listed          ``csr_addr[1:0]`` and ``host_cpl_data
                                                                     [63:26]``, which the interface ignores;
                                                                     listed under ``[[allow]]``
crossings: Gray pointers        logic between stage 1 and ... takes  The pointer synchronizers are held clear
                                u_prq_cdc.core_run                   until the link handshake has run;
                                                                     ``gated_by`` added
crossings: csr held fields      u_csr.hold_addr[10] takes csr_addr   The enable follows from a synchronizer out
                                with no select ... out of            of reg_clk, not out of the ports; entry
                                asynchronous                         made scheme ``other`` with its reason
crossings: reset status         stage 1 ... feeds scan_lockup_15_2   The scan stitch changes domain right after
                                                                     a synchronizer's first stage; pending
constrained: crossings/func     no bound on the paths to             The false path to every SI pin also took
                                u_host_if.host_hdr[245]/SI           the bound off crossing paths; replaced by
                                                                     a maximum delay and a hold false path
slack: hold/shift               -0.12243 ns, u_csr.request to        Functional D paths between trees of
                                u_csr.u_request_sync.meta/D          different depth on scan_clk; D is
                                                                     deselected in shift, false path written
slack: output_hold/shift        -0.099222 ns, u_clkrst.u_reg_tree    The reg_clk tree is 160 ps shorter than
                                .open to scan_out[15]                the mean; pending
electrical: port_buffers        204 ports meet logic with no buffer  The flow buffers no port, and the tree
                                                                     step took the clock port buffers off;
                                                                     pending
ir: drop/VDD, drop/VSS          5.3816 % (at most 2), 33.9 mV at     The east crossing SRAM's supply; pending
                                u_prq_cdc.u_response_queue.g_ram[0]
gatesim                         header 1 sent with only 0 credits    Fails on the synthesized netlist too; the
                                                                     bench is newer than the netlists; pending
rtl                             4566 of 13896 registers' next        The RTL in the tree is newer than the
                                states differ                        layout; pending
record                          runs/signoff.csv has no row          A run with ``--record`` is needed; pending
==============================  ===================================  ===========================================

The configuration and constraint changes were checked again on the same
layout with ``--only structure,crossings,slack`` (``build/signoff/fix1``),
as given in the section below. The ``constrained`` check was not run again,
because its audit takes about half an hour.

Checked again
=============

After the changes above, ``structure`` passed, ``crossings`` kept only the
reset status item, and shift hold improved from -122.4 to -65.3 ps at SS:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
   OPEN  crossings    8 of 9 items passed, 114 s
   fail hold/shift/SS: -0.065258 ns (at least 0), scan_in[1] to
        u_csr.g_emitted[16].count[16]$_DFF_P_/SI; 39 of 14993 endpoints miss
   fail output_hold/shift/SS: -0.099222 ns (at least 0),
        u_clkrst.u_reg_tree.open$_DFF_P_/QN to scan_out[15]

The remaining shift misses lie on real shift paths, between trees of
different depth on ``scan_clk`` and at the scan ports. They need hold repair
in shift mode in the flow, or the reg_clk and prq_clk trees built to the
insertion delay of core_clk. Every open item stands in ``signoff/pending``.
