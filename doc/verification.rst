Verification plan
=================

The top-level testbench ``tbm_tb`` places the tile buffer once, as ``dut``, with ``NUM_BANKS`` at its default of 8. It also builds at 6 and 10 banks (section Bank counts). It drives the four pixel ports, the descriptor port and the configuration ring, and it answers the AXI4 master with a memory slave model. Every response, burst and register field that the block produces is checked against a transaction-level reference model written from `Interfaces <interface.rst>`_ and `Lionrock-TBM tile buffer <plan.rst>`_. The bench uses no hierarchical reference into ``dut``, no DPI and no file output, and it holds the scan inputs at 0.

Running the bench
-----------------

You run the bench with ``make bench``. It builds the bench once under ``build/bench/``, runs each entry of ``BENCH_RUNS`` in ``mk/bench.mk`` (the twelve entries of the sign-off list, the three cases that follow other entries there and the two pool runs) from the project's root with ``+period_ns=0.938`` added last, prints the result and CPU time of each run with its figures, and ends with ``N passed, N failed``. It exits non-zero when any run fails. ``make bench-four-state`` runs the same entries in the four-state simulator, where an unknown ready, valid or error output after reset also fails a run. The simulator command lines are in ``tools/sim.mk``.

To repeat one run by hand, you start the built program with the run's plusargs, for example ``build/bench/obj/bench +test=random +seed=1 +period_ns=0.938``. The ``clk`` period comes from ``+period_ns``. ``ring_clk`` runs at 10 ns with a 3.71 ns offset, so its edges drift against ``clk``.

The hold-window case at the end of ``+test=evict_hold`` also runs alone with ``+test=hold_window``. It has no entry of its own in the sign-off list, because the sign-off command takes twelve runs at most. For the same reason ``+test=descriptors`` ends with the full-pool case and ``+test=fault_storm`` with the pool-pressure case. Both also run alone, as ``+test=full_pool`` and ``+test=pool_pressure``, and ``make bench`` runs them that way too.

For the same reason three runs of ``make bench`` follow another test in the sign-off list. A run given ``+then=NAME`` starts test ``NAME`` where its own test ends, without a reset between them, so the sign-off entry ``+test=ring +then=limit_lowered`` holds both tests. ``+test=axi_errors`` is followed by ``stray_beats`` and ``+test=reset_ring`` by ``ring_reset_load``. Each of the three cases first waits for the ports and the AXI port to go idle and returns the slave to plain settings.

A run passes when its last line is ``BENCH PASS``. Each failed check prints a ``BENCH ERROR`` line with the ``clk`` cycle, and the run then ends with ``BENCH FAIL``. A watchdog ends every run after 400,000 cycles, and the progress watchdogs below end it earlier when something hangs.

Bench files
-----------

=========================  ==================================================================================
File                       Content
=========================  ==================================================================================
``tb/tbm_model.sv``        package ``tbm_model_pkg``: reference model, memory contents, ring layout, random source
``tb/tbm_axi_slave.sv``    AXI4 memory slave model with reordering, back-pressure, error and stray responses
``tb/tbm_axi_checker.sv``  protocol checks on the AXI4 master
``tb/tbm_ring_master.sv``  ring master that shifts, captures and updates the segment
``tb/tbm_tb.sv``           top module ``tbm_tb``: clocks, resets, port drivers, checks and the tests
=========================  ==================================================================================

The models of the pool macro, the staging macro and the clock-gate cell come from ``sim/``.

Reference model
---------------

The model follows the descriptors into slots and, at ``op`` 1, allocates frames in priority order with ties by attachment number, ``8 * NUM_BANKS`` frames (48, 64 or 80). It keeps the contents of every quad of the open pass and every value that each quad has held. A loaded attachment starts from memory as it stood when ``op`` 1 was taken, and any other attachment starts at zero.

Each request that a port takes updates the model at the taking edge, and each read pushes its expected word onto the port's queue. Requests taken at or before the edge that takes ``op`` 2 belong to the closing pass. The model then checks the following.

* Every read response, in order per port, has the last word that the port wrote to the quad, or zero for an illegal access.
* Every write burst goes to ``(base + p) * 512`` for a page of an attachment of the pass, and every quad in it holds a value that the quad had in the pass. A page whose memory copy is current is never written out again, so a burst equal to that copy fails, and so does any burst of a loaded page that no port wrote.
* A read burst fetches only a page of a loaded attachment or one that was written out earlier in the pass, and never while a write of that page waits for its response.
* At ``desc_done`` the memory of every ``store`` attachment holds exactly the pass's contents, zeros included for pages that were never written. A page of any other attachment holds its old contents or values that it had in the pass, because spills write into its array.
* The ring's error status matches the model's flags, the first descriptor error code and the first AXI error with its channel, response, attachment and page.

Unwritten memory returns a value that differs at every address, so a refill from the wrong page or beat cannot match the model.

The model's reset configuration has both outstanding limits at 2. It also holds the arbitration rule of a bank, which the engine checks below apply. The round robin serves ports 0 to 3 and then the engine, starting after its position, which is the last requester that the round robin granted. An engine write into the pool is granted in the first cycle in which it requests the bank, and an engine read wins at its turn, or after ``4 - engine_weight`` cycles of waiting if that comes first. A grant won by urgency leaves the position where it was, also when it falls on the engine's own turn. The model keeps the loss bounds of section Waits behind the engine of `Interfaces <interface.rst>`_ as constants for the build's bank count, one for each kind of engine traffic at the bank, and ``BANK_WAIT_LIMIT`` for mixed traffic (5 cycles, or 6 at six banks). Release 1.2's bench held 18 cycles there.

Checks
------

========================================  ==================================================================================
Check                                     Rule
========================================  ==================================================================================
Read data and order                       every read gets one response, in order, with the model's word
Illegal access                            zero data with the uncontended latency, writes dropped, flag set
Ports closed                              ``pxN_req_ready`` low with no pass open and from the edge after ``op`` 2
Descriptor port                           ``desc_ready`` low from ``op`` 2 to ``desc_done``, high when idle and when the ports are open
Pass end                                  ``desc_done`` for one cycle, with no AXI transfer outstanding, memory as above
Reset                                     readies, valids, ``desc_done`` and responses low at every edge while ``rst_n`` is asserted
Error output                              ``desc_error`` follows the model's flags within 40 cycles, and clears in reset
AXI outputs in reset                      at every edge in reset after the first, every AXI address, ID, cache, prot and
                                          qos output and ``wlast`` is 0; a failure names each output that is not
AXI bursts                                len 15, size 5, INCR, 512-byte aligned, ``wlast`` on beat 16, W never ahead of AW
AXI handshake                             valid held with a stable payload until ready, ``bready`` high out of reset
AXI attributes                            cache, prot and qos equal the configuration in force
AXI limits and IDs                        outstanding bursts within ``spill_limit`` and ``refill_limit``, no ID reused early
Limit at presentation                     each address is taken with no more bursts outstanding (address transferred, no
                                          response) than the limit in force at the edge where it was first presented
Stray read beats                          every stray R beat sets the stray-response flag and leaves the AXI error fields,
                                          and after it every read ID is issued again
Ring reset at a load                      after ``ring_rst_n`` at any offset from an update edge, one configuration is in
                                          force, whole: its attributes on every burst, its limits, and ``desc_error``
                                          cleared only with the word that set ``error_clear``
Limits after resets                       a probe pass reaches exactly the limits in force after each reset (below)
Page ordering                             one write and one read per page outstanding, a read only after the page's write response
Ring capture                              configuration fields capture their update stages
Capture after resets                      without an update, the capture shows 2 after ``ring_rst_n`` and the programmed
                                          values after ``rst_n`` alone
Ring counters                             spill and refill counts equal the bursts issued since ``rst_n`` at the snapshot
Progress watchdogs                        no port waits 4000 cycles for acceptance or for a read response in an open pass
Bank wait                                 no watched port loses more than 5 cycles in a row at its bank (6 at six banks),
                                          nor more than the bound of the engine traffic there where only one kind meets it
Engine writes                             every fill write at a watched bank is granted in the same cycle with four ports
                                          waiting there as with one
Engine reads                              every spill read at a watched bank waits as long as the arbitration rule gives
Port turns                                while every watched port waits at a bank, each port grant goes to the next
                                          waiting port after the round-robin position, which an urgent engine grant keeps
Bound reached                             in a zero fill, the port granted two cycles before two writes three cycles apart
                                          is granted again one cycle after the second, after exactly 5 lost cycles
Engine write spacing                      writes at a watched bank at least 3 cycles apart in a zero fill, 6 in a refill
Port after an urgent read                 the port after the last round-robin winner, also where a restart at port 0 would
                                          pick another
Weight change                             a spill read that waits while ``engine_weight`` changes waits as one of the four
                                          possible loads of the update gives, the same load for every read of the fault
Offers after resets                       every port presents an access in the first cycle after each reset ends
Refill wait                               a waiting read is granted within 656 cycles of its refill's last R beat
Victim choice                             the only unreferenced page of the lowest plane is the victim, a page that a port
                                          holds is never written out or refilled, and with no eligible page in the lowest
                                          plane the victim comes from the next one up; in the victim sweeps, with every
                                          page referenced, the victim is the first resident page after the last one
========================================  ==================================================================================

The configuration in force is tracked from the ring traffic. After an update, the old values stay acceptable until four ``clk`` cycles after the ``ring_clk`` edge of the update. After ``rst_n`` the reset values and the reloaded update stages are both acceptable for 30 ns plus five ``clk`` cycles, and only the reloaded values after that.

The limit that binds an address is the one in force at the edge where the address is first presented, because an address already presented keeps its fields. An address registered at the latest load edge, the fourth ``clk`` edge after the ``ring_clk`` edge of the update, is first seen one edge later. The higher of the old and new limits therefore binds an address first presented up to the fifth ``clk`` edge after the update edge, and the new limit binds every later one. Responses are counted ahead of an address taken at the same edge, and a B response or R beat on an ID with nothing outstanding is left out of the count.

The stall counter is held between a lower bound and the cycles since ``rst_n``, because the bench cannot see the translate stage. In the ring run, the lower bound comes from faults that a single port takes one at a time, and the counter must not change over 1200 requests to resident pages. The error status must read all zero until the first error after ``rst_n``.

The refill-wait bound comes from section Engine and ordering rules of `Lionrock-TBM tile buffer <plan.rst>`_. A complete burst waits for at most three others, and each of the four page moves is 32 bank writes. Release 1.1 granted each within five cycles at engine weight 0, which gives 640 cycles, and the bench keeps that bound although a write now wins its bank at once. Another 16 cycles cover the refill buffer, the port's lookup and the port's own grant. The bench identifies the page of each burst by its ID and read address, and it takes the grant of a read to be three cycles before its response. A read's wait is counted from the last beat, or from when the port took the read or the port's previous read was granted, if that is later. The check fails as soon as a waiting read passes the bound, before the progress watchdog can end the run.

Limits after resets
-------------------

Both outstanding limits reset to 2. You see the limits in force only at the AXI port, so a probe pass attaches eight loaded pages with ``store`` set: eight refills at ``op`` 1 and eight stores at pass end meet responses of 60 to 80 cycles, and the most bursts outstanding must equal each limit exactly. A capture without an update before it shows the update stages. Except at power-up, each reset comes in mid-traffic with every valid high, and the next access (a pass and a write, or a capture) is offered from the first cycle after the reset ends.

==========================================  ====================  ==============  ========================
Reset                                       Run                   Capture         Limits (write, read)
==========================================  ====================  ==============  ========================
both at power-up, ``ring_rst_n`` first      ``+test=ring``        2, 2            2, 2
both, ``rst_n`` released first              ``+test=reset_ring``  2, 2            2, 2 while the ring is in
                                                                                  reset, and after it
                                                                                  until the first update
``ring_rst_n`` alone, 3 and 4 programmed    ``+test=reset_ring``  2, 2            3, 4
``rst_n`` alone after a ring reset          ``+test=reset_ring``  not captured    2, 2
``rst_n`` alone, 3 and 3 programmed         ``+test=reset_main``  3, 3            3, 3
==========================================  ====================  ==============  ========================

When ``rst_n`` is released before ``ring_rst_n``, nothing reloads the copy on ``clk``, so the second row alone shows the copy's own reset value. In the other rows the copy takes the update stages at the reload.

The value 2 that ``rst_n`` alone puts in force before the ring side's reload cannot be seen at the ports. The reload comes within 34.7 ns of the release, and the first burst of a new pass comes later, after its descriptors and the allocation. The bench accepts both values in that window.

Engine grants at a bank
-----------------------

The bench sees a bank's grants only through the read responses. A read requests its bank from two cycles after it is taken, or from the cycle after its port's previous grant if that is later, and it is granted three cycles before its response. In a cycle in which every watched port waits at a bank and none of them is granted there, the engine has the bank. That shows when the engine was granted but not when it first asked, so the engine's grants are compared with a reference pass in which one port reads the bank. One port never delays the engine, because after each of its grants the engine is next in the round robin. The arbiters' own request and grant signals are not read, because the sign-off bench check forbids references into ``dut``.

``+test=engine_wait`` then runs three passes of one plan: plane 1 refilled, planes 0, 2 and 3 zero-filled, plane 4 absent, memory latency fixed at 20 cycles and responses in order. The first pass is the reference, and the other two put more ports on the watched bank.

* From 300 cycles after ``op`` 1 the watched ports read page 0 of plane 0 in each bank in turn, 200 cycles a bank, while the rest of the pool fills. A ring update changes ``engine_weight`` at the fifth bank (from 3 to 0 in one pass, from 0 to 3 in the other). Every cycle that both passes judge must show the engine granted in both or in neither. Each contended pass compared 1,440 cycles with 136 engine writes, and none differed.
* Port 0 then makes 24 faults on plane 4, one at a time, three on each bank, with ports 1 to 3 (port 1 alone in the reference) reading that bank, and two more that change the weight (section Urgent reads and weight changes). Each fault spills the only resident page of plane 4, which is dirty, and fills the new page, so the engine reads the bank four times and then writes it four times. The faulting port stalls in translate, so three ports wait at the bank, not four. Each grant must come as late as in the reference, plus the waits before it in the same fault, plus the rule's wait: none for a write, and for a read the number of waiting ports between the round-robin position and the engine, or ``4 - engine_weight`` if that is less. The 104 reads of the 26 faults waited 47 cycles in all at either spill weight, and at most 2.

The bench takes the round-robin position at each cycle from its log: the last port granted at the bank, with the engine's grants since then applied by the rule. An engine grant out of the engine's turn was urgent and keeps the position. Where the bench cannot tell whether a grant in the engine's own turn was urgent, it counts it as urgent. While the same ports wait, the next port is the same either way, because the engine's next request at the bank comes at least three cycles later. Ports 1 to 3 start one cycle apart, which fixes the order of their grants, and the three faults of a bank come one cycle later each. The run fails unless every bank had a read that its turn decided and, at weight 3, one that the weight decided.

In every judged cycle of a contended pass, fill or spill, a port grant must go to the next waiting port after the round-robin position, which holds the ports' own round robin. In the fills of each contended pass 1,447 port grants were checked, 114 of them right after an engine write that kept the position where a restart at port 0 would have picked another port.

The bank-wait watchdog runs on the watched ports during the fills and the spill faults of the contended passes. It fails a port whose read loses more than 5 cycles in a row at its bank, the bound in section Waits behind the engine of `Interfaces <interface.rst>`_. In the spill faults, a loss run that only engine reads fall in is also held to the bound of the weight, 4 cycles at weight 0 and 5 at weight 3. The longest loss seen was 5 cycles in the fills and 3 behind spill reads, where three ports wait.

The comparison assumes that the port traffic does not change the engine's schedule. That holds in these passes, because the ports read only resident pages of plane 0, which are never victims, and the RTL gave no difference. Pass-end stores are not compared, because the ports are closed while they run, and fills after a fault are seen only in the faults above.

Urgent reads and weight changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of release 1.3 differs from release 1.2's only where the engine wins by urgency. Every engine write does, at every weight, so a weight change during a fill changes no grant, which the comparison of the fills with the reference shows. A read wins before its turn only when ``4 - engine_weight`` is less than the number of waiting ports ahead of it. At weight 0 a read's turn comes no later than its urgency, so the spill faults at weight 0 are a regression case only, in which both rules give the same read grants. At weight 3 the bench takes every read that won by urgency and requires the next port grant to go to the port after the last round-robin winner. The spill faults at weight 3 gave 9 such grants, and every bank had one where a restart at port 0 would have picked port 1 instead.

The spill faults of each contended pass end with two that change the weight while a read can wait, from the pass's spill weight to the other and back. The new word is shifted in before the fault, and the update edge is placed three cycles before the first read of the fault requests the bank, in the cycle after port 1's grant, so that the read has two ports ahead of it. The specification loads the new configuration on one of the four ``clk`` edges after the update edge, and the new weight applies from the next arbitration. The bench cannot see that edge, so each read must wait as one of the four loads gives, and one load must fit every read of the fault. A read meets the change when the four loads give it different waits, and the run fails unless each direction had such a read.

====================  ============  =================================  ==========  ================
Spill weight of pass  Change        Reads requested after the edge     Waits       Loads that fit
====================  ============  =================================  ==========  ================
0                     0 to 3        3, 8, 12 and 17 cycles             1, 1, 1, 0  edges 1 to 3
0                     3 to 0        3, 9, 16 and 20 cycles             2, 0, 0, 0  edges 1 to 3
3                     3 to 0        3, 9, 12 and 17 cycles             2, 0, 1, 0  edges 1 to 3
3                     0 to 3        3, 8, 16 and 20 cycles             1, 1, 0, 0  edges 1 to 3
====================  ============  =================================  ==========  ================

The first read of each of these faults met the change. A load on the first or second edge puts the new weight in force from that read's request, and a load on the third brings it in the next cycle, while the read waits. The first read after a change to weight 3 lost one cycle and won by urgency, one cycle before its turn, and after a change to weight 0 it waited for its turn, one cycle longer than weight 3 gives. A load on the fourth edge would have left the old weight for both cycles and fits no fault. Each of these faults is held to the bound of 5 cycles, since weight 3 is in force for part of it.

Loss runs behind the fills
~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=engine_wait`` ends with two passes that fill the whole pool at ``op`` 1, the first with every page zero-filled and the second with every page refilled from a memory of 20 cycles' latency. From 300 cycles after ``op`` 1 all four ports read page 0 of plane 0 in bank 2, and then in bank 3, the other bank of its pair for the pages of planes 0 and 2. Each bank is read for 500 cycles in the zero fill and 800 in the refill. The bank-wait watchdog holds every port to the bound of the traffic, 5 cycles behind the zero fill and 4 behind the refill. After the zero fill the ports read bank 2 for 100 more cycles with no engine request, held to 3 cycles. The bench also checks the spacing of the engine writes at each watched bank, on which the bounds rest.

In the zero fill the bench takes every pair of writes three cycles apart at a watched bank, with all four ports waiting from two cycles before the first write to one cycle after the second. The port granted two cycles before the first write must be granted again one cycle after the second, after exactly 5 lost cycles. This is the case of section Waits behind the engine that reaches the bound, and the run fails unless each bank had it. Bank 2 had 20 such runs and bank 3 had 16.

============================  ======================  ===============  ==========================  =====
Engine traffic at the bank    Engine grants seen      Closest grants   Longest loss, ports 0 to 3  Bound
============================  ======================  ===============  ==========================  =====
zero fill                     99 and 94 writes        3 cycles         5, 5, 5, 5                  5
refill                        60 and 59 writes        6 cycles         4, 4, 4, 4                  4
no engine request             none                    none             3, 3, 3, 3                  3
spill reads at weight 0       104 reads               not measured     port 0 faults, 3, 3, 3      4
spill reads at weight 3       104 reads               not measured     port 0 faults, 3, 3, 3      5
mixed fills at ``op`` 1       136 writes a pass       not measured     5 for some port             5
============================  ======================  ===============  ==========================  =====

Lowered limits, stray beats and ring resets
-------------------------------------------

Three runs check rules of `Interfaces <interface.rst>`_ that the bench of release 1.4 did not reach. Each was written to fail on the RTL of release 1.4 where that RTL breaks the rule, and each is given here with the rule that it holds.

A lowered limit
~~~~~~~~~~~~~~~

At most ``spill_limit`` write bursts and ``refill_limit`` read bursts are outstanding, and a lower limit delays further bursts and cancels none (section Where requests meet). ``+test=limit_lowered`` programs both limits to 4 and shifts in a new word with the lower limit and new attributes (cache 1100, prot 110, qos 1101), without updating it. A pass of one 32-page attachment with ``store`` set is then ended, at once or after every quad has been written, so that the stores go out as zero bursts or as copies. The slave holds the first write response for 300 cycles and answers every other burst within 2 to 6 cycles, with ``awready`` and ``wready`` high. The update is made once the first or the third store has its address taken.

The run checks that the held burst is still outstanding after the load window and that stores remain to be sent, so with a new limit of 1 every later address must wait for the held response. The limit check of every run (section Checks) then holds each address presented after the load to the new limit, and all 32 stores must go out before ``desc_done``. Eight rounds lower the spill limit to 1, 0, 2 and 3 after the first and after the third store. Two more rounds lower the refill limit to 1 and 2 during the 32 refills at ``op`` 1, with the first read held. The read side presents its address as it takes a slot, so these two rounds are a regression case.

Stray read beats
~~~~~~~~~~~~~~~~

An R beat whose ID has no transfer outstanding is accepted and ignored, and it sets the stray-response flag and leaves the AXI error fields as they are (section Responses). ``+test=stray_beats`` programs a refill limit of 4 and sends stray beats only while no read can be issued, because the interface counts a beat on an ID with a transfer outstanding as part of that transfer. Each stray run is followed by a ring read, which must show the stray flag and the AXI fields unchanged, and by a clear, so the next run starts from a clear flag.

The first round sends one OKAY beat on each of the four IDs. The second sends runs of 16, 5, 20 and 2 beats on IDs 0 to 3 with EXOKAY, SLVERR, DECERR and OKAY, and then one more beat on each ID. After each round a pass of 32 loaded pages is refilled at ``op`` 1 against 150 cycles' latency. Within 3000 cycles all 32 bursts must be issued, with every read ID used and four bursts outstanding, and the ports then read every page. The second pass also takes a SLVERR read response, and a stray DECERR beat after it must leave that error's fields as they are.

A ring reset at the load
~~~~~~~~~~~~~~~~~~~~~~~~

All configuration fields change at one ``clk`` edge, ``ring_rst_n`` alone leaves the configuration in force unchanged, and an update that ``ring_rst_n`` follows before the ``clk`` side has loaded it is loaded whole or lost (sections Where requests meet and Ring resets). ``+test=ring_reset_load`` uses two words that differ in every bit of every field:

=================  =================  =================
Field              Old word           New word
=================  =================  =================
``cg_enable``      1                  0
``engine_weight``  1                  2
``spill_limit``    3                  4
``refill_limit``   4                  3
``axi_cache``      1001               0110
``axi_prot``       010                101
``axi_qos``        0110               1001
``error_clear``    0                  1
=================  =================  =================

With the old word in force, the descriptor and stray-response flags set and the new word in the shift stages, the run updates and asserts ``ring_rst_n`` at an offset from the update edge. The offsets run from 0 to 7 ``clk`` periods in steps of a third of a period, 22 in all, and the ``ring_clk`` edges drift against ``clk``, so the offsets meet the load edge at different phases. ``ring_rst_n`` is held for three ``ring_clk`` cycles, and the run waits three more before the next update, as the integration notes require. ``desc_error`` read 12 cycles after the load window gives the outcome, since only the new word clears the flags. A limit probe (section Limits after resets) must then show that word's cache, prot and qos on every burst and reach exactly its two limits. An offset of more than four ``clk`` periods comes after the latest load edge, so there the new word must be in force.

A two-state simulation cannot show a register that goes metastable or takes a runt clock pulse at the load, so this run is a regression check. The clock-domain crossing check of sign-off is the failing test for that fault.

Checks shown to fail
--------------------

Each check of release 1.2 was seen to fail once, with the final bench, on a copy of the RTL outside the repository with one change made by hand and its assertions removed, as the sign-off mutant check leaves them out. The unchanged RTL passes all twelve runs.

=================================================  ======================  ===========================================================
Change in the copy                                 Run                     Failure
=================================================  ======================  ===========================================================
arbiter of release 1.1 (writes wait their turn)    ``+test=engine_wait``   205 and 244 judged fill cycles differ from the reference,
                                                                           and fill writes after a spill wait 1 or 2 cycles
limits reset to 4 in both places (ring of          ``+test=ring``,         captures show 4, and up to 4 bursts are outstanding
release 1.1)                                       ``+test=reset_ring``    against a limit of 2 at power-up
limits reset to 4 in the copy on ``clk`` only      ``+test=reset_ring``    4 read bursts outstanding after both resets with ``rst_n``
                                                                           released first
limits reset to 4 in the update stages only        ``+test=ring``,         captures show 4, and up to 4 bursts are outstanding after
                                                   ``+test=reset_ring``    the reload at power-up
every engine request wins at once                  ``+test=engine_wait``   spill reads wait no cycle where the rule gives 1 or 2
engine urgency held off at bank 5                  ``+test=engine_wait``   98 judged fill cycles of bank 5 differ from the reference
                                                                           in each contended pass
round robin restarted at port 0 after every grant  ``+test=engine_wait``   the bank-wait watchdog: port 1 waits more than 18 cycles
round robin searched downward from the winner      ``+test=engine_wait``   ports granted out of round-robin order at every bank
frame 15 never set in the free map                 ``+test=fault_storm``   the fault after the eviction from frame 15 hangs, and the
                                                                           progress watchdog ends the run
``referenced`` of page 31 of plane 1 kept for one  ``+test=evict_hold``    victim page 31, while page 2 was the only unreferenced page
cycle only
stray-beat count of read ID 1 reset to 2           ``+test=reset_ring``    at most 3 read bursts outstanding after ``ring_rst_n``
(a counter removed after release 1.4)                                      alone, where the limit in force is 4
engine never writes ``in_memory`` of page 18 of    ``+test=evict_hold``    the read-back of page 18 returns zero instead of the word
plane 3                                                                    written before its spill
=================================================  ======================  ===========================================================

The dirty and victim sweeps were shown to fail on the mutated netlists of the sign-off draws themselves (section Changed RTL operators in release 1.2): a lost dirty set or an inverted dirty load leaves a stale page in memory at pass end, and a lost search-tree node or a ``referenced`` bit kept for one cycle gives a victim other than the only unreferenced page or the first page after the last victim.

Checks of release 1.3 on release 1.2's arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was run on a copy of the project outside the repository, with ``rtl/tbm_arbiter.sv`` taken from ``d2128b1``, the arbiter of release 1.2, and its assertions left in, since they hold for that rule too. With the bench unchanged, ``make bench`` passes eleven runs and fails ``+test=engine_wait`` at the first contended fill, where the watchdog ends the run. The later checks were then seen on copies of the bench in which the watchdog of each earlier pass was raised to release 1.2's 18 cycles. The table gives the first failure line of each check, without its cycle prefix.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Check
     - Watchdog raised in
     - Failure in ``+test=engine_wait``
   * - Bank wait, fills of the contended passes
     - none
     - port 3 read accepted at cycle 19627 has waited at bank 0 for more than 5 cycles
   * - Port turns, fills
     - contended passes
     - bank 0 granted port 0 in cycle 19615 with the round robin at port 0, expected port 1
   * - Port turns, spill faults
     - contended passes
     - bank 0 granted port 1 in cycle 21846 with the round robin at port 1, expected port 2
   * - Port after an urgent read at weight 3
     - contended passes
     - fault 1: bank 1 granted port 1 after an urgent engine read with the round robin at port 2, expected port 3
   * - Weight change from 0 to 3
     - contended passes
     - fault 24: bank 0 granted port 1 after an urgent engine read with the round robin at port 2, expected port 3
   * - Bank wait, zero fill
     - contended passes
     - port 3 read accepted at cycle 46981 lost 6 cycles at bank 2, above 5
   * - Bound reached, zero fill
     - contended passes, zero fill
     - bank 2, writes in cycles 47018 and 47021: port 1 granted in cycle 47016, then port 0 with a loss of 2, expected port 1 with a loss of 5
   * - Bank wait, refill
     - contended passes, zero fill
     - port 1 read accepted at cycle 48654 lost 5 cycles at bank 2, above 4

With every watchdog raised, release 1.2's arbiter gave longest losses of 3, 5, 6 and 17 cycles to ports 0 to 3 behind the zero fill and 3, 5, 5 and 7 behind the refill, and none of the 36 runs between writes three cycles apart reached exactly 5. Some checks cannot fail on that arbiter, because both rules agree where they look:

* the comparison of the fill grants with the reference and the engine write spacing, since writes win at once under both rules,
* the waits of the spill reads, whose position at the request comes from a port grant,
* a change from weight 3 to 0, because the read then waits for its turn, and a grant in the engine's turn moves the position to the engine under both rules,
* the bound behind spill reads alone, which three ports do not reach (at most 3 cycles at weight 0, and 5 in a fault with a weight change, within its bound),
* the bound of 3 with no engine request, and the offers after resets, which do not involve the engine.

AXI outputs in reset
~~~~~~~~~~~~~~~~~~~~

The interface clears the AXI address, ID, cache, prot and qos outputs and ``wlast`` at the first ``clk`` edge in reset (section Clocks, resets and test), and the check AXI outputs in reset holds them to 0 at every later edge in reset, in every run. It was run on two copies of the project outside the repository, each with the bench of this commit and the RTL changed by hand:

* The write address register reset to all ones (``aw_page_address <= '1`` in ``tbm_axi_write``): ``make bench`` fails all seventeen runs, the first line being ``AXI outputs not cleared at edge 4 in reset: awaddr fffffffe00``. In ``+test=reset_main`` the check fails 1,193 times, in the power-up reset and in each of the three later resets.
* The registers behind the other ten outputs reset to all ones (ID, cache, prot and qos of both channels, the read address, and the W buffer's last flags behind ``wlast``): ``+test=workload`` and ``+test=reset_main`` fail, and the first line names all ten: ``awid 3 awcache f awprot 7 awqos f wlast 1 arid 3 araddr fffffffe00 arcache f arprot 7 arqos f``.

The unchanged RTL passes all seventeen runs in the two-state and in the four-state simulator.

Outcomes left open
------------------

Where the specification allows more than one outcome, the bench accepts every one of them.

* In shared traffic each port owns its quads (``{y[0], x[0]}`` names the owner), and a port reads another port's quad only after a fence, a read by the writing port that has returned. The return-order run ends with 16 races of two ports on one quad. There a read accepts the old word or the new one, two writes may leave either word, and after a fence every port must read the same written word.
* Spills of attachments without ``store`` may leave any value that a page had in the pass, so those arrays are checked per quad against the old contents and the quad's history.
* When the bench cannot see which page the engine evicts, it sweeps the timing instead. The eviction race of DR-1 and DR-14 is repeated 64 times with the victim's write offset by 0 to 12 cycles from the fault.
* Limits of 5 to 7 have no meaning in the ring table. The random and ring runs program them, and the bench then allows as many bursts as the field says, which four IDs cap at four anyway.
* The AXI slave stores the data of a write that it answers with an error, and it returns real data with an error response on a read. The block must treat both transfers as successful, so the data checks still hold.
* The interface lets a port take a request at an edge less than one period after ``rst_n`` is asserted, which a reset arriving just before an edge can give in silicon. The bench asserts ``rst_n`` 0.37 of a period after an edge, and in simulation without delays the readies, which fall in the cycle of the assertion, are already low at the next edge. It therefore checks them from that first edge, and a failure there points at a ready that is not gated by the reset.

Runs
----

Each run is one entry of ``BENCH_RUNS``. The first twelve are the entries of the sign-off list, where three runs follow another test and two entries end with the pool runs (section Running the bench). Further cases from the protocol models can be added to the run that covers the same finding.

=============================  ====================================================================  ================
Run                            Content                                                               Findings
=============================  ====================================================================  ================
``+test=workload``             one pass of four attachments, all resident, loads and stores; four    DR-8
                               ports in lockstep on aligned 2x2 groups, half reads; the figures are
                               taken over 2400 cycles of the steady part
``+test=random +seed=1``       three passes of 80 to 88 pages on 64 frames, random traffic around    DR-1, DR-4
                               hot pages with requests withdrawn and offered again, reordered and
                               interleaved AXI responses with back-pressure and EXOKAY, new ring
                               settings before each pass, no error responses
``+test=evict_hold``           pool full, a clean loaded page evicted by a fault on another page     DR-1, DR-14
                               while its write waits behind two ports on the same bank, 64 offsets;
                               then 14 rounds of faults in the lowest plane, on planes 1, 2, 0 and
                               3, where the only unreferenced page must be the victim, a page
                               waiting in a port's second skid entry must not be, and each fault
                               evicts one page (on plane 1 two more rounds bring page 31 in and
                               keep the only unreferenced page just behind the last victim); then
                               eight faults while port 1 holds a page in its translate stage (the
                               hold window); then 16 dirty victims read back while their write
                               responses are held; then page 18 of plane 3, without ``load``,
                               written, spilled and faulted back
``+test=engine_wait``          two ports on bank 2 and two on bank 3 while other ports fault and     DR-2, DR-23
                               the engine spills and refills, at engine weights 0 and 3; then the
                               engine's grants at each bank in turn during the fills of ``op`` 1
                               and during 24 spill faults, against a reference pass, with a
                               weight change during the fills and two spill faults that change it
                               while a read waits (section Engine grants at a bank); then 64
                               loaded pages refilled at ``op`` 1 from a memory of six cycles'
                               latency while the ports read them in allocation order, with the
                               refill-wait check on every burst; then four ports on bank 2 and on
                               bank 3 while the whole pool is zero-filled, and again while it is
                               refilled (section Loss runs behind the fills)
``+test=pass_end``             ``op`` 2 right after ``op`` 1 on 48 loaded pages with 150 to 300      DR-3, DR-15,
                               cycles of AXI latency; never-written pages stored as zeros, absent    DR-16
                               ones included; requests offered after ``op`` 2 taken by the next
                               pass; then twelve passes in which every page of every plane, loaded
                               and stored, is written from one port alone, each port in turn
``+test=fault_storm``          pool full, four ports faulting together on four absent pages of the   DR-4
                               lowest-priority plane for 16 rounds, then on one page for 8 rounds,
                               one page written out for each fault; then all 32 pages of an absent
                               plane faulted one at a time in page order; then, on each plane,
                               pages 8 to 15 moved into the frames of pages 7 to 0 and read across
                               the ports; then page 15 of plane 0 evicted from frame 15 by a fault
                               with no other frame free, and refilled when read again; then, on
                               each plane, 24 faults that slide the resident pages over all 32,
                               each with a known victim from the second on
``+test=descriptors``          op 2 with no pass, five malformed descriptors, a repeated             DR-7
                               attachment, op 0 and op 1 in an open pass, an attach offered during
                               op 2, a repeated op 1; each error code read through the ring, then
                               traffic; then 96 loaded pages on 64 frames, with priorities out of
                               attachment order and a tie, refilled at ``op`` 1
``+test=return_order``         far and near banks in turn on every port with no conflicts, the same  DR-9, DR-12
                               with illegal accesses mixed in, reads with conflicts, then two ports
                               racing on one quad
``+test=axi_errors``           SLVERR and DECERR on refills and on stores, first error kept, stray   DR-13
                               B and R responses after ``rst_n`` in mid-transfer
``+test=reset_main``           ``rst_n`` in mid-cycle in mid-traffic with every valid high, after    DR-5, DR-6,
                               odd and even update counts, each followed by a capture without an     DR-17, DR-27
                               update; a pass and an access from every port offered from the
                               first cycle after release; a limit probe after the first reset; an
                               update made during ``rst_n``
``+test=reset_ring``           ``ring_rst_n`` in mid-traffic; a word shifted in during reset and     DR-5, DR-6,
                               updated three ``ring_clk`` cycles after release; shifting from the    DR-27
                               first cycle after release; a capture and a limit probe after
                               ``ring_rst_n`` alone; ``rst_n`` then reloads reset values, with a
                               limit probe; both resets in mid-traffic with ``rst_n`` released
                               first, a capture from the first ``ring_clk`` cycle after release and
                               limit probes before and after it; an access from every port offered
                               from the first cycle after each release
``+test=ring``                 status after reset, a limit probe at the reset values, reset values   DR-5, DR-27
                               in force, programmed attributes and limits, counters, the snapshot,
                               ``error_clear``, limits of 0 with clock gates off, limits of 7 and 5
                               at pass end
``+test=limit_lowered``        spill limit lowered from 4 to 1, 0, 2 and 3 by an update made after
                               the first or third of 32 pass-end stores, with the first write
                               response held 300 cycles, on zero pages and on written pages; then
                               the refill limit lowered from 4 to 1 and to 2 during 32 refills at
                               ``op`` 1 with the first read held; the sign-off list runs it after
                               ``+test=ring``
``+test=stray_beats``          one stray R beat on each read ID at rest, then stray runs of 16, 5,
                               20 and 2 beats with EXOKAY, SLVERR, DECERR and OKAY and one more
                               beat on each ID, each followed by a ring read of the stray flag and
                               a clear; after each round 32 loaded pages refilled at ``op`` 1
                               against 150 cycles' latency must use all four IDs, the second round
                               with a read error that a stray DECERR beat must leave as it is;
                               after ``+test=axi_errors`` in the sign-off list
``+test=ring_reset_load``      ``ring_rst_n`` asserted 0 to 7 ``clk`` periods after the update edge
                               of a word that differs from the one in force in every field, in
                               steps of a third of a period, 22 offsets; a limit probe after each;
                               after ``+test=reset_ring`` in the sign-off list
``+test=full_pool``            one pass of ``8 * NUM_BANKS + 8`` pages (56, 72 or 88) in             free map at six
                               attachments of 32, 16 and 8 pages, attachment 0 zero-filled and the   and ten banks
                               others loaded, so that the last frames are refilled at ``op`` 1;
                               exactly the loaded pages with a frame refilled before any pixel
                               request; every page read as ``op`` 1 left it, then written and read
                               back, with faults and evictions for the eight pages over; every
                               attachment stored at pass end; also at the end of
                               ``+test=descriptors``
``+test=pool_pressure``        five attachments of 16 pages more than the pool has frames (64, 80    free map at six
                               or 96 pages), at mixed levels with loads and stores; every page       and ten banks
                               written and read back from the last attachment down, 500 random
                               requests a port around hot pages, every page read once more, with
                               reordered and interleaved AXI responses and back-pressure; also at
                               the end of ``+test=fault_storm``
=============================  ====================================================================  ================

Protocol model cases
--------------------

Each counterexample in `Protocol models <protocol.rst>`_, section Counterexamples, is a case in one run.

=========================================  ===================================================================  ==========================
Broken rule                                Case                                                                 Run
=========================================  ===================================================================  ==========================
Frame freed when the spill is captured     fault while the victim's write response is held 200 cycles; the      ``+test=evict_hold``
                                           faulting read must answer after that response
W bursts in slot order                     the first store's address is held 80 cycles at pass end              ``+test=pass_end``
Refill without the spill check             a dirty page evicted and read again 20 cycles later, with the        ``+test=evict_hold``
                                           write response held
Issued refills cancelled at ``op`` 2       ``op`` 2 right after ``op`` 1, every loaded page read in the         ``+test=pass_end``
                                           pass that follows at once
Pending fills not cancelled at ``op`` 2    48 loaded pages, ``op`` 2 before the fills finish;                   ``+test=pass_end``
                                           ``desc_done`` must follow and no clean loaded page may be written
No wait for the request register           a write to the victim behind two ports on its bank                   ``+test=evict_hold``
``RESIDENT`` before the fill's last write  four ports read one zero-filled page as it turns resident            ``+test=fault_storm``
Fills left pending at pass end             as the fifth case                                                    ``+test=pass_end``
=========================================  ===================================================================  ==========================

Figures
-------

The workload run prints two figures. ``pixel_accesses_per_kcycle`` counts the requests taken in 2400 steady cycles and scales them to 1000 cycles, and the run fails below 3980. That target is the block's, built at eight banks, so at six and ten banks the rate is printed but not judged (section Bank counts). ``read_latency_cycles`` is the largest read latency in that window, from the taking edge to the edge at which ``pxN_rsp_valid`` is sampled. The run fails above seven cycles, and the return-order run requires every uncontended read, legal or not, to take the same number of cycles.

Bank counts
-----------

You build the bench at another bank count by defining ``TBM_NUM_BANKS`` (6 or 10) for the simulator. The model then takes its bank count and ``8 * NUM_BANKS`` frames from it, and the bench sets ``NUM_BANKS`` of ``dut`` to it. Without the define the bench places ``dut`` with the block's own parameters, as the sign-off command requires.

``make bench-banks`` builds the bench at 6 and at 10 banks, each under its own folder (``build/bench_banks_6/`` and ``build/bench_banks_10/``), and runs every entry of ``make bench`` at both. It prints one PASS or FAIL line for each run and bank count, with the run's figures and NOT JUDGED lines below it, and ends with ``N passed, N failed``. It exits non-zero when any run fails. ``make bench-banks-pool`` runs ``+test=full_pool`` and ``+test=pool_pressure`` alone at both counts. ``BENCH_BUILD_THREADS`` sets the threads of each build (4 unless told otherwise).

On one thread (``BENCH_BUILD_THREADS=1``) ``make bench-banks`` took 20 minutes, nearly all of it in the two builds of about 10 minutes each, and the 28 runs took 35 s of CPU. CI therefore runs ``make bench-banks-pool`` in its function checks, which still builds the bench at both counts.

The model places quads with the maps of six and ten banks in `Bank maps <bank_map.rst>`_. The two remainder quads of each page lie in banks that follow the frame, which the bench cannot see. Their reads are checked for data and order, but they take no part in the bank checks (bank wait, engine grants and port turns). The workload leaves out the 2x2 groups that hold remainder quads, because two of its ports can meet in one bank there.

The runs keep the pool as full as it is at eight banks. A plan that fills the pool takes its attachment sizes from the bank count: one attachment has 16 pages fewer at six banks, and one has 16 more at ten banks, or a 16-page attachment is added at the top level where none can grow. The same pages then start absent and the same victims are chosen at every count. Checks that count frames or refills follow the count.

Every check is judged at every count, the loss bounds of section Waits behind the engine of `Interfaces <interface.rst>`_ for the build's count included, except the four below. Each rests on a figure that the specification gives for eight banks only. At six and ten banks the run counts these checks and their misses, prints the first three misses of each as notes, and ends with a line ``NOT JUDGED name: given for eight banks only, M of N checks at B banks beyond it`` for each.

=====================================================  ========================  ================================================
Check, as the run names it                             Run                       Why it is not judged at six and ten banks
=====================================================  ========================  ================================================
pixel access rate                                      ``+test=workload``        the rate of 3980 accesses per 1000 cycles is the
                                                                                 block's target at eight banks, and the workload
                                                                                 leaves out the remainder groups at other counts
engine write spacing                                   ``+test=engine_wait``     writes at least 3 cycles apart in a zero fill
                                                                                 and 6 in a refill follow from the eight-bank beat
                                                                                 table; at six and ten banks one bank can take
                                                                                 writes in consecutive cycles
loss of exactly the bound between writes three         ``+test=engine_wait``     the zero-fill case that reaches the bound is the
cycles apart                                                                     eight-bank one; other beats reach it at six and
                                                                                 ten banks
spill read waits against the reference pass            ``+test=engine_wait``     the bench infers each spill read's request from
                                                                                 the reference pass plus the waits before it,
                                                                                 which holds while the engine's requests at one
                                                                                 bank are at least three cycles apart, as the
                                                                                 interface states for eight banks; the port turns
                                                                                 after urgent reads and the weight-change landings
                                                                                 rest on the same inference
=====================================================  ========================  ================================================

The longest losses that ``+test=engine_wait`` measured at the watched banks, against the bound of each count, were these:

===============================  ==================  ==================
Engine traffic at the bank       Six banks           Ten banks
===============================  ==================  ==================
zero fill                        6, bound 6          5, bound 5
refill                           5, bound 5          5, bound 5
spill reads at weight 0          3, bound 5          3, bound 5
spill reads at weight 3          4, bound 6          4, bound 5
no engine request                3, bound 3          3, bound 3
mixed fills at ``op`` 1          6, bound 6          5, bound 5
===============================  ==================  ==================

Spill reads meet three waiting ports, as at eight banks, so they stay below their bounds.

Free-frame map at six and ten banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to ``e3a0b38`` the engine generated the clock-gated groups of its free map for ``NUM_FRAMES / 32`` groups, which left the free bits of frames 32 to 47 (six banks) or 64 to 79 (ten banks) without a driver or a reset. In this simulator those bits start at 0, so a frame released from them never became free again while the free count said it was, and the engine stopped serving faults. Every failing run below ended on a progress watchdog, for example:

.. code-block:: text

   BENCH ERROR cycle 4740: port 1 read accepted at cycle 1739 has no response
   BENCH ERROR cycle 5682: port 1 request waits for acceptance since cycle 2681

The first line is ``+test=full_pool`` at six banks, the second ``+test=pool_pressure`` at ten. The mend generates the rounded-up group count with the last group sized to the frames left. The runs on ``e3a0b38`` used this bench built on that commit's RTL, and the runs after the mend used the RTL of ``4fc8c06``, which also holds the mends of the spill limit, the stray read beats and the ring reset's crossing.

=========================  ===============  ===============  ===============  ===============
Run                        6, ``e3a0b38``   6, mended        10, ``e3a0b38``  10, mended
=========================  ===============  ===============  ===============  ===============
``+test=workload``         pass             pass             pass             pass
``+test=random +seed=1``   hang             pass             hang             pass
``+test=evict_hold``       hang             pass             hang             pass
``+test=engine_wait``      hang             pass             hang             pass
``+test=pass_end``         hang             pass             pass             pass
``+test=fault_storm``      hang             pass             hang             pass
``+test=descriptors``      hang             pass             hang             pass
``+test=return_order``     hang             pass             pass             pass
``+test=axi_errors``       pass             pass             pass             pass
``+test=reset_main``       hang             pass             hang             pass
``+test=reset_ring``       hang             pass             hang             pass
``+test=ring``             hang             pass             hang             pass
``+test=full_pool``        hang             pass             hang             pass
``+test=pool_pressure``    hang             pass             hang             pass
=========================  ===============  ===============  ===============  ===============

At ten banks on ``e3a0b38``, ``+test=reset_ring`` also saw a write burst with the attributes of the reset configuration after a ring reset (``qos, prot and cache 662, expected 0db from the ring``), which the mend of the ring reset's crossing removes. At eight banks all fourteen runs pass on both commits.

Results
-------

On the RTL of ``4fc8c06`` at eight banks, ``make bench`` passes all fourteen entries. The twelve entries of the sign-off list took 18.6 s of CPU together, with ``+test=descriptors`` at 1.39 s and ``+test=fault_storm`` at 2.04 s including the pool cases at their ends. ``+test=full_pool`` alone took 0.23 s (9,716 cycles, 72 write and 60 read bursts) and ``+test=pool_pressure`` 0.71 s (29,351 cycles, 240 write and 332 read bursts).

All twelve runs pass on the RTL of release 1.3. The CPU times below come from the bench check of the sign-off run that made the default mutant draw (figure ``rtl_simulation_s``): 18.6 s for the whole list against its limit of 40 s. The checks of release 1.3 lengthen ``+test=engine_wait`` from 40,829 to 51,857 cycles, and the rest of the list is unchanged in length. The whole bench check of that run took 86 s with the build, and the run of the second draw measured 16.9 s. ``make bench-four-state`` passes all twelve runs of release 1.3.

In release 1.2 the same figure was 16.6 s. The other sign-off runs of this release measured from 14.2 s (before the dirty and victim sweeps) to 24.9 s on a machine shared with other work, and ``make bench`` measured 13.2 s and 16.7 s at two times, against 11.7 s for the bench of release 1.1 on its own RTL on the same machine. The bench thus takes up to about 40% more CPU time than before, so a machine as loaded as the one that gave release 1.1's 35.4 s could exceed the limit. ``make bench-four-state`` passes all twelve runs.

=============================  ======  =========  ======================================================================
Run                            Result  CPU (s)    Traffic
=============================  ======  =========  ======================================================================
``+test=workload``             pass    0.25       14,080 requests, 24 write and 24 read bursts
``+test=random +seed=1``       pass    3.22       4,800 requests, 719 write and 991 read bursts
``+test=evict_hold``           pass    1.24       7,248 requests, 200 write and 219 read bursts
``+test=engine_wait``          pass    1.76       27,564 requests, 107 write and 297 read bursts
``+test=pass_end``             pass    2.46       20 passes, 769 write and 736 read bursts
``+test=fault_storm``          pass    1.34       302 write and 89 read bursts
``+test=descriptors``          pass    1.06       10 error codes read through the ring, 128 pages refilled at ``op`` 1
``+test=return_order``         pass    0.32       7,116 requests
``+test=axi_errors``           pass    0.92       6 passes ended, 1 lost to ``rst_n``
``+test=reset_main``           pass    2.07       3 resets in mid-traffic, one limit probe
``+test=reset_ring``           pass    2.56       4 ring resets, 2 main resets, 4 limit probes
``+test=ring``                 pass    1.38       145 write and 187 read bursts, one limit probe
=============================  ======  =========  ======================================================================

The same run measured 99.1% of the RTL's lines and 98.6% of its branches.

The CPU times of one run vary by up to a third between repeats on this machine. Against the bench before the hold window, the best of five repeats in ``make bench`` rose from 1.05 to 1.95 s for ``+test=evict_hold`` (24,060 to 42,765 cycles) and from 0.73 to 1.08 s for ``+test=fault_storm`` (16,309 to 25,095 cycles). The other runs are unchanged.

The workload gives ``FIGURE pixel_accesses_per_kcycle 4000`` and ``FIGURE read_latency_cycles 5``. Every uncontended read in the return-order run, legal or illegal, took five cycles.

After the checks of the second mutant draw were added, the four-state simulator was run again on ``+test=evict_hold`` and ``+test=fault_storm`` only, and both passed. The other ten runs last passed there with the bench before the hold window.

On the RTL with the clock gates of release 1.1, all twelve runs pass in both simulators, with the same two figures. The sign-off bench check took 32.6 s of CPU for the whole list.

Runs of the mends after release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three runs of section Lowered limits, stray beats and ring resets were run with the final bench on the RTL of release 1.4 (commit ``e3a0b38``) and on the RTL with the three mends (merge ``08a299a``). The twelve earlier runs pass on both.

=========================  ==================================================  ===========================================  =======
Run                        RTL of release 1.4                                  RTL with the mends                           CPU (s)
=========================  ==================================================  ===========================================  =======
``+test=limit_lowered``    fail in three of the eight spill rounds, where an   pass                                         0.97
                           address presented after the load is taken with 4,
                           2 and 4 bursts outstanding against new limits of
                           1, 1 (field 0) and 3; the refill rounds pass
``+test=stray_beats``      fail, no read burst in 3000 cycles after one        pass, every ID issued after each round       0.83
                           stray beat on each ID, nor after the second round
``+test=ring_reset_load``  pass, 8 offsets kept the old word and 14 loaded     pass, the offset of 0 kept the old word and  1.90
                           the new one                                         the other 21 loaded the new one
=========================  ==================================================  ===========================================  =======

The first failure of ``+test=limit_lowered`` on release 1.4 came 15 ``clk`` edges after the update edge, and the slave's own limit check failed at the same edge:

.. code-block:: text

   BENCH ERROR cycle 2476: write burst to 1000040000 taken with 4 outstanding, above the spill limit of 1 in force when it was presented at cycle 2476
   BENCH ERROR cycle 2476: 4 write bursts outstanding, above the spill limit of 1

``+test=stray_beats`` on release 1.4:

.. code-block:: text

   BENCH ERROR cycle 15810: 0 read bursts after 3000 cycles, expected 32
   BENCH ERROR cycle 15810: after one stray beat on each ID, read IDs 0000 issued and at most 0 bursts outstanding, expected all four

``+test=ring_reset_load`` passes on both, as a two-state simulation of either RTL loads the whole word or none of it. With the mends the ring reset reaches the load through two ``clk`` registers, so a reset asserted a third of a period after the update edge no longer stops the load, and the run sees the old word kept only at the offset of 0.

Because it passes on both, the run was also seen to fail on a copy of the merged RTL outside the repository, in which the qos bits of the configuration copy keep their old value when ``ring_rst_n`` is low at the load edge. From the offset of a third of a period the other fields loaded and qos stayed at 0110, and the probe's bursts failed the attribute check (``BENCH FAIL (128 errors)``):

.. code-block:: text

   BENCH ERROR cycle 3571: read burst qos, prot and cache 356, expected 4d6 from the ring
   BENCH ERROR cycle 4083: write burst qos, prot and cache 356, expected 4d6 from the ring

``make bench`` passes all fifteen runs on the merged RTL in 19.1 s, and ``make bench-four-state`` passes all fifteen as well. The three sign-off entries that hold two tests took 2.07 s (``+test=ring +then=limit_lowered``), 1.38 s (``+test=axi_errors +then=stray_beats``) and 3.97 s (``+test=reset_ring +then=ring_reset_load``) of CPU, and the twelve entries of the sign-off list took 18.4 s together, against 14.9 s for the same twelve tests without the three cases on this machine.

Lines that the bench does not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coverage check of the release run of release 1.2 (run record "Closing sign-off and release 1.2") passes its bar, and lists seven lines or branches of the RTL that no run of the bench reaches:

==========================================  ============================================================
Line                                        Why no run reaches it
==========================================  ============================================================
``tbm_allocator.sv`` 175, ``default``       the state register holds only the named states after reset
``tbm_engine_mover.sv`` 250, ``default``    the same for the mover's state
``tbm_engine_mover.sv`` 274, 291, 305       the mover's hold of a prefetched refill entry. It loads only
                                            when a prefetch read is granted in a cycle in which the
                                            beat's write is not, and since release 1.2 every engine
                                            write wins its bank in its first cycle of request
``tbm_engine_mover.sv`` 375                 the wait count for a write grant at its ceiling of 7, which
                                            the mover's assertion bounds at 5
``tbm_reset_sync.sv`` 25, ``scan_mode``     the bench runs the functional mode only; the scan shift
                                            simulation drives scan mode, on the netlist
==========================================  ============================================================

The three lines of the prefetch hold were reached before release 1.2: the coverage check of the base's run, on release 1.1's RTL and bench, lists only the other four lines. Release 1.4 removes the hold, and the mover proof below shows that the removal changes no output of the mover.

The wait of a port behind the engine at its bank is proved by ``make arbiter-wait-proof``, which continuous integration also runs. Its harness (``checks/arbiter_wait_proof/``) holds one bank arbiter with free requests, ``engine_write``, ``engine_weight`` and ``rst_n``, constrained only by what section Waits behind the engine of `Interfaces <interface.rst>`_ states about the engine's requests at one bank. A read is held until it is granted, the engine does not request the bank in the two cycles after one of its grants there, a refill's writes are at least six cycles apart, and a port that loses keeps requesting. The weight may change in any cycle. A zero fill is taken as writes at least three cycles apart, which includes the spacing of the beat table. For each row of that section's table, and for reads and writes mixed at any spacing that these rules allow, the prover (SymbiYosys with ABC's PDR, unbounded) shows from the first clock edge with ``rst_n`` low on that no port loses more cycles in a row than the row gives. The row of reads at weight 0 or 1 lets the weight change between those two values. A cover run of each row then finds every port reaching its figure, so the figures are exact and the assumptions leave something to prove. ``make arbiter-wait-proof-bad`` runs the zero-fill row with an arbiter copy in which every engine grant moves the position to the engine, the rule of release 1.2, and passes only if the prover finds a counterexample. It does, at step 8. Port 2 is granted, ports 3, 0 and 1 follow, a write then puts the position on the engine, and ports 0 and 1 win again, so port 2 loses 6 cycles in a row. The two targets take 7 s and 1 s. The proof covers the arbiter alone, and that the engine keeps to the assumed request rates rests on the derivation in that section.

Mover of release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mover-proof`` proves that the mover of release 1.4, without the prefetch hold, drives the same outputs as the mover of release 1.3. Its harness (``checks/mover_proof/``) holds both movers, each with its own eight bank arbiters, wired as ``tbm_engine``, ``tbm`` and ``tbm_bank`` wire them: ``bank_valid[b]`` is the engine request of arbiter ``b``, ``bank_write`` is the ``engine_write`` of every arbiter, and each arbiter's engine grant returns as ``bank_grant[b]``. Every other input is free in every cycle and shared by the two copies: ``rst_n``, job starts, the four ports' requests at each bank, the engine weight, clock gating on or off, refill grants and data, and both return chains. ``scan_en`` is held low. The clock gates are the simulator's model of the kit's gate cell, so the prover (SymbiYosys with ABC's PDR, unbounded) runs with one step for each clock phase. The RTL's concurrent assertions are taken out of the run-time copies, as in the other proofs.

From the first clock edge with ``rst_n`` low on, the proof holds these outputs equal:

==========================================  ==================================================================
Compared                                    Outputs
==========================================  ==================================================================
in every cycle                              ``bank_valid``, ``bank_half``, ``bank_write``, ``bank_word_low``,
                                            ``bank_word_high``, ``idle``, ``fill_done``, ``copy_done``,
                                            ``copy_slot``, ``refill_read``, ``refill_address``,
                                            ``spill_write``, ``spill_address``
in every cycle with a bank write requested  ``bank_wdata_low``, ``bank_wdata_high``
in every cycle with ``spill_write`` high    ``spill_data``
==========================================  ==================================================================

The data outputs come from the beat data and holding registers, which have no reset. Compared in every cycle, ``spill_data`` differed at step 1, since the holding registers start from free values in each copy. Started equal, the beat data still differed after the first reset edge, because the states before that edge are free too, and one copy loaded its beat data at that edge while the other did not. The bank and the spill buffer take these outputs only in the cycles of the table. The proof also starts only the three kinds of job that page control issues (zero fill, refill and copy). With the fourth value of ``start_kind`` free, the prover found a job that issues bank writes without loading its beat data and writes data from before the reset (step 5).

Release 1.3's mover is kept as a generated copy (``checks/mover_proof/tbm_engine_mover_1_3.sv``), made from commit ``c0a2acc`` by ``make mover-1-3-update`` with the module renamed, so that the proof runs in a clone without that history. ``make mover-1-3`` fails when the kept copy differs from a fresh one, and it needs ``c0a2acc`` in the clone's history. ``make mover-1-3-bad`` shows it refusing a copy with one character changed.

Two failing copies pass only when the prover finds a counterexample to an equality, and fail on a crash, a time-out, an unknown result or an edit that did not apply:

==============================  ================================================  ====  ===================================================
Target                          Copy                                              Step  Counterexample
==============================  ================================================  ====  ===================================================
``mover-proof-bad-arbiter``     the arbiters of both movers with release 1.1's    9     a refill beat's write loses a bank to a port in
                                rule, in which an engine write waits like a                its first issue cycle while its read-ahead is
                                read                                                       granted, so release 1.3's hold loads, and in the
                                                                                           next cycle ``refill_read`` differs
``mover-proof-bad-readahead``   release 1.4's mover without ``prefetch`` in       7     ``refill_read`` differs in the first issue cycle of
                                ``refill_read``                                            the first refill beat
==============================  ================================================  ====  ===================================================

A step is one clock phase, and the reset edge is step 1, so step 7 follows the fourth clock edge and step 9 the fifth. In both the refill starts at the second edge.

==============================  ==========================  ==============
Target                          Result                      Wall time
==============================  ==========================  ==============
``mover-proof``                 PASS                        1,071 s
``mover-proof-bad-arbiter``     FAIL as required, step 9    50 s
``mover-proof-bad-readahead``   FAIL as required, step 7    5 s
``mover-1-3``                   PASS                        under 1 s
``mover-1-3-bad``               refused as required         1 s
==============================  ==========================  ==============

Most of the proof's time goes into the 256-bit data. PDR works on single bits, so it must learn for each bit of the beat data and holding registers that the two copies agree in the cycles in which the data is read, and the gate model doubles each register into its value and its sampled input. The model has 3,082 registers and 2,119 inputs at full width, against 602 and 383 with the data cut to 8 bits. The cut models were built only to time the prover, and the committed proof runs at full width. With ABC's PDR run directly on the same models without the time slices of SymbiYosys, which make its runs differ from one to the next, the proof took 38 s at 8 bits, 218 s at 64 bits and 799 s at 256 bits. With the data outputs left out at full width, SymbiYosys took 106 s. Its time slices spread the wall time of the full proof from 406 s to 1,494 s over three runs of one model, so the time-out of ``make mover-proof`` is 3,600 s (``MOVER_PROOF_TIMEOUT_S``).

The proof covers the two movers with their arbiters and nothing else. The wiring between the mover and the arbiters in ``tbm_engine``, ``tbm`` and ``tbm_bank`` was read, not proved. The free refill grant covers more than the block can do, since ``tbm_engine`` grants a read of the refill buffer only while the mover asks and no R beat writes it. Both copies use today's ``tbm_pkg``, ``tbm_clock_gate`` and ``tbm_arbiter``, which are unchanged since release 1.3, so a later change to them reaches both copies alike. Scan shift is not covered, and neither is the fourth kind of job.

Refill wait
~~~~~~~~~~~

The refill pass measures the wait of all 64 bursts. The table compares the RTL with a copy in which the engine takes complete bursts in fixed slot order, lowest slot first, as it did before the round robin.

==================================  ==================  =====================  ===============================
Order of complete bursts            ``engine_wait``     Longest wait (cycles)  Other eleven runs
==================================  ==================  =====================  ===============================
round robin (RTL)                   pass                194                    pass
fixed slot order (copy)             fail                3,266                  pass
==================================  ==================  =====================  ===============================

With the fixed order, the pages in slots 2 and 3 waited 3,236 and 3,266 cycles while slots 0 and 1 kept refilling. The check failed on both at 656 cycles, and the progress watchdog ended the run 2500 cycles after the port took the read of slot 2's page. The full waits were read with that watchdog raised in the copy.

Hold window
~~~~~~~~~~~

A resident page waits in a port's translate stage only while the request register ahead of it waits for a grant, and the specification makes such a page ineligible as a victim. The hold-window case keeps that wait going. Ports 0, 2 and 3 read bank 2, and port 1 alternates reads on bank 2 with reads of page 7 of plane 4 on bank 5. With four ports waiting at bank 2, port 1 is granted there about one cycle in four, so page 7 sits in the translate stage for about three cycles of every four and in the request register for the fourth. Plane 4 has the lowest priority and no other resident page, so every victim search looks at page 7 first, one step every three cycles, with hold flags one cycle old. Port 3 faults eight absent pages of plane 3 on a full pool inside that stream, and every victim must come from plane 3.

The table compares the RTL with a copy in which the hold flag of port 1's translate stage is compared with page 6 instead of page 7 of plane 4, the change that the first mutant draw left.

==============================  ===================  ===============================================================
RTL                             ``evict_hold``       Page 7 of plane 4 during the eight faults
==============================  ===================  ===============================================================
as written                      pass                 never written out or refilled, every victim in plane 3
hold flag compared with page 6  fail                 written out at the first fault, refilled after each of the
                                                     first three
==============================  ===================  ===============================================================

Changed RTL operators in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 removes the mover's prefetch hold and keeps the bench of release 1.3, which is locked. Both draws were made on its RTL: the default draw with ``make signoff-function`` and the second with ``signoff run signoff/tbm.toml --only mutants --seed 1 -j 4``, each into its own output folder.

=====================  =====================  =====================
Draw                   All modules            Control logic
=====================  =====================  =====================
Default                27 of 30 (90%)         18 of 20 (90%)
``--seed 1``           28 of 30 (93%)         19 of 20 (95%)
Bar                    85%                    70%
=====================  =====================  =====================

The survivors of the default draw are 2 (``stray_beats`` lookup in ``tbm_axi_read``), 21 (an address bit of the victim pointer's write in ``tbm_engine_pages``), 26 (``fill_clear`` of entry 32 in the urgency), 93 (a reset value of ``stray_beats``) and 109 (port 1's ``reads_in_flight`` reset), and those of ``--seed 1`` are 7 (``u_ring_reset.stage1`` stuck at 1), 12 (the reset value of the ring toggle synchronizer's second stage) and 110 (a bit of ``chances`` at a pass reset). Both draws meet the bars, so no survivor holds the release. They were not analysed further in this release. Survivors 2 and 93 lie in the stray-beat counter, which kept a read ID at rest after a single stray beat and is removed after release 1.4.

Changed RTL operators in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws were made on the RTL of release 1.3 with the bench of this release, one sign-off run each, into its own output folder:

* ``make signoff-function``, which runs ``signoff run signoff/tbm.toml --only lock,design,bench,coverage,mutants -j 6``
* ``signoff run signoff/tbm.toml --only lock,design,bench,coverage,mutants --seed 1 -j 6``

=====================  =====================  =====================
Draw                   All modules            Control logic
=====================  =====================  =====================
default seed           27 of 30 (90%)         19 of 20 (95%)
``--seed 1``           28 of 30 (93%)         19 of 20 (95%)
=====================  =====================  =====================

Both runs passed lock, design, bench and coverage as well, with 99.1% of the lines and 98.6% of the branches, and the bench check measured 18.6 s and 16.9 s of CPU. In the default draw three changes over all modules were proved to change no output and were drawn again. In the second draw three over all modules and two in control logic were proved so, and six were set aside by the sign-off rule for memories. The default draw changed three operators of the arbiters: the read urgency of bank 7 held off, which ``+test=engine_wait`` fails, and a grant bit of bank 0 held at 1 and ``|request`` held at 1 in the load of bank 1's position, which ``+test=workload`` fails. The second draw's change in the arbiter, bit 3 of ``4 - cfg_engine_weight`` held at 0, was proved to change no output. Every change that passes every run also passed on release 1.2 and stands in the tables of that release below, with its reason:

==========================================================  ===========================================================
Change that passes every run                                Row of release 1.2
==========================================================  ===========================================================
Bit 3 of a refill ID's stray-beat count read as 0 in the    the same change, default draw
ID search
Address bit 1 of the victim pointer's reset write           reset of one attachment's victim pointer written to another
inverted                                                    attachment, default draw
Urgent flag of page 0 of plane 1 never set                  the same change, default draw
Reset value of bit 0 of a refill ID's stray-beat count      stray-beat count of one refill ID held at 0, default draw
held at 0 (control)
First stage of the ring reset synchronizer held at 1        the same change, second draw
(second draw)
Reset value of the update-toggle synchronizer's second      second stage of the update-toggle synchronizer reset to 1,
stage inverted (second draw)                                second draw
Bit 3 of the second-chance count after a pass reset held    bit 3 of the second-chance count held at 0, second draw
at 0 (second draw, control)
==========================================================  ===========================================================

Changed RTL operators in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws were made on the RTL of release 1.2 with the final bench of this release, one sign-off run each, into its own output folder:

* ``signoff run signoff/tbm.toml --only lock,design,bench,coverage,mutants -j 4``
* the same with ``--seed 1``

=====================  =====================  =====================
Draw                   All modules            Control logic
=====================  =====================  =====================
default seed           27 of 30 (90%)         18 of 20 (90%)
``--seed 1``           28 of 30 (93%)         19 of 20 (95%)
=====================  =====================  =====================

The same draws were made on earlier states of the bench, and every survivor that the bench could catch got a check. Each new check was shown to fail on the draw's own mutated netlist.

* The default draw first caught 25 of the 30 (83%), below the bar, and 17 of the 20. A hold flag of page 30 of plane 1 lost for one skid entry survived, because plane 1's held round had moved to page 31, and so did the read urgency of bank 7 held off, because four spill reads at weight 3 on that bank never met the round robin where the weight decides. Both now fail ``+test=evict_hold`` and ``+test=engine_wait``.
* The second draw then caught 24 of the 30 (80%) and 18 of the 20, the same eight survivors as on release 1.1. The dirty sweep of ``+test=pass_end`` now fails on the lost dirty set of one port on one page and on the inverted dirty load of another, and the victim sweep of ``+test=fault_storm`` on the lost node of the page search tree and on the ``referenced`` bit of page 17 of planes 0 and 4 kept for one cycle.

In both draws a few more changes were proved to change no output and were drawn again, and in the second draw one change was set aside by the sign-off rule for memories (an address bit of bank 0's pool macro inverted at every access). The changes of the default draw that pass every run of the final bench:

==========================================================  ===========================================================
Change that passes every run                                Why no run fails
==========================================================  ===========================================================
Bit 3 of a refill ID's stray-beat count read as 0 in the    it only lets a refill take an ID that is still receiving
ID search                                                   the second half of a stray burst, and the interface then
                                                            counts the later beats as that refill's, so no legal
                                                            slave behaviour shows the difference. The counter itself
                                                            kept an ID at rest for good after one stray beat, which
                                                            ``+test=stray_beats`` shows, and it is removed after
                                                            release 1.4
Reset of one attachment's victim pointer written to         the specification leaves free the page at which the round
another attachment                                          robin of an attachment starts
Urgent flag of page 0 of plane 1 never set                  the faulting access waits in its port's translate stage,
                                                            so the registered hold flag orders that fill first anyway
Stray-beat count of one refill ID held at 0 (control)       as the first row: the ID is never kept at rest, which only
                                                            changes the choice among free IDs and is the behaviour
                                                            after release 1.4
Reset of port 1's two-stage read timer lost (control)       the timer empties itself within two cycles of the reset,
                                                            and the response valid is gated by the reset, so nothing
                                                            reaches the port before a pass opens
==========================================================  ===========================================================

The changes of the second draw that pass every run of the final bench:

==========================================================  ===========================================================
Change that passes every run                                Why no run fails
==========================================================  ===========================================================
First stage of the ring reset synchronizer held at 1        the ring domain leaves reset one ``ring_clk`` edge early,
                                                            and only an update at that edge could show it, which the
                                                            interface forbids in the three cycles after the release
                                                            (applied by hand on release 1.1)
Second stage of the update-toggle synchronizer reset to 1   the wrong value is gone two ``clk`` edges after ``rst_n``
                                                            rises, before the main side may load (applied by hand on
                                                            release 1.1)
Bit 3 of the second-chance count held at 0 (control)        the count makes a search take the 32nd page after giving
                                                            31 a second chance in a row, which needs one attachment
                                                            with all 32 pages resident and referenced; without the cap
                                                            the search comes round to the first page, and the
                                                            specification allows either, since it does not state the cap
==========================================================  ===========================================================

Changed RTL operators up to release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check draws 30 changes over all modules and 20 more in control logic, and a change counts as caught when some run fails. The bars are 85% of the 30 and 70% of the 20. Two draws have been measured, both on the bench as it stood before the hold window.

=====================  =====================  =====================
Draw                   All modules            Control logic
=====================  =====================  =====================
default seed           27 of 30 (90%)         18 of 20 (90%)
``--seed 1``           22 of 30 (73%)         18 of 20 (90%)
=====================  =====================  =====================

The whole sign-off run on ``ce9dd66``, whose bench has the hold window, drew the default seed again and caught 28 of the 30 (93%) and 18 of the 20 (90%). The hold flag of port 1's translate stage is the one change it gained, and the second draw was not run again. The second draw misses the bar for all modules, and its figures stand as measured. The checks added after the draws were each shown to fail on their change by applying the change by hand to a copy of the RTL without its assertions, which the sign-off check also leaves out, and running all twelve runs.

For the first draw, before the checks of its table were added, the bench caught 22 of the 30 and 16 of the 20.

==================================================================  ===========================================================
Change that the bench used to pass                                  Check that now fails on it, and its run
==================================================================  ===========================================================
Priority compare of the allocator inverted for one attachment        refills at ``op`` 1 only for pages given a frame in
and level                                                           priority order (``+test=descriptors``)
Engine urgency at one bank's arbiter held off                       engine grants out of the ports' turn at weight 3, read
                                                                    from the responses of four ports (``+test=engine_wait``)
Referenced bit of one page held at 1                                the only unreferenced page is the victim (``+test=evict_hold``)
Hold flag of port 2's second skid entry lost for one page           a page waiting in a skid entry is not the victim
                                                                    (``+test=evict_hold``)
Fill-order search returns the wrong page of a pair                  32 faults in page order are all served
                                                                    (``+test=fault_storm``, which hangs on the change)
A queued fault captured again after another port's capture          one page written out for each fault on a full pool
                                                                    (``+test=fault_storm``, ``+test=evict_hold``)
Response register of a port clocked in every cycle                  read data holds between responses while clock gating
                                                                    is on (every run)
==================================================================  ===========================================================

The same checks, applied by hand to a copy of the RTL, also fail when the ring's ``cg_enable`` is held at 0. The hold window (above) also fails on the first draw's hold flag of port 1's translate stage compared with the wrong page. The four changes of that draw that still pass are listed under Not covered.

The second draw left eight changes of the 30 and two of the 20. Four of them now fail a run when applied by hand.

==================================================================  ===========================================================
Change of the second draw                                           Check that now fails on it, and its run
==================================================================  ===========================================================
Port 1's lookup of page 11 of plane 2 loses bit 2 of the frame      pages moved into frames with other low bits and read
                                                                    across the ports (``+test=fault_storm``)
Referenced bit of page 14 of plane 3 kept for one cycle only        the only unreferenced page is the victim, on plane 3
                                                                    (``+test=evict_hold``, ``+test=fault_storm``)
Victim search of plane 0 blind to pages 12 to 15 at or after its    the only unreferenced page is the victim, on plane 0
pointer                                                             (``+test=evict_hold``)
Page-table entry of page 11 of plane 1 written on every engine      a dirty victim read back during its write-out waits for
access to it, reads included (control)                              the write response (``+test=evict_hold``)
==================================================================  ===========================================================

With these, at most 25 of the 30 and 19 of the 20 changes of the second draw can fail a run, because the other six have no effect at the ports. That draw therefore stays below the bar for all modules whatever the bench does.

The clock gates of release 1.1 rewrote the load conditions of about 3,400 registers as named signals. The default draw follows the text of each expression, so it changed with them. On that RTL the sign-off check caught 26 of the 30 (87%) and 15 of the 20 (75%), against 28 and 18 before. Three further changes were proved to change no output and were replaced: the ``~cfg_cg_enable`` term of a page-table frame gate held at 0, the same term of a snapshot gate inverted, and the test pin of a page-table gate held at 1. The one change that closed a gate (the frame gate of four pages held shut) failed ``+test=return_order``. No change that survived lies on a gate's enable. The nine that passed every run are these.

======================================================================  ===========================================================
Change that passes every run                                            Why no run fails
======================================================================  ===========================================================
Stray-beat count of a refill ID read with bit 3 at 0 in the ID search   it only changes how long an ID rests, as the stray counter
                                                                        change of the first draw. No run then sent a stray beat that
                                                                        the counter kept, and ``+test=stray_beats`` now fails on
                                                                        the counter itself, which is removed after release 1.4
Reset of one attachment's victim pointer written to another attachment  the specification leaves free the page at which the round
                                                                        robin of an attachment starts
Urgent flag of page 0 of plane 1 never set                              the hold flag already orders that fill, as the urgency
                                                                        change of the second draw
Frame 15 not returned to the free map when it is freed                  the free count still counts it, so a fault with no other
                                                                        frame free would hang, and no run freed frame 15 and then
                                                                        faulted with no other frame free (release 1.2 adds that
                                                                        case to ``+test=fault_storm``)
Stray-beat count of one refill ID held at 0 (control)                   as the stray counter change of the first draw
``referenced`` of page 31 of plane 1 kept for one cycle only (control)  no victim choice of the runs depended on that bit (release
                                                                        1.2 adds one to ``+test=evict_hold``)
Engine never writes ``in_memory`` of page 18 of plane 3 (control)       no run reached a case that the bit decides (a refill, or a
                                                                        store of the clean page); release 1.2 refills that page in
                                                                        ``+test=evict_hold``
Stray-beat count of one refill ID reset to 2 (control)                  that ID stays at rest, and the interface leaves the choice
                                                                        among free IDs open (the ring-reset probe of release 1.2
                                                                        fails on it, since it needs all four read IDs). An ID kept
                                                                        at rest by stray beats breaks the rule on stray responses,
                                                                        which ``+test=stray_beats`` now checks
Reset of port 1's two-stage read timer lost (control)                   as in the first draw
======================================================================  ===========================================================

Not covered
-----------

The bench races two ports on one quad only in the return-order run, and it checks the stall counter only within bounds. The sign-off list, coverage and mutants run at eight banks alone, and the builds at six and ten banks are checked by ``make bench-banks`` outside the sign-off command. The bench never sees the bank of a remainder quad. Scan is held off in every run.

The checks of release 1.2 have these limits:

* The bench cannot see when the engine first asks for a bank. The write rule is therefore checked against a reference pass, which assumes that the port traffic does not change the engine's schedule, and a change that delays every engine write by the same amount in both passes would pass.
* Spill reads meet three waiting ports, not four, because a spill needs a fault and the faulting port stalls. Pass-end stores never meet a port, since the ports are closed while they run.
* The value 2 that ``rst_n`` alone puts in force before the ring side's reload is not observable at the ports (section Limits after resets).
* The limit probes require each limit to be reached under saturating traffic. The interface only bounds the outstanding bursts, so this is a stricter reading, which the plan's four slots of each kind support.

The checks of release 1.3 have these limits:

* Spill reads meet three waiting ports, so the bench sees at most 3 lost cycles behind them and does not build the case at weight 3 that reaches 5. That case needs port 0 granted while the read waits, and port 0 is the faulting port, stalled in translate until the fill after the spill. The bound behind spill reads alone therefore fails on no arbiter that the bench has met, release 1.2's included.
* The bench cannot see on which of the four allowed edges an update loads, so a weight change is checked against all four. The loads on the first three edges fit every fault, and the bench cannot show whether the new weight reached the first read in its request cycle or in the next.
* Whether an urgent grant in the engine's own turn keeps the position or moves it to the engine cannot be seen while the same ports wait, because the engine's next request at the bank comes at least three cycles later. The bench counts such a grant as urgent, and it cannot tell the two forms of the rule apart.
* The spill faults at weight 0 give the same read grants under the rules of releases 1.2 and 1.3, so they are a regression case only.
* Weights 1 and 2 are not run at a spill, and no weight change lands while a pass-end store waits.
* The fill-loss passes watch banks 2 and 3 alone. The other banks are watched with four ports only in the mixed fills of the contended passes, with the bound of 5 cycles.

Four changed operators of the first draw still pass every run, because they have no effect at the ports:

* The clock gate of a port's write-data slot held open. The slot only loads more often, and it is read only with its own request, so no output changes. Only a reference into ``dut`` could show it, which the sign-off check forbids.
* The victim pointer of attachment 4 not reset. The specification leaves free the page at which the round robin of an attachment starts.
* The reset of port 1's two-stage read timer lost. The timer empties itself within two cycles of any reset, before a port can open.
* The counter that keeps the rest of a stray read burst stray held at 0. This is the behaviour after release 1.4, which removes the counter because it kept a read ID at rest for good after a single stray beat (section Lowered limits, stray beats and ring resets).

On the RTL of release 1.1 and the locked bench, the second draw ran once more on the closing build (``signoff run signoff/tbm.toml --only mutants --seed 1`` into its own output folder). It caught 24 of the 30 (80%), below the bar, and 18 of the 20 (90%). Its draw changed with the RTL's rewritten load conditions, as the default draw did. Eight changes passed every run:

* the first stage of the ring reset synchronizer held at 1, and the reset value of the update-toggle synchronizer's second stage inverted, both as in the draw on release 1.0 below,
* ``|dirty_hit`` inverted in the ``dirty`` load of page-table entry 3 of group 38, and ``dirty_hit[1]`` of entry 2 of group 6 held at 0,
* the ``referenced`` load of entry 1 of group 36 held at 1, and of entry 1 of group 4 (control),
* the merge of two nodes held at 0 in the engine's page search tree (``found[2*node] | found[2*node+1]``),
* bit 3 of the second-chance count after a pass reset held at 0 (control).

The page-table, search-tree and second-chance changes were not applied by hand, so whether a run could show them was not established. The bench was locked in that release. Release 1.2 adds the dirty and victim sweeps, which catch the dirty, search-tree and referenced changes of this list (section Changed RTL operators in release 1.2).

Six changes of the second draw still pass every run. Each was applied by hand to a copy of the RTL, and all twelve runs passed on it.

* The first stage of the ring reset synchronizer held at 1. The ring domain then leaves reset at the first ``ring_clk`` edge after ``ring_rst_n`` rises instead of the second. Only an update at that second edge could show it, and the interface allows no update in the three ``ring_clk`` cycles after the release. The toggle that the ring reset clears changes at the first edge in reset, at least two ``ring_clk`` cycles before the main side can load again, so the shorter release changes no load.
* Bit 22 of the base of attachment 3 set by ``rst_n``. A slot's base is written by its attach descriptor before the slot is valid, no address is formed for a slot that is not valid, and pass end clears the bases, so the reset value never reaches the AXI port.
* The second stage of the update-toggle synchronizer reset to 1. The wrong value is gone from that stage and from the main side's copy of the toggle two ``clk`` edges after ``rst_n`` is released, and the main side takes no load at the first three edges after the release.
* The refill ID search started at the ID just used instead of the next one. A read burst then reuses the previous burst's ID when that burst has already completed. The interface leaves the choice among free IDs open and only forbids reuse before the response, which the bench checks.
* The urgency bit of a fault fill set for the wrong pages. The faulting access waits in its port's translate stage until the page is resident, so the engine's registered hold flag for the page is set at least one cycle before the fill is queued and stays set until the fill is issued. The fill order already takes held pages first, so the bit only repeats the hold flag.
* The reset of the page of each refill slot lost (control). The page is written when the slot takes a burst and is read only while the slot is busy, so its value after ``rst_n`` is never used.
