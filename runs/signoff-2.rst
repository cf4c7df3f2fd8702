======================================
Run signoff-2: sign-off of the rebuild
======================================

``signoff run signoff/pasid.toml --record`` ran once on the layout of
pnr-5 (netlist of commit ``a72a33b``), in about 29 minutes, and wrote the
figures of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL pasid (not signed off): 22 passed; failed: rtl, crossings,
   slack, electrical, constrained, record; open: ir

Equivalence with the RTL of the tree (``rtl``), the crossings, the port
buffers, shift-mode hold and the bound on the scan input paths
(``constrained``) now pass, and so does ``gatesim``. Four of the six failed
checks fail only on rows of ``signoff/pending`` under which nothing fails
any more. Two misses are real: setup at SS and the drop on VDD.

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      -3.7         +54.7
func   TT      +218.0       +31.7
func   FF      +309.3       +19.1
shift  SS      +858.4       +17.5
shift  TT      +868.8       +14.6
shift  FF      +874.4       +6.8
=====  ======  ===========  ===========

.. code-block:: text

   fail setup/func/SS: -0.003698 ns (at least 0), u_reqgen.head[1]$_DFF_P_/QN
        to u_reqgen.pair_hdr[295]$_DFF_P_/D; 3 of 28904 endpoints miss, by
        0.007573 ns in all
   fail drop/VDD: 2.2013 % (at most 2), 13.9 mV at
        u_prq_cdc.u_response_queue.g_ram[0].u_ram.u_ram (222.032, 93.984)

The setup miss lies on the host header pair, three paths from the queue
head through 16 cells. Repair on global routes had read +12.7 ps there, so
extraction took 16 ps more than the estimate. The drop on VDD fell from
5.4% to 2.2% with the macro grids and the M8 pitch of pnr-5, and VSS from
5.6% to under 2%. Each of the crossing SRAM's 12 VDD via stacks carries
about 1.2 mA from M8 to its M5 straps.

Both were taken up in pnr-6: setup repair aims 25 ps past zero
(``SETUP_SLACK_MARGIN`` in ``flow/config.mk``), and the narrow macros get a
pair of M5 straps every 0.96 um, which gives the crossing SRAM 18 stacks a
net where it had 12. Its record gives the groups that were run again.

The other figures of this run: 138.7 mW at SS, 10,291 um2 of standard
cells, 57.3% utilization, no router or deck marker beyond the stock rules,
and a core_clk latency of 288 ps.
