=========================================
PASID Request Generator: Specification
=========================================

1 Design
========

1.1 Function
------------

The ``pasid`` block turns queue-engine descriptors into PASID-tagged PCIe
request headers. Every descriptor names a context by a 32-bit handle. The
block looks the handle up in a 1,024-entry process-context cache, checks the
request against the context's permissions and emits a 160-bit request header
that carries the PASID and the privileged-mode and execute bits. Hits leave on
the host port at one request per core cycle, two headers per ``hif_clk``
cycle.

A miss fetches the 64-bit context entry from the host-resident table over the
same host port and fills the cache from the completion. A context marked not
resident raises a page request on the page-request port. The request is then
parked, with every later request of its PASID and every later request of its
queue, until the page response returns. Parked requests are replayed in queue
order, so every queue keeps its order whatever happens to its requests.

The block is one flat level, ``pasid``, with top module ``pasid``. Its ports
and registers are specified in *Interface*. This document gives the design
behind them, its floorplan and its clocking.

1.2 Data flow
-------------

A descriptor is registered at the intake port on the south edge and written
to the intake buffer. Admission picks one operation per core cycle for the
lookup pipeline. The pipeline reads the four tag and four data ways of one
set, corrects them, compares the tags and selects the hit way. The decision
stage then emits the request, ends it with an error, or makes it wait for a
fetch or a page response. Emitted requests are built into headers, queued and
paired for the host register on the north edge. Page requests and responses
cross to ``prq_clk`` through SRAM queues beside the east edge. The registers
sit in the core domain behind a handshake on ``reg_clk`` at the west edge.

1.3 Units
---------

The block contains the units below, each one module with a ``pasid_`` prefix.
Every SRAM, clock gate, clock select and synchronizer sits behind its own
wrapper.

=================  ==================  ===========  ==========================================================
Unit               Module              Clock        Function
=================  ==================  ===========  ==========================================================
Intake             ``pasid_intake``    core         Port register, intake buffer (two SRAMs), queue side array
Lookup             ``pasid_lookup``    core         Admission, set index, table read, SEC-DED, tag compare,
                                                    pseudo-LRU, fill, invalidate and flush writes
Ordering engine    ``pasid_order``     core         Decision, park buffer, fault unit and miss handler below
Decision           ``pasid_decide``    core         Permission check, pending-fault match, per-queue lists
Miss handler       ``pasid_miss``      core         Eight fetch entries, fetch headers, completion matching
Fault unit         ``pasid_fault``     core         32 pending page requests, messages, responses
Park buffer        ``pasid_park``      core         512 entries, free list, replay stream, successor records
Request generator  ``pasid_reqgen``    core         Header build, output queue (16), credits, pair register
Host interface     ``pasid_host_if``   core, hif    Header-pair crossing, credit count, completions
Page crossing      ``pasid_prq_cdc``   core, prq    Three two-clock SRAM queues with Gray pointers
Registers          ``pasid_csr``       reg, core    Handshake, configuration, events and counters
Clocks and resets  ``pasid_clkrst``    all          Clock selects for shift, reset synchronizers, port gates
=================  ==================  ===========  ==========================================================

1.4 Sizing parameter
--------------------

``QUEUES`` sets the number of queues. It is 32, so the queue field of the
intake port is 5 bits wide, and 64 and 128 are also allowed. It must be a
power of two, because the queue field is ``$clog2(QUEUES)`` bits wide and
every value of it must name a queue. The per-queue state scales with it
(configuration, park-list pointers, wait reasons and emitted-header
counters).

The value was chosen from the first synthesis at the slow corner, whose
counts before scan insertion, clock tree and repair are given below.

======  ======  =========
Queues  Cells   Registers
======  ======  =========
64      65,496  16,062
32      55,910  13,962
======  ======  =========

The plan assumed about 48,000 placed instances. 32 queues is the smallest
value allowed and still gives 55,910 cells before scan, so the plan cannot be
met without cutting function. Scan flip-flops, clock trees, port buffers and
hold repair add about a third to the synthesized count, so the planned size
is about 70,000 placed instances (standard cells without taps and fill) with
17 SRAMs at 32 queues. The measured counts are given in the results table of
the README.

1.5 RTL freeze
--------------

The RTL was frozen at commit ``7d6c6b0``, after the first whole sign-off runs,
at 53,579 synthesized cells. The outline is frozen with it (10.1). A later
change of the RTL needs a reason from a report, a review or a failing test.

The freeze was reopened once, for review finding N1 (*Design Review*), whose
directed run starved requests on the frozen RTL. The hold of a filled way
(7.1) changes the victim choice, the fetch entries and the decision, several
hundred gates across three units, which no tool can patch into a routed
database. The block was therefore synthesized again and laid out afresh in
the frozen outline, with the same floorplan, macro placement and pins. Two
changes for timing came with it, each from the placed timing report: the
pseudo-LRU read and the hold compare take a copy of the cycle-4 set register
of their own, and the count of fault entries in use is registered before it
reaches ``STATUS``, which a read therefore sees one cycle late.

The freeze was reopened a second time for finding F2 (14.4), which the
pipeline model and the testbench case ``f2`` showed on release 1.1. Chip
integration already held the views of release 1.1, so release 1.2 patches
the change into the routed layout of release 1.1 as a functional ECO, and
its pins, outline, placement and clock tree stay as they were. The change
reaches ten registers: the stale bits of the lookup's cycles 3 and 4 and the
stale flags of the eight fetch entries (5, 7.2). Their logic is taken from
a synthesis of the new RTL and copied into the routed database beside the
old, which stays in place unused, and the nets that it touches are routed
again. The copy holds 1,639 gates, spread among the locked cells of the
start, of which repair keeps 1,628, and the repair of the touched nets adds
318 cells, nine of them hold buffers. Sign-off counts 1,946 cells added and
none removed, resized or moved, and 2,741 nets routed again
(runs/eco-1.rst). No register is added, so the scan chains and the
clock trees are those of release 1.1.

The freeze was reopened a third time for the bound of one fetch per
request (7.1), which broke in two cases that release 1.2 listed as known
weaknesses (15). The fix keeps, for each queue, the index of the held fetch
entry apart from the wait reason, so that a hold lasts through a wait on a
fault, lets a fill that finds its set held go back to its fetch entry,
to be offered again after an event that can free a way and then behind
other fills and page responses, so that such holds never stop a fill for
good, and lets a flagged lookup join a fetch or a hold of its handle. It adds registers, so release 2.0 is synthesized again and
laid out afresh on the outline and pins of release 1.2, which chip
integration holds. Placement, macro placement, clock trees and routing are
new. The RTL was frozen again before the layout work, at commit
``906249a``. Synthesis at the slow corner gives it 55,929 cells, 14,292 of
them registers, against 55,156 and 14,162 for the RTL of release 1.2 in the
same synthesis (runs synth-r12 and pnr-9): the change costs 773 cells, 130
of them registers. Against the counts at 32 queues in 1.4 (55,910 cells and
13,962 registers, the first synthesis, before the findings' changes) the
block is 19 cells and 330 registers larger.

The freeze was reopened a fourth time for the lost mark of a held entry
(7.1). The testbench run ``lost`` showed on release 2.0 that a held way
whose stored tag word becomes uncorrectable breaks the bound of 7.1, since
a flagged lookup could still join its hold (*Design Review*, L.1). Chip
integration holds the views of release 2.0, so release 2.1 patches the
change into its routed layout as a functional ECO, as release 1.2 did, and
the pins, outline, placement and clock trees stay. The change reaches the
eight lost marks of the fetch entries. Their new logic compares the set of
each held entry with the set that a lookup reads and needs more gates of a
kind than the spare clusters hold (eight 8-bit compares against 24 spare
XOR2 in the whole block), so the ECO copies the logic that a synthesis of
the new RTL gives the eight registers, and that of the six-bit count of
fault entries in use, whose new adder tree the equivalence check could not
prove equal to the old one. The copy holds 2,180 gates, and sign-off counts
2,616 cells added, none removed, resized or moved, and 3,730 nets routed
again (run eco-6). No register is added, so the scan chains and clock
trees are those of release 2.0. Synthesis gives the new RTL 56,113 cells,
184 more than release 2.0's, with the same 14,292 registers.

Release 2.2 changes no RTL. Its shift constraints (8.2) change the shift
hold repair of the whole layout, so the RTL of release 2.1 is laid out
afresh on the outline and pins of release 1.2, as release 2.0 was:
placement, clock trees and routing are new, and the layout holds the
synthesis of that RTL without the copied cones of release 2.1.

2 Hit Pipeline
==============

2.1 Stages
----------

The hit path is a fixed-latency pipeline that never stalls once an operation
is admitted. Admission at cycle 2 reserves everything that an operation may
need later, so no stall signal reaches the 1.125 GHz datapath. The stages of a
hit are listed below, counted in core cycles from the intake register.

=====  ================  ==============================================================
Cycle  Stage             Work
=====  ================  ==============================================================
0      Intake register   Descriptor and queue number registered at the port
1      Buffer write      Intake buffer write
2      Admission         Buffer or park read address at the SRAM, choice of operation
3      Tag read          Descriptor read, set index hashed, address at the tag SRAMs
4      Data read         Tag words out of the SRAMs and registered, address at the data
                         SRAMs, pseudo-LRU victim read
5      Tag check         Tag correction and compare, hit way, data words registered
6      Data select       Way select and data correction, context word, tag write of a
                         fill or response
7      Decision          Order, fault, fetch and permission checks, one outcome, data
                         write of a fill
8      Header            Header built and written to the output queue
9      Pair              Two headers in the 320-bit pair register
10-11  Host register     Captured by the next ``hif_clk`` edge
=====  ================  ==============================================================

2.2 Latency
-----------

The pair register is loaded only at the end of a core cycle that ends between
two ``hif_clk`` edges. This is the pair-load phase (``pair_load``), which the
core derives from a register that toggles on every ``hif_clk`` edge. The host
register captures the pair at the following ``hif_clk`` edge, one core cycle
later. A header written to the output queue at cycle 8 is
therefore loaded at cycle 9 or, when cycle 9 starts on a ``hif_clk`` edge, at
cycle 10. It reaches the host register at cycle 10 or 11. The worst hif phase
gives 11 core cycles from the intake register to the host register, one cycle
inside the limit of 12. The bound holds with header credits available and no
fetch header waiting ahead of the request. When requests arrive one per core
cycle, two headers leave per ``hif_clk`` cycle and the output queue does not
grow, so the bound holds under sustained load.

The pending-fault match, the per-queue park state and the fetch entries are
read and written only at the decision stage, in one cycle. Request N+1 sees a
fault, a park or a fetch raised by request N in the next decision without a
bypass.

2.3 Admission
-------------

Admission chooses one operation per core cycle, in the priority order below.

1. A fill or page-response operation flagged by a table write, which is
   redone (7.3).
2. A new fill, then a new page-response operation. A fill that went back
   to its fetch entry because its set was held (7.1) comes after every
   other fill and after a waiting response.
3. The flush or initialization walk.
4. Replay.
5. Intake.

An intake request reserves a park entry and an output-queue slot. A replayed
request reserves only an output-queue slot, because it keeps its own park
entry. Reservations that the decision does not use are returned. Fill,
response and flush operations need none. A full park buffer therefore stops
intake but never replay. The output queue has 16 entries, and an empty slot is
admitted when no reservation can be made.

Intake is admitted only while no replay is offered (``park_can_reserve`` is
low while the replay stream offers an entry, 4.4), so a stream is never held
back by intake. A fill or response is taken at most once every four cycles,
and the slot three cycles after it stays empty (7.3).

3 Memories
==========

3.1 Groups
----------

The block contains 17 SRAMs of the ASAP7 platform, in the groups below. All
have their pins on the left edge on M4 and block M1 to M4. The project models
every macro itself.

=====================  =======================  =====  ==============================  =====================================
Group                  Macro                    Count  Clock                           Contents
=====================  =======================  =====  ==============================  =====================================
Intake buffer          ``fakeregfile_128x64``   2      core, both ports                128 descriptors of 128 bits
Context tags           ``fakeram7_256x32``      4      core                            One way each, tag word
Context data           ``fakeram_256x64``       4      core                            One way each, data word
Park data              ``fakeram_256x128``      2      core                            Parked descriptors, one bank each
Park links             ``fakeram7_256x32``      2      core                            Link words, one bank each
Page-request crossing  ``fakeregfile_32x46``    3      write core, read prq (two)      Page requests, two 46-bit halves
                                                       write prq, read core (one)      Page responses
=====================  =======================  =====  ==============================  =====================================

3.2 Word layouts
----------------

The set index is the exclusive OR of the four bytes of the context handle, and
the tag is handle bits [31:8]. The handle can be rebuilt from the tag and the
set, so a fill writes the right set. The table words are laid out as below.
Check bits are a Hamming code with an overall parity bit, which corrects one
error and detects two.

============  ===========  ================================================================
Word          Bits         Field
============  ===========  ================================================================
Tag           [23:0]       Tag (handle [31:8])
Tag           [24]         Valid
Tag           [25]         Spare, written 0
Tag           [31:26]      Check bits over [25:0] (five Hamming and one parity)
Data          [25:0]       Context entry as held in the host table (*Interface*, 3.3)
Data          [56:26]      Zero
Data          [63:57]      Check bits over [56:0] (six Hamming and one parity)
Link          [8:0]        Next entry
Link          [9]          Next valid
Link          [16:10]      Queue
Link          [31:17]      Zero
============  ===========  ================================================================

Park entry *e* lies in bank *e*\ [8], at address *e*\ [7:0] of that bank's data
and link SRAMs. SRAM contents are not reset. The table is cleared by the
initialization walk (7.4), and the park and crossing SRAMs are read only where
a valid bit in flip-flops says that they have been written.

3.3 SRAM timing
---------------

The SRAM Liberty views are typical only, so every SRAM timing figure below is
an estimate, and sign-off applies a 10% derate to them. The models give a
clock-to-output time of 218 ps and a setup and hold time of 50 ps on every
input. With the derate these become 240 ps and 55 ps. The budgets at the
888.9 ps core period are derived below, with the 27 ps setup uncertainty.

=====================  ====================================  ========
Path                   Budget                                Left (ps)
=====================  ====================================  ========
SRAM output to flop    888.9 - 239.8 - 27                    622.1
Flop to SRAM input     888.9 - 55 - 27                       806.9
=====================  ====================================  ========

The tag words are registered at the end of cycle 4 and the data words at the
end of cycle 5, each with no logic in front of the register, so the 622 ps
cover wire and the register's setup only. Correction and compare take the
next cycle. The input side carries the set-index hash
(two levels of exclusive OR) and the address multiplexer. The hold time of
55 ps is met mainly by the clock tree (11.1).

4 Ordering
==========

4.1 Outcomes
------------

Every accepted descriptor ends in exactly one outcome, an emitted header or an
error without a header. Within a queue, outcomes happen in intake order, and
both kinds count. Between queues the order is free except where a rule below
says otherwise. The outcome rules and error causes seen at the ports are given
in *Interface*, section 4.

4.2 Decision rules
------------------

The decision stage applies the rules below to every lookup, in the order
given. A waiting new request is parked at the tail of its queue's list, and it
is then the head when the list was empty. A waiting replayed head stays in
place with its new wait reason.

====  ==============================================================  ===================================
Rule  Condition                                                       Result
====  ==============================================================  ===================================
1     Replay of an entry that is not the head of its list             Dropped, entry stays parked
2     New request and its queue has parked requests                   Park at the tail of the list
3     Replayed head marked by a failed page response                  Error CAUSE_PAGE
4     Lookup flagged by a table write to its set (7.3)                Wait, reason READY, or on a fetch
                                                                      of its handle in flight (7.1)
5     Queue disabled                                                  Error CAUSE_DISABLED
6     Miss, or uncorrectable data word in the hit way                 Wait on the fetch of the same handle,
                                                                      or allocate one, or FETCH_FULL
7     Hit, entry not present                                          Error CAUSE_NOT_VALID
8     Hit, permission check fails                                     Error CAUSE_PERMISSION
9     Hit, PASID of a pending fault                                   Wait FAULT of that entry
10    Hit, not resident                                               Allocate a fault and send a page
                                                                      request, or FAULT_FULL
11    Otherwise                                                       Emit
====  ==============================================================  ===================================

A failed page response marks the head of every queue that waits on that
fault, by setting its wait reason to PAGE. The fault entry is freed by the
same decision (6.2), so the mark is kept with the queue. The marked head is
then replayed, and rule 3 ends it with cause PAGE right after rule 1, ahead of
the conflict flag. A replayed head that emits or ends in an error is popped,
and its entry is freed. A miss joins a fetch of the same handle only when that
fetch is not stale (7.2).

The decision also counts the events below.

- ``REPLAYS`` counts every replay that reaches the decision, except the
  speculative replays dropped by rule 1.
- ``HITS`` counts every table lookup that hit a valid way with a usable data
  word, whatever its decision, so it includes lookups that then park, wait or
  are dropped, and their replays.

4.3 Park lists
--------------

Each queue has one list, with head and tail pointers, a flag that it is not
empty and the head's wait reason in registers. The free list is a 512-bit map
in flip-flops, with one free entry of each bank found ahead of use as that
bank's candidate. A new entry is taken from the candidate of the bank that the
offered replay does not read, or from the other bank when that bank has none.

Every intake writes its descriptor into the candidate entry in its decision
cycle, whether it parks or not, so that the write enable does not wait for the
outcome. When the request parks behind an existing tail, the old tail's link
word (next entry, next valid and queue) is written in the same cycle. The
link word of a new tail is not written, and the replay stream ignores it
(4.4). Each bank has one port, and these decision-stage writes take it first.
A replay read of a bank written in that cycle waits one cycle.

A ready replay waits at most five cycles in a row, while the intake requests
already admitted reach the decision. Intake is not admitted while a replay is
offered (2.3), so after that the stream waits at most one cycle in a row when
both banks have free entries. The testbench run ``test=replay`` measures the
replay rate while another queue parks at every chance.

4.4 Replay stream
-----------------

The wait reasons are woken by the events below.

===============  ============================================================
Reason           Woken by
===============  ============================================================
READY            Ready at once
PAGE             Ready at once, ends the head with cause PAGE (rule 3)
FETCH f          Decision of the fill of fetch f, the abort of f at a hif
                 reset, or the drop of f once it is stale and completed
FETCH_FULL       Any fetch entry freed
FAULT p          Decision of the response to fault p (PAGE when it failed),
                 or a prq reset abort
FAULT_FULL       Any fault entry freed
===============  ============================================================

Entries behind the head have no wait reason of their own and follow it in
list order.

One replay stream runs at a time. When no stream runs, the replay engine
picks a queue whose head is ready, in round-robin order, and the stream
starts at that queue's head. It stays on that queue until its head must wait
again or its list is empty. It reads the list in consecutive cycles,
following the link word read with each entry. A replayed entry stays in the
list until its replay leaves the decision. When its head emits or ends in an
error, the entry is popped and the next entry becomes the head, with reason
READY, because the stream is already reading it. When the head must wait
again, the stream stops, and the replays behind it are dropped at the
decision by rule 1. The stream restarts from the head when the new reason is
woken. A queue that missed once therefore drains at one request per core
cycle once its head emits.

An entry read while it is the tail has no valid link. The stream then waits
at the tail, with intake admitted, until an entry is appended to its queue,
and follows that entry. The appended entry is kept as a successor record, so
that the pop of the entry read as the tail takes it as the next head. One
record is kept for each tail read in flight, in a FIFO of eight records in
list order, and the FIFO is emptied when the stream stops. A stream can read
a tail again before the first one's replay decides, so one record would not
do (finding F1, 14.3). Tail reads of one stream are at least two cycles apart
and a replay decides five cycles after its read, so at most three records are
held at once.

5 Misses and Fetches
====================

The miss handler has eight fetch entries, each holding a handle, a state and
a stale flag. An entry is taken by a miss and freed when the waiters of its
fill have been judged (7.1), or when it is aborted or dropped as stale. A
fetch header carries the entry address (``TABLE_BASE`` plus eight times the
handle) and a tag made of a 5-bit generation and the 3-bit entry index. The
request generator sends fetch headers ahead of request headers.

The generation is kept in the core domain, starts at 0 after a core reset and
is incremented at each ``hif_clk`` reset. A completion is used only when its
generation is the current one and its entry is waiting. Any other completion
is dropped and counted. The count of fetches in flight and the header
credit count are kept in the hif domain, so that they survive a core reset.
After a core reset the hif side drops completions until the count of fetches
in flight reaches zero, and offers no credit to the core before then, so no
header of any kind is sent.

A ``hif_clk`` reset aborts the fetches in the first core cycle in which the
core sees it. Every entry whose completion has not arrived is freed and its
waiters are woken, and the generation is incremented in that cycle. An entry
whose completion has already arrived is not aborted and fills as usual. A
miss decided while the reset lasts allocates an entry that waits, and its
fetch header is sent after the reset with the new generation.

A response of the entry's handle (7.2) marks a fetch stale in every state
but free and held. A flush (7.4) marks it stale only while its fill has not
been accepted by the lookup. A stale fetch is no longer joined by new misses.
One whose fill has not been accepted is freed, and its waiters woken, when
its completion arrives, or at once when the completion has already arrived.
One whose fill the lookup has accepted is made stale there too (7.2, 7.4),
reaches the decision without a table write, and is then held for the
waiters that it wakes (7.1), which ends its flag. A stale fetch is never
written to the table.

A completion with ``CPL_OK`` becomes a fill operation (7.1). A completion with
any other status becomes a fill that writes the context with its present bit
clear, records one error event with cause CAUSE_FETCH and wakes the waiters,
which then end with CAUSE_NOT_VALID. The event carries the queue of the
request that started the fetch. The context stays cached as not present
until it is evicted or the table is flushed. A failed fetch made stale by a
response or a flush writes nothing and its waiters fetch again. Its event is
recorded when the lookup had already taken its fill, and not when the fetch
was marked before that or while its fill had gone back to the entry
because its set was held (7.1).

6 Faults and Page Requests
==========================

6.1 Page requests
-----------------

The fault unit has 32 entries, each holding the handle, the PASID, the page
address and the access flags of the request that raised it. A page request
message is written into the core-to-prq SRAM queue (two ``fakeregfile_32x46``
side by side, 92 bits) and leaves on ``page_req_msg``. At most one page
request is pending per PASID, because rule 9 comes ahead of rule 10 and the
decision updates the fault entries in one cycle. The queue is read one entry
at a time, so ``page_req_valid`` carries at most one message every two
``prq_clk`` cycles. Page responses are taken on every ``prq_clk`` cycle while
the prq-to-core queue has room.

Only a queue head waits on a fault, and it waits on one fault at most. At 32
queues the 32 fault entries can all be taken when a head needs one only if
an entry stays taken with no head waiting on it. That happens only after a
prq reset (6.3), which wakes every head that waits on a fault, also one
whose response has already reached the core, and that entry stays taken
until its response operation decides. If that head then ends in an error,
the next request of its queue needs a new entry, and the other 31 queues
must each have been judged again and have taken an entry before that
response decides. Only fills hold a response back (2.3), and each fill
beyond the eight fetch entries needs an entry freed by a judged replay,
while replay streams run one at a time at least seven cycles apart (4.4).
The fills can therefore hold the response back for about 30 core cycles,
far less than the 33 judgements take, and the FAULT_FULL wait is reachable
only at 64 or 128 queues. This is an argument from the rules and the
testbench case ``faultfull``, which builds the corner (*Testbench*, 5),
and not a formal proof. Coverage of that wait needs one of the
larger sizes.

6.2 Responses
-------------

A page response crosses through the prq-to-core queue. A response is accepted
for its entry only after that entry's page request has been handed to the
crossing queue. A response whose index is not pending in that sense, or whose
PASID differs from the entry's, is dropped and counted. A matched response
becomes a response operation (7.2). Its decision frees the fault entry and
wakes the queues whose heads wait on it. After a failed response (code 1, 2
or 3) the woken heads are marked and end with CAUSE_PAGE (4.2), and the later
requests of those queues are looked up again normally.

6.3 Abort at a prq reset
------------------------

A ``prq_clk`` reset aborts the faults in the first core cycle in which the
core sees it. Every entry whose response has not arrived is freed, and the
heads waiting on a fault are woken. Their replays raise the page requests
again. An entry whose response has already arrived is not aborted, and its
response operation completes as usual. A fault allocated while the reset lasts
waits, and its page request is sent once the page port has opened.

7 Table Operations
==================

7.1 Fill
--------

A fill reads the four tag words of its set. The victim is the way whose tag
already matches the handle, else the first invalid way, else the pseudo-LRU
way (three bits per set, in flip-flops) when it is not held, else the first
way that is not held. An uncorrectable tag counts as invalid. The tag word
(cycle 6) and the data word (cycle 7) are written with fresh check bits, plus
the injected error when one is armed (7.5). The fill then reaches the
decision, which wakes its waiters.

The way that a fill writes is held for the waiters that it wakes. Their
fetch entry is not freed at the fill's decision but stays held, with the set
and way of the fill, while any queue head holds it. Each queue keeps the
index of the entry that it holds apart from its wait reason. A woken head
holds the entry until its lookup is judged and emits, ends in an error,
misses, or allocates a fault of its own (rule 10, whose response empties the
way in any case). A lookup flagged by a table write (rule 4) keeps the hold
and looks up again, and so does a hit that waits on a pending fault of its
PASID (rule 9) or for a free fault entry (FAULT_FULL). A way that is held
and valid is never a victim.

A lookup flagged by a table write joins a fetch of its handle that is in
flight and not stale, and waits on it (rule 4). When there is none and
another head holds an entry of its handle, the lookup holds that entry too
and waits with reason READY. An entry whose way has lost its handle since
its fill is marked lost: the fill wrote nothing, a response of the handle or
a flush came after it, or a tag read found the held way invalid, its tag
word uncorrectable included. Only a read that no table write has flagged
marks an entry so, in its cycle 5, because a flagged read may predate the
fill that the hold names. A lost entry is joined by no flagged lookup, and a
flagged head that holds one moves to the hold of a held entry of its handle.
A flagged head therefore does not let fetches of its handle by other queues
follow one another while it waits.

Heads that wait on faults can hold all four ways of a set, and their holds
end only after page responses. A fill that finds all four ways valid and
held, and none with its own handle, therefore writes nothing, leaves the
lookup without a decision in cycle 6 and goes back to its fetch entry.
Its waiters keep waiting on the same fetch. A way of a held set can free
only when a hold ends, a response decides, a flush starts or the walk
ends, so the entry offers its fill again after the first such event since
the fill was taken. The fills of other entries then go ahead of it, and so does a page
response whenever one waits. Responses thus wake the heads that hold the
set, the replay engine judges them, and the fill finds a way once one of
their holds ends. Heads that hold ways through fault waits can never stop
a fill for good, and no hold is given up for it.

A hold ends only as above or at a core reset. A flush, a response of the
handle or an uncorrectable word can still empty a held way, and its waiters
then miss. A held way whose tag is invalid can be taken by another fill. A
held entry takes one of the eight fetch entries but is not counted in
``STATUS`` as a fetch in flight. Its release wakes the heads that wait for a
free fetch entry (4.4).

A request therefore waits on at most one fetch. The head that a fill wakes
finds its context in the held way at each later lookup until it leaves,
unless its fetch was aborted by a ``hif_clk`` reset (5), made stale by a
response or flush (7.2, 7.4), its way emptied by a response, a flush or an
uncorrectable word (7.5). Each such event lets the request wait on one more
fetch. The bound counts fetches and
not cycles. A woken head still waits for the replay engine to reach its
queue (4.4), and a head that waits for a free fetch entry competes for it
with every other miss.

From the later of its first lookup and the cycle in which it becomes the
oldest of its queue, a request that waits on a fetch or holds a way sees at
most two fetches of its handle: the one that it waits on, and at most one
begun before that cycle. Before its first lookup, and while it waits with
reason READY without a hold, for a free fetch entry, or on a fault after a
hit that no fill woke, a request holds nothing, and other queues can fetch
its handle any number of times.

The set-fill rounds of the testbench run ``test=miss`` keep five to eight
handles of one set fetching at once and check the bound at the ports: they
count the fetches of a request's handle from the cycle in which it becomes
the oldest of its queue, and fail above two. The heads that a fill wakes are named at the ports once every fetch of a round
is in flight, and none of them may see a fetch of its handle again before
it is out. The directed case ``bound3`` holds a woken head through a wait on
a fault of its PASID while a third queue fills the set.

7.2 Response invalidate
-----------------------

A response operation reads the set of the fault's handle and writes the way
whose tag matches invalid, with correct check bits. When no way matches,
nothing is written. Its decision in cycle 7 marks every fetch of that handle
stale (5). A fill of the handle that the lookup accepted in cycle 6 or 7 of
the response has read the tags after the response's write and may carry the
entry from before the response, so the lookup makes that fill stale in the
same cycle (7.3). It writes nothing, and its decision wakes its waiters to
look up again. A fill accepted earlier writes the table before the response
reads the tags, and the response empties its way. No entry read before a
response therefore stays in the table after it, and a replay after a
response misses and fetches the updated host entry instead of faulting
again.

7.3 Write timing and conflicts
------------------------------

The tag SRAMs are read in cycle 3 and the data SRAMs in cycle 4. A fill or
response writes the tag word of its way in cycle 6, and a fill writes its
data word in cycle 7. Admission leaves empty the slot three cycles after a
fill or response, whose tag read would meet the tag write and whose data read
would meet the data write. The lookup holds one fill or response in cycles 3
to 5 at a time, so it takes one at most once every four cycles.

A table write to set *s*, by a fill, a response or the walk, flags every
operation of set *s* that has read the tags and not yet reached the
decision. The writer itself is never flagged. A flagged lookup waits with
reason READY (rule 4). A flagged fill or response writes nothing and is
redone inside the lookup: it re-enters admission from cycle 6, ahead of every
other operation, and reads the set again.

Because the lookup holds one fill or response in cycles 3 to 5, a response
that decides in cycle 7 has no fill or response in cycles 4 to 6 behind it,
which an assertion in the lookup checks. A fill of its handle that follows
it is therefore in cycle 3, or is being admitted in that cycle, and the
lookup sets the fill's stale bit at its next register. The stale bit stays
with a fill that is redone, so a stale fill never writes the table.

7.4 Flush and initialization walk
---------------------------------

After a core reset, and on a write of 1 to ``CONTROL.flush``, the walk writes
every tag word of all four ways invalid with correct check bits, one set per
admitted slot at cycle 3, in 256 slots. The walk also marks every fetch in
flight stale (5), and a fill that has been admitted but has not reached
cycle 6 when the flush is written does not write the table. It still reaches
the decision, which wakes its waiters and holds its fetch entry for them
(7.1), and they fetch again. No entry read before the flush is therefore written after it. A flush requested
during a walk restarts it at set 0. The intake port stays closed until the
walk after reset has ended (``STATUS.init_done``). A flush does not close it.

7.5 ECC and injection
---------------------

Single-bit errors in a tag or data word are corrected on every read, and
double-bit errors are detected. An uncorrectable tag makes its way invalid,
and on a way held for waiters it marks the held entry lost (7.1). An
uncorrectable data word in the hit way turns the hit into a miss, whose
fill then rewrites the way. ``ECC_CORRECTED`` and ``ECC_DETECTED`` count the
table reads that found at least one such word. The ``ECC_INJECT`` register
flips the given number of check bits (zero, one or two, from the lowest) of
the tag and data words of the next fill write, and then clears its arm bit.

8 Clocks, Modes and Crossings
=============================

8.1 Clocks
----------

The block has five clocks. Their names are fixed and used in the constraints
and the testbench.

============  ===========  ================================================  ====================================
Clock         Period       Source                                            Drives
============  ===========  ================================================  ====================================
``core_clk``  888.9 ps     NIC PLL                                           All but the port interfaces below
``hif_clk``   1777.8 ps    Same PLL, rising on every second ``core_clk``     Host-port registers, credit and
                           rising edge                                       fetch counts
``prq_clk``   2000 ps      PCIe controller, asynchronous                     Page-request port side
``reg_clk``   5000 ps      Asynchronous                                      Register handshake, read data
``scan_clk``  10 ns        Tester, shift only                                Every domain through its clock select
============  ===========  ================================================  ====================================

8.2 Modes
---------

The two modes are set by the scan inputs as shown below. Each mode has its
own constraint file.

=========  =============  ===========  ===================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===================================================
``func``   0              0            Four functional clocks
``shift``  1              1            ``scan_clk`` into all four trees, the only clock
=========  =============  ===========  ===================================================

The shift constraints hold ``scan_en`` at 1 on the SE pins of the scan
flip-flops, not on the port, and time it from the port to the test enable
of every clock gate. Held on the port, it would stop the rising edge of
``scan_clk`` at every gate in the timer, and the registers behind the gates
would be neither timed nor repaired in shift mode.

8.3 Crossings
-------------

The crossings and their schemes are listed below. Every asynchronous crossing
path is bounded by a maximum delay of 0.889 ns without clock latency, and its
hold check is removed, because the synchronizer, not the capture edge,
decides when the value is used.

===================  =========================================  ================================================================
Crossing             Signals                                    Scheme
===================  =========================================  ================================================================
core to hif          320-bit header pair, two valid bits        Synchronous, timed both ways, pair loaded on the core edge
                                                                between ``hif_clk`` edges
hif to core          Credits, 64-bit completions                Synchronous, sampled once per ``hif_clk`` cycle on the core
                                                                edge that follows the hif edge, by the pair-load phase
core to prq          Page requests                              Two-clock SRAM queue, Gray pointers, two-flop synchronizers
prq to core          Page responses                             Two-clock SRAM queue, Gray pointers, two-flop synchronizers
reg to core          Request, address, write data               Four-phase level handshake, request synchronized, data held
core to reg          Acknowledge, read data                     Acknowledge synchronized, read data held
any to any           Reset status of each domain                Two-flop synchronizer in the receiving domain
===================  =========================================  ================================================================

Sampling the hif inputs once per ``hif_clk`` cycle keeps a credit or a
completion from being counted twice. The SRAM read of a queue entry takes
place only after its write pointer has crossed, so the path from the write
port to the read data is not timed.

With an idle lookup the two crossings into the core take a fixed number of
core cycles, which the testbench uses to place a completion against a page
response from the ports alone. A completion sampled at a ``hif_clk`` edge
reaches the fetch entry in the core cycle that ends at the next
``core_clk`` edge. A page response taken at a ``prq_clk`` edge is admitted
to the lookup at the fifth ``core_clk`` edge after the first one that
follows it, when no fill is waiting.

8.4 Register handshake
----------------------

The registers live in the core domain, and the reg domain holds only the
port, the handshake and the read-data register, so no configuration bit
crosses on its own. The handshake is four-phase. The core acts only on a
rising request while its acknowledge is low, and it holds the read data until
the request falls. When either side sees the other side in reset, it drops
its half and starts again only after the other half is low. An access is thus
neither repeated nor lost by a reset of one side (9.2).

8.5 Host port
-------------

The credit count (six bits, saturating at 63) and the count of fetches in
flight are kept in the hif domain. The core sees the credits through a 3-bit
view, registered on ``hif_clk``, which saturates at 7 and is zero while the
core is in reset, while completions are being drained after a core reset, and
while the host port is closed. At each pair-load phase the request
generator takes one or two headers against that view, a fetch header first,
and the hif side subtracts the headers of the pair that the host register
takes.

Credits and completions are ignored while the host port is closed. After a
``hif_clk`` reset the host must not return credits before the port has
opened (*Interface*, 7.1 and 9).

A header pair that the host register takes while the host port is closed
does not reach the host. The request generator keeps it in the pair
register, loads no other pair, and sends it again once the port has opened
and fresh credits have arrived for each of its headers.

At a core reset the core gate, seen in the hif domain, closes the header
valids before the reset tree reaches the request generator, because a pair
loaded meanwhile belongs to state that the reset discards. A pair dropped at
the close spends no credit. The edge at which the valids close is given in
*Interface*, 7.1.

9 Resets
========

9.1 Structure and port gating
-----------------------------

Each domain has an active-low reset input (``core_rst_n``, ``hif_rst_n``,
``prq_rst_n``, ``reg_rst_n``) and a synchronizer in its own domain that
asserts asynchronously and releases synchronously. The ASAP7 scan flip-flops
have no asynchronous reset, so every other flip-flop uses the synchronized
reset synchronously or has none, and registers without reset are qualified by
valid bits that have one. The synchronized reset is distributed through a
register tree.

Every port's ready and valid outputs are gated by a register of its own
domain (the port gate), which closes at the first edge after the synchronizer
asserts and opens one edge after the last level of the reset tree has
released, so the outputs change only at a clock edge. The depths and edges of
each domain are given below, counted in edges of the domain's own clock after
its reset input falls or rises.

=======  ===========  ===============  ===========  ============  ===========
Domain   Tree levels  Tree asserts at  Gate closes  Tree release  Gate opens
=======  ===========  ===============  ===========  ============  ===========
core     3            3rd edge         1st edge     5th edge      6th edge
hif      2            2nd edge         1st edge     4th edge      5th edge
prq      1            1st edge         1st edge     3rd edge      4th edge
reg      1            1st edge         1st edge     3rd edge      4th edge
=======  ===========  ===============  ===========  ============  ===========

The last level of a tree therefore never asserts before its gate has closed,
and the gate opens only after the last level has released, so no port
accepts a transfer while the logic behind it is in reset. The other domains
see each reset through the gate register, directly between core and hif,
which share a PLL, and through a two-flop synchronizer elsewhere.

The edges at which each port closes and opens, including the ports that
another domain's reset closes, are given in *Interface*, section 7.1.

The minimum reset pulse of 8 cycles of the domain's own clock, with that
clock running (*Interface*, 7.1), follows from this structure. The gate and
the tree need the clock to close and release, and the low pulse of the core
gate must be long enough for the ``reg_clk`` synchronizer to sample it.

9.2 Reset of one domain alone
-----------------------------

A reset of one domain alone acts on traffic in flight as shown below.

===============  ===========================================================================================
Reset            Effect on traffic in flight
===============  ===========================================================================================
``core_rst_n``   Everything queued, parked, fetched or pending in the core is lost without an outcome. The
                 page port closes and both ends of the three crossing queues are reset. The hif side keeps
                 its credits, drops completions until no fetch is in flight and sends no header before then.
                 The register handshake waits and completes the access after the reset. Intake reopens after
                 the initialization walk.
``hif_rst_n``    The host registers are cleared and the credit count restarts at zero. Headers in the output
                 queue and the pair register, and a pair that the host register took while the port was
                 closed, are kept and leave once new credits arrive. Every fetch whose completion has not
                 arrived is aborted and its waiters are woken, and the generation is incremented (5).
``prq_rst_n``    Both ends of the three crossing queues are reset and their messages lost. The page port stays
                 closed until both domains are out of reset. Every fault whose response has not arrived is
                 aborted and the waiting heads are woken, so that their requests raise the page request
                 again (6.3).
``reg_rst_n``    Only the handshake restarts. The configuration and counters, which are in the core, are kept.
===============  ===========================================================================================

The pointers of a crossing queue are held at zero until both of its domains
are out of reset. A restart handshake between core and prq (a request and an
acknowledge, each through a two-flop synchronizer) holds them there. Either
reset drops one half, and both sides run again only after the handshake has
completed once more. The page port therefore closes at a core reset only
when the prq side has seen the core gate close through its synchronizer, and
opens only when the handshake completes. The port-level view of each reset is given in
*Interface*, section 7.

10 Floorplan
============

10.1 Outline
------------

The outline is a 3:2 rectangle, wider than tall, at a starting utilization of
53%, counted as standard-cell and macro area over core area. The macro areas
below come from the platform's abstracts.

=======================  ================  =====  ==========
Macro                    Size (um)         Count  Area (um2)
=======================  ================  =====  ==========
``fakeregfile_128x64``   8.36 x 33.60      2      561.8
``fakeram7_256x32``      8.36 x 42.00      6      2,106.7
``fakeram_256x64``       16.72 x 42.00     4      2,809.0
``fakeram_256x128``      16.72 x 84.00     2      2,809.0
``fakeregfile_32x46``    6.08 x 16.80      3      306.4
Total                                      17     8,592.9
=======================  ================  =====  ==========

For a standard-cell area *A* the core area is (*A* + 8,593) / 0.53, its width
is the square root of 1.5 times that area, and its height is two thirds of
the width. The synthesized netlist at 32 queues, with every flip-flop counted
as a scan flip-flop, gives *A* = 9,019 um2 and a core of 33,223 um2. Rounded to
whole sites (4,128) in x and whole rows (552) in y, the outline frozen
at RTL freeze is as follows.

=========  ===================  ===============
Item       Size (um)            Area (um2)
=========  ===================  ===============
Core       222.912 x 149.04     33,223
Die        227.232 x 153.36     34,849
Margin     2.16 on every side
=========  ===================  ===============

The placed design reaches about 54.5% once placement has added its port and
repair buffers; the clock tree and hold repair add more before routing.

10.2 Pins
---------

Pins are placed on the edges below, at the widths of the ports with 32
queues, 798 pins in all. The north and south edges carry vertical pins and
the east and west edges horizontal ones.

=====  ===================================  ====  ======================
Edge   Interface                            Pins  Mean pitch (um)
=====  ===================================  ====  ======================
North  Host port (``host_``)                399   0.55
South  Intake (``intake_``)                 135   1.63
East   Page-request port (``page_``)        142   1.03
West   Registers (``csr_``), clocks,        122   1.20
       resets, scan
=====  ===================================  ====  ======================

The north edge has the densest pins, 399 over 220 um, which is still more
than ten M5 tracks per pin.

10.3 Macro placement
--------------------

The data flow from the south edge to the north edge, with the fault path to
the east, decides where the macros go, as listed below.

=========  ===================================================================================
Region     Contents
=========  ===================================================================================
South      Intake register and buffer logic, the two intake SRAMs near the intake pins
Middle     The eight context SRAMs as four tag and data pairs, each pair mirrored to face a shared
           logic channel, with the lookup and decision logic in the channels
North      Request generator, output queue, pair register, host registers, miss handler
East       Park data SRAMs and fault unit; the link SRAMs in the east corners and the three
           crossing SRAMs between them, beside the page pins
West       Register unit, reset synchronizers and clock selects beside the clock pins
=========  ===================================================================================

Every macro is oriented so that its pin edge faces its logic. Each keeps a
halo and is either flush with the core edge or leaves a channel wide enough
for tap cells. The outline has no height for the intake SRAMs under the
context band, so the two intake register files stand stacked in the
south-west corner with their pins to the east. The context pairs stand tag
above data, the narrow tag SRAM over the back half of its data SRAM, so that
no gap is too narrow for tapped rows. Ways 0 and 1 face one channel and ways
2 and 3 another; the read registers of each way are held to the channel its
SRAMs face by an inclusive placement region, because the compare and select
logic that all four ways share would otherwise pull them across a column.
The read registers of ways 0 and 1 are held in boxes level with the read
pins of their SRAMs, which lie on the lowest 18 um of each macro, so that
their crossings to the shared way select spread over that height of M6 (a
box of 18.2 um for the data words, 8 um for the tag words).

The park SRAMs stand level with the context band and face a channel of
their own, so that the strips of tapped rows under and over the band run
the width of the core. In releases 1.1 and 1.2 the link SRAMs stood above
the park pair, which made one macro wall up to the north edge with the
last context pair, and the decision, fault and park logic met only under
it (runs/floorplan-1.rst). The link SRAMs now stand in the two corners of
the east edge, pins to the west, and the three crossing register files are
stacked between them beside the page pins. Release 2.0 keeps the outline
and pins of release 1.2 and changed only the macro placement and regions.

10.4 M7 reservation
-------------------

The top routes its packet buses over the block on one M7 track in three. M7 is
vertical with a 0.064 um pitch, so the reserved tracks repeat every 0.192 um,
which is 1,146 of the 3,437 M7 tracks across the 220 um core. In the block's
layout the reserved tracks are routing blockages, and no shape of any net of
the block lies on them or within spacing of them. The LEF abstract obstructs
M7 everywhere except the reserved tracks, so the top sees them free. Signals
route on M2 to M7, and M8 and M9 carry only power.

10.5 Power grid
---------------

The grid uses the M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh,
whose M9 straps are the block's supply pins. The M5 and M6 straps also cross
the macros, whose supply pins are M4 stripes. M7 carries no strap, only
minimum-width (0.032 um) via landings on the two free tracks of each group of
three. The M5 straps and the via stacks are aligned to the 0.192 um period,
which is four M5 tracks and three M7 tracks, and use single columns of cuts.
Via stacks from M5 to M8 have at most six rows of cuts, which keeps their M6
pads within the deck's width rule. Macros narrower than two M5 strap pitches
(the crossing, intake, tag and link SRAMs) get a grid of their own, an M5
pair every 0.96 um on the 0.192 um period tied to their M4 stripes and up to
M8, and the M8 straps repeat every 5.4 um. The floorplan check confirms that
nothing of the block lies on a reserved track, and the LEF check that the
abstract leaves exactly those tracks open.

Static IR drop must stay within 2% on each rail, 12.6 mV at 0.63 V. The
analysis adds 3 mW for each SRAM and 5 mW for each ``fakeram_256x128`` to the
simulated power, 55 mW for the 17 macros.

11 Clock Trees
==============

11.1 Core and hif trees
-----------------------

``core_clk`` has about 15,000 sinks and 19 SRAM clock pins (four on the
intake buffer, twelve on the table and park SRAMs, three on the crossing
queues). Its skew is held within 80 ps over all sinks and its insertion delay
within 350 ps at the slow corner. The tree starts at the clock select beside
the west edge and is driven to the middle of the die before it branches.
Insertion delay was estimated at 315 to 400 ps, a risk to be measured at the
first clock tree.

The SRAM clock pins hang early within the skew window, so that their 55 ps
hold time, with derate, is met with few delay cells. ``hif_clk`` is built to
the insertion delay of ``core_clk``, and its registers sit beside the pair
register, so the 320-bit crossing needs little hold repair.

11.2 Hold repair
----------------

Hold buffers may use at most 10% of the standard-cell area over all corners
and modes. They are reported per corner in three classes (cross-domain, SRAM
and scan), so their names or the nets they drive must say which class they
belong to.

12 Scan
=======

Scan uses 16 chains whose lengths differ by at most 5%. Flip-flops are swapped
for scan flip-flops after the floorplan and stitched by location after global
placement. A chain changes domain only where needed, with a lockup latch at
each change. The reset synchronizers and the SRAMs are not on the chains.
Clock gates take ``scan_en`` on their test enable. The ASAP7 scan flip-flop
has only an inverted output, so every stage of a chain inverts, and a chain of
odd length delivers its input inverted.

13 Targets
==========

The targets of the block are given below, at the slow corner (SS, 0.63 V,
100 C) with 5% OCV unless stated.

==========================  ==============================================================
Target                      Limit
==========================  ==============================================================
Clock                       ``core_clk`` 1.125 GHz, ``hif_clk`` 562.5 MHz
Setup and hold              No violation in either mode, hold also at TT and FF
Uncertainty                 27 ps setup, 8 ps hold
Hold buffers                At most 10% of standard-cell area, all corners and modes
``core_clk`` tree           Skew at most 80 ps, insertion delay at most 350 ps
SLVT share                  At most 28% of instances (LVT unrestricted)
Static IR drop              At most 2% per rail
Hit throughput              At least 99.9% of one request per core cycle
Hit latency                 At most 12 core cycles, intake register to host register
Pending-fault match         One core cycle
Utilization                 53% at the start, 3:2 outline
Cells                       At most 96,000
Scan                        16 chains, lengths within 5%
Routing                     Signals M2 to M7 with one M7 track in three left free, power
                            on M8 and M9
==========================  ==============================================================

14 Protocol Models
==================

14.1 Models
-----------

The ordering and replay rules were checked on two Murphi models before the
ordering engine was written. ``make model`` runs both with rumur, outside CI.
Each checker is compiled with ``-O2 -mcx16``, runs on four threads under a
limit of 300 s, and fails on an error, a deadlock, a failed liveness or cover
property, a time-out or a missing tool.

The message model treats each intake decision, replay, completion, page
response, host action and domain reset as one atomic rule. It covers
requests, misses, fetches, fills, faults, page requests, page responses,
replay, failed fetches, failed page responses, the hif reset abort with its
fetch-tag generation and the prq reset abort. A completion or response that
its entry does not expect is an error.

The pipeline model steps the decision pipeline one core cycle per rule, with
every table that the decision reads and writes: the per-queue list state,
wait reasons and hold flags, the replay stream with its successor records,
the park entries and their link words, the free list, the park reservations,
the fault table, the fetch table with its held entries and the cache set.
Its stages are those of section 2.1 from the tag read (cycle 3) to the
decision (cycle 7), and a value that the RTL registers is read from the
state at the start of the cycle. It has only the stalls and bypasses stated
in sections 2 to 7: the admission priority, one fill or response in cycles
3 to 5, the park reservation of intake, the empty slot after a fill or
response, the conflict flag with a flagged fill or response redone from
cycle 6, the hold of a filled way (7.1), the dropped speculative replays,
the successor records, the bank choice for new entries with the replay read
delayed by a bank write, intake held while a replay is offered, and the
stale marks of a response (5, 7.2): every fetch entry of its handle that is
not free or held, and a fill of its handle in cycle 3 or in admission. The
pipeline
model checks the successor-record rule of 4.4 as the RTL builds it, a FIFO
that is emptied when the stream stops.

14.2 Sizes and results
----------------------

Each model is cut to the smallest size at which requests collide, as given
below. With one way for two contexts, the pipeline model is the smallest
set in which a woken head, a second fill of the same set and an eviction
meet.

=========================  ==================  ==================
Item                       Message model       Pipeline model
=========================  ==================  ==================
Queues                     2                   2 (3 for the bound)
Requests                   2 per queue         3, then 1 per queue
Contexts (one set)         2                   2
PASIDs                     2, or 1 shared      2, or 1 shared
Ways                       1 (fills evict)     1 (fills evict)
Park entries               2                   3 (banks 0, 1, 0)
Fetch entries              1                   2
Fault entries              1                   1
Successor records          none                2
Fetch-tag generations      2                   none
hif and prq resets         at most 1 each      none
=========================  ==================  ==================

Both models check per-queue order at every outcome (emits and errors alike),
that each request leaves exactly once and can still leave from every state,
one way per handle, and that a replayed head sees the table write of its
response. The message model also checks that no second page request is raised
for a resident context. The pipeline model checks the park lists by walking
them, the count of park entries and reservations, that no table read meets a
table write, that the record taken at a pop equals the link word written
into the popped entry, that a ready replay read waits at most five cycles
in a row for bank writes (4.3), and the hold: a holding head is ready and
its entry held, no fill evicts a held valid way, and no head waits on a
held entry. It checks the bound of 7.1 by counting the fetches that each
request waits on. A page response of the request's handle sets the count
back to zero, and a second fetch without one is an error. Cover properties
make each hazard reachable, so a size that cannot reach one fails the run.
The runs are given below, on four threads pinned to two cores.

===========================================  ==========  ===========  ========  ==================================
Model                                        States      Rules fired  Run time  Result
===========================================  ==========  ===========  ========  ==================================
Message model                                7,323,360   24,512,886   118 s     No error
Pipeline model                               804,179     2,655,404    79 s      No error, every cover reached
Pipeline model, three queues                 1,136,185   2,761,420    132 s     No error, liveness holds
Pipeline model of release 1.1                339,595     not kept     17 s      Finding F2 in cycle 39
===========================================  ==========  ===========  ========  ==================================

Release 2.1 adds to the pipeline model the flush and its walk, whose end
is an event for a parked fill, the lost mark of a held entry with the read
mark of 7.1, an uncorrectable tag word on a held way, and the fetch window
of 7.1 as the testbench counts it, beside the earlier checks. Two copies
search what the base size cannot: one with a flush (searched to 25
cycles), and one with two ways, three contexts and an uncorrectable word.
The runs of release 2.1 (run model-3) are given below, on two threads.

===========================================  ==========  ========  ==========================================
Model                                        States      Run time  Result
===========================================  ==========  ========  ==========================================
Message model                                7,323,360   129 s     No error
Pipeline model                               938,604     122 s     No error, liveness holds, every cover
Pipeline model, three queues                 1,598,166   51 s      No error (safety only, see below)
Pipeline model with a flush                  1,419,600   64 s      No error to 25 cycles
Pipeline model with two ways                 667,076     56 s      No error, window bound held
===========================================  ==========  ========  ==========================================

On the RTL of release 2.0 the copy with a flush fails in cycle 14: a fill in
cycle 6 in the cycle in which a flush is written is held without the lost
mark, and a flagged lookup joins it (*Design Review*, L.3). With the read
mark it passes. The three-queue copy now checks safety only, because its
liveness proof no longer ends within the time limit; liveness is proved at
two queues. The bad inputs of ``make model-cases`` (the hold, the fill mark,
the return of a fill, the event in flight, the end of the walk, the lost
mark and the read mark removed) each fail. The paragraph below describes
the models of release 2.0.

``make model`` passes on both models with the changes of release 2.0, and
every cover is reached: a fill that evicts a context, a flagged head that
keeps its hold, a head that holds its way through a fault wait, a fill that
goes back to its entry and waits for an event, a response that goes ahead
of it, a response that empties a held way, a fill made stale in cycle 3 and
one made stale in admission among them. The three-queue copy, one request
in each queue, is generated by the make target ``model-pasid_pipeline_3q``,
which ``make bound`` runs, and it passes with the bound and liveness
checked. It follows the RTL of commit ``919dbd0``; the lost mark of a held
entry and the end of the walk as an event (7.1) came later and are not in
the model, which has neither the flush nor a held way that loses its
handle while a flagged head joins it. With the fill's return to its entry
taken out (``tests/cases/model_no_defer.sed``) the three-queue model stops
for good: a redone fill keeps the page response that would wake the
holding head from admission, and liveness fails. With the event forgotten
that comes while a returned fill is in flight
(``tests/cases/model_no_flight_event.sed``) a fill stays parked and
liveness fails too. With the two marks of the lookup removed
(``tests/cases/model_no_fill_mark.sed``, run by ``make model-cases``) the
pipeline model reports "table sees the response" in cycle 39 from the same
start as F2, and with either mark alone removed it fails in cycle 39 or 40.
The mark of a filling fetch entry is not detected at two queues, nor at
three queues of one request each: removed, a three-queue copy with three
requests in the first queue fails in cycle 40 on a request of a third queue
that joins the fetch of a stale fill (safety only, 3.4 million states). With the hold
switched off (``tests/cases/model_no_hold.sed``, run by ``make
model-cases``) the pipeline model reports a request that waits on a second
fetch in cycle 23, because a second fill evicts the way that the first fill
wrote before its woken head is looked up again. Each checker was also seen
to fail, on the model before the hold was added, on a copy with one rule
broken, for 15 of 17 broken rules. The two left undetected are the bank
choice for new entries and the descriptor write of an intake that emits.
The replay bound of 4.3 is therefore checked by the testbench
(``test=replay``) and not by the models.

14.3 Finding F1
---------------

The stream-at-tail bypass was first specified with one successor record. The
stream follows the entry appended after a tail read and may read it while it
is the tail in turn, so a second tail read takes place before the first one's
replay decides. The pipeline model, then one stage shorter than the RTL and
with one record, fails in cycle 13 (context 0 not resident, context 1
resident, one shared PASID) as below.

1. Request 0 of queue 0 misses, sends a fetch and parks in entry 0.
2. The completion's fill decides in cycle 10 and wakes queue 0. The stream
   reads entry 0, which is the tail.
3. In cycle 11 request 1 parks in entry 1 and becomes the first record. The
   stream follows it, waiting one cycle for the write to its bank.
4. In cycle 12 the stream reads entry 1, again the tail.
5. In cycle 13 request 2 parks in entry 2. The replay of entry 0 decides only
   in cycle 14, so a second record is needed while the first is held.

A dropped second record leaves queue 0 with no head after entry 1 pops, and an
overwritten first record lets entry 2 pass entry 1. The rule of 4.4 (one
record for each tail read in flight, a FIFO of eight emptied when the stream
stops) passes with two records at this size. Stopping the stream at a tail
until that tail's replay has decided also passes with one record, at the cost
of a gap of up to five cycles in replay. The RTL assertion on a push into a
full FIFO (``a_records_fit``) is the check at full size.

The counterexample is not yet a testbench case. No run of the testbench holds
two successor records at once, so the second record is checked only by the
pipeline model and the assertion.

14.4 Finding F2
---------------

A response marks stale only the fetches of its handle whose fill has not
been admitted (5). Fills and responses are admitted at least four cycles
apart, so a fill admitted while the response is in cycle 6 or 7 writes the
table three or four cycles after the response has invalidated the way, and
it is not stale. When its completion carries the host entry as it was
before the page response, the context is cached as not resident after the
response, and the head that the response wakes sends a second page request
for a resident context. This breaks the rule of *Interface*, section 5
(response against replay), that the waiters miss and fetch the entry as it
is after the response. The outcomes stay correct, since the second response
empties the way again. The pipeline model of release 1.1 fails in cycle 39
(context 0 not resident, context 1 resident, two PASIDs) as below. The cycles are
those of the model, in which a stream starts one or two cycles earlier than
in the RTL.

1. Request 3 of queue 1 (context 0) misses in cycle 6 and sends fetch 0,
   and request 0 of queue 0 (context 1) misses in cycle 7 and sends
   fetch 1. Fetch 0 completes with context 0 not resident.
2. The fill of fetch 0 writes way 0 in cycle 12 and wakes queue 1. The
   replay of request 3 hits the not-resident entry in cycle 18 and sends the
   page request, which ends its hold.
3. The fill of fetch 1 evicts context 0 in cycle 22. Request 0 emits in
   cycle 28, and request 1 of queue 0 (context 0) misses in cycle 29 and
   sends fetch 0 again while the host entry is still not resident.
4. The host makes context 0 resident and sends the page response in
   cycle 30. The response operation is admitted in cycle 31, when the
   completion of fetch 0 arrives with the entry as it was sent.
5. The response is in cycles 3 to 5 in cycles 32 to 34, so no fill is
   taken. In cycle 35 it is in cycle 6 and finds no way of context 0, and
   the fill of fetch 0 is admitted.
6. The response decides in cycle 36, frees the fault and wakes queue 1. It
   does not mark fetch 0 stale, because its fill has been admitted.
7. The fill writes context 0 as not resident in cycle 39.

In the RTL the window is a completion that reaches the fetch entry after
the response operation has been admitted and no later than its cycle 6.
With four ways the context must first leave the table while its page
request is pending, by four fills of other contexts of its set or by a
flush, so that a request of another queue misses and fetches it. The
testbench case ``f2``, which ``make bench-findings`` runs outside the
sign-off runs, builds this and drives the completion of that fetch one to
seven ``hif_clk`` edges after the page response has been taken at the port.
With seed 1 two of the seven reach the window, with the completion at the
core in cycle 2 or 5 of the response and the fill admitted in its cycle 6.
In both the woken heads send a second page request for the resident
context, so the case fails in the four-state simulator and in Verilator.
With every completion four edges later (``+cpl_late=4``) each fetch is
marked stale by its response, no page request follows and the case fails
with ``window not reached``.

F2 is removed in release 1.2 by the marks of 7.2. When a response decides,
the lookup makes stale a fill of its handle in cycle 3 or in admission
(``rsp_stale4`` and ``rsp_stale3`` in ``pasid_lookup``), and the miss
handler marks the fetch entry of such a fill stale until the fill decides,
so that no later miss joins it (review row F2.6). The pipeline model passes
with the change and fails without the lookup's marks (14.2). The case now
runs as nine parts at the end of the sign-off run ``test=fault``. Seven
drive the completion of the faulting context to the core in cycles 1 to 7
of its response, and two that of another context, in cycles 5 and 6, which
must be written as usual. The window is judged from the port crossing times
of 8.3, and the run fails with ``window not reached`` unless a part reaches
it. Five parts reach it for every seed and start state tried, and ``make
bench-findings`` checks in every part that the probe inside the block
agrees. With the change reverted, a sign-off fault, all five parts send a
second page request.

14.5 Decisions
--------------

Writing the models settled the rules below, which sections 4 to 6 state as
the RTL builds them.

- When the preferred bank has no free entry, a new entry comes from the other
  bank, and a replay read of that bank waits one cycle.
- Intake is held while a replay read waits for a bank write. Letting intake
  take that slot also passed the earlier pipeline model (156,151 states).
- Every intake writes its descriptor into the candidate entry, parked or not.
- The replay engine stays on a queue until its head waits again or its list
  is empty.
- A failed page response also ends, with cause PAGE, a head of another
  context that waits on that fault through its PASID.
- After a prq reset the not-resident way stays in the table, so a replay
  raises the page request again even when the host has already made the
  context resident.
- The host makes a context resident before it sends a successful page
  response, and a fetch may return the entry as it was when the fetch was
  sent (*Interface*, 9).
- The bound of 7.1 counts a page response of the request's handle as the
  event that allows one more fetch, whether or not the response still found
  the way or a fetch to mark, because the entry cached before the response
  is of no further use.

14.6 Not covered
----------------

The models leave out the core reset, the initialization walk, queue
enable and permission errors, ECC errors other than an uncorrectable tag
word on a held way (pipeline model, since release 2.1), the flush (except
in the pipeline model, since release 2.1), the output queue and host credits
(always available), pseudo-LRU (the victim is way 0 unless it is held) and
the hif and prq clock crossings. The pipeline model also leaves out domain
resets, failed fetches and failed page responses, which the message model
covers.

The hold is checked with one way. The choice of a way that is not held, a
fill that takes a held way emptied by a response and the wait for a free
fetch entry are therefore not reached by the pipeline model. With two ways
and three contexts the model passed 4.1 million states in 150 s without an
end. For the same reason the model does not detect a flagged head that
loses its hold, because with one way every write that flags a woken head
follows or is a response of its handle. At three queues it reaches the
case in which releases 1.1 and 1.2 broke the bound (15): with the hold
ended at a fault wait, it fails in cycle 44. The set-fill rounds
of the testbench run ``test=miss`` remain the check of the hold at full
size.

The models also differ from the RTL. The stream starts in the
cycle in which its head becomes ready, one or two cycles earlier than in the
RTL. In the message model the waiters of a fetch that a response marks stale
are woken at the response, where the RTL and the pipeline model wake them
at the stale completion (5). The message model has neither the
failed-response mark of rule 3 nor aborts that act when a reset is first
seen. Generation reuse after 32 hif resets is not modelled.

15 Known Weaknesses
===================

The weaknesses below are known and not removed by the design.

- The wait of a request that waits on a fetch or holds a way is bounded in
  fetches (7.1) but not in cycles. The wait of a request that holds nothing
  (7.1) is bounded neither in cycles nor in fetches. A woken head waits for the replay streams of other queues (4.4), and a head
  that waits for a free fetch entry can lose each freed entry to a new miss
  of another queue.
- The 5-bit completion generation is reused after 32 ``hif_clk`` resets, so a
  completion held that long could fill a later fetch (*Interface*, 9).
- Single errors in data bits cannot be injected from the ports, because
  ``ECC_INJECT`` flips check bits only. Correction of data bits is exercised
  by the unit testbench of the decoders (``make unit``), not by the
  testbench of the block.
- Release 2.0 removed two breaks of the bound of 7.1 that releases 1.1 and
  1.2 listed here. A head that a fill woke and that then waited on a fault
  of another context of its PASID (rule 9) or for a free fault entry
  (FAULT_FULL) lost its hold, and a third queue's fills could evict its
  context (``bound3`` counted two fetches against one). A head whose lookups
  table writes flagged again and again joined no fetch and held nothing
  (``test=miss`` counted three fetches against two at bench seeds 38 and 40
  in Verilator and 7 in the four-state simulator at 1ns/10ps). The hold
  index of each queue, kept apart from the wait reason, and the join of a
  flagged lookup (7.1) remove both (commits ``919dbd0`` and ``906249a``). ``make bound`` runs these cases and the
  pipeline model at three queues.
- Release 2.1 marks a held entry lost also when an unflagged tag read finds
  its way invalid, an uncorrectable tag word included (7.1). On release 2.0
  a held way whose tag word became uncorrectable let a flagged lookup join a
  hold that kept nothing, and the run ``lost`` counted 4 fetches of the
  handle in a request's window against 2. A flagged lookup can still join
  such an entry before the first unflagged read of its set marks it, and
  the next unflagged read moves it off.
- A head whose lookup is not flagged, hits and then waits on a fault of its
  PASID (rule 9) holds nothing, because only the waiters of a fill and
  flagged lookups take a hold. It waits on one fetch at most, but while it
  waits other queues can fetch its handle one after another once fills
  evict the way, any number of times (7.1). The run
  ``lost`` with 14 offsets counts 4 fetches against 2 at offsets 9 to 13
  (*Design Review*, L.4). A hold for such a hit needs the set and way kept
  for each queue apart from the fetch entries, which is new registers, and
  is left to the next layout.
- A fill that finds its set held goes back to its fetch entry and is offered
  again (7.1), so while heads that wait on faults hold all four ways of a
  set, that fill waits for their page responses, and its waiters with it.
  Fills of other entries and the responses go ahead of it meanwhile. Held
  entries and such fills can keep fetch entries taken for the round trip of
  a page request, and misses of other handles then wait for a free entry
  (FETCH_FULL).
