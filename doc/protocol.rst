Spill and refill protocol models
================================

The ordering rules of the engine (specification, section "Engine and ordering rules") are checked in two Murphi models under ``murphi/``. The message model follows pages, frames, staging slots and AXI4 transfers one event at a time, with responses in any order that AXI4 allows. The pipeline model follows one pixel port and the engine clock by clock, with the skid buffer, translate stage, request register, bank grant and page-table writes of the unit interfaces. Both were written and checked before the engine RTL, and the RTL follows the decisions listed below.

Running the models
------------------

You need the Debian package ``rumur`` and gcc. Run::

    make model

Each model is translated to C, compiled with ``-O2 -mcx16`` and run on four threads with a limit of 300 s. The target fails when a model reports an error, leaves a cover point unhit, fails a liveness property, crashes or runs out of time. Logs are written to ``build/murphi/``.

=================  ======================================  =========  ========
Model              Size                                    States     Run time
=================  ======================================  =========  ========
``tbm_messages``   3 pages, 2 frames, 2 ports, 2 spill     617,854    50 s
                   and 2 refill slots, 2 attachments
``tbm_pipeline``   3 pages, 2 frames, 1 port in full and   1,075,503  180 s
                   1 port by its faults, 1 bank
=================  ======================================  =========  ========

Both models check these properties:

==========  ===========================================================================
Property    Check
==========  ===========================================================================
Ownership   No two pages that are not ``ABSENT`` share a frame, a free frame has no page,
            and an evicted page keeps its frame until its write response.
Data        Every copy of a page (frame, memory, staging slot) is tagged with its page and
            with whether it holds the last write. A pixel read, a refill and the stored
            memory image at pass end must hold the last write of their own page.
Order       No refill of a page is outstanding while a spill of that page waits for its
            write response.
Progress    From every reachable state the pass can still end. A pass ends only after
            every port has drained, so this also covers every access.
==========  ===========================================================================

Message model
-------------

Pixel accesses are atomic: an access to a ``RESIDENT`` page completes at once, and any other access waits in its port. A port that waits on an ``ABSENT`` page raises a fault. The engine serves faults from free frames, chooses a victim while the faults outnumber the free frames and the pages already spilling, drops a clean victim with a memory copy and copies out every other one. Each victim stays ``SPILLING`` until its write response.

On the AXI4 side, AW and W are separate messages. The slave queues each channel in arrival order and pairs the oldest AW with the oldest W burst, because AXI4 has no write ID on W. Write responses of different IDs and read bursts of different IDs complete in any order. The slave may apply a write at any time before its response, and reads memory when it answers a read. A stray write or read response can arrive on any idle ID.

Each pass begins with load and store chosen freely for both attachments. Allocation hands out both frames in priority order. Op 2 can arrive at any point of the open pass, after which the ports drain, fills not yet issued are cancelled, issued refills and spills complete, and the pass-end stores are written through the spill slots. The model then starts the next pass, so a late response from one pass that reaches the next is found.

Left out of the message model:

* Error responses are handled exactly as OKAY (rule 6), so they take no states of their own. The data checks assume the slave completed the write.
* A stray response whose ID matches an outstanding transfer cannot be told apart from the real one. The AXI4 slave must share ``rst_n``, as the integration notes require.
* Bursts are single messages. Beats of different read IDs may interleave, which is harmless because every beat is written to its own staging entry.
* Two evictions in flight at once need four pages, which takes the state count past the limit. Two write responses out of order are still covered, by the pass-end stores.
* The spill and refill limits are left at the slot count. A lower limit only removes behaviour.

Pipeline model
--------------

One rule firing is one clock edge, and every decision reads the state before the edge. The modelled port has the two-entry skid buffer with a registered ready, the translate stage reading the page table, and the request register, which may lose the bank grant in any cycle. A second port is seen only through the ``ABSENT`` page that its head faults on. It holds that page until the page is ``RESIDENT`` and the port is granted. The engine performs one page-table access per cycle, in this priority order:

#. write response received: ``ABSENT``, ``in_memory`` set, frame freed
#. fill written to the bank: ``RESIDENT``
#. victim decision, once no request register holds the victim: drop (``ABSENT``, frame freed) or start the copy
#. victim confirmation: ``SPILLING`` if the candidate is still ``RESIDENT``
#. fault service: ``FILLING`` with a free frame
#. cancellation of a fill not yet issued, at pass end

The victim search runs in parallel with these, over two stages as in the RTL. In its first cycle it picks any ``RESIDENT`` page that no skid entry, translate stage or request register held in the cycle before, because the engine registers the hold bits as the ports hand them over. The pick becomes the candidate two edges later. A write sets ``dirty`` from the port's request register, one edge after it leaves translate, as the port does. The bank mover takes the single engine grant for a whole page, so a pixel write can land before or after it but never inside it. Read bursts and write responses arrive between edges at any time.

Left out of the pipeline model:

* The victim policy (lowest-priority attachment, round robin, second chance) is replaced by a free choice among the allowed pages, which covers every policy.
* The second port's own stages. Its accesses meet the engine through the same hold bits and bank grant as the modelled port.
* The 16 beats and two bank halves of a page are one engine grant. The bound on the engine's wait for a bank is an RTL assertion.
* Liveness needs more frames than ports. Each stalled port can keep one ``RESIDENT`` page in its second skid entry, and a victim must remain. The pool has 48 to 80 frames against four ports, and the model has two frames against the one fully modelled port.

Decisions
---------

These decisions were forced by writing the models or found by them, and the RTL follows each.

=====  =============================================================================================
Item   Decision
=====  =============================================================================================
P1     A victim stays ``SPILLING`` until its write response, and only then becomes ``ABSENT`` with
       ``in_memory`` set and its frame free. A refill can then only follow a completed spill.
       Releasing the page when its burst is captured lets a refill pass the spill and read
       stale memory.
P2     W bursts go out in the order of their AW addresses. AW and W are served from one issue
       queue of spill slots, each channel in queue order, so either channel may lead.
P3     A fill cancelled at pass end loses its frame and becomes ``ABSENT``. With ``store`` set, a
       page that was never loaded is then written as zeros, and a loaded page is left in memory.
P4     Pass end waits for issued refills to complete into their frames. Only fills not yet
       issued are cancelled.
P5     The victim search uses the hold bits of the cycle before its first cycle, registered
       in the engine. The candidate is confirmed two cycles later on its page state alone, and
       from the cycle after the ``SPILLING`` write the engine waits until no request register
       holds the victim. An access that the registered bits miss can reach a request register
       before the write, and the wait catches it. Any later access translates the page as
       ``SPILLING`` and stalls.
P6     The drop-or-copy decision reads ``dirty`` only after that wait. The port sets ``dirty``
       one edge after a write enters its request register, and the register is not empty
       before that edge, so every write to the victim has set its bit by then.
P7     A fill writes ``RESIDENT`` only after its last bank write has been granted.
P8     Evictions start only while queued faults outnumber the free frames plus the pages already
       spilling, so a burst of faults does not empty the pool.
P9     The fault queue keeps each page once. A port's fault stays raised until its page leaves
       ``ABSENT``, and the queue entry is removed in the same edge as the ``FILLING`` write.
P10    The message model lets a W burst lead its AW. The RTL sends W beats only after their
       AW transfer, as the interface requires, which is a subset of the modelled behaviour.
=====  =============================================================================================

Counterexamples
---------------

Each model was seen to fail on a copy with one rule broken. The copies are not kept. Each trace is a testbench case.

=========================================  ===============================================  ==========================================================
Broken rule                                Failure found                                    Testbench case
=========================================  ===============================================  ==========================================================
Frame freed when the spill burst is        "a free frame has no page" (messages),           Fill the pool, fault on an absent page while the AXI
captured                                   "no two pages share a frame" (pipeline)          slave holds the victim's write response for 200 cycles.
                                                                                            Check that the faulting access waits for the response
                                                                                            and reads its own data.
W bursts sent in slot order instead of     "memory holds its own page"                      Store two dirty pages at pass end with AW accepted
AW order                                                                                    late for the first slot. Check both pages in memory.
Page released at capture, refill without   "no refill while a spill of the page is          Evict a dirty page, then fault on it at once with the
the spill check                            outstanding", then "refill returned stale data"  write response delayed. Check the refill's address
                                                                                            follows the write response and the data is the last write.
Issued refills cancelled at op 2           "refill data for a page that is not filling"     Begin a pass with a loaded attachment, send op 2 at once
                                                                                            with read data delayed, begin the next pass at once.
                                                                                            Check no frame of the new pass is written by the late burst.
Pending fills not cancelled at op 2        liveness: "every pass ends" violated             Begin a pass with more loaded pages than refill slots and
                                                                                            send op 2 before the fills finish. ``desc_done`` must
                                                                                            follow, and pages never filled must not be stored.
No wait for the request register after     "no request register holds a page once its       Port 0 writes page V while port 1 streams to V's banks,
``SPILLING``                               victim wait is over", "pixel write lands after   and port 2 faults so that V is chosen. Check that V's
                                           the spill copy"                                  stored image holds port 0's write.
``RESIDENT`` written before the fill's     "pixel access lands in a frame of another        Fault on a zero-fill page and read it in the first cycle
bank write                                 page"                                            after it turns resident. Check the read returns zero.
Fills left pending at pass end             liveness: "the pass ends" violated               As the fifth case, in the pipeline timing.
=========================================  ===============================================  ==========================================================
