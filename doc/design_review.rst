========================================
PASID Request Generator: Design Review
========================================

1 Scope
=======

The architecture was reviewed twice against the requirements, each time by
reviewers who had only the requirements and the plan. Every finding was
worked as a concrete case, and the plan was corrected for each of them. The
findings of the first review are numbered R1 to R10 and those of the second
S1 to S6. F1 is the finding of the protocol models (*Specification*, 14.3).
N1 to N3 come from a review of the frozen design (*Specification*, 1.5).
The rules that settle them are stated in *Specification* and *Interface*.

2 Findings
==========

The table below gives each failing case with its severity, its fix and the
test or run that covers it.

+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| No.  | Failing case                                 | Severity | Fix, or reason for none                      | Covering test or run     |
+======+==============================================+==========+==============================================+==========================+
| R1   | A page response frees the fault entry but    | High     | The response is applied in a decision slot   | Message model,           |
|      | leaves the cached context marked not         |          | of its own that writes the context invalid   | ``test=fault``           |
|      | resident. The replay hits it, faults again   |          | and frees the entry. Lookups of that set in  |                          |
|      | and repeats forever, and same-PASID requests |          | flight are looked up again, and waiters      |                          |
|      | read before the response raise duplicates.   |          | replay only after the write.                 |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R2   | Behind a fault the 512 park entries fill.    | High     | Only intake reserves a park entry. A replay  | Protocol models,         |
|      | The response arrives, but every replay needs |          | keeps its own entry at the head and waits    | ``test=parkfull``        |
|      | a free entry at admission, so all queues     |          | again in place, and replay has priority over |                          |
|      | stop. Re-parking a replay at the tail would  |          | intake.                                      |                          |
|      | also let later requests pass it.             |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R3   | In one cycle parking writes the new entry's  | Medium   | The old tail's link word is written in the   | ``test=replay``          |
|      | link and the old tail's link while replay    |          | decision cycle, the free list is in          |                          |
|      | reads a link. Two single-port link SRAMs     |          | flip-flops, new entries come from the bank   |                          |
|      | without masks cannot serve all three, so     |          | that replay does not read next, and intake   |                          |
|      | replay starves while another queue parks.    |          | waits while a replay is offered.             |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R4   | A credit or completion held for a whole hif  | Medium   | Hif inputs are sampled once per hif cycle on | ``test=workload``,       |
|      | cycle is counted at two core edges, and a    |          | the pair-load phase, and credit return has   | ``test=credit``          |
|      | single credit bit caps hits at 50%.          |          | one bit per header slot.                     |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R5   | With a toggle handshake on the register      | High     | Four-phase level handshake. On the other     | ``test=reset_reg``,      |
|      | port, a reset of the reg side repeats an     |          | side's reset each side drops its half and    | ``test=reset_core``      |
|      | access and a reset of the core side          |          | starts again only after the other half is    |                          |
|      | acknowledges one and loses it.               |          | low.                                         |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R6   | A reset of one side of a page-request queue  | High     | Both ends reset from either reset and held   | ``test=reset_prq``,      |
|      | clears only its own Gray pointer. The other  |          | at zero until both are released, with the    | ``test=reset_core``      |
|      | side sees stale entries, and the pointer     |          | page port closed. Pending faults are aborted |                          |
|      | jump changes several bits at once.           |          | and raised again, and unmatched responses    |                          |
|      |                                              |          | are dropped and counted.                     |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R7   | Credits and fetch tags kept in the core      | High     | Credit and in-flight fetch counts live in    | ``test=reset_hif``,      |
|      | domain go wrong at a core reset, and a stale |          | the hif domain. After a core reset           | ``test=reset_core``      |
|      | completion with a reused tag fills another   |          | completions are dropped until no fetch is in |                          |
|      | context. A hif reset loses a fetch whose     |          | flight. A hif reset aborts every fetch,      |                          |
|      | waiters then park forever.                   |          | wakes its waiters and relearns credits.      |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R8   | The reset reaches ``intake_ready`` through a | High     | Port ready and valid outputs are gated ahead | Port checks of the       |
|      | three-level tree, so three descriptors are   |          | of the reset tree, and ports open only after | testbench, in            |
|      | accepted after reset asserts and then lost.  |          | the tree releases, intake after the          | ``test=reset_core``,     |
|      |                                              |          | initialization walk.                         | ``test=reset_hif``,      |
|      |                                              |          |                                              | ``test=reset_prq``,      |
|      |                                              |          |                                              | ``test=reset_reg``       |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R9   | Reserved M7 tracks drawn as obstructions in  | High     | Blockages only in the block's own layout.    | Floorplan check, check   |
|      | the abstract leave the top no M7 track over  |          | The abstract obstructs M7 except the         | of the written LEF at    |
|      | the block, and a default abstract blocks all |          | reserved tracks.                             | hand-off                 |
|      | of M7.                                       |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| R10  | The power mesh needs M7 landings between M8  | Medium   | M7 carries only 0.032 um landings on free    | Sign-off grid, ir, drc,  |
|      | and M6, but wide landings cannot fit between |          | tracks, with M5 straps and via stacks on the | floorplan check          |
|      | reserved tracks 0.192 um apart, so the mesh  |          | 0.192 um period and single cut columns.      |                          |
|      | floats or shorts into the top's buses.       |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S1   | After a hif reset an old completion returns  | High     | The fetch tag carries a 5-bit generation,    | ``test=reset_hif``       |
|      | with a tag now reused by another context's   |          | advanced at each hif reset. Completions of   |                          |
|      | fetch, and fills it with the wrong PASID and |          | another generation are dropped and counted.  |                          |
|      | permissions.                                 |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S2   | Parking in one queue must write the old      | High     | Decision-stage writes take the bank first,   | Pipeline model,          |
|      | tail's link into the bank that replay of     |          | and the replay read, not yet in the          | ``test=replay``          |
|      | another queue is reading, and the decision   |          | pipeline, waits one cycle.                   |                          |
|      | stage cannot stall.                          |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S3   | After one miss, a busy queue replays one     | High     | Replay streams a list in consecutive cycles  | Pipeline model,          |
|      | request per six cycles, because each         |          | with links read ahead. When the head must    | ``test=replay``          |
|      | successor starts only when its head leaves   |          | wait again, the replays behind it are        |                          |
|      | the decision, so its list never drains and   |          | dropped and stay parked in place.            |                          |
|      | hits run near 17%.                           |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S4   | A fetch completing with an error status, or  | High     | Both end in an error outcome in queue order, | Message model,           |
|      | a failed permission check, has no defined    |          | with no header, freeing their entries and    | ``test=miss``,           |
|      | outcome. The request either refetches        |          | recording queue and cause in                 | ``test=csr``             |
|      | forever or holds its queue until the park    |          | ``ERROR_EVENT``.                             |                          |
|      | buffer stops all intake.                     |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S5   | Port valid and ready outputs gated by an     | Medium   | Ports are gated from registers that          | Port checks of the       |
|      | asynchronously asserted reset change inside  |          | synchronize both assertion and release. The  | testbench, in            |
|      | the neighbour's setup window, which can go   |          | logic behind enters reset after the gate     | ``test=reset_core``,     |
|      | metastable and lose or repeat transfers.     |          | closes and opens after it releases.          | ``test=reset_hif``,      |
|      |                                              |          |                                              | ``test=reset_prq``,      |
|      |                                              |          |                                              | ``test=reset_reg``       |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| S6   | While a page request is pending its recorded | High     | The fault entry keeps the handle. The        | Message model,           |
|      | way is replaced, and the context is fetched  |          | response invalidates the way whose tag       | ``test=fault``           |
|      | again into another way. The response         |          | matches, and a fetch of that handle in       |                          |
|      | invalidates the wrong way and the replay     |          | flight is marked stale.                      |                          |
|      | faults again.                                |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| F1   | The replay stream follows an entry appended  | High     | One successor record for each tail read in   | Pipeline model (``make   |
|      | after it read the tail, and reads that entry |          | flight, kept in list order in a FIFO of      | model``), assertion      |
|      | while it is the tail in turn, so a second    |          | eight that is emptied when the stream stops. | ``a_records_fit``. No    |
|      | tail read takes place before the first one's |          | An assertion fails on a push into a full     | testbench run yet holds  |
|      | replay decides. With one successor record    |          | FIFO.                                        | two records.             |
|      | the second append is either dropped, leaving |          |                                              |                          |
|      | the queue with no head after the next pop,   |          |                                              |                          |
|      | or overwrites the first, so a later request  |          |                                              |                          |
|      | passes an earlier one.                       |          |                                              |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| N1   | With more than four handles of one set       | High     | A filled way is held, and its fetch entry    | ``test=miss`` (set-fill  |
|      | fetched at once, a fill evicts the way of an |          | kept, until every queue head that the fill   | rounds), assertions      |
|      | earlier fill whose waiters have not yet      |          | woke has had its lookup judged. A held valid | ``a_hold_entry``,        |
|      | replayed. They miss and fetch again, and     |          | way is never a victim, and a fill that finds | ``a_hold_ready``,        |
|      | later fills can evict their ways again, so   |          | all four ways held is redone. A request      | ``a_hold_kept`` and      |
|      | whether a request ever leaves rests on       |          | waits on at most one fetch unless a          | ``a_hold_refill``        |
|      | timing.                                      |          | response, flush, uncorrectable error or hif  |                          |
|      |                                              |          | reset intervenes.                            |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| N2   | Correction of a data bit of a SEC-DED word   | Medium   | None in the design. A unit testbench of the  | ``make unit``            |
|      | is reached by no test. Error injection flips |          | tag and data codecs checks that every single | (``pasid_secded_tb``)    |
|      | only check bits, so a data decoder that      |          | error at every position is corrected and     |                          |
|      | leaves one data position uncorrected passes  |          | flagged, that every double error is detected |                          |
|      | every run, and the mutant survives.          |          | and that clean words pass unflagged, on 64   |                          |
|      |                                              |          | words of each code.                          |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| N3   | The page port's opening after a reset is     | Medium   | *Interface* (7.1) gives the exact opening    | Port checks of the       |
|      | given only as about six or eight edges, so   |          | edge from the synchronizer and tree stages,  | testbench,               |
|      | no run can check it. No run has ``csr_ack``  |          | and the bench checks it after every release. | ``test=reset_core``,     |
|      | rising or held high during a core reset, so  |          | Core resets are swept around a register      | ``test=reset_prq``       |
|      | its two rules there are never exercised.     |          | write, and each core and prq reset ends with |                          |
|      |                                              |          | a transfer at the edge that the port opens.  |                          |
+------+----------------------------------------------+----------+----------------------------------------------+--------------------------+

3 Budgets Without a Fault
=========================

The area and outline, the pin counts per edge, the hit latency, the SRAM read
and write paths with their derate, the four port budgets, the core-to-hif
hold, the hold-buffer share and the scan chain balance were recomputed in the
first review and found to close. The insertion delay of ``core_clk`` at the
slow corner was estimated at 315 to 400 ps against the 350 ps limit. This is
a risk to be measured at the first clock tree, not a shown fault.
