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
Rows F2.1 to F2.16 review the change that removes finding F2 (section 4).
Rows B.1 to B.30 review the change of release 2.0 that restores the bound
of one fetch per request (section 5). The rules that settle them are stated
in *Specification* and *Interface*.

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

4 Review of the Fix for F2
==========================

The change that removes finding F2 (*Specification*, 14.4) makes stale,
inside the lookup, a fill of the response's handle that is in cycle 3 or in
admission when the response decides. The review found F2.6, so the change
that was released also marks the fetch entry of such a fill stale in the
miss handler, and F2.11, which the documents now state. It was reviewed from
*Specification*, *Interface* and the change to ``pasid_lookup`` alone.
``pasid_miss``, ``pasid_decide`` and ``pasid_fault`` were read only where a
case needed their marks, wake-ups and aborts, as each row states, and
``pasid_order`` for their connections. Nothing was simulated or model-
checked for this review. Cycles are those of the response, counted as in
*Specification* 2.1 from its admission in cycle 2, so it writes the tag in
cycle 6 and decides in cycle 7. A window fill is a fill of the response's
handle taken in cycle 6 or 7 of the response.

The table below gives each case with what the changed RTL does, the
verdict, the fix or the reason for none, and the test or run that covers
it.

+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| No.    | Case                           | What happens                                       | Verdict    | Fix, or reason for none                | Covering test or run       |
+========+================================+====================================================+============+========================================+============================+
| F2.1   | A fill of the response's       | When the response decides in cycle 7 the fill is   | Fine       | None needed. This is the window of F2  | ``test=fault``, F2 parts 1 |
|        | handle taken in cycle 6 of the | in its cycle 3, and the response sets its stale    |            | (*Specification*, 14.4).               | to 4 (completion in cycles |
|        | response, its completion       | bit for cycle 4. It writes neither the tag in its  |            |                                        | 2 to 5), pipeline model    |
|        | having reached the core in     | cycle 6 nor the data in its cycle 7, and it        |            |                                        |                            |
|        | cycle 2 to 5.                  | reaches the decision, which wakes its waiters.     |            |                                        |                            |
|        |                                | They miss and fetch the entry as it is after the   |            |                                        |                            |
|        |                                | response. The miss handler does not mark this      |            |                                        |                            |
|        |                                | entry, because its fill has been taken. Read in    |            |                                        |                            |
|        |                                | ``pasid_lookup`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.2   | A fill of the handle taken in  | This needs the completion at the core in cycle 6,  | Fine       | None needed.                           | ``test=fault``, F2 part 5  |
|        | cycle 7 of the response.       | since a fill offered in cycle 6 would be taken     |            |                                        | (completion in cycle 6,    |
|        |                                | then. The fill is taken in the decision cycle, and |            |                                        | fill taken in cycle 7)     |
|        |                                | the response sets its stale bit for cycle 3. The   |            |                                        |                            |
|        |                                | miss handler skips the entry whose fill is taken   |            |                                        |                            |
|        |                                | in that cycle. The fill then goes on as in F2.1.   |            |                                        |                            |
|        |                                | Read in ``pasid_lookup`` and ``pasid_miss``.       |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.3   | Every fill of the handle taken | A response is taken in cycle 2 only with no fill   | Fine       | None needed. ``a_rsp_marks_reach``     | ``a_rsp_marks_reach`` in   |
|        | after the response has been    | or response in cycles 3 to 5 and none redone, so   |            | asserts that no fill or response is in | every run, ``test=fault``  |
|        | taken.                         | an earlier fill was taken at least four cycles     |            | cycles 4 to 6 when a response decides. | (parts 0 and 6 fall on     |
|        |                                | before it. That fill writes the tag by cycle 2 and |            |                                        | either side of the         |
|        |                                | the data by cycle 3, and the response reads the    |            |                                        | window), pipeline model    |
|        |                                | tags in cycle 3 after it. Cycles 3 to 5 take no    |            |                                        |                            |
|        |                                | fill, and cycles 6 and 7 are F2.1 and F2.2. A fill |            |                                        |                            |
|        |                                | taken from cycle 8 on belongs to an entry          |            |                                        |                            |
|        |                                | allocated after the decision in cycle 7, whose     |            |                                        |                            |
|        |                                | fetch leaves after the response, because the       |            |                                        |                            |
|        |                                | decision marked stale every other entry of the     |            |                                        |                            |
|        |                                | handle whose fill had not been taken, and a stale  |            |                                        |                            |
|        |                                | entry offers no fill. Read in ``pasid_lookup`` and |            |                                        |                            |
|        |                                | ``pasid_miss``.                                    |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.4   | A window fill (F2.1, F2.2)     | Another fill or response cannot flag it, because   | Fine       | None needed.                           | None yet                   |
|        | flagged by a table write and   | they are taken four cycles apart, and a stale fill |            |                                        |                            |
|        | redone.                        | is never redone for a set of held ways. Only a     |            |                                        |                            |
|        |                                | walk write to its set in its cycle 4 or 5 can flag |            |                                        |                            |
|        |                                | it. It is then redone from cycle 6 with its stale  |            |                                        |                            |
|        |                                | bit carried into cycle 3, on every pass, and still |            |                                        |                            |
|        |                                | writes nothing. Read in ``pasid_lookup``.          |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.5   | The hold of a filled way       | The stale fill reaches the decision, and its entry | Fine       | None in the RTL. *Specification* 5 and | Set-fill rounds of         |
|        | (*Specification*, 7.1) by a    | is held with the set and the way chosen in its     |            | 7.4 now say that the fetch entry of a  | ``test=miss``,             |
|        | window fill.                   | cycle 5 as if it wrote. That way is the one that   |            | fill made stale in the pipeline is     | ``a_hold_kept`` and        |
|        |                                | the response emptied, another invalid way, or the  |            | held until its waiters are judged,     | ``a_hold_ready`` for holds |
|        |                                | victim, a valid way of another context (the        |            | like any other.                        | in general. None yet for   |
|        |                                | pseudo-LRU way when all four are held). The hold   |            |                                        | the hold of a stale fill.  |
|        |                                | protects nothing for its waiters, which miss. It   |            |                                        |                            |
|        |                                | keeps that other context from eviction until they  |            |                                        |                            |
|        |                                | have been judged, and a later fill of the set that |            |                                        |                            |
|        |                                | finds all four ways valid and held is redone until |            |                                        |                            |
|        |                                | then. The woken heads are ready and need no fill   |            |                                        |                            |
|        |                                | to be judged, because a miss is judged whether it  |            |                                        |                            |
|        |                                | joins a fetch, allocates one or waits for a free   |            |                                        |                            |
|        |                                | entry. Only walk writes can flag them meanwhile,   |            |                                        |                            |
|        |                                | so the redo ends and nothing deadlocks. The stale  |            |                                        |                            |
|        |                                | fill itself is never redone for held ways. Read in |            |                                        |                            |
|        |                                | ``pasid_lookup``, ``pasid_miss`` and               |            |                                        |                            |
|        |                                | ``pasid_decide``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.6   | A miss of the handle decided   | The mark of the response in ``pasid_miss`` skips   | Defect,    | Fixed in ``pasid_miss``. The mark of   | Pipeline model at three    |
|        | after the response and before  | an entry whose fill has been taken, so the entry   | low, fixed | the response also sets the stale flag  | queues: without the mark   |
|        | the decision of a window fill. | of a window fill can still be joined until its     |            | of an entry of its handle that is      | it fails in cycle 40 once  |
|        |                                | fill decides in cycle 11 (cycle 12 after F2.2). A  |            | filling or whose fill is taken in that | the bound case of          |
|        |                                | lookup of the handle taken in cycle 3 or 4 decides |            | cycle, which are the fills that the    | *Specification* 15 is set  |
|        |                                | in cycle 8 or 9, and it is not flagged when the    |            | lookup marks, so no miss joins it. The | aside (14.2). No port      |
|        |                                | response found no way to write, which is the case  |            | flag ends when the entry is held, and  | check: the bench mutant    |
|        |                                | of F2. A lookup taken in cycle 6, when the fill is |            | ``a_stale_state`` allows it while      | that removes the mark      |
|        |                                | taken in cycle 7, reads the tags after the         |            | filling. *Specification* 5 states the  | survives, since only the   |
|        |                                | response's write and decides in cycle 11. Each of  |            | rule.                                  | latency changes (testbench |
|        |                                | them misses, joins the stale fetch, is woken by    |            |                                        | notes, 6)                  |
|        |                                | its fill, misses again and sends a new fetch. Its  |            |                                        |                            |
|        |                                | request then waits on two fetches after the        |            |                                        |                            |
|        |                                | response with no event between them. This breaks   |            |                                        |                            |
|        |                                | the rule of *Specification* 4.2 that a miss joins  |            |                                        |                            |
|        |                                | only a fetch that is not stale, and the bound of   |            |                                        |                            |
|        |                                | 7.1 as 14.5 counts it. Outcomes stay correct, and  |            |                                        |                            |
|        |                                | the request is late by one fetch. The lookup must  |            |                                        |                            |
|        |                                | come from a queue whose head does not wait, and    |            |                                        |                            |
|        |                                | with two queues both heads wait, one on the fault  |            |                                        |                            |
|        |                                | and one on the fetch. Read in ``pasid_miss`` and   |            |                                        |                            |
|        |                                | ``pasid_decide``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.7   | A flush and its walk at the    | The flush mark and the response marks set the same | Fine       | None needed.                           | None yet                   |
|        | same time as a response        | stale bits, and the miss handler takes both. A     |            |                                        |                            |
|        | (*Specification*, 7.4).        | walk write in cycle 3 of its slot never meets the  |            |                                        |                            |
|        |                                | tag write of the response in its cycle 6, because  |            |                                        |                            |
|        |                                | the slot three cycles after a fill or response     |            |                                        |                            |
|        |                                | stays empty. A walk write to the response's set in |            |                                        |                            |
|        |                                | its cycle 4 or 5 redoes the response, whose        |            |                                        |                            |
|        |                                | flagged pass does not decide, so the marks come    |            |                                        |                            |
|        |                                | only from the pass that decides. A window fill     |            |                                        |                            |
|        |                                | flagged by the walk stays stale (F2.4). No lookup  |            |                                        |                            |
|        |                                | is taken while the walk runs. Read in              |            |                                        |                            |
|        |                                | ``pasid_lookup`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.8   | An abort at a ``hif_clk``      | The abort frees only the entries whose completion  | Fine       | None needed. The fix does not depend   | None yet                   |
|        | reset (*Specification*, 5)     | has not arrived. A window fill already holds its   |            | on the hif domain.                     |                            |
|        | around the response, and a     | completion, so it is not aborted and is made stale |            |                                        |                            |
|        | core reset.                    | as in F2.1 and F2.2. An entry of the handle        |            |                                        |                            |
|        |                                | aborted in cycle 7 is freed by the abort ahead of  |            |                                        |                            |
|        |                                | the mark, with the same result. A fetch allocated  |            |                                        |                            |
|        |                                | after the abort leaves with the new generation     |            |                                        |                            |
|        |                                | after the response. A core reset clears the        |            |                                        |                            |
|        |                                | pipeline and every fetch entry, so nothing of the  |            |                                        |                            |
|        |                                | window outlives it. Read in ``pasid_miss``.        |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.9   | An abort at a ``prq_clk``      | The abort frees only the faults whose response has | Fine       | None needed. The fix adds nothing to   | None yet                   |
|        | reset (*Specification*, 6.3)   | not arrived, and no response is accepted while the |            | this path.                             |                            |
|        | around the response.           | prq domain is in reset. A response already         |            |                                        |                            |
|        |                                | accepted decides and marks in its cycle 7 as       |            |                                        |                            |
|        |                                | usual. An aborted fault has no response operation, |            |                                        |                            |
|        |                                | so nothing is emptied or marked, and the woken     |            |                                        |                            |
|        |                                | heads raise the page request again against the     |            |                                        |                            |
|        |                                | not-resident way (*Specification*, 14.5). An abort |            |                                        |                            |
|        |                                | in cycle 7 wakes the other heads, while the        |            |                                        |                            |
|        |                                | response wakes its own. Read in ``pasid_fault``    |            |                                        |                            |
|        |                                | and ``pasid_decide``.                              |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.10  | A failed page response         | The failed bit changes only the wake reason. The   | Fine       | None needed.                           | None yet. ``test=fault``   |
|        | (*Specification*, 6.2, codes 1 | response empties the way and marks the fetches and |            |                                        | sends failed responses     |
|        | to 3).                         | a window fill as a successful one does. The heads  |            |                                        | with no fill in their      |
|        |                                | waiting on the fault end with cause 5. The waiters |            |                                        | window.                    |
|        |                                | of a window fill fetch again and are decided on    |            |                                        |                            |
|        |                                | the entry that the host then returns, so a context |            |                                        |                            |
|        |                                | still not resident raises a new page request, its  |            |                                        |                            |
|        |                                | PASID having no fault pending. Before the fix they |            |                                        |                            |
|        |                                | reached the same outcome from the older entry, one |            |                                        |                            |
|        |                                | fetch earlier. Read in ``pasid_lookup`` and        |            |                                        |                            |
|        |                                | ``pasid_decide``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.11  | A failed fetch (completion     | The fill is stale, so the context is not cached as | Defect in  | *Interface* 3.6 and *Specification* 5  | None yet                   |
|        | status 1 to 3) whose fill is a | not present. The decision does not see the stale   | the        | now state that a failed fetch          |                            |
|        | window fill.                   | bit, so it still records the cause 4 event, and    | documents, | discarded by a response or a flush     |                            |
|        |                                | the waiters look up again and fetch instead of     | low, fixed | records the cause 4 event only when    |                            |
|        |                                | ending with cause 2. A failed completion of a      |            | its fill had been taken, and that its  |                            |
|        |                                | fetch that the response marked before its fill was |            | waiters fetch again. No RTL change.    |                            |
|        |                                | taken is dropped with no event. A fill made stale  |            |                                        |                            |
|        |                                | by a flush already behaves in the same way.        |            |                                        |                            |
|        |                                | *Interface* 3.6 and 4.2 give one event for every   |            |                                        |                            |
|        |                                | failed fetch and cause 2 for its waiters, and do   |            |                                        |                            |
|        |                                | not say that a fetch discarded by a response or    |            |                                        |                            |
|        |                                | flush records the event only by timing. Read in    |            |                                        |                            |
|        |                                | ``pasid_miss`` and ``pasid_decide``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.12  | An uncorrectable tag           | On the response's read the way counts as invalid,  | Fine       | None needed.                           | None yet. ``test=ecc`` has |
|        | (*Specification*, 7.5) on the  | so the response writes nothing and flags nothing   |            |                                        | no page response.          |
|        | response's read or on the      | (F2.6), but its marks do not depend on the hit and |            |                                        |                            |
|        | fill's read.                   | are made. The word stays in the table, reads as    |            |                                        |                            |
|        |                                | invalid and is taken by a later fill as a free     |            |                                        |                            |
|        |                                | way. On a window fill's read the fill is stale     |            |                                        |                            |
|        |                                | anyway, and the invalid way can be the one         |            |                                        |                            |
|        |                                | recorded for its hold, which another fill may      |            |                                        |                            |
|        |                                | still take. Both reads count in ``ECC_DETECTED``.  |            |                                        |                            |
|        |                                | A stale fill writes nothing, so an armed           |            |                                        |                            |
|        |                                | ``ECC_INJECT`` waits for the next fill that        |            |                                        |                            |
|        |                                | writes. Read in ``pasid_lookup``.                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.13  | A response whose handle has no | The response writes nothing and flags no lookup of | Fine       | None needed. The lookups of the handle | ``test=fault``, pipeline   |
|        | way in the table.              | the set. Its marks do not depend on the hit, so a  |            | in cycles 3 and 4 are not flagged,     | model                      |
|        |                                | window fill is made stale all the same. This is    |            | which is F2.6.                         |                            |
|        |                                | the case of F2, in which the context was evicted   |            |                                        |                            |
|        |                                | while its page request was pending. Read in        |            |                                        |                            |
|        |                                | ``pasid_lookup``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.14  | Two fills of the same handle.  | A miss joins only an entry that is neither stale   | Fine       | None needed.                           | ``a_match_unique``,        |
|        |                                | nor held, so a handle has at most one entry that   |            |                                        | ``test=fault`` (a context  |
|        |                                | can fill, and a stale entry never fills. Two fills |            |                                        | fetched again while its    |
|        |                                | of one handle therefore cannot both fall in the    |            |                                        | fault is pending)          |
|        |                                | window. A fill of the handle written before the    |            |                                        |                            |
|        |                                | response, whose entry still holds its way, has     |            |                                        |                            |
|        |                                | that way emptied by the response, and its waiters  |            |                                        |                            |
|        |                                | miss, which 7.1 counts as an event that allows one |            |                                        |                            |
|        |                                | more fetch. With the fix of F2.6, a filling stale  |            |                                        |                            |
|        |                                | entry and a new entry of the handle can exist      |            |                                        |                            |
|        |                                | together, and only the new one writes. Read in     |            |                                        |                            |
|        |                                | ``pasid_miss``.                                    |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.15  | A response taken while a fill  | The first cannot happen. A redone fill keeps fills | Fine       | None needed.                           | None yet                   |
|        | of the same handle is redone,  | and responses from admission in every cycle from   |            |                                        |                            |
|        | and a response that is redone. | its first pass to its last, so a response is taken |            |                                        |                            |
|        |                                | at least four cycles after that last pass, whose   |            |                                        |                            |
|        |                                | write, when it makes one, comes before the         |            |                                        |                            |
|        |                                | response reads the tags. A redone response does    |            |                                        |                            |
|        |                                | not decide on its flagged pass, and its slot in    |            |                                        |                            |
|        |                                | cycle 6 goes to its own redo, so no fill is taken  |            |                                        |                            |
|        |                                | there. The marks come from its last pass. Read in  |            |                                        |                            |
|        |                                | ``pasid_lookup``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| F2.16  | A fill of another handle in    | The marks compare the whole 32-bit handle, so a    | Fine       | None needed.                           | ``test=fault``, F2 parts 7 |
|        | the window.                    | fill of another handle taken in cycle 6 or 7 is    |            |                                        | and 8 (another context in  |
|        |                                | not made stale. It reads the tags after the        |            |                                        | cycles 5 and 6, written as |
|        |                                | response's write and writes as usual, possibly     |            |                                        | usual); a handle compare   |
|        |                                | into the way that the response emptied. Read in    |            |                                        | stuck at 1 fails them      |
|        |                                | ``pasid_lookup``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+

5 Review of the Bound Fix
=========================

Release 2.0 restores the bound of one fetch per request (*Specification*,
7.1) in ``pasid_decide``, ``pasid_miss`` and ``pasid_lookup``. Each queue
keeps the index of the fetch entry that its head holds (``hold_index``)
apart from its wait reason, so that a hit that waits on a fault of its PASID
(rule 9) or for a free fault entry keeps its hold. Heads that wait on faults
can then hold every way of a set, so a fill that finds all four ways valid
and held leaves the lookup without a decision and goes back to its fetch
entry, marked deferred. There it is parked until a hold ends, a response
decides or a flush starts, unless one of these came while the fill was in
the lookup (``parked``, ``freed_since``, ``way_event``). Fills that are not
deferred and waiting page responses go ahead of it. A flagged lookup, hit
or miss, joins a fetch of its handle in flight (``ready_fetch``), or else
the hold of a held entry of its handle that ``pasid_miss`` finds
(``ready_hold``).

A first form of the change let a fault-waiting head's hold go when such
holds would cover its set (a guard), and the deferral replaced it. The first
pass of this review, on the deferral without parking, found that a deferred
fill was offered again at once (B.5), that the guard parts of the testbench
expected the guard (B.6) and that a flagged hit joined nothing (B.21). The
RTL and the testbench were changed for all three, and the rows below review
the change as it now stands. They were worked from *Specification*,
*Interface* and the change itself, and ``pasid_decide``, ``pasid_miss`` and
``pasid_lookup`` were read around the changed lines for the wake-ups, entry
states and way choice that each row names, and the testbench where a row
says so. Nothing was model-checked for this review.

With the change, every run of the sign-off testbench, ``bound3``,
``held4`` and ``flagged`` were run in Verilator at seed 1, ``bound3``,
``held4``, ``flagged`` and ``test=fault`` at seeds 1 to 5, and ``test=miss``
at seeds 1 to 62. A probe in a scratch copy of the testbench counted the
fills that went back, the parked ones and their passes, and the joins of
flagged lookups. Every run passed, ``test=workload`` measured 99.951% of
hits, and no request of ``test=miss`` saw more than one fetch of its handle
in its window.

The table below gives each case with what the changed RTL does, the
verdict, the fix or the reason for none, and the test or run that covers
it.

+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| No.    | Case                           | What happens                                       | Verdict    | Fix, or reason for none                | Covering test or run       |
+========+================================+====================================================+============+========================================+============================+
| B.1    | A head woken by a fill hits    | The lookup is judged with ``class_hit`` and        | Fine       | None needed. This is the first break   | ``bound3`` in both         |
|        | its context and waits on a     | ``fault_match``, so ``keep_hold`` is set, and      |            | of the bound that release 2.0 removes  | simulators at seeds 1 to 5 |
|        | fault of another context of    | ``fill_waiter`` and ``hold_index`` keep their      |            | (*Specification*, 15).                 | (``make bound``)           |
|        | its PASID (rule 9), while a    | values while the reason becomes FAULT. The entry   |            |                                        |                            |
|        | third queue fetches other      | stays held and its way is never a victim, so the   |            |                                        |                            |
|        | contexts of its set            | third queue's fills take the other ways or go back |            |                                        |                            |
|        | (``bound3``).                  | to their entries (B.4). After the response the     |            |                                        |                            |
|        |                                | head hits the held way and emits, which ends the   |            |                                        |                            |
|        |                                | hold. Release 1.2 ended the hold at this decision. |            |                                        |                            |
|        |                                | Read in ``pasid_decide``.                          |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.2    | The part of ``test=fault``     | Queue 0 raises the fault and lets its hold go      | Defect in  | The part now expects another queue to  | ``test=fault`` at seeds 1  |
|        | that evicts a context while    | (rule 10), so six fills of the set evict the       | the        | hit the held context, then flushes the | to 5 in Verilator          |
|        | its page request is pending    | context, and queue 4 fetches it again. The head of | testbench, | table while the fault is pending, so   |                            |
|        | (finding S6).                  | queue 4, woken by that fill, now waits on the      | high,      | that a fetch of the context is in      |                            |
|        |                                | pending fault with its hold, so six more fills     | fixed      | flight at the response.                |                            |
|        |                                | cannot evict the context, and the part as written  |            |                                        |                            |
|        |                                | for release 1.2 fails at seed 1 with ``no fetch of |            |                                        |                            |
|        |                                | the evicted context in flight at its page          |            |                                        |                            |
|        |                                | response``. The RTL does what 7.1 states. Read in  |            |                                        |                            |
|        |                                | ``pasid_decide`` and the testbench.                |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.3    | A head whose lookups are       | A flagged lookup, whether it hit or missed, joins  | Fine       | None needed. B.21 gives the flagged    | Set-fill rounds of         |
|        | flagged by table writes again  | a fetch of its handle in flight that is not stale  |            | hit, and B.27 a head whose hold has    | ``test=miss``, seeds 38    |
|        | and again (``test=miss`` at    | (``ready_fetch``), waits on it and is given the    |            | lost its handle.                       | and 40 in Verilator and 7  |
|        | seeds 38 and 40 of release     | hold by its fill. When there is none, it takes the |            |                                        | in the four-state          |
|        | 1.2).                          | hold of a held entry of its handle that another    |            |                                        | simulator (``make          |
|        |                                | head holds (``ready_hold``) and waits with reason  |            |                                        | bound``). Seeds 1 to 62    |
|        |                                | READY. It then finds its context at each later     |            |                                        | pass in Verilator, with at |
|        |                                | lookup until it leaves, unless an event of 7.1     |            |                                        | most one fetch in a        |
|        |                                | comes first. A flagged lookup that finds neither   |            |                                        | window.                    |
|        |                                | holds nothing, as before, and a fetch of another   |            |                                        |                            |
|        |                                | queue must then go from miss to release between    |            |                                        |                            |
|        |                                | two of its lookups for a second one to follow.     |            |                                        |                            |
|        |                                | Read in ``pasid_decide`` and ``pasid_miss``.       |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.4    | Four queues whose heads hold   | No hold is given up. The fill finds all four ways  | Fine       | None needed.                           | ``held4`` in both          |
|        | the four ways of one set       | valid and held, leaves cycle 6 without a decision  |            |                                        | simulators (``make         |
|        | through fault waits, and a     | and goes back to its fetch entry, marked deferred, |            |                                        | bound``) and the held      |
|        | fill of a fifth handle of the  | where it waits until a way can have freed (B.5,    |            |                                        | parts of ``test=fault``.   |
|        | set.                           | B.25). Its waiters keep waiting on the same fetch, |            |                                        | The set-fill rounds of     |
|        |                                | and new misses of its handle join it. Fills that   |            |                                        | ``test=miss`` defer fills  |
|        |                                | are not deferred go first, and a waiting response  |            |                                        | whose ways ready heads     |
|        |                                | goes ahead of it, so it never holds a response     |            |                                        | hold.                      |
|        |                                | back. Each response wakes its holders, which are   |            |                                        |                            |
|        |                                | judged and let their holds go when they leave, and |            |                                        |                            |
|        |                                | the next pass of the fill takes the freed way. A   |            |                                        |                            |
|        |                                | request therefore never waits on a second fetch    |            |                                        |                            |
|        |                                | for want of a way, and *Interface* 5 needs no new  |            |                                        |                            |
|        |                                | event. Read in ``pasid_lookup`` and                |            |                                        |                            |
|        |                                | ``pasid_miss``.                                    |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.5    | A fill that went back to its   | It is no longer offered again at once. At its      | Weakness,  | Fixed in ``pasid_miss`` by ``parked``, | ``held4`` (``make          |
|        | entry while its set stays      | return the entry is parked (``parked``) unless a   | medium,    | ``freed_since`` and ``way_event``.     | bound``), the held parts   |
|        | held.                          | hold ended, a response decided or a flush started  | fixed      | *Specification* 7.1 and 2.3 state it.  | of ``test=fault``,         |
|        |                                | since the fill was taken (``freed_since``) or in   |            |                                        | set-fill rounds of         |
|        |                                | that cycle (``way_event``), and a parked entry is  |            |                                        | ``test=miss``              |
|        |                                | left out of the fills offered until the next such  |            |                                        |                            |
|        |                                | event. Each further pass therefore follows an      |            |                                        |                            |
|        |                                | event, and takes two admission slots (*Interface*, |            |                                        |                            |
|        |                                | 8.1). In ``held4`` the fills that go back make six |            |                                        |                            |
|        |                                | passes in all, where the first form made about 800 |            |                                        |                            |
|        |                                | in each part, and in ``test=miss`` at seed 1, 752  |            |                                        |                            |
|        |                                | of 853 returns park at once, as counted by a probe |            |                                        |                            |
|        |                                | in a scratch copy of the testbench. An event       |            |                                        |                            |
|        |                                | anywhere in the block wakes every parked fill, and |            |                                        |                            |
|        |                                | at most four fills can be parked (B.28). Read in   |            |                                        |                            |
|        |                                | ``pasid_miss`` and ``pasid_lookup``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.6    | The two guard parts that ended | They were written for the guard of the first form  | Defect in  | The parts expect the deferral, and     | ``held4`` and              |
|        | ``test=fault`` and the run     | of this change, in which the fourth fault-waiting  | the        | ``make bound`` runs ``held4`` in both  | ``test=fault`` at seeds 1  |
|        | ``guard4``.                    | head let its hold go, and failed with the          | testbench, | simulators.                            | to 5 in Verilator pass.    |
|        |                                | deferral. They are now held parts, run as          | high,      |                                        | The fifth request leaves   |
|        |                                | ``held4`` and at the end of ``test=fault``. Four   | fixed      |                                        | 46 or 47 cycles after the  |
|        |                                | heads hold a set through fault waits, the fill of  |            |                                        | response.                  |
|        |                                | a fifth handle must wait while the responses are   |            |                                        |                            |
|        |                                | held and let a fill of another set go ahead, and   |            |                                        |                            |
|        |                                | one response must let it take a way. Each handle   |            |                                        |                            |
|        |                                | of the set is then fetched once. Read in the       |            |                                        |                            |
|        |                                | testbench.                                         |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.7    | Fetch entries held through     | A held entry stays taken while any of its holders  | Fine,      | None in the RTL. *Specification* 15    | None yet                   |
|        | fault waits.                   | waits on a page request, and a fill that went back | stated     | states that held entries and fills     |                            |
|        |                                | keeps its entry until a way frees. All eight       |            | that went back can keep fetch entries  |                            |
|        |                                | entries can be taken so, by the heads of eight     |            | for the round trip of a page request.  |                            |
|        |                                | queues whose PASIDs have faults pending and by     |            |                                        |                            |
|        |                                | fills of the sets that they hold. Every miss of    |            |                                        |                            |
|        |                                | another handle then waits with reason FETCH_FULL   |            |                                        |                            |
|        |                                | until a response wakes a holder and its next       |            |                                        |                            |
|        |                                | lookup lets the entry go. ``STATUS`` counts a fill |            |                                        |                            |
|        |                                | that went back as a fetch in flight and a held     |            |                                        |                            |
|        |                                | entry as none. Responses need no fetch entry, so   |            |                                        |                            |
|        |                                | nothing deadlocks. Read in ``pasid_decide`` and    |            |                                        |                            |
|        |                                | ``pasid_miss``.                                    |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.8    | A flush and its walk while     | The walk writes every way invalid but frees no     | Fine       | None needed.                           | walk_meet (a flush in the  |
|        | heads hold ways and a fill     | held entry, since the flush mark skips held        |            |                                        | cycle a fill goes back)    |
|        | waits in its entry.            | entries. A holder misses at its next lookup and    |            |                                        | and walk_parked, at the    |
|        |                                | fetches again, which the flush allows              |            |                                        | end of test=fault          |
|        |                                | (*Specification*, 7.1). A fill takes the first     |            |                                        |                            |
|        |                                | invalid way, held or not, so no fill goes back     |            |                                        |                            |
|        |                                | until the set is full again. A fill waiting in its |            |                                        |                            |
|        |                                | entry, parked or not, is marked stale by the       |            |                                        |                            |
|        |                                | flush, and one that goes back in the cycle of the  |            |                                        |                            |
|        |                                | flush is made stale there, so either is dropped    |            |                                        |                            |
|        |                                | and its waiters fetch again. The start of the      |            |                                        |                            |
|        |                                | flush therefore wakes no fill that then writes,    |            |                                        |                            |
|        |                                | and the walk that empties the sets is no event     |            |                                        |                            |
|        |                                | (B.26). A flagged lookup after the flush can join  |            |                                        |                            |
|        |                                | a held entry whose way the flush emptied, or a     |            |                                        |                            |
|        |                                | filling fetch that the lookup made stale (7.4),    |            |                                        |                            |
|        |                                | and it then misses once more unless it is flagged  |            |                                        |                            |
|        |                                | again (B.27). Read in ``pasid_miss`` and           |            |                                        |                            |
|        |                                | ``pasid_lookup``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.9    | A page response of the held    | A head that holds the way of handle *h* waits on   | Fine       | None needed.                           | ``bound3``,                |
|        | handle, of a deferred fill's   | fault *p* of its PASID. When *p* is the fault of   |            |                                        | ``test=fault``. None yet   |
|        | handle, and a failed response. | *h* itself, raised by another queue's head, the    |            |                                        | for a failed response to a |
|        |                                | response writes the way of *h* invalid and wakes   |            |                                        | holding head or a deferred |
|        |                                | the head. It still holds the entry, misses at its  |            |                                        | fill.                      |
|        |                                | lookup, lets the hold go and fetches the entry as  |            |                                        |                            |
|        |                                | it is after the response, which is the response    |            |                                        |                            |
|        |                                | event of 7.1. When *p* belongs to another handle   |            |                                        |                            |
|        |                                | of the PASID, the way of *h* is untouched and the  |            |                                        |                            |
|        |                                | head hits it after the response (``bound3``). A    |            |                                        |                            |
|        |                                | response never marks a held entry, so a flagged    |            |                                        |                            |
|        |                                | lookup can join the hold of *h* while its way is   |            |                                        |                            |
|        |                                | invalid (B.27). A fill of *h* waiting in its       |            |                                        |                            |
|        |                                | entry, parked or not, is marked stale like any     |            |                                        |                            |
|        |                                | fetch that is not free or held, dropped in the     |            |                                        |                            |
|        |                                | next cycle, and its waiters fetch again. Every     |            |                                        |                            |
|        |                                | response decision is an event, so the parked fills |            |                                        |                            |
|        |                                | of other handles are offered again. A failed       |            |                                        |                            |
|        |                                | response wakes the head with reason PAGE, which is |            |                                        |                            |
|        |                                | ready, and rule 3 ends the request and its hold.   |            |                                        |                            |
|        |                                | Read in ``pasid_decide`` and ``pasid_miss``.       |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.10   | A failed fetch (completion     | The fill writes nothing while it waits in its      | Defect in  | *Interface* 3.6 and *Specification* 5  | None yet                   |
|        | status 1 to 3) whose fill is   | entry, and the cause 4 event is recorded only at   | the        | now record no event for a fetch marked |                            |
|        | deferred.                      | its decision. When a response of its handle or a   | documents, | while its fill waited for a way of a   |                            |
|        |                                | flush marks it there, parked or not, it is dropped | low, fixed | held set.                              |                            |
|        |                                | with no event, although the lookup had taken one   |            |                                        |                            |
|        |                                | of its passes. Read in ``pasid_miss`` and          |            |                                        |                            |
|        |                                | ``pasid_decide``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.11   | An uncorrectable tag or data   | An uncorrectable tag makes the held way read       | Fine       | None needed.                           | ``test=ecc`` (the extra    |
|        | word (*Specification*, 7.5).   | invalid, so another fill may take it while the     |            |                                        | fetch of each              |
|        |                                | holder waits on a fault. The holder then misses    |            |                                        | uncorrectable word), with  |
|        |                                | and fetches again. A deferred fill that reads such |            |                                        | no holding head            |
|        |                                | a tag finds an invalid way and takes it. An        |            |                                        |                            |
|        |                                | uncorrectable data word in the hit way makes a     |            |                                        |                            |
|        |                                | miss (rule 6), which ends a hold. A flagged lookup |            |                                        |                            |
|        |                                | that meets such a word counts as a miss and can    |            |                                        |                            |
|        |                                | join the hold of its own handle's entry, whose way |            |                                        |                            |
|        |                                | holds the bad word. It then misses at its next     |            |                                        |                            |
|        |                                | lookup, and the new fetch rewrites that way, whose |            |                                        |                            |
|        |                                | tag matches. These are events of 7.1. Read in      |            |                                        |                            |
|        |                                | ``pasid_lookup`` and ``pasid_decide``.             |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.12   | An abort at a ``hif_clk``      | The abort frees only entries that wait to be sent  | Fine       | None needed.                           | ``test=reset_hif``         |
|        | reset (*Specification*, 5).    | or to complete. Held entries and their holds stay, |            |                                        | (fetches in flight, no     |
|        |                                | fault waits included. A fill that went back has    |            |                                        | hold through a fault wait) |
|        |                                | its completion, so it is not aborted and stays     |            |                                        |                            |
|        |                                | parked or offered as before. The abort frees no    |            |                                        |                            |
|        |                                | way, and it is no event. A flagged lookup that     |            |                                        |                            |
|        |                                | joins an entry aborted in the same cycle takes     |            |                                        |                            |
|        |                                | reason READY from ``fetch_woken``, as a miss that  |            |                                        |                            |
|        |                                | joins it does, and one decided while the reset     |            |                                        |                            |
|        |                                | lasts joins an entry that is sent after it. Read   |            |                                        |                            |
|        |                                | in ``pasid_miss`` and ``pasid_decide``.            |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.13   | An abort at a ``prq_clk``      | ``fault_abort`` wakes every head that waits on a   | Fine       | None needed.                           | ``test=reset_prq``, whose  |
|        | reset (*Specification*, 6.3).  | fault, so every hold through a fault wait becomes  |            |                                        | heads keep holds through   |
|        |                                | a hold of a ready head in that cycle. Those heads  |            |                                        | fault waits                |
|        |                                | look up again, hit their held way and raise the    |            |                                        |                            |
|        |                                | page request again or wait on the new fault of     |            |                                        |                            |
|        |                                | their PASID with their hold. The abort is no       |            |                                        |                            |
|        |                                | event, since no way frees, and a parked fill of a  |            |                                        |                            |
|        |                                | set that they held is offered again when the first |            |                                        |                            |
|        |                                | of them leaves. A hit judged in the cycle of the   |            |                                        |                            |
|        |                                | abort takes reason READY and keeps its hold. Read  |            |                                        |                            |
|        |                                | in ``pasid_decide`` and ``pasid_miss``.            |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.14   | A core reset.                  | ``fill_waiter``, ``hold_index``, every fetch entry | Fine       | None needed.                           | ``test=reset_core``        |
|        |                                | with its ``deferred``, ``parked`` and              |            |                                        |                            |
|        |                                | ``freed_since`` bits, and the lookup pipeline are  |            |                                        |                            |
|        |                                | reset together, so no hold or parked fill outlives |            |                                        |                            |
|        |                                | the reset. Read in ``pasid_decide``,               |            |                                        |                            |
|        |                                | ``pasid_miss`` and ``pasid_lookup``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.15   | A full park buffer.            | A hold needs no park entry. A head that keeps its  | Fine       | None needed.                           | ``test=parkfull``          |
|        |                                | hold through a fault wait keeps its own park entry |            |                                        |                            |
|        |                                | as before. A flagged intake that joins a fetch or  |            |                                        |                            |
|        |                                | a hold becomes the head of its empty list in the   |            |                                        |                            |
|        |                                | entry that admission reserved for it. Replay still |            |                                        |                            |
|        |                                | needs no entry, so a full buffer stops only        |            |                                        |                            |
|        |                                | intake. Read in ``pasid_decide``.                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.16   | Replay order within a queue.   | The change writes only ``reason_kind``,            | Fine       | None needed.                           | ``test=replay``,           |
|        |                                | ``reason_index``, ``fill_waiter`` and              |            |                                        | ``test=miss``, pipeline    |
|        |                                | ``hold_index``. A flagged lookup that now waits on |            |                                        | model (per-queue order)    |
|        |                                | a fetch stays in place as the head and stops the   |            |                                        |                            |
|        |                                | stream, as every wait does, and the replays behind |            |                                        |                            |
|        |                                | it are dropped by rule 1. A flagged intake whose   |            |                                        |                            |
|        |                                | list is not empty parks at the tail by rule 2 and  |            |                                        |                            |
|        |                                | is not judged. List pointers and pops are          |            |                                        |                            |
|        |                                | unchanged. Read in ``pasid_decide``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.17   | The F2 marks of release 1.2    | A flagged lookup joins only an entry that matches, | Fine       | None needed.                           | ``test=fault`` (parts of   |
|        | (section 4): the stale bits of | which is neither stale nor held, so it never joins |            |                                        | F2) at seeds 1 to 5,       |
|        | cycles 3 and 4 and the marks   | a fetch that a response or the mark of F2.6 made   |            |                                        | pipeline model             |
|        | of the miss handler.           | stale. A response never marks a held entry, and a  |            |                                        |                            |
|        |                                | flagged lookup can join the hold of a window fill  |            |                                        |                            |
|        |                                | (F2.5), whose way does not hold the handle. That   |            |                                        |                            |
|        |                                | head misses at its next lookup that is not         |            |                                        |                            |
|        |                                | flagged, after the response, which 7.1 counts      |            |                                        |                            |
|        |                                | (B.27). A fill goes back only when it is not stale |            |                                        |                            |
|        |                                | (``a_defer_fresh``), and no response decides while |            |                                        |                            |
|        |                                | a fill is in cycles 4 to 6                         |            |                                        |                            |
|        |                                | (``a_rsp_marks_reach``), so no return meets a      |            |                                        |                            |
|        |                                | response. When a response decides, a fill of its   |            |                                        |                            |
|        |                                | handle is waiting in its entry, parked or not,     |            |                                        |                            |
|        |                                | which the mark makes stale, or in cycle 3 or       |            |                                        |                            |
|        |                                | admission, where the marks of the lookup reach it. |            |                                        |                            |
|        |                                | Read in ``pasid_lookup`` and ``pasid_miss``.       |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.18   | A flagged lookup that races a  | One operation decides per cycle, so the flagged    | Fine       | None needed.                           | ``a_hold_entry``,          |
|        | fill decision, a return to the | lookup and the fill never decide together. Before  |            |                                        | ``a_put_back``, the        |
|        | entry or an entry freed in the | the fill decides its entry is filling or done and  |            |                                        | flagged parts of           |
|        | same cycle.                    | matches, and the lookup waits on it, also while    |            |                                        | ``test=miss``              |
|        |                                | the fill waits in its entry, parked or not, and is |            |                                        |                            |
|        |                                | given the hold by ``filled``. From the fill's      |            |                                        |                            |
|        |                                | decision on the entry is held and its holders are  |            |                                        |                            |
|        |                                | registered, so ``ready_hold`` finds them.          |            |                                        |                            |
|        |                                | ``ready_hold`` needs ``fetch_hold`` of the entry,  |            |                                        |                            |
|        |                                | so it never joins an entry freed in that cycle for |            |                                        |                            |
|        |                                | want of holders, and only the decided queue can    |            |                                        |                            |
|        |                                | drop a hold in a cycle. A fill that is not stale   |            |                                        |                            |
|        |                                | always wakes the head that began its fetch, which  |            |                                        |                            |
|        |                                | cannot be judged within five cycles of the fill's  |            |                                        |                            |
|        |                                | decision, so a lookup flagged by its own handle's  |            |                                        |                            |
|        |                                | fill always finds the hold. Read in                |            |                                        |                            |
|        |                                | ``pasid_decide`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.19   | Two held entries of one        | After a response, a flush or an uncorrectable word | See B.27   | See B.27.                              | Run lost (see B.27)        |
|        | handle.                        | a handle can have two held entries, one whose way  |            |                                        |                            |
|        |                                | no longer holds it and one of a later fetch.       |            |                                        |                            |
|        |                                | ``held_index`` names the lowest. When that one has |            |                                        |                            |
|        |                                | no holder left, ``ready_hold`` takes nothing. When |            |                                        |                            |
|        |                                | it is the one with the wrong way, a flagged lookup |            |                                        |                            |
|        |                                | takes a hold that keeps nothing of its own (B.27). |            |                                        |                            |
|        |                                | Read in ``pasid_miss``.                            |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.20   | The hold index of a queue      | A head that emits or ends in an error is judged    | Fine       | None needed.                           | ``a_hold_ready`` in every  |
|        | whose list empties, and the    | with ``keep_hold`` clear, so ``fill_waiter`` falls |            |                                        | run                        |
|        | next intake.                   | with the pop and ``a_hold_ready`` holds.           |            |                                        |                            |
|        |                                | ``hold_index`` keeps its old value but is read     |            |                                        |                            |
|        |                                | only while ``fill_waiter`` is set. A judged intake |            |                                        |                            |
|        |                                | finds ``fill_waiter`` clear and can set it only    |            |                                        |                            |
|        |                                | through ``ready_hold``, which makes it the head of |            |                                        |                            |
|        |                                | its list with reason READY. Read in                |            |                                        |                            |
|        |                                | ``pasid_decide``.                                  |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.21   | A flagged lookup that hit.     | ``ready_fetch`` and ``ready_hold`` no longer need  | Defect,    | Fixed in ``pasid_decide``. The miss    | Set-fill rounds of         |
|        |                                | a miss, so a flagged lookup that hit joins a fetch | medium,    | term of ``ready_fetch`` and            | ``test=miss`` (``make      |
|        |                                | of its handle or the hold of a held entry of its   | fixed      | ``ready_hold`` is removed.             | bound``), ``test=flagged`` |
|        |                                | handle as a miss does. In the sequence traced on   |            |                                        |                            |
|        |                                | the first form at seed 17 (round ``rotation_6``),  |            |                                        |                            |
|        |                                | the flagged hit of queue 26 now takes the hold of  |            |                                        |                            |
|        |                                | the entry that wrote its context, and its way      |            |                                        |                            |
|        |                                | stays until it leaves. A flagged hit can meet a    |            |                                        |                            |
|        |                                | fetch of its handle in flight only when its handle |            |                                        |                            |
|        |                                | left the table after its tag read and a miss of    |            |                                        |                            |
|        |                                | the handle decided before it. A response or a walk |            |                                        |                            |
|        |                                | that empties the way flags the lookup, the         |            |                                        |                            |
|        |                                | response marks every fetch of the handle, and a    |            |                                        |                            |
|        |                                | miss that read the tags after either decides after |            |                                        |                            |
|        |                                | the lookup, so this does not occur. An             |            |                                        |                            |
|        |                                | uncorrectable data word makes a miss, not a hit. A |            |                                        |                            |
|        |                                | flagged hit can hold an entry whose way has lost   |            |                                        |                            |
|        |                                | its handle only in the case of B.19 (B.27). In     |            |                                        |                            |
|        |                                | ``test=miss`` at seeds 1 to 62, 733 flagged hits   |            |                                        |                            |
|        |                                | took a hold, each of the entry whose way they hit, |            |                                        |                            |
|        |                                | and none joined a fetch (probe). Read in           |            |                                        |                            |
|        |                                | ``pasid_decide`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.22   | A hit that waits for a free    | At 32 queues the 32 fault entries are never all    | Fine, not  | None in the RTL. A run needs 64 or 128 | None at full size. The     |
|        | fault entry (FAULT_FULL) keeps | taken when a head needs one (*Specification*,      | covered    | queues.                                | pipeline model has one     |
|        | its hold.                      | 6.1), so this term of ``keep_hold`` is never true  |            |                                        | fault entry.               |
|        |                                | in a run, and a mutant that removes it survives.   |            |                                        |                            |
|        |                                | Read in ``pasid_decide``.                          |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.23   | The assertions of the change.  | ``a_hold_ready`` now allows a holder with reason   | Fine       | None needed.                           | ``a_hold_ready``,          |
|        |                                | READY, PAGE, FAULT or FAULT_FULL.                  |            |                                        | ``a_defer_fresh``,         |
|        |                                | ``a_defer_fresh`` checks that a fill that goes     |            |                                        | ``a_put_back``,            |
|        |                                | back carries no stale mark and was not flagged,    |            |                                        | ``a_hold_entry``,          |
|        |                                | and ``a_put_back`` that only a filling entry goes  |            |                                        | ``a_hold_kept`` in every   |
|        |                                | back. No assertion checks that a parked fill is    |            |                                        | run                        |
|        |                                | offered again after an event, or that a fill that  |            |                                        |                            |
|        |                                | went back decides, which is a property of the      |            |                                        |                            |
|        |                                | whole ordering engine and is left to the bench's   |            |                                        |                            |
|        |                                | time limits (B.29). Read in ``pasid_decide``,      |            |                                        |                            |
|        |                                | ``pasid_lookup`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.24   | Timing of the changed decision | ``keep_hold`` takes the pending-fault match, the   | Fine       | None needed.                           | None yet. The placed setup |
|        | and admission.                 | latest input of the decision (*Specification*,     |            |                                        | report of release 2.0.     |
|        |                                | 2.2), through one more gate into the hold flag of  |            |                                        |                            |
|        |                                | the selected queue. ``ready_fetch`` and            |            |                                        |                            |
|        |                                | ``ready_hold`` no longer wait on the hit.          |            |                                        |                            |
|        |                                | ``fill_ready`` now also waits on the search for a  |            |                                        |                            |
|        |                                | fill that is not deferred among the eight entries, |            |                                        |                            |
|        |                                | which settles from registers, ``parked`` among     |            |                                        |                            |
|        |                                | them. ``way_event`` takes ``fetch_hold``, which    |            |                                        |                            |
|        |                                | already fed the free of an unheld entry, into      |            |                                        |                            |
|        |                                | registers of the miss handler. Read in             |            |                                        |                            |
|        |                                | ``pasid_decide`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.25   | The events that let a parked   | A fill reads the tags in cycle 3 and the held ways | Fine       | None needed.                           | ``held4``, the set-fill    |
|        | fill be offered again, against | in cycle 4, from the state of the held entries. A  |            |                                        | rounds of ``test=miss``.   |
|        | the cycles of its pass.        | hold that ends in cycle 2 or 3 frees its entry     |            |                                        | Only the time limits of    |
|        |                                | before cycle 4, so the fill sees that way free,    |            |                                        | the runs would show a lost |
|        |                                | and one that ends in cycle 4 is still seen held. A |            |                                        | event.                     |
|        |                                | response decides only with no fill in cycles 4 to  |            |                                        |                            |
|        |                                | 6, so its write comes before the tag read. A flush |            |                                        |                            |
|        |                                | in cycles 2 to 5 makes the fill stale, and in      |            |                                        |                            |
|        |                                | cycle 6 makes it stale as it goes back.            |            |                                        |                            |
|        |                                | ``freed_since`` records every event from cycle 3   |            |                                        |                            |
|        |                                | on, over the passes of a fill redone after a       |            |                                        |                            |
|        |                                | conflict flag too, since only a new offer clears   |            |                                        |                            |
|        |                                | it, and the return also takes the event of its own |            |                                        |                            |
|        |                                | cycle. No event after the held sample is lost. One |            |                                        |                            |
|        |                                | before it costs a pass at most. Read in            |            |                                        |                            |
|        |                                | ``pasid_miss`` and ``pasid_lookup``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.26   | A flush walk that empties a    | Replay and intake are not admitted during the      | Weakness,  | The end of the walk is an event of     | walk_parked: the end of    |
|        | held set while a fill of that  | walk, and every fetch waiting at the flush is      | low, fixed | way_event in pasid_miss (commit        | test=fault and             |
|        | set is parked.                 | dropped or made stale, so only the fetch of a      |            | 906249a), and 7.1 names it.            | +test=walk_parked, 6 of 10 |
|        |                                | lookup that decides in the first cycles after the  |            |                                        | parts park during the      |
|        |                                | flush write can fill during the walk. Four heads   |            |                                        | walk, in Verilator at      |
|        |                                | hold set 200 through fault waits, as in ``held4``, |            |                                        | seeds 1 to 5 and the       |
|        |                                | and a lookup of a fifth handle of that set decides |            |                                        | four-state simulator at    |
|        |                                | just after the flush write and misses. Its fill    |            |                                        | seed 1; fails with the end |
|        |                                | arrives while the walk is near set 30, finds set   |            |                                        | of the walk taken out of   |
|        |                                | 200 valid and held, and parks. The walk then       |            |                                        | way_event                  |
|        |                                | writes the set invalid with no event, and the fill |            |                                        |                            |
|        |                                | is offered again only at the next hold end,        |            |                                        |                            |
|        |                                | response or flush in the block, here the first     |            |                                        |                            |
|        |                                | page response, while fills of other handles take   |            |                                        |                            |
|        |                                | the emptied ways. *Specification* 7.1 names the    |            |                                        |                            |
|        |                                | start of a flush as the event, which wakes no fill |            |                                        |                            |
|        |                                | that then writes (B.8). No fill stops for good,    |            |                                        |                            |
|        |                                | since the holders leave or are answered. Read in   |            |                                        |                            |
|        |                                | ``pasid_lookup`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.27   | A flagged head that holds an   | A held way can lose its handle while holders of    | Defect,    | pasid_miss keeps a lost bit per entry  | Run lost (make lost) and   |
|        | entry whose way has lost its   | its entry wait, by a response of the handle (a     | medium,    | (commit 906249a), set at the release   | the end of test=fault:     |
|        | handle, and whose lookups are  | window fill of F2.5 included), a flush or an       | fixed      | of a fill that wrote nothing and by a  | response, flush and ECC    |
|        | flagged again and again.       | uncorrectable tag. For example, the head of queue  |            | response of the handle or a flush      | forms. The ECC form broke  |
|        |                                | 1 holds entry 0, way 0 of handle *h*, and waits on |            | while held; held_map skips lost        | the bound on release 2.0   |
|        |                                | the fault of *h* that queue 2 raised. The response |            | entries, and ready_hold replaces the   | (L.1)                      |
|        |                                | empties way 0 and wakes it, and it waits for the   |            | hold of a lost entry (7.1). Release    |                            |
|        |                                | replay engine. The request of *h* that is now the  |            | 2.1 also sets it when an unflagged     |                            |
|        |                                | oldest of queue 3 is flagged by a fill of the set, |            | read finds the held way invalid (L.1). |                            |
|        |                                | finds no fetch of *h* and takes the hold of entry  |            |                                        |                            |
|        |                                | 0 (B.19). Queue 4 then misses *h*, and its fetch   |            |                                        |                            |
|        |                                | fills way 1 and decides between two lookups of     |            |                                        |                            |
|        |                                | queue 3. The next lookup of queue 3 hits way 1 but |            |                                        |                            |
|        |                                | is flagged again, and ``!sel_holds`` keeps it on   |            |                                        |                            |
|        |                                | entry 0. When queue 4 leaves, way 1 can be         |            |                                        |                            |
|        |                                | evicted, and a fetch of queue 5 can pass queue 3   |            |                                        |                            |
|        |                                | likewise before it misses and waits on a third.    |            |                                        |                            |
|        |                                | The window rule of 7.1 is exceeded with no event   |            |                                        |                            |
|        |                                | in the request's window, as in release 1.2, though |            |                                        |                            |
|        |                                | the request waits on one fetch only. Read in       |            |                                        |                            |
|        |                                | ``pasid_decide`` and ``pasid_miss``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.28   | The order of parked fills, new | A parked fill takes no admission slot. After an    | Fine,      | None needed. *Specification* 15 bounds | ``held4`` (a fill of       |
|        | fills and page responses.      | event every parked fill is offered again, after    | stated     | the wait of a request that waits on a  | another set goes ahead),   |
|        |                                | every new fill and every waiting response, the     |            | fetch or holds a way in fetches and    | set-fill rounds of         |
|        |                                | lowest entry first, and one that finds its set     |            | not in cycles, and lists fills and     | ``test=miss``              |
|        |                                | still held parks again, so the next gets its pass  |            | responses going ahead.                 |                            |
|        |                                | before the following event. A full set needs four  |            |                                        |                            |
|        |                                | held entries of the eight, so at most four fills   |            |                                        |                            |
|        |                                | are parked, and ``test=miss`` reaches four. A new  |            |                                        |                            |
|        |                                | fill of another handle of the same set goes ahead  |            |                                        |                            |
|        |                                | and can take the way that an event freed, and      |            |                                        |                            |
|        |                                | responses keep going ahead, so a fill that went    |            |                                        |                            |
|        |                                | back waits a time that neither bounds. Its waiters |            |                                        |                            |
|        |                                | still wait on the same fetch. Read in              |            |                                        |                            |
|        |                                | ``pasid_miss`` and ``pasid_lookup``.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.29   | The checks of the parking and  | No assertion checks that a parked fill is offered  | Fine,      | None in the RTL. Since release 2.1     | Pipeline model (make       |
|        | of the flagged hit.            | again after an event. The pipeline model in the    | partly     | B.26 and B.27 have testbench cases     | bound, run model-3),       |
|        |                                | tree has the parking, with a response decision and | covered    | (walk_parked, run lost), and the       | held4, walk_parked, run    |
|        |                                | the release of an unheld entry as its events, and  |            | pipeline model has the flush, the lost | lost                       |
|        |                                | the join of any flagged lookup, but it was not run |            | and read marks and the fetch window of |                            |
|        |                                | for this review. It leaves out the flush (14.6),   |            | 7.1.                                   |                            |
|        |                                | so B.26 is beyond it at any size, and its bound    |            |                                        |                            |
|        |                                | counts the fetches that a request waits on, which  |            |                                        |                            |
|        |                                | B.27 keeps at one, so it cannot show B.27 either.  |            |                                        |                            |
|        |                                | At full size the time limits of the testbench and  |            |                                        |                            |
|        |                                | ``held4`` check the parking. Read in the pipeline  |            |                                        |                            |
|        |                                | model.                                             |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| B.30   | The documents of the change.   | *Specification* 1.5 and 15 still say that a        | Defect in  | 1.5 and 15 say a flagged lookup, 1.5   | None needed                |
|        |                                | flagged miss joins a fetch or a hold, where 7.1,   | the        | gives the wait for an event, and 7.1   |                            |
|        |                                | rule 4 and the RTL join any flagged lookup, and    | documents, | names the end of the walk.             |                            |
|        |                                | 1.5 gives the return of a fill to its entry        | low, fixed |                                        |                            |
|        |                                | without the wait for an event. 7.1 lacks the walk  |            |                                        |                            |
|        |                                | among the events that free a way (B.26).           |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+

6 Review of the Lost Mark of Release 2.1
=========================================

Release 2.1 extends the lost mark of a held entry (*Specification*, 7.1).
The testbench run ``lost`` showed that a held way whose stored tag word
becomes uncorrectable breaks the bound of 7.1 in the sequence of row B.27,
because release 2.0 set the mark only at a response of the handle, a flush
or a fill that wrote nothing. Release 2.1 marks an entry lost also when a
tag read that no table write has flagged finds its way invalid. The rows
below were worked from *Specification*, the change and the runs that they
name, and ``pasid_lookup``, ``pasid_miss`` and ``pasid_decide`` were read
around the changed lines.

+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| Row    | Case                           | Reading                                            | Verdict    | Change                                 | Covering test or run       |
+========+================================+====================================================+============+========================================+============================+
| L.1    | An uncorrectable tag word in a | A head woken by the fill of handle h holds way 0   | Defect,    | pasid_lookup marks a held entry lost   | Run lost (ECC form, 0      |
|        | held way (review row B.27,     | of its set through a wait on a pending fault of    | medium,    | (held_way_empty) when a tag read in    | fetches in every window    |
|        | third form).                   | its PASID (rule 9). The stored tag word of way 0   | fixed      | cycle 5 that no table write has        | after the fix), the ECC    |
|        |                                | becomes uncorrectable. Another handle's fill takes |            | flagged finds its way invalid, an      | parts at the end of        |
|        |                                | the way, which now counts as invalid, and queue 8  |            | uncorrectable word included;           | test=fault, sign-off fault |
|        |                                | fetches h again. The flagged lookup of queue 10    |            | pasid_miss sets lost from it.          | held_way_empty_removed     |
|        |                                | finds no fetch of h in flight and takes the hold   |            | Specification 7.1 and 7.5 say so.      |                            |
|        |                                | of entry 0, whose way no longer holds h, because   |            |                                        |                            |
|        |                                | release 2.0 set the lost mark only at a response   |            |                                        |                            |
|        |                                | of the handle, a flush or a fill that wrote        |            |                                        |                            |
|        |                                | nothing. Privileged requests of h from other       |            |                                        |                            |
|        |                                | queues then fetch h one after another, and queue   |            |                                        |                            |
|        |                                | 10 sees 4 fetches of h in its window against the 2 |            |                                        |                            |
|        |                                | of 7.1, with no event in it (run lost, ECC form,   |            |                                        |                            |
|        |                                | offsets 5 to 8, in both simulators at every seed). |            |                                        |                            |
|        |                                | Read in pasid_miss and pasid_lookup.               |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| L.2    | A flagged read and the new     | Only an unflagged read marks an entry, because a   | Fine       | None needed.                           | Run lost, ECC form         |
|        | mark.                          | read flagged by a table write may have read the    |            |                                        |                            |
|        |                                | set before the fill that the hold names wrote it,  |            |                                        |                            |
|        |                                | and would then see the way as it was. A flagged    |            |                                        |                            |
|        |                                | lookup can therefore still join an entry whose way |            |                                        |                            |
|        |                                | became invalid when no unflagged read of the set   |            |                                        |                            |
|        |                                | came between, as in the first lookup of queue 10   |            |                                        |                            |
|        |                                | in L.1. The next unflagged read of the set, by a   |            |                                        |                            |
|        |                                | miss of another queue or by a fill, marks the      |            |                                        |                            |
|        |                                | entry, and the flagged head then moves to another  |            |                                        |                            |
|        |                                | hold of its handle through fetch_held_lost, so     |            |                                        |                            |
|        |                                | fetches by other queues cannot follow one another. |            |                                        |                            |
|        |                                | Read in pasid_lookup and pasid_decide.             |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| L.3    | A fill in cycle 6 in the cycle | Such a fill writes its way, and its decision comes | Weakness,  | None beyond L.1.                       | Pipeline model (make       |
|        | in which a flush is written.   | one cycle later, when flush is low, so release 2.0 | low,       |                                        | bound)                     |
|        |                                | held its entry without the lost mark although the  | removed by |                                        |                            |
|        |                                | walk then empties the way. A flagged lookup could  | L.1        |                                        |                            |
|        |                                | then join it as in L.1. Found by reading and by    |            |                                        |                            |
|        |                                | the pipeline model (its copy with the flush fails  |            |                                        |                            |
|        |                                | in cycle 14 on the lost-mark assertion). With the  |            |                                        |                            |
|        |                                | change of L.1 the first unflagged read of the set  |            |                                        |                            |
|        |                                | after the walk passes it marks the entry, as in    |            |                                        |                            |
|        |                                | L.2. Not built in the testbench.                   |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| L.4    | A head that hits and waits on  | A request whose lookup is not flagged and hits a   | Weakness,  | A hold for such a hit needs the set    | Run lost with              |
|        | a fault without a hold.        | context, then waits on a pending fault of its      | open       | and way of the hit kept for each queue | +lost_offsets=14 (not in   |
|        |                                | PASID (rule 9), holds nothing, because only a      |            | apart from the fetch entries, which is | sign-off)                  |
|        |                                | fill's waiters and flagged lookups take a hold.    |            | new registers in every queue and not   |                            |
|        |                                | While it waits, other queues can miss its handle   |            | an ECO. Left to the next release,      |                            |
|        |                                | one after another once fills evict the way. With   |            | which is laid out anew; listed in      |                            |
|        |                                | the sweep of run lost widened to 14 offsets        |            | Specification 15.                      |                            |
|        |                                | (+lost_offsets=14), offsets 9 to 13 of the flush   |            |                                        |                            |
|        |                                | and ECC forms give 4 fetches against 2 on the RTL  |            |                                        |                            |
|        |                                | of release 2.0 and on that of release 2.1          |            |                                        |                            |
|        |                                | (Verilator, seed 1), because the lookup of queue   |            |                                        |                            |
|        |                                | 10 then comes after the fill. The request itself   |            |                                        |                            |
|        |                                | still waits on one fetch, so the bound holds in    |            |                                        |                            |
|        |                                | fetches waited on and not in the window rule of    |            |                                        |                            |
|        |                                | 7.1. Read in pasid_decide.                         |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
| L.5    | The copy of the lost-mark      | The ECO copies the logic that the new synthesis    | Fine       | See release notes 2.1.                 | Sign-off frozen, equiv and |
|        | logic into the routed layout.  | gives the eight lost registers, and that of the    |            |                                        | slack (runs eco-5 and      |
|        |                                | six bits of the count of fault entries in use,     |            |                                        | eco-6)                     |
|        |                                | whose new adder tree the equivalence check could   |            |                                        |                            |
|        |                                | not prove equal to the start's within its conflict |            |                                        |                            |
|        |                                | limit (run record-9). The lost cone needs 8-bit    |            |                                        |                            |
|        |                                | set compares for eight entries and the tag         |            |                                        |                            |
|        |                                | decoders, far more gates of each kind than the     |            |                                        |                            |
|        |                                | spare clusters near the cone hold (24 XOR2 in the  |            |                                        |                            |
|        |                                | whole block), so it is made with new cells and no  |            |                                        |                            |
|        |                                | cell of the start moves.                           |            |                                        |                            |
+--------+--------------------------------+----------------------------------------------------+------------+----------------------------------------+----------------------------+
