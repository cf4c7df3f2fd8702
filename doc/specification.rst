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
Decision           ``pasid_decide``    core         Permission check, pending-fault match, queue order check
Miss handler       ``pasid_miss``      core         Eight fetch entries, fetch headers, completion matching
Fault unit         ``pasid_fault``     core         32 pending page requests, messages, responses
Park buffer        ``pasid_park``      core         512 entries, per-queue lists, free list, replay stream
Request generator  ``pasid_reqgen``    core         Header build, output queue (16), credits, pair register
Host interface     ``pasid_host_if``   core, hif    Header-pair crossing, credit count, completions
Page crossing      ``pasid_prq_cdc``   core, prq    Three two-clock SRAM queues with Gray pointers
Registers          ``pasid_csr``       reg, core    Handshake, configuration, events and counters
Clocks and resets  ``pasid_clkrst``    all          Clock selects for shift, reset synchronizers, port gates
=================  ==================  ===========  ==========================================================

1.4 Sizing parameter
--------------------

``QUEUES`` sets the number of queues. The default is 64, and 32 and 128 are
also allowed. It must be a power of two, because the intake queue field is
``$clog2(QUEUES)`` bits wide and every value of it must name a queue. The
per-queue state scales with it (configuration, park-list pointers and tail
link words, ordering state and emitted-header counters). The final value and
the instance count are set after the first synthesis, choosing the value
whose placed design, with scan flip-flops, comes nearest 48,000 instances.

Instance count at QUEUES = 64: to be filled from the first synthesis.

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
3      Table address     Read data registered, set index hashed, address at the tag and
                         data SRAMs
4      Table read        Tag and data words registered
5      Tag check         Tag correction and compare, hit way
6      Data select       Way select and data correction, context word
7      Decision          Order, fault, fetch and permission checks, one outcome
8      Header            Header built and written to the output queue
9      Pair              Two headers in the 320-bit pair register
10-11  Host register     Captured by the next ``hif_clk`` edge
=====  ================  ==============================================================

2.2 Latency
-----------

The pair register is loaded on the core edges that fall between ``hif_clk``
edges, and the host register captures it at the following ``hif_clk`` edge,
one core cycle later. A header written to the output queue at cycle 8 is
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

1. Fill and page-response operations.
2. The flush or initialization walk.
3. Replay.
4. Intake.

An intake request reserves a park entry and an output-queue slot. A replayed
request reserves only an output-queue slot, because it keeps its own park
entry. Reservations that the decision does not use are returned. Fill,
response and flush operations need none. A full park buffer therefore stops
intake but never replay. The output queue has 16 entries, and an empty slot is
admitted when no reservation can be made.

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

The read data are registered at cycle 4 with no logic in front of the
register, so the 622 ps cover wire and the register's setup only. Correction
and compare take the next cycle. The input side carries the set-index hash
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
2     New request and its queue has parked requests                   Park, wait reason ORDER
3     Head woken by a failed page response                            Error CAUSE_PAGE
4     Lookup flagged by a table write to its set (7.3)                Wait, reason READY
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

Rule 3 marks the queue, not the fault entry, because the entry is freed when
its waiters are woken (6.2). A replayed head that emits or ends in an error is
popped, and its entry is freed. A miss joins a fetch of the same handle only
when that fetch is not stale (7.2).

4.3 Park lists
--------------

Each queue has one list, with head and tail pointers, a count and the head's
wait reason in registers. The free list is a 512-bit map in flip-flops. A new
entry is taken from the bank that replay will not read next, and the tail's
link word is held in a per-queue register, which is written to the link SRAM
only when a successor parks behind it.

Each bank has one port. The decision stage writes a new entry's descriptor
and the old tail's link word, and these writes take the bank first. A replay
read that needs a bank written in that cycle waits one cycle. Because new
entries come from the other bank, a ready replay stream still reads at least
one entry every two cycles while another queue parks every cycle.

4.4 Replay stream
-----------------

The wait reasons are woken by the events below.

===============  ============================================================
Reason           Woken by
===============  ============================================================
ORDER            Never by itself, the entry follows its head
READY            At once
FETCH f          Fill of fetch f, its abort, or its completion when stale
FETCH_FULL       Any fetch entry freed
FAULT p          The decision of the response to fault p, or its abort
FAULT_FULL       Any fault entry freed
===============  ============================================================

The replay engine picks a ready queue in round-robin order and reads its list
from the head in consecutive cycles, following the links, until it reaches the
tail. Entries appended while the stream is at the tail are followed too. When
the stream read entry *e* as the tail and a successor is appended before the
decision of *e*, the decision takes the first appended entry as the next head.
Each replayed entry stays in the list until it leaves the decision stage. If
the head must wait again, the stream of that queue stops, and the replays
behind it are dropped at the decision by rule 1. The stream restarts from the
head when the new reason is woken. A queue that missed once therefore drains
at one request per core cycle once its head emits.

5 Misses and Fetches
====================

The miss handler has eight fetch entries, each holding a handle, a state and
a stale flag. A fetch header carries the entry address (``TABLE_BASE`` plus
eight times the handle) and a tag made of a 5-bit generation and the 3-bit
entry index. The request generator sends fetch headers ahead of request
headers.

The generation is kept in the core domain, starts at 0 after a core reset and
is incremented at each ``hif_clk`` reset. A completion is used only when its
generation is the current one and its entry is waiting. Any other completion
is dropped and counted. The count of fetches in flight and the header
credit count are kept in the hif domain, so that they survive a core reset.
After a core reset the hif side drops completions until the count of fetches
in flight reaches zero, and no fetch header is sent before then.

A completion with ``CPL_OK`` becomes a fill operation (7.1). A completion with
any other status becomes a fill that writes the context with its present bit
clear, records one error event with cause CAUSE_FETCH and wakes the waiters,
which then end with CAUSE_NOT_VALID. The context stays cached as not present
until it is evicted or the table is flushed.

6 Faults and Page Requests
==========================

6.1 Page requests
-----------------

The fault unit has 32 entries, each holding the handle, the PASID, the page
address and the access flags of the request that raised it. A page request
message is written into the core-to-prq SRAM queue (two ``fakeregfile_32x46``
side by side, 92 bits) and leaves on ``page_req_msg``. At most one page
request is pending per PASID, because rule 9 comes ahead of rule 10 and the
decision updates the fault entries in one cycle.

6.2 Responses
-------------

A page response crosses through the prq-to-core queue. A response whose index
is not pending, or whose PASID differs from the entry's, is dropped and
counted. A matched response becomes a response operation (7.2). Its decision
frees the fault entry and wakes the queues whose heads wait on it. After a
failed response (code 1, 2 or 3) the woken heads end with CAUSE_PAGE, and the
later requests of those queues are looked up again normally.

7 Table Operations
==================

7.1 Fill
--------

A fill reads the four tag words of its set. The victim is the way whose tag
already matches the handle, else the first invalid way, else the pseudo-LRU
way (three bits per set, in flip-flops). An uncorrectable tag counts as
invalid. The tag and data words are written with fresh check bits, plus the
injected error when one is armed (7.5). The fill then reaches the decision,
which frees its fetch entry and wakes its waiters.

7.2 Response invalidate
-----------------------

A response operation reads the set of the fault's handle and writes the way
whose tag matches invalid, with correct check bits. When no way matches,
nothing is written. A fetch of that handle in flight is marked stale, so its
completion is not written to the table and its waiters are woken to look up
again. A replay after a response therefore misses and fetches the updated
host entry instead of faulting again.

7.3 Write timing and conflicts
------------------------------

Fill and response operations read the table at cycle 3 and write it at cycle 6
of their own slot. Admission leaves empty the slot that would present its
read address in that cycle, which is the slot three cycles later. A table
write to set *s* flags every operation of set *s* that has read the table and
not yet reached the decision. A flagged lookup waits with reason READY
(rule 4), and a flagged fill or response re-enters admission and is redone.

7.4 Flush and initialization walk
---------------------------------

After a core reset, and on a write of 1 to ``CONTROL.flush``, the walk writes
every tag word of all four ways invalid with correct check bits, one set per
admitted slot at cycle 3, in 256 slots. The walk also marks every fetch in
flight stale, so that no entry read before the flush is written after it. A
flush requested during a walk restarts it at set 0. The intake port stays
closed until the walk after reset has ended (``STATUS.init_done``). A flush
does not close it.

7.5 ECC and injection
---------------------

Single-bit errors in a tag or data word are corrected on every read, and
double-bit errors are detected. An uncorrectable tag makes its way invalid,
and an uncorrectable data word in the hit way turns the hit into a miss, whose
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

8.4 Register handshake
----------------------

The registers live in the core domain, and the reg domain holds only the
port, the handshake and the read-data register, so no configuration bit
crosses on its own. The handshake is four-phase. The core acts only on a
rising request while its acknowledge is low, and it holds the read data until
the request falls. When either side sees the other side in reset, it drops
its half and starts again only after the other half is low. An access is thus
neither repeated nor lost by a reset of one side (9.2).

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

Every port's ready and valid outputs are gated by a register that
synchronizes both assertion and release of the reset, so the outputs change
only at a clock edge. The port closes by the third edge of its clock after the
reset input falls. The last level of the reset tree asserts only after the
port has closed, and the port opens only after the last level has released.
No port therefore accepts a transfer while the logic behind it is in reset.
The other domains see each reset through a synchronized status bit.

9.2 Reset of one domain alone
-----------------------------

A reset of one domain alone acts on traffic in flight as shown below.

===============  ===========================================================================================
Reset            Effect on traffic in flight
===============  ===========================================================================================
``core_rst_n``   Everything queued, parked, fetched or pending in the core is lost without an outcome. The
                 page port closes and both ends of the three crossing queues are reset. The hif side keeps
                 its credits and drops completions until no fetch is in flight. The register handshake waits
                 and completes the access after the reset. Intake reopens after the initialization walk.
``hif_rst_n``    The host registers are cleared and the credit count restarts at zero. Headers in the output
                 queue and the pair register are kept and leave once new credits arrive. Every fetch entry is
                 aborted and its waiters are woken, and the generation is incremented.
``prq_rst_n``    Both ends of the three crossing queues are reset and their messages lost. The page port stays
                 closed until both domains are out of reset. Every pending fault is aborted and its waiters are
                 woken, so that their requests raise the page request again.
``reg_rst_n``    Only the handshake restarts. The configuration and counters, which are in the core, are kept.
===============  ===========================================================================================

The pointers of a crossing queue are held at zero until both of its domains
are out of reset. The port-level view of each reset is given in *Interface*,
section 7.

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
the width. The planning estimate of 8,500 um2 at 64 queues, with scan
flip-flops, gives 32,251 um2, or 219.9 um by 146.6 um. Rounded up to whole
sites (0.054 um) and rows (0.27 um) this becomes 4,074 sites by 544 rows, or
220.0 um by 146.9 um, at 52.9%. The first synthesis replaces *A*, and the
outline is frozen at RTL freeze.

10.2 Pins
---------

Pins are placed on the edges below, at the widths of the fixed ports. The
north and south edges carry vertical pins and the east and west edges
horizontal ones.

=====  ===================================  ====  ======================
Edge   Interface                            Pins  Mean pitch (um)
=====  ===================================  ====  ======================
North  Host port (``host_``)                399   0.55
South  Intake (``intake_``)                 136   1.62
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
East       Park data and link SRAMs and fault unit, the three crossing SRAMs at the edge beside
           the page pins
West       Register unit, reset synchronizers and clock selects beside the clock pins
=========  ===================================================================================

Every macro is oriented so that its pin edge faces its logic. Each keeps a
halo and is either flush with the core edge or leaves a channel wide enough
for tap cells. The four context pairs take 100.3 um of the 220 um width
(8.36 um plus 16.72 um each) and the two park data SRAMs side by side another
33.4 um, which leaves about 86 um for the logic channels, the link and
crossing SRAMs and the halos.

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
The floorplan check confirms that nothing of the block lies on a reserved
track and that the abstract leaves exactly those tracks open.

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

The ordering and replay rules are checked on two small models before the
ordering engine is written, at the smallest size at which requests collide.
One covers the messages (requests, misses, fills, faults, page requests,
responses and replay), and one covers the decision pipeline cycle by cycle
with its tables and only the stalls and bypasses stated here. Both check
per-queue order, that each request leaves exactly once, and freedom from
deadlock. Their results, and what they leave out, are given in *Protocol
models*.
