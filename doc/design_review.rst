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

