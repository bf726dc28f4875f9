Unit interfaces
===============

The units of ``tbm`` exchange the signals below, each valid in the cycle given. The port lists are in the RTL, one module per file under ``rtl/``. All units run on ``clk`` except the ring segment. Every ``clk`` control register takes a synchronous reset from the output of the main reset synchronizer (``rst_n`` inside a unit), because ASAP7 scan flops have no asynchronous reset. That output asserts asynchronously, so a ready or valid output that is ANDed with it falls in the cycle in which ``rst_n`` is asserted at the pin. The data registers, which are read only together with a valid, have no reset.

Registers that load on an enable are clocked through ``tbm_clock_gate`` with ``enable = load | ~cfg_cg_enable`` and ``test_enable = scan_en``, where ``load`` is the OR of the load conditions of the registers behind the gate, reset and clear terms included. Each register keeps its own load enable, so a gate held open changes no function. This covers the wide data registers (request write data, read registers, response data, holding registers) and, in groups of 8 to 32 bits, the page table, the skid entries, the engine's page control and job registers, the allocator's page walk, the AXI units' slot fields and address registers, and the ring's main copy, snapshot and counters. The groups, and the registers that stay on the free clock with their reasons, are listed in section Clock gating of `Lionrock-TBM tile buffer <plan.rst>`_.

Attachments, pages and banks
----------------------------

A pixel request names attachment ``a`` (0 to 4), ``sample`` and ``quad = {y[3:0], x[3:0]}``. Its page is ``p = {sample[1:0], y[3:1]}`` and its quad within the page is ``{y[0], x[3:0]}``. With eight banks the quad lives in bank ``(x + 2y + 2 sample + a) mod 8`` at word ``frame * 4 + {y[0], x[3]}``. The maps for six and ten banks are given in `Bank maps <bank_map.rst>`_. An access is legal when ``slot_valid[a]`` is set and ``sample < 2**slot_log2_samples[a]``. The allocator sets the slots before the ports open and clears them at ``desc_done``.

Page table entries hold ``state`` (``PAGE_ABSENT``, ``PAGE_FILLING``, ``PAGE_RESIDENT``, ``PAGE_SPILLING``), ``frame``, ``dirty``, ``in_memory`` and ``referenced``. ``dirty`` means the pool copy was written since the page was filled. ``in_memory`` means memory at ``base + p * 512`` holds the page's contents as of its last fill or spill. All entries reset to ``PAGE_ABSENT`` with every bit clear.

Pixel port and page table
-------------------------

The port has a two-entry skid buffer whose head is the translate stage, a request register and a response register. ``req_ready`` is a register output ANDed with ``ports_open`` (itself a register) and with ``rst_n``, and ``rsp_valid`` is the response register's valid bit ANDed with ``rst_n``.

A request's attachment and page are decoded when it enters the skid buffer. In the translate cycle the port drives the head entry's one-hot ``lookup_attach_select[4:0]`` and ``lookup_page_select[31:0]``, and reads ``lookup_state`` and ``lookup_frame`` in the same cycle. The page table read is an AND-OR over its flops, and attachments 5 to 7 select no row, so they read as ``PAGE_ABSENT``. The head moves into the request register at the next edge when the request register is empty or is granted in this cycle, and when:

* the access is illegal (it then carries no bank select, a read returns zero with the normal latency and a write is dropped), or
* the page is ``PAGE_RESIDENT``.

A page in ``PAGE_FILLING`` or ``PAGE_SPILLING`` stalls the head. A page in ``PAGE_ABSENT`` stalls the head and holds ``fault_valid`` with ``fault_attach`` and ``fault_page`` until the page is no longer absent. ``stalled`` is high in every cycle in which the head is held by a page state.

The page-table bits are set from the request register, one edge after the access leaves translate. In the first cycle of an access in the request register, ``set_valid`` is high with ``set_attach``, ``set_page`` and ``set_dirty`` (a write), and the page table sets ``referenced`` and, for a write, ``dirty`` at the next edge. The access is still held in the request register in that cycle, so the engine's wait after ``PAGE_SPILLING`` covers it. The four set ports act after any write from the engine port in the same cycle, so a set is never lost. Setting the bits one edge late keeps the page table's set logic off the translate path.

``illegal_access`` is high for the one cycle in which an illegal access sits in the request register. That access then enters a two-stage delay to the response register instead of waiting for a grant.

``hold_valid[2:0]``, ``hold_attach`` and ``hold_page`` list the skid entries (bits 0 and 1, bit 0 the head) and the request register (bit 2). The engine registers all twelve hold flags, so the victim search and the fill order see them one cycle late, and a page is not eligible as a victim when a port held it in the cycle before the search. After writing ``PAGE_SPILLING`` the engine waits only for the request registers (bit 2 of every port, taken directly), starting in the next cycle. Decision P5 of `Spill and refill protocol models <protocol.rst>`_ gives the argument why the one-cycle lag is safe.

The request register drives ``bank_req_valid``, a one-hot ``bank_req_select``, ``bank_req_write``, ``bank_req_word`` and ``bank_req_wdata`` to every bank. ``bank_grant[b]`` from bank ``b`` means that the bank's SRAM samples the request at the next edge. The request register then empties or reloads.

``idle`` is high when the skid buffer, the request register, the delay stages and all reads in flight are empty.

Port status chain
~~~~~~~~~~~~~~~~~

The four ports pass their status along the row of ports, port 0 first, with the inputs of port 0 tied to the neutral values.

=============================  =========================================================  ==================================
Chain                          Port term                                                  Port 3 output drives
=============================  =========================================================  ==================================
``all_idle_in``, ``_out``      AND with ``idle``                                          allocator ``ports_idle``
``any_stalled_in``, ``_out``   OR with ``stalled`` delayed by one register                ring ``stall_event``
``any_illegal_in``, ``_out``   OR with the illegal access in the request register         ring ``illegal_access_event``
=============================  =========================================================  ==================================

The stall term is registered because ``stalled`` comes at the end of the translate path, so ``stall_count`` counts every stalled cycle one cycle late.

Bank channel
------------

The bank's arbiter grants one of five requesters each cycle: ports 0 to 3 and the engine, round robin, starting after the last winner. An engine write (``engine_write``, a zero fill or a refill) wins at once. ``cfg_engine_weight`` (0 to 3) lets an engine read win at once when it has waited ``4 - cfg_engine_weight`` cycles or more. The winner's request drives the SRAM pins in the grant cycle (``ce``, ``we``, ``addr``, ``wdata``). A read loads the bank's read register at the edge after the SRAM access, together with its destination (one of six return chains). Every bank has one read register and no other stage on the return side, so every bank-to-port path has the same latency.

The return network has six chains of ``valid`` and 128 bits: one per port and the engine's low and high halves. A bank ORs its read register into the chain of its destination. For port ``p`` the chain runs from bank 0 east to bank ``2p + 1`` (``return_west``) and from the last bank west to bank ``2p + 2`` (``return_east``), and the port ORs its two ends into the response register. The engine has one input for each half, so its two chains are joined inside the bank. They split at bank ``NUM_BANKS / 2 - 1``, and that bank receives the east parts on ``engine_join_valid[1:0]`` and ``engine_join_data[255:0]`` (low half in bits 127:0) and ORs them into its own outputs. Every other bank has these inputs tied to zero. The split banks for every bank count are listed in `Bank maps <bank_map.rst>`_.

Read timing, from the acceptance edge 0:

====  ==================================================
Edge  Event
====  ==================================================
0     request accepted into the skid buffer
1     translated request in the request register
2     SRAM samples the granted request
3     read register loaded
4     response register loaded, ``rsp_valid`` high
5     blend unit samples the response
====  ==================================================

Engine and banks
----------------

An AXI beat is a staging entry of 256 bits: quads ``2k`` (low half) and ``2k + 1`` (high half) of a page, which lie in two different banks. The engine raises ``bank_valid[b]`` for each of the two banks with ``bank_half[b]`` naming the half, keeps both words on ``bank_word_low``, ``bank_word_high``, ``bank_wdata_low`` and ``bank_wdata_high``, and drops each bank's request when that bank grants it. The next entry starts when both halves are granted. Read data returns on the engine's chains two edges after the grant and is collected in a 256-bit holding register.

Allocator and engine
--------------------

At ``op`` 1 the allocator walks the attachments in priority order (ties by attachment number) and sends one assignment for every page of the pass: ``assign_has_frame`` with the next free frame while frames remain, otherwise without. Frames are handed out in order from frame 0, and all of them are freed together at pass end, so the free list is a counter. ``assign_last`` marks the final page. The engine writes the entry (``PAGE_FILLING`` with its frame, or ``PAGE_ABSENT``; ``in_memory`` equal to the attachment's ``load`` bit) and queues the fill. ``ports_open`` rises in the cycle after the last assignment is accepted.

At ``op`` 2 ``ports_open`` falls at the accepting edge, so requests accepted at or before that edge belong to the closing pass. When every port is ``idle`` the allocator raises ``end_request``. The engine cancels fills not yet issued, waits until no AXI read is outstanding and no page is filling or spilling, then writes every page of a ``store`` attachment that is ``dirty`` or lacks ``in_memory`` (a page without a frame is written as zeros), waits for every write response, clears the page table and pulses ``end_done``. The allocator then clears its slots and pulses ``desc_done``.

AXI IDs are slot numbers. Spills use the four slots of the spill buffer and refills the four slots of the refill buffer, 16 entries each (``addr = {slot, beat}``).

Ring segment and main copy
--------------------------

The segment is a chain of capture-update cells on ``ring_clk``, with ``ring_si`` at the cell farthest from ``ring_so``. At every rising edge of ``ring_clk`` the shift stage loads its capture value when ``ring_capture`` is high, else its neighbour's shift stage when ``ring_shift`` is high, else holds. The update stage of a configuration field loads the shift stage when ``ring_update`` is high and takes its reset value while ``ring_rst_n`` is low. Status fields have no update stage and capture a main-domain snapshot.

An update flips a toggle in the ring domain. The main side synchronizes it (``u_toggle_sync``) and, on a change, loads every configuration field from the update stage, takes the status snapshot and applies ``error_clear``. While either reset is asserted, and for the synchronizer delay after it, the main side follows the toggle without loading. The ring side also flips the toggle once after it sees the main reset released, so that the main copy returns to the update stage's values after ``rst_n`` and an update made during ``rst_n`` is not lost. That extra flip clears the update stage's ``error_clear`` bit, unless an update comes in the same cycle, so the reload does not clear the error status again.

The ring side sees the main reset through a reset synchronizer, because a plain two-stage synchronizer would miss an ``rst_n`` pulse shorter than one ``ring_clk`` period. The main side takes the synchronized ring reset through a plain two-stage synchronizer, since ``ring_rst_n`` is held for at least three ``ring_clk`` cycles, so that the load of the main copy is qualified only by ``clk`` registers and an update is loaded whole or not at all. The ring reset clears the toggle one ``ring_clk`` edge after the update stages, by which time the main side has seen the reset and ignores the flip.

==============================  ============  ======================================  =================================================
Instance                        Clock         Input                                   Output
==============================  ============  ======================================  =================================================
``u_ring.u_main_release_sync``  ``ring_clk``  ``rst_n``, as an asynchronous clear     main reset released, starts the extra toggle flip
``u_ring.u_ring_reset_sync``    ``clk``       ``ring_rst_n`` after ``u_ring_reset``   ring reset seen in ``clk``, holds off the load
==============================  ============  ======================================  =================================================

The fields, their bits and reset values, the layout of ``error_status`` and the descriptor error codes are listed in `Interfaces <interface.rst>`_.
