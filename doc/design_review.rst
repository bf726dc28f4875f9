Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan in hand, by reviewers who had no part in writing it. They worked concrete cases through it and reported faults that they could show. Findings DR-1 to DR-13 come from that review and were fixed in the plan. DR-14 to DR-17 come from a second review of the same plan, again by reading only, as their failing cases show: each is worked through the plan's own rules, with no change to the architecture behind it. Each of those held for the plan as it stood and is fixed in the current specification. DR-18 to DR-22 come from a reading review of the release 1.1 changes (clock gating, a clock structure designed from the floorplan and hold recovery), made against the released design before that work began. The plan for release 1.1 was corrected for each of them. DR-23 to DR-27 come from a reading review of the release 1.2 work (spare cells in the base layers and the first functional change made in metal only), made against the released design before that work began. The work was planned with a fix for each of them. DR-28 to DR-32 come from a reading review of the release 1.3 work order (the round robin kept through urgent engine grants, made as a metal-only ECO on release 1.2's layout), with the same rule. DR-33 to DR-37 come from a reading review of the release 1.4 work order (power and area recovered on a new layout, with the mover's prefetch hold removed and the spares that the next metal-only change needs), with the same rule.

The table gives each failing case, its severity, the fix and the test or run that covers it. A run named ``+test=NAME`` is a run of the top-level testbench, and the message and pipeline models are described in `Spill and refill protocol models <protocol.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 16 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - DR-1
     - high
     - A clean page V is chosen as victim and dropped at once while port 2's write to V waits in its request register after losing arbitration. The write lands in V's old frame, which now holds page A, so the write is lost and A is corrupted. Four ports writing four pages in one cycle could also set only one ``dirty`` bit.
     - Every victim goes to ``PAGE_SPILLING`` first, and the engine reads ``dirty`` only once no granted access to it can follow (narrowed by DR-14). The page table has a ``dirty`` set port for each pixel port.
     - pipeline model, drop path included; ``+test=evict_hold``
     - fixed
   * - DR-2
     - high
     - Ports 0 and 1 stream to bank 2 and ports 2 and 3 to bank 3. Both arbiters cycle port, port, engine, but out of step, so the engine never holds both grants that a 256-bit staging entry needs. The fault never completes and port 0 hangs.
     - Each half of an engine beat completes on its own bank's grant through a 128-bit holding register. The arbiter bounds the engine's wait at one bank.
     - ``+test=engine_wait`` with a progress watchdog on each port; an assertion on the engine's wait
     - fixed
   * - DR-3
     - high
     - ``op`` 2 arrives while 32 load pages are still being refilled. The frames are freed, the next pass reuses the refill slots and frames, and the old bursts land in the new pass's pages. Zero fills in progress overwrite reassigned frames in the same way.
     - ``op`` 2 cancels fills not yet issued and frees frames only when no read is outstanding and no page is filling or spilling.
     - message model, pass end with refills outstanding; ``+test=pass_end``
     - fixed
   * - DR-4
     - high
     - Plane 2 has eight absent pages and the pool is full of higher-priority pages. Port 0 faults on page A, which is refilled. Port 1 then faults on B, and A, the only resident page of the lowest-priority attachment, is dropped before port 0's access translates again. The two ports evict each other's pages without progress.
     - A page filled for a fault is not a victim until the faulting access is granted. A page that a port held in the cycle before the victim search is not a victim. Victims are chosen round robin with a second chance on ``referenced``.
     - message and pipeline models; ``+test=fault_storm`` with a progress watchdog on each port
     - fixed
   * - DR-5
     - high
     - After one update the ring's toggle is 1. ``ring_rst_n`` alone clears it, and the main side takes the change for an update and loads reset values in mid-traffic. ``rst_n`` alone clears the main side's copy of the toggle, so whether the programmed values come back depends on the parity of earlier updates.
     - While either reset is asserted, and for the synchronizer delay after it, the main side follows the toggle without loading (completed by DR-17).
     - ``+test=reset_main`` and ``+test=reset_ring`` after odd and even numbers of updates; sign-off crossings check
     - fixed
   * - DR-6
     - high
     - ``rst_n`` falls in mid-cycle while ``px0_req_valid`` and a registered ``px0_req_ready`` are high. The handshake completes at the next edge while that edge clears the skid buffer, so the request is lost, and ``m_axi_awvalid`` stays high in reset. When the ring leaves reset, its synchronizer ignores the first shifts and every field lands two bits off.
     - Every ready and AXI valid output is gated by its domain's reset, which asserts asynchronously. The ring's shift stages have no reset, and the ring master waits three ``ring_clk`` cycles after release before an update.
     - ``+test=reset_main`` and ``+test=reset_ring``, with the reset asserted in mid-cycle and an access in the first cycle after release; AXI assertions that valids are low in reset; sign-off crossings check
     - fixed
   * - DR-7
     - medium
     - Attach descriptors for attachments 0, 1, 2, 3 and 3 are followed by ``op`` 1 for 4. Attachment 3 is allocated twice and the sixth descriptor has no slot, so the pass never begins. An attach for the next pass sent during ``op`` 2 redirects the remaining store bursts to the new base.
     - One slot per attachment number. A repeated attachment, ``op`` 0 or 1 in an open pass and ``op`` 2 with no pass are dropped as errors. ``desc_ready`` is low from ``op`` 2 until ``desc_done``.
     - ``+test=descriptors``
     - fixed
   * - DR-8
     - medium
     - With the bank taken from ``x[2:0]``, four ports on a 2x2 group hit banks b, b+1, b and b+1, and the four samples of one quad hit one bank, so the peak rate falls to two or one access a cycle.
     - Bank ``(x + 2y + 2 sample + a) mod 8`` and word ``f * 4 + {y[0], x[3]}``, one-to-one within a frame. Six and ten banks get maps that keep the properties for all but two quads of each page (``x`` 0 and 1 of the odd row). Those two cannot keep them, because six and ten do not divide the 32 quads of a page, and `Bank maps <bank_map.rst>`_ shows a counter-case.
     - ``make bank-map-test`` (exhaustive at 6, 8 and 10 banks); ``+test=workload`` and its throughput figure
     - fixed at eight banks, two quads of each page excepted at six and ten
   * - DR-9
     - medium
     - A retiming register placed midway along port 0's return chain delays only the far banks. Reads of bank 6 and then bank 1 in consecutive cycles reach the response register at one edge, the words are ORed and a response is lost.
     - Every bank-to-port path has the same number of registers.
     - ``+test=return_order``, repeated after any change to the return network
     - fixed
   * - DR-10
     - medium
     - Turned ``S`` or ``FS``, the pool macro has its address and control pins at the bottom, 80 µm from the north band. That adds about 80 µm to the grant path and routes every request wire through the channel's read-register zone. The grant budget also left out the hold buffers at the SRAM inputs.
     - West bank ``FN``, east bank ``N``, with arbiters and muxes at the top of the channel and read registers at the bottom. The grant budget now includes the hold buffers.
     - floorplan check script (orientation, pin sides); placed timing of the grant and grant-back paths at the slow corner in the run records
     - fixed
   * - DR-11
     - medium
     - The north-east registers are about 460 µm from the clock pin at the south-west corner. A trunk to the middle followed by a stock balanced tree needs about nine buffer stages and 400 ps, above the 350 ps limit.
     - Fishbone clock: a repeated double-width M6 spine, M7 ribs and at most two fan-out levels, with a budget at the slow corner. The clock-tree builder's own tree, set up for the floorplan, met both limits in the layout, so the fishbone is kept as the fallback.
     - insertion and skew script on the routed design at the slow and fast corners; 318.8 ps and 72.6 ps at the slow corner in `Full design to GDS <../runs/full_design_route.rst>`_
     - fixed, fishbone not needed
   * - DR-12
     - low
     - A pixel access to attachment 5, to an attachment outside the pass or to a sample beyond its count faults, and its page can later be written to memory outside the attachment's array.
     - Translate checks legality. An illegal read returns zero, an illegal write is dropped and the error is recorded, with no fault.
     - ``+test=return_order``, checking memory outside every attachment for writes
     - fixed
   * - DR-13
     - low
     - If the AXI slave is not reset with ``rst_n``, a late write response with a reused ID can free a frame whose spill is still pending.
     - The integration notes require the slave in the reset domain of ``rst_n``. A response with no transfer outstanding is accepted, ignored and recorded.
     - ``+test=axi_errors``, with stray write and read responses after a main reset
     - fixed
   * - DR-14
     - high
     - Evicting a page deadlocks when a port already holds an access to it in its skid buffer or translate stage. The engine waits for the access, and the access stalls on the page that the engine has marked.
     - After writing ``PAGE_SPILLING`` the engine waits only for accesses in the ports' request registers, from the next cycle on. Accesses in front of translate stay stalled and look the page up again. A page that a port held anywhere in the cycle before the search is still not chosen as a victim.
     - pipeline model; ``+test=evict_hold``
     - held for the plan, fixed
   * - DR-15
     - high
     - Pages of a cleared attachment that no pixel writes are never stored, so memory keeps the previous frame's data there, and the result depends on pool pressure.
     - At pass end every page of a ``store`` attachment that is ``dirty`` or has ``in_memory`` clear is written, and a page without a frame is written as zeros.
     - message model; ``+test=pass_end``
     - held for the plan, fixed
   * - DR-16
     - high
     - Pixel ports stay open after ``op`` 2 until they drain, so accesses of the next pass can land in the old one, and ports that keep receiving requests may never drain.
     - The ports close at the edge that takes ``op`` 2. Requests taken at or before that edge belong to the closing pass, and requests of the next pass are taken once its allocation ends.
     - ``+test=pass_end``
     - held for the plan, fixed
   * - DR-17
     - medium
     - A ring update made during ``rst_n``, or in the synchronizer delay after it, is silently lost.
     - The ring side flips its update toggle once more when it sees ``rst_n`` released, so the main copy reloads the update stages. It takes ``rst_n`` through a reset synchronizer, so that a pulse shorter than one ``ring_clk`` period is also seen.
     - ``+test=reset_main``
     - held for the plan, fixed
   * - DR-18
     - high
     - Gating every register that has a load enable puts a second gate under an existing one, because the mover's ``hold_low`` registers behind ``u_hold_low_gate`` keep their own load enable. That adds a stage to the latest clock sink, and the power baseline then counts registers that are already gated as ungated. The clock-gate check counts 4,608 registers behind the 31 gates of release 1.0.
     - Only the 3,843 enable registers without a gate are gated, and no gate is placed behind another. The power baseline is 5.2 mW for those registers and 1.8 mW for the registers that are already gated.
     - ``make check-clock-gates``, its count of gates and of the registers behind them, and its failure on a gate behind a gate; insertion from the clock-tree check
     - fixed: 171 gates in the RTL, none behind another, 7,835 registers behind them; the layout's copies of a gate stand beside it, never behind it
   * - DR-19
     - high
     - An enable that is already tight, such as the load of a port's request register or an enable from an AXI4 input with 15 ps of setup slack, drives a gate whose clock arrives ahead of its registers' clocks, so setup fails at sign-off.
     - A register group is gated only where 10 ps remain after the gate's clock lead and the ICG's setup time. The tight enables stay ungated or get gates at the leaves, and the plan lists them.
     - worst setup slack of the gate enables in each mode and corner in the closing run record (``make worst-paths``); sign-off slack
     - fixed: the allocator's slot gates missed by 18.6 ps at global routing even at the leaves and were taken out; worst gate enable at sign-off +20.6 ps (func, slow, closing run of release 1.1)
   * - DR-20
     - high
     - A gate that synthesis inserts has its test pin tied low. In shift its enable follows the data moving through the chain, so its registers miss shift edges and the chain breaks. The equivalence check and the gate-level simulation hold ``scan_en`` at 0 and cannot see this. Such gates also ignore the ring's ``cg_enable``.
     - Every gate takes ``scan_en`` on its test pin and ``cg_enable`` in its enable. A project check holds the placed and the routed netlists to both rules and is seen to fail on a tied test pin. The scan shift simulation runs after every change to the gating.
     - ``make check-clock-gates`` in CI on the placed netlist with its faulty copies, and on the routed netlist in ``make signoff``; ``make scan-shift``
     - fixed: every gate and gate copy passes the check (853 on the closing layout, 7,835 registers behind them); the scan shift simulation passed on the placed netlist once the RTL gates were added, and on the closing layout after the last change to the gating
   * - DR-21
     - medium
     - The fishbone's budget of 300 ps before any gate stage, with the western ribs padded, meets neither an insertion aim of 309 ps nor a skew aim of 40 ps once gates sit in the branches, and the clock-tree builder leaves gated branches unbalanced.
     - The plan budgets every level of the tree, the gate stage included, and gated and free branches get the same number of stages. The aims are 45 ps of skew and 330 ps of insertion.
     - own clock-tree check at the slow and fast corners, recorded for every trial
     - fixed in the structure; the aims are missed with the 30 ps lead taken on purpose (332.8 ps, 54.3 ps in the closing run), see the clock-structure record
   * - DR-22
     - medium
     - Power and static drop were to be judged only in the closing run, which takes about two hours, so there is no time for three attempts. Spine buffers in the bank band can push the drop past 3% where no grid can be added.
     - Power and drop are judged on every routed trial with a sign-off run limited to power and IR. Trunk buffers are placed where the grid is strong, and the closing and release runs are planned with time for both.
     - power and IR figures of every trial in its run record
     - fixed: power and drop were judged on the trials that decided the structure (A, B, F), on the corner-reference trial and in the closing run, and the closing and release runs of release 1.1 were made in one session
   * - DR-23
     - high
     - A rule that "urgent fills win at once" names the engine's urgent choice, which the plan never defines. The RTL's urgency (``fill_urgent`` or a held page) is cleared when the fill issues, and refills reach the pool later from the refill slots, so no state of the base knows that a move is urgent. A literal build needs five new registers and a net to all eight fenced channels, or a 160-to-1 lookup on the grant path.
     - Every engine write into the pool (zero fill or refill, the fills of a pass begin included) is granted in its first cycle of request, and engine reads keep the rule of ``4 - engine_weight`` cycles. That is one gate at each arbiter on the existing engine write. The specification states the longest wait of a port behind engine writes.
     - bench checks of the grant cycle of every engine write and of the wait of every engine read with four ports on the fill's banks and a weight change during the fill; the port progress watchdog at the stated bound
     - fixed in the specification, the RTL (one gate at each arbiter) and the bench; every engine write of the checked passes was granted in its first cycle, and the longest loss of a port seen by the watchdog was 17 cycles against the bound of 18
   * - DR-24
     - high
     - A plain incremental route on the routed base moves neighbouring nets and the clock trunks on M6 and M7, so the M6 and M7 masks, the insertion (332.8 of 350 ps) and the skew change, and a ``[frozen] layers`` list written after the run records whatever happened. Starting from the route stage, before fill, makes ``cells_added`` non-zero and fails ``base_layers``. New pin accesses under the straps can break the V1 corner rule that the router does not know.
     - The change starts from the base's final, filled database, routes only the changed nets on M2 to M5 with every other net held, and fixes the ``layers`` list before the run with at least M6, V6 and M7. The V1 corner repair runs again on the changed nets, and the windows of the rule-deck draws that hold a changed net are named.
     - sign-off ``frozen`` (base layers, placement, pins, pin order, outline, layers) in the change's whole run; own clock-tree check on the changed layout
     - the ECO stage routes only the changed nets on M2 to M5 in a scratch design that holds every other net, reruns the V1 corner repair on them and compares every net with the base; its quick sign-off run passed ``frozen`` with V5, M6, V6 and M7 fixed and the clock tree unchanged (run record "Timing of the release 1.2 metal-only patch"); release 1.3 is the first release made this way, and its whole run includes ``frozen`` (run record "Closing sign-off and release 1.3")
   * - DR-25
     - high
     - A change that the base's spares cannot make, left out of the layout with a pending row, makes the RTL and the netlist disagree, so ``equiv`` and ``rtl`` fail and block the release. The hand-off netlist proof went through the base's placed netlist, which has the old function.
     - A change that cannot be made in metal is reported with its reason, and the release is then made by a full re-implementation of the new RTL, signed off like any release, with the metal-only aim listed as missed. The own netlist proof ends at the new RTL. CI covers the shipped path where it fits.
     - sign-off ``equiv`` and ``rtl`` on the changed netlist; the own hand-off netlist proof; CI
     - the arbiter change misses setup by 45.5 ps at best on the base's spares (run record "Timing of the release 1.2 metal-only patch"), so release 1.2 is made by a full re-implementation of the new RTL; the ECO netlist is proven equal to the new RTL by the project's own proof
   * - DR-26
     - medium
     - A base run, a run of the change, a clean-clone run, a separate run with ``--record`` and one with ``--release``, each about 95 minutes, do not fit one eight-hour session, and a session cut off in mid-run leaves no verdict.
     - The clean-clone run carries ``--record``, and the ``--release`` run uses the same build. The base's own run is made once, at its commit, and recorded before the change starts. Long runs are started detached with their logs in ``build/``, and ``runs/`` is written after each.
     - run records of the base and of the change
     - the base's whole run was made once, at ``008ac00``, and recorded before the ECO work went on (run record "Sign-off of the base of release 1.2"); the clean-clone run of release 1.2 carried ``--record`` (``5dad84d``) and the ``--release`` run passed on the same build (run record "Closing sign-off and release 1.2")
   * - DR-27
     - medium
     - After ``rst_n`` alone the ring side reloads the programmed limits (say 4) within about 34.7 ns, while a fabric reset with ``rst_n`` would be back at its boot limit of 2, and the bench had no expected value for each reset.
     - The reason for the new reset value is a power-up limit of the fabric's regulators, which ``rst_n`` does not reset. The expected values after each reset alone and after both are given, and the integration notes state that firmware programs the fabric before the ring.
     - bench runs of each reset alone and of both, with the captured values and the outstanding bursts checked
     - fixed: the integration notes state the order, and the bench checks the limits in force and the captured values after each reset alone and after both, in mid-traffic
   * - DR-28
     - high
     - The rebuilt base was to be checked against DEF and netlist sums that release 1.2's record does not hold. The record lists only the ten hand-off views, the GDS sum changes with its time stamps, and the ECO reads the flow's final netlist, which is not the hand-off ``tbm.v``. Every attempt stops at its first step, or the sums are taken from the same rebuild and check nothing.
     - ``make base`` also runs the base commit's ``make views``, and the nine views that a rebuild reproduces are compared with the sums of release 1.2's record before the ECO starts. A mismatch stops the stage and is diagnosed before any ECO. The record of release 1.3 adds the sums of the base's final DEF and netlist.
     - the base check in the ECO stage (``make base-check``), and ``make base-check-bad``, which must stop on a view with one byte changed
     - fixed: ``make base`` builds ``d2128b1`` with its views, and the nine view sums of release 1.2's record matched in every rebuild of this work (run record "Metal-only ECO of release 1.3"); ``make base-check-bad`` stops on a LEF with one byte changed; the record of release 1.3 gives the sums of the base's final DEF and netlist
   * - DR-29
     - high
     - A record run and a release run on the same build, at up to 188 minutes each, with two base builds, the ECO stage, quick runs and draws, need about 430 minutes on a slow machine, more than a six-hour session, and a release run cannot resume on a build that the next session lacks.
     - The draws run beside the whole run, and the clean checkout's build is kept under ``/var/cache`` so that the release run can be the next session's first step. A rebuild counts as the same build only when its base DEF, ECO DEF and nine view sums equal the record run's.
     - run records of the record and release runs
     - fixed: the record run (83 minutes of sign-off on 8 threads) and the release run (77 minutes) ran in one session on one build under ``/var/cache``, with the 19 seeded draws beside them (run record "Closing sign-off and release 1.3")
   * - DR-30
     - medium
     - Engine writes are urgent at every weight, so a weight change during a fill changes no grant, and at weight 0 a spill read's turn in the rotation comes no later than its urgency. The arbiters of release 1.2 and 1.3 grant alike in both bench cases, which would pass on any position logic.
     - Check the port granted after an urgent read at weight 3, and a weight change (0 to 3, 3 to 0) while a spill read waits. The spill at weight 0 is a regression case only.
     - bench runs of the new rule for reads and writes, each seen to fail on release 1.2's arbiter; the arbiter wait proof
     - fixed in the bench: the port after an urgent read at weight 3 and the weight changes 0 to 3 and 3 to 0 while a spill read waits are checked, and each check that can tell the two rules apart fails on release 1.2's arbiter (verification plan); the 3-to-0 change cannot tell them apart, which the plan says; ``make arbiter-wait-proof`` proves every bound and fails on release 1.2's rule
   * - DR-31
     - medium
     - The new position input needs the urgency term, which drives the grant select on the critical path (+18.4 ps). A spare gate 14 to 28 µm away adds about 12 to 24 ps there, while the slack asked for, at the position register, stays comfortable. Release 1.2's first patch read -137.4 ps the same way.
     - The plan states every tapped net, its slack in release 1.2's layout and each tap's estimated cost. Where the slack is smaller, the term comes from a source off the grant path, or a spare buffer isolates the tap.
     - slack of the tapped nets before and after the ECO in the run record; sign-off slack
     - fixed: every tapped net kept at least 49.8 ps in the layout tool's timing after the ECO, against 103.2 ps and more before, so no tap needed a buffer (plan, section "The change of release 1.3", and run record "Metal-only ECO of release 1.3"); the first form of the rule, which needed 96 gates, missed by 1,068 ps and was dropped
   * - DR-32
     - low
     - Two DRC draws cover about 30% of the windows, and the ECO's new shapes lie in a few windows around the arbiters, so the release can pass with none of them checked by the deck, on a project that has met deck-only faults before (V1 corners, M5 pad widths).
     - Seeded draws until every window with a changed net is drawn, at most 20, with any still unchecked listed in the README.
     - DRC draws on the ECO's GDS and ``checks/drc_windows/changed_windows.py``, which places every drawn window and lists the windows that hold changed nets
     - open in part: 20 draws (the default and seeds 1 to 19) checked 60 of the 62 windows that hold a changed net; two windows, each with one changed net, were never drawn and are listed in the README (run record "Closing sign-off and release 1.3")
   * - DR-33
     - high
     - The removal list of the prefetch hold took out the request term that the hold adds to ``refill_read``. That term is the mover's read-ahead, live in every issue cycle of a refill and granted whenever no R beat writes the refill buffer. Without it, and without the step from issue to capture on ``prefetch_granted``, every refill beat takes three cycles instead of two, which moves ``refill_read``, ``bank_valid``, ``fill_done`` and the restart of stalled pixel accesses. The locked bench's bound of one beat every two cycles could still pass.
     - Only the 256 data registers, the two flags, the hold's clock gate, the prefetched input of the beat data multiplexer and the flag terms in ``prefetch``, ``continue_issue`` and ``data_load`` go. The read-ahead request and the step from issue to capture stay.
     - ``make mover-proof``: release 1.3's and release 1.4's movers with their eight arbiters each, outputs equal in every cycle, unbounded, with failing copies under release 1.1's arbiter rule and without the read-ahead term, in CI
     - fixed: only the hold, its flags, gate, multiplexer input and flag terms were removed; ``make mover-proof`` proves the two movers equal (unbounded, data compared where it is read, kind 3 left out), and its copies under release 1.1's arbiter rule and without the read-ahead fail at steps 9 and 7; CI runs all three
   * - DR-34
     - high
     - Logic-power RTL changes, such as multiplexer selects held while idle, were to be judged only by the locked bench, whose default mutant draw leaves 3 of 30 alive, so a select gated a cycle late in a case that no run drives would be released. A changed RTL also redraws the mutants, and the locked bench cannot be mended if the default draw misses its bar.
     - Each such change is proven: the changed unit of release 1.3 against release 1.4's, inputs free, outputs equal wherever they are read, unbounded, with a failing copy, in CI. If the default mutant draw misses a bar, the release waits and each survivor is listed with the bench case that would catch it.
     - a per-change proof with its failing copy in CI; the default mutant draw on release 1.4's RTL
     - fixed: the one logic-power change tried, the bank's write data masked on reads, had its proof and failing copy, and was taken out again because the workload's SRAM data pins flipped exactly as often with it (run record "Integration trials of release 1.4"); no logic-power change is in release 1.4, and the default mutant draw on its RTL passed its bars (27 of 30, 18 of 20)
   * - DR-35
     - medium
     - The split put the registers' clock pins under the clock network, while release 1.1's split (5.05 mW buffers, 0.75 mW gates, 3.50 mW registers) counts them under the registers, and the power check reports an instance whole, so the new clock figure would rise whatever the levers did. The 6.63 mW came from the base of release 1.2, not from the layout that release 1.3 carries, and power judged at placement has no sign-off basis.
     - Registers' clock pins count under the registers. Release 1.3's measured clock network is the starting point, and the 6.63 mW is named as the base's. Each lever's power is measured on a routed trial with ``--only power,ir``.
     - ``make power-split`` on release 1.3 and on each routed trial (run records "Power and cell area of release 1.3" and "Power and area of release 1.4")
     - fixed: the split reproduces release 1.1's classes on its rebuilt layout (3.50 mW registers, 5.05 mW clock buffers, 0.75 mW gates) and gives release 1.3 16.18 mW with 6.30 mW in the clock network; every lever was measured on a routed trial
   * - DR-36
     - medium
     - The rebuild of release 1.3 for more rule-deck draws was checked only by the nine base view sums, not against release 1.3's base and ECO DEF sums, so a differing rebuild could draw other windows and the seeds named would not hold for the released GDS. Run beside this job's flat layouts, it risked memory (15 cores, 47 GB, no swap) and disk, which ended release 1.3's first closing run.
     - The rebuilt base DEF and ECO DEF are compared with release 1.3's recorded sums before any draw, with a stop on a mismatch. The rebuild runs while no layout or whole run of this job runs, and the draws run beside placement trials only.
     - the sum comparison at the head of the further draws in the run record "Closing sign-off and release 1.3"
     - fixed: the rebuild ran alone, its base DEF, netlist and ECO DEF matched the recorded sums before any draw, and seeds 20 to 39 ran beside placement only; seed 39 drew column 24 row 10 and passed, and column 25 row 10 stays undrawn
   * - DR-37
     - medium
     - Release 1.3's ECO checks stayed in CI and ``make signoff``. CI proves the kept release 1.3 netlist, which holds the 256 hold registers, against a fresh synthesis of ``rtl/``, so it fails from the commit that removes the hold, and ``make signoff`` would rebuild release 1.2 and the ECO as well.
     - Release 1.3's ECO steps leave CI and ``make signoff`` and stay runnable from ``c0a2acc``. ``make signoff`` builds release 1.4 from ``rtl/``. After the release, ``make base`` points at release 1.4's commit and its record's view sums.
     - CI on the commit that removes the hold; the step list of ``make signoff``
     - fixed in part: CI and ``make signoff`` no longer run release 1.3's ECO steps, and ``make signoff`` lays out ``rtl/``; ``make base`` still points at release 1.2 until release 1.4 is released

The review also noted a fact that needed no finding. The kit's simulation model of the pool macro ORs a write into the old word, and the staging macro ships no model, so the project simulates both macros with models of its own.
