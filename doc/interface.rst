=====================================
PASID Request Generator: Interface
=====================================

1 Ports
=======

The block has four functional interfaces, each on its own clock and its own
edge, and a group of clock, reset and scan pins. A transfer on a valid and
ready pair takes place at a rising edge of the port's clock at which both are
high. ``QW`` is ``$clog2(QUEUES)``, five at the default of 32 queues.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan pins are listed below.

================  =====  =====  ============  ===================================================
Port              Dir    Width  Clock         Meaning
================  =====  =====  ============  ===================================================
``core_clk``      in     1                    Core clock, 888.9 ps
``hif_clk``       in     1                    Host clock, 1777.8 ps, rising on every second
                                              ``core_clk`` rising edge
``prq_clk``       in     1                    Page-request clock, 2000 ps, asynchronous
``reg_clk``       in     1                    Register clock, 5000 ps, asynchronous
``scan_clk``      in     1                    Shift clock, 10 ns, shift mode only
``core_rst_n``    in     1      async         Core reset, active low
``hif_rst_n``     in     1      async         Host-port reset, active low
``prq_rst_n``     in     1      async         Page-request reset, active low
``reg_rst_n``     in     1      async         Register-port reset, active low
``scan_mode``     in     1      static        1 selects ``scan_clk`` into every domain
``scan_en``       in     1      static        1 shifts the chains
``scan_in``       in     16     ``scan_clk``  Chain inputs
``scan_out``      out    16     ``scan_clk``  Chain outputs
================  =====  =====  ============  ===================================================

1.2 Intake
----------

The queue engines deliver descriptors on the intake port below.

================  =====  =====  ============  ===================================================
Port              Dir    Width  Clock         Meaning
================  =====  =====  ============  ===================================================
``intake_valid``  in     1      ``core_clk``  Descriptor offered
``intake_ready``  out    1      ``core_clk``  Descriptor accepted when valid is also high
``intake_desc``   in     128    ``core_clk``  Descriptor (3.1)
``intake_queue``  in     QW     ``core_clk``  Queue number
================  =====  =====  ============  ===================================================

1.3 Host port
-------------

The host port carries request and fetch headers to the PCIe controller and
fetch completions back, as listed below.

======================  =====  =====  ===========  =============================================
Port                    Dir    Width  Clock        Meaning
======================  =====  =====  ===========  =============================================
``host_hdr_valid``      out    2      ``hif_clk``  Bit *i* is set when slot *i* of ``host_hdr``
                                                   holds a header in this cycle
``host_hdr``            out    320    ``hif_clk``  Slot 0 in [159:0], slot 1 in [319:160]
``host_credit``         in     2      ``hif_clk``  Each bit set returns one header credit
``host_cpl_valid``      in     1      ``hif_clk``  Completion of a fetch in this cycle
``host_cpl_tag``        in     8      ``hif_clk``  Tag of the fetch header (3.5)
``host_cpl_status``     in     2      ``hif_clk``  Completion status (3.6)
``host_cpl_data``       in     64     ``hif_clk``  Host table entry (3.3)
======================  =====  =====  ===========  =============================================

1.4 Page-request port
---------------------

Page requests leave and page responses return on the port below.

==================  =====  =====  ===========  ====================================
Port                Dir    Width  Clock        Meaning
==================  =====  =====  ===========  ====================================
``page_req_valid``  out    1      ``prq_clk``  Page request offered
``page_req_ready``  in     1      ``prq_clk``  Page request accepted
``page_req_msg``    out    92     ``prq_clk``  Page request message (3.7)
``page_rsp_valid``  in     1      ``prq_clk``  Page response offered
``page_rsp_ready``  out    1      ``prq_clk``  Page response accepted
``page_rsp_msg``    in     46     ``prq_clk``  Page response message (3.8)
==================  =====  =====  ===========  ====================================

1.5 Register port
-----------------

Software reaches the registers through the port below.

==============  =====  =====  ===========  ==============================================
Port            Dir    Width  Clock        Meaning
==============  =====  =====  ===========  ==============================================
``csr_req``     in     1      ``reg_clk``  Access requested
``csr_write``   in     1      ``reg_clk``  1 for a write, 0 for a read
``csr_addr``    in     12     ``reg_clk``  Byte address, bits [1:0] ignored
``csr_wdata``   in     32     ``reg_clk``  Write data
``csr_ack``     out    1      ``reg_clk``  Access done
``csr_rdata``   out    32     ``reg_clk``  Read data, valid while ``csr_ack`` is high
                                           after a read
==============  =====  =====  ===========  ==============================================

2 Handshakes
============

2.1 Intake and page ports
-------------------------

On the intake and page ports a sender keeps valid and the message stable from
the cycle in which it raises valid until the transfer, and valid never depends
on ready. The block keeps these rules on ``page_req_valid`` except when the
port closes for a reset (section 7). ``intake_ready`` is low while the core is
in reset or runs its initialization walk, while ``CONTROL.enable`` is 0 and
while the intake buffer of 128 descriptors is full.

2.2 Headers and credits
-----------------------

A header is presented in one ``hif_clk`` cycle only and needs no
acknowledge. The block sends a header only with a credit in hand, one credit
per header. Credits are counted from ``host_credit``, which is sampled once
per ``hif_clk`` cycle, and the count starts at zero after a ``hif_clk`` reset.
The controller therefore hands out its initial credits through
``host_credit`` too, at most two per cycle, and only once the port has opened
(7.1). The count saturates at 63. When
two headers leave together, slot 0 holds the older, and a single header always
uses slot 0. Request and fetch headers share the slots, and fetch headers go
first.

2.3 Completions
---------------

A completion is presented for one ``hif_clk`` cycle, at most one per cycle,
and is never refused. Every completion that does not name a fetch that is
waiting in the current generation is dropped and counted in ``CPL_DROPPED``.

2.4 Register port
-----------------

The register port uses a four-phase handshake in the order below.

1. The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable, and keeps them stable until ``csr_ack`` is high.
2. The block performs the access and raises ``csr_ack``, with ``csr_rdata``
   valid for a read.
3. The master drops ``csr_req``.
4. The block drops ``csr_ack``. The master must not raise ``csr_req`` again
   before this.

The block acts only on a rising request while its acknowledge is low. A
write has taken effect in the core before ``csr_ack`` rises. A read returns
the value at a single core cycle between the rise of ``csr_req`` and the rise
of ``csr_ack``.

3 Formats
=========

3.1 Descriptor
--------------

The 128-bit descriptor on ``intake_desc`` has the fields below. All its bits
are carried unchanged into the request header.

=========  =======================================================
Bits       Field
=========  =======================================================
[31:0]     Context handle
[95:32]    Address
[105:96]   Length in dwords
[106]      Write (0 for a read)
[107]      Execute requested
[108]      Privileged requested
[116:109]  Request id
[127:117]  Attributes
=========  =======================================================

3.2 Context handle
------------------

The handle selects one of 256 sets by the exclusive OR of its four bytes
(``handle[7:0] ^ handle[15:8] ^ handle[23:16] ^ handle[31:24]``). The table
holds at most four contexts of one set. The host table entry of a handle is
read at ``TABLE_BASE + 8 * handle``.

3.3 Host table entry
--------------------

The 64-bit host table entry on ``host_cpl_data`` has the fields below. Bits
[63:26] are ignored and not stored.

=======  ==========================
Bits     Field
=======  ==========================
[19:0]   PASID
[20]     Present
[21]     Resident
[22]     Read allowed
[23]     Write allowed
[24]     Execute allowed
[25]     Privileged allowed
=======  ==========================

3.4 Request header
------------------

A request header (kind 0) has the layout below.

==========  ===========================================================
Bits        Field
==========  ===========================================================
[127:0]     Descriptor, unchanged
[147:128]   PASID of the context
[148]       Privileged mode requested (descriptor bit 108)
[149]       Execute requested (descriptor bit 107)
[150]       Kind, 0
[157:151]   Queue number, zero-extended to 7 bits
[159:158]   Zero
==========  ===========================================================

3.5 Fetch header and completion tag
-----------------------------------

A fetch header (kind 1) has the layout below. The completion of a fetch
returns its tag on ``host_cpl_tag``.

==========  ===================================================================
Bits        Field
==========  ===================================================================
[63:0]      Entry address, ``TABLE_BASE + 8 * handle``
[71:64]     Fetch tag, generation in [71:67] and fetch entry index in [66:64]
[149:72]    Zero
[150]       Kind, 1
[159:151]   Zero
==========  ===================================================================

The generation starts at 0 after a core reset and advances by one at each
``hif_clk`` reset, so a completion of a fetch sent before a ``hif_clk`` reset
is dropped. A ``hif_clk`` reset whose port is still closed when the core
leaves reset counts, so the generation then starts at 1.

3.6 Completion status
---------------------

The completion status takes the values below.

=====  =============  ============================================================
Value  Name           Effect
=====  =============  ============================================================
0      ``CPL_OK``     The entry is written to the table and its waiters look up again
1      ``CPL_ERROR``  The context is cached as not present, one error event with
                      cause 4 is recorded, and the waiters end with cause 2
2, 3                  Treated as ``CPL_ERROR``
=====  =============  ============================================================

A fetch whose entry a page response or a flush has made stale is not
written to the table, whatever its status, and its waiters look up again. A
failed completion of such a fetch still records the error event when its
fill had already been taken by the lookup, and records none when the fetch
was marked before that or while its fill waited for a way of a held set
(*Specification*, 7.1), so the count of cause 4 events depends on timing
there.

3.7 Page request message
------------------------

The 92-bit page request message has the fields below.

=========  ==================================================
Bits       Field
=========  ==================================================
[51:0]     Page address (descriptor address [63:12])
[71:52]    PASID
[72]       Read (inverse of the descriptor's write bit)
[73]       Write
[74]       Execute
[75]       Privileged
[80:76]    Fault index
[91:81]    Zero
=========  ==================================================

3.8 Page response message
-------------------------

The 46-bit page response message has the fields below.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[4:0]      Fault index of the page request
[6:5]      Code: 0 success, 1 invalid request, 2 failure, 3 failure
[26:7]     PASID, which must equal the page request's
[45:27]    Ignored
=========  ==========================================================

4 Outcomes of a Request
=======================

4.1 Outcomes
------------

Every accepted descriptor ends in exactly one outcome, a request header on
the host port or an error without a header. Within a queue the outcomes
happen in intake order, and errors count in that order too. Between queues
the order is free, except as section 5 states. The outcome of a request of
queue *q* with handle *h* follows from the first rule below that applies,
taken when the request is decided.

1. When queue *q* is disabled (``QUEUE_CONFIG[q].enable`` is 0), the request
   ends in an error with cause 1.
2. When the entry of *h* is not present, it ends in an error with cause 2.
3. When the permission check fails, it ends in an error with cause 3. The
   check fails when ``(write & !write_allowed) | (!write & !read_allowed) |
   (execute & !execute_allowed) | (privileged & !(privileged_allowed &
   QUEUE_CONFIG[q].privileged))``.
4. When a page request for the PASID of *h* is pending, the request waits
   for its response and is then decided again.
5. When the entry is not resident, a page request is sent, and the request
   waits for its response and is then decided again.
6. Otherwise a request header is emitted with the PASID of *h*.

A request that misses waits for the fetch of its entry and is then decided by
the same rules. Whether a request hits or misses changes its latency and the
counters, not its outcome, as long as the host table entry of *h* does not
change and no fetch of it fails. After a failed fetch the context stays cached
as not present, so later requests of *h* end with cause 2 until it is evicted
or the table is flushed. A request that waits on a page request whose
response is a failure (code 1, 2 or 3) ends with cause 5 when it is woken, if
it is then the oldest unfinished request of its queue.

4.2 Error causes
----------------

An error is recorded in ``ERROR_EVENT`` with the cause codes below.

=====  ====================  ===============================================================
Code   Name                  Meaning
=====  ====================  ===============================================================
1      ``CAUSE_DISABLED``    Queue disabled
2      ``CAUSE_NOT_VALID``   Context entry not present, or cached as such after a failed fetch
3      ``CAUSE_PERMISSION``  Permission check failed
4      ``CAUSE_FETCH``       A fetch completed with an error status, recorded once per fetch
                             with the queue of the request that started the fetch (no
                             request ends with it)
5      ``CAUSE_PAGE``        The page response was a failure
6      ``CAUSE_ECC``         Reserved, never recorded (an uncorrectable word makes a miss)
=====  ====================  ===============================================================

5 Requests That Meet
====================

The table below gives the outcome wherever requests can meet on one address
or resource, or states that their order is free.

=================================  ===========================================================================
Case                               Outcome
=================================  ===========================================================================
Same queue                         Outcomes in intake order, whatever the handles, misses and faults.
Same context handle, two queues    One fetch serves every miss of the handle while it is in flight. The
                                   requests end as the entry decides. Order between the queues is free.
Same PASID                         At most one page request is pending per PASID. From the decision that
                                   raises it, every later request with that PASID, of any queue and any
                                   handle, waits until the response has been applied. Requests decided
                                   before it are not held. Order between the queues is otherwise free.
Same set                           A table write to a set sends every lookup of that set in flight to be
                                   looked up again. Only latency changes. A fill may evict a context that
                                   others then fetch again, but not one whose fill has woken a request that
                                   has not yet been looked up again. A request waits on a second fetch only
                                   after a response, a flush, an uncorrectable error or a hif reset.
Fill against lookup                A lookup that read the set before the fill wrote it is looked up again,
                                   and no second fetch of the same handle is sent while one is in flight.
Response against replay            The response invalidates the context and frees the page request before
                                   any waiting request is looked up again. The waiters miss and fetch the
                                   host entry as it is after the response. A fetch of that handle already
                                   in flight, whose entry the block has not yet begun to write, is
                                   discarded at its completion and sent again.
Flush against traffic              A request accepted after the ``csr_ack`` of the flush write sees only
                                   entries fetched after the flush started. Requests accepted before it may
                                   use older entries.
Register write against traffic     A request accepted after ``csr_ack`` of a write sees the new value. For
                                   requests already accepted, the order is free.
Counter clear against event        An event in the core cycle of the clear is kept, so the counter reads 1.
Completion against hif reset       Completions during the reset are ignored. A completion that reached the
                                   core before the reset is used as usual. Later completions of fetches sent
                                   before it are dropped and counted, and their requests fetch again after it.
                                   A completion taken at the first edge is discarded with its aborted fetch,
                                   uncounted, and the fetch is sent again.
Response against prq reset         Messages in flight are lost. A response that reached the core before the
                                   reset is applied as usual. The other requests that waited send their page
                                   requests again after it, in fault entries that may reuse an index. A later
                                   response that matches no pending page request is dropped and counted in
                                   ``RSP_DROPPED``.
Park buffer full                   Intake stops for every queue, and ``intake_ready`` falls once the intake
                                   buffer is full. With the 512 park entries taken, intake takes 128 more
                                   descriptors and ``intake_ready`` falls. Replay, fills and responses go
                                   on, and intake resumes when an entry frees.
Fetch entries full                 A miss of a new handle waits until any fetch entry frees and then sends
                                   its fetch. A miss of a handle being fetched joins that fetch.
Fault entries full                 A request that needs a 33rd page request waits until any fault entry
                                   frees and then sends it. Requests of a pending PASID wait as usual.
                                   Only a queue's oldest request waits on a page request. At 32 queues
                                   an entry can stay taken with no head waiting on it only after a
                                   ``prq_clk`` reset, and it frees before the other queues can take the
                                   rest (*Specification*, 6.1), so this case arises only when
                                   ``QUEUES`` is 64 or 128.
No credits                         Headers wait in the output queue (16 entries), then admission stops and
                                   ``intake_ready`` falls once the intake buffer is full.
=================================  ===========================================================================

6 Registers
===========

6.1 Map
-------

The registers are 32 bits wide and listed below with every field. Access
codes are RO (read only), RW (read and write), W1S (write 1 to start, reads
0), WC (any write clears) and W1C (write 1 clears). Counters saturate at all
ones. Unmapped addresses, including queue registers of queues at or above
``QUEUES``, read 0 and ignore writes. Bits not listed read 0.

============  ====================  =======  ======  ===========  ========================================================
Address       Register              Bits     Access  Reset        Field
============  ====================  =======  ======  ===========  ========================================================
0x000         ``ID``                [31:0]   RO      0x5A51_0001  Identification
0x004         ``CONTROL``           [0]      RW      1            ``enable``, intake port open
0x004         ``CONTROL``           [1]      W1S     0            ``flush``, starts a flush walk
0x008         ``STATUS``            [0]      RO      0            ``init_done``, initialization walk ended
0x008         ``STATUS``            [1]      RO      1            ``flush_busy``, a walk is running
0x008         ``STATUS``            [11:2]   RO      0            Park entries used
0x008         ``STATUS``            [17:12]  RO      0            Page requests pending
0x008         ``STATUS``            [21:18]  RO      0            Fetches in flight
0x00C         ``TABLE_BASE_LO``     [31:3]   RW      0            Host table base [31:3]
0x010         ``TABLE_BASE_HI``     [31:0]   RW      0            Host table base [63:32]
0x014         ``ECC_INJECT``        [1:0]    RW      0            Tag check bits to flip (3 acts as 2)
0x014         ``ECC_INJECT``        [3:2]    RW      0            Data check bits to flip (3 acts as 2)
0x014         ``ECC_INJECT``        [8]      RW      0            ``arm``, cleared after the next fill write
0x018         ``ECC_CORRECTED``     [31:0]   WC      0            Table reads with a corrected word
0x01C         ``ECC_DETECTED``      [31:0]   WC      0            Table reads with an uncorrectable word
0x020         ``ERROR_EVENT``       [6:0]    RO      0            Queue of the first error since the last clear
0x020         ``ERROR_EVENT``       [10:8]   RO      0            Cause of that error (4.2)
0x020         ``ERROR_EVENT``       [30:16]  RO      0            Errors since the last clear, saturating
0x020         ``ERROR_EVENT``       [31]     W1C     0            ``valid``, clearing it clears the whole register
0x024         ``HITS``              [31:0]   WC      0            Table lookups that hit, whatever their outcome
                                                                    (lookups that then wait, replays included)
0x028         ``MISSES``            [31:0]   WC      0            Fetch headers sent
0x02C         ``FAULTS``            [31:0]   WC      0            Page requests written into the crossing queue,
                                                                    including any that a ``prq_clk`` reset then loses
0x030         ``REPLAYS``           [31:0]   WC      0            Replays decided, without speculative replays
                                                                    dropped behind a head that waits again
0x034         ``RSP_DROPPED``       [31:0]   WC      0            Page responses matching no pending page request
0x038         ``CPL_DROPPED``       [31:0]   WC      0            Completions matching no waiting fetch
0x400 + 4q    ``QUEUE_CONFIG[q]``   [0]      RW      1            ``enable``
0x400 + 4q    ``QUEUE_CONFIG[q]``   [1]      RW      0            ``privileged``, privileged requests allowed
0x800 + 4q    ``QUEUE_EMITTED[q]``  [31:0]   WC      0            Request headers emitted for queue *q*
============  ====================  =======  ======  ===========  ========================================================

6.2 Notes on fields
-------------------

The ``STATUS`` reset values are those read just after a core reset, while the
initialization walk runs. A flush written during a walk restarts it at set 0.
``ECC_INJECT`` flips the lowest check bits of the tag and data words written
by the next fill (tag word bits [26] and [27], data word bits [57] and [58]).
One flipped bit is corrected at each later read of that word, and two are
detected. A fill that completes a failed fetch also counts as the next fill
write. ``ERROR_EVENT`` holds the queue and cause of the first error after it
was last cleared, while its count goes on.

7 Resets at the Ports
=====================

7.1 Closing and opening
-----------------------

Each reset input must be held low for at least 8 cycles of its own clock,
with that clock running. The outputs of a port change only at an edge of the
port's clock. The tables below count edges of the named clock from the
change of the reset input, the first edge being the first one after it. A
change within the setup window of an edge may count from the next edge.

A port's outputs are low after the edge given below, so the last transfer
can take place at that edge. From the next edge until the port opens, no
transfer takes place, whatever the other side drives.

==============  ===========================================  ===============================================
Reset falls     Port outputs                                 Low after
==============  ===========================================  ===============================================
``core_rst_n``  ``intake_ready``                             Second ``core_clk`` edge
``core_rst_n``  ``host_hdr_valid``                           First ``hif_clk`` edge, or the second when the
                                                             first ``core_clk`` edge after the fall is a
                                                             ``hif_clk`` edge. A pair dropped then spends no
                                                             credit.
``core_rst_n``  ``page_rsp_ready``                           Third or fourth ``prq_clk`` edge, by the phase
``core_rst_n``  ``page_req_valid``                           One ``prq_clk`` edge after ``page_rsp_ready``
``core_rst_n``  ``csr_ack``                                  No new acknowledge rises after the third
                                                             ``reg_clk`` edge. One already high stays high
                                                             until ``csr_req`` falls. A read acknowledged
                                                             by then returns the value from before the
                                                             reset.
``hif_rst_n``   ``host_hdr_valid``                           First ``hif_clk`` edge, credits and
                                                             completions ignored from the second
``prq_rst_n``   ``page_req_valid``, ``page_rsp_ready``       First ``prq_clk`` edge
``reg_rst_n``   ``csr_ack``, ``csr_req`` ignored             First ``reg_clk`` edge
==============  ===========================================  ===============================================

The ports open after the release as below.

==============  ===============================================================================================
Reset rises     Opening
==============  ===============================================================================================
``core_rst_n``  ``intake_ready`` rises after the initialization walk, at the 262nd ``core_clk`` edge when
                ``CONTROL.enable`` keeps its reset value of 1. The page port opens when the restart handshake of
                the crossing completes, at the third ``prq_clk`` edge after the eighth ``core_clk`` edge, which
                is the sixth or seventh ``prq_clk`` edge by the phase. Headers leave again once every fetch sent
                before the reset has completed.
``hif_rst_n``   The host port opens at the fifth ``hif_clk`` edge. Credits and completions are taken from the
                sixth edge on, and the controller must not return any before then (9).
``prq_rst_n``   The page port opens when the restart handshake completes, at the third ``prq_clk`` edge after
                the third ``core_clk`` edge that follows the fourth ``prq_clk`` edge, which is the seventh or
                eighth ``prq_clk`` edge by the phase. It opens only while ``core_rst_n`` is high.
``reg_rst_n``   The register port opens at the fourth ``reg_clk`` edge, and a request is taken from the fifth.
==============  ===============================================================================================

The page port opens with ``page_rsp_ready``, and a response is taken from the next ``prq_clk``
edge. ``page_req_valid`` rises no earlier. The restart request of the crossing leaves the core
at a ``core_clk`` edge, and ``page_rsp_ready`` rises at the third ``prq_clk`` edge after it,
through the two-stage request synchronizer and the acknowledge register of the prq domain. After
``core_rst_n`` rises, the core reset synchronizer (two edges), the three levels of the core
reset tree and the two-stage synchronizers of the prq status and of the acknowledge let the
request rise at the eighth ``core_clk`` edge. After ``prq_rst_n`` rises, the prq reset
synchronizer and the one-level prq tree open the prq gate at the fourth ``prq_clk`` edge, and
the core sees it through a two-stage synchronizer and raises the request at the third
``core_clk`` edge after that. When both resets were released, the later of the two request
edges counts. A ``core_clk`` or ``prq_clk`` edge within the setup window of the change that it
samples may count from the next edge, as for a reset input.

7.2 Traffic seen at the ports
-----------------------------

The effect of each reset alone, as seen at the ports, is described below.

``core_rst_n``
   Accepted descriptors without an outcome are lost and never produce a
   header or an error. Header credits are kept. Completions are dropped
   until every fetch sent before the reset has completed, and no header
   leaves before then. Page requests not yet taken are lost. A later
   response to an earlier page request is dropped and counted, unless its
   index and PASID match a new page request. A register access held on the
   port is acknowledged once after the reset, on the reset register values.

``hif_rst_n``
   The credit count restarts at zero. Request headers not yet in the host
   register, and a pair that the host register took while the port was
   closed, are kept and leave after the port opens, each with a credit
   returned after the reset. Every fetch whose completion has not arrived is
   abandoned, and its requests send new fetch headers, with the new
   generation, after the port opens. A fetch header of an abandoned fetch may
   still leave, and its completion is then dropped. Outcomes and order are
   otherwise unchanged.

``prq_rst_n``
   Page requests and responses in flight are lost. Every pending page
   request whose response has not reached the core is abandoned, and the
   requests that waited send their page requests again after the port
   opens. Outcomes and order are unchanged.

``reg_rst_n``
   Only the handshake restarts, and configuration and counters are kept. An
   access that the core had taken before the reset takes effect once, and
   one that it had not taken is dropped. The master, which follows
   ``reg_rst_n``, must start again with ``csr_req`` low.

8 Throughput and Latency
========================

8.1 Throughput
--------------

The block sustains one request per core cycle, two headers per ``hif_clk``
cycle, when every request hits, the queue engines offer a descriptor every
cycle and the controller returns two credits per ``hif_clk`` cycle. The
testbench measures this as ``hit_throughput_pct``, 100 times the request
headers per core cycle over at least 2,000 requests, and the limit is 99.9.
A fill or response takes two admission slots, and the block takes at most
one of them every four core cycles. A flush walk takes 256 slots. The page
port carries at most one page request every two ``prq_clk`` cycles, and takes
a page response on every ``prq_clk`` cycle while its 32-entry queue has room.

8.2 Latency
-----------

The latencies at the ports are listed below.

==========================================  ===================================================
Path                                        Latency
==========================================  ===================================================
Hit, intake transfer to host header         10 or 11 core cycles by the ``hif_clk`` phase,
                                            never more than 12, with credits available
Miss                                        Fetch header, completion latency of the host, then
                                            one more pipeline pass
Page request                                Decision, then the crossing queue to ``prq_clk``
Register access                             Handshake through two synchronizers each way
==========================================  ===================================================

8.3 Capacities
--------------

The resources that bound the traffic in flight are listed below.

========================  ========
Resource                  Entries
========================  ========
Intake buffer             128
Park buffer               512
Fetch entries             8
Page requests pending     32
Output queue              16
Header credits            63
========================  ========

9 Assumptions on the Neighbours
===============================

The block relies on the rules below from the blocks around it.

1. The controller returns exactly one completion for every fetch header that
   it has taken, unless ``hif_rst_n`` intervenes.
2. No completion is returned after 32 later ``hif_clk`` resets, because the
   generation is then reused.
3. The controller returns no more credits than it has taken headers plus its
   initial credits, and never more than 63 in hand.
4. The page request handler, which follows ``prq_rst_n``, returns no response
   to a page request sent before its reset.
5. Software flushes the table after it changes an entry of the host table.
6. After ``hif_rst_n`` rises, the controller returns no credit and no
   completion before the sixth ``hif_clk`` edge (7.1). The closed port
   ignores one returned earlier, which is then lost.
7. The page request handler updates the host table entry before it sends a
   successful page response for it.
