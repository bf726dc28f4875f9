Unit interfaces
===============

The units of ``tbm`` exchange the signals below, each valid in the cycle given. The port lists are in the RTL, one module per file under ``rtl/``. All units run on ``clk`` except the ring segment. Every ``clk`` register takes a synchronous reset from the output of the main reset synchronizer (``rst_n`` inside a unit), because ASAP7 scan flops have no asynchronous reset. That output asserts asynchronously, so a ready or valid output that is ANDed with it falls in the cycle in which ``rst_n`` is asserted at the pin.

Wide registers that load on an enable (request write data, read registers, response data, holding registers) are clocked through ``tbm_clock_gate`` with ``enable = load | ~cfg_cg_enable`` and ``test_enable = scan_en``.

Attachments, pages and banks
----------------------------

A pixel request names attachment ``a`` (0 to 4), ``sample`` and ``quad = {y[3:0], x[3:0]}``. Its page is ``p = {sample[1:0], y[3:1]}`` and its quad within the page is ``{y[0], x[3:0]}``. With eight banks the quad lives in bank ``(x + 2y + 2 sample + a) mod 8`` at word ``frame * 4 + {y[0], x[3]}``. The maps for six and ten banks are given in `Bank maps <bank_map.rst>`_. An access is legal when a pass is open, ``slot_valid[a]`` is set and ``sample < 2**slot_log2_samples[a]``.

Page table entries hold ``state`` (``PAGE_ABSENT``, ``PAGE_FILLING``, ``PAGE_RESIDENT``, ``PAGE_SPILLING``), ``frame``, ``dirty``, ``in_memory`` and ``referenced``. ``dirty`` means the pool copy was written since the page was filled. ``in_memory`` means memory at ``base + p * 512`` holds the page's contents as of its last fill or spill. All entries reset to ``PAGE_ABSENT`` with every bit clear.

Pixel port and page table
-------------------------

The port has a two-entry skid buffer whose head is the translate stage, a request register and a response register. ``req_ready`` is a register output ANDed with ``ports_open`` (itself a register) and with ``rst_n``.

In the translate cycle the port drives ``lookup_attach`` and ``lookup_page`` from the head entry and reads ``lookup_state`` and ``lookup_frame`` in the same cycle (the page table read is combinational from flops). The head moves into the request register at the next edge when the request register is empty or is granted in this cycle, and when:

* the access is illegal (it then carries no bank select, a read returns zero with the normal latency and a write is dropped; ``illegal_access`` pulses), or
* the page is ``PAGE_RESIDENT``.

A page in ``PAGE_FILLING`` or ``PAGE_SPILLING`` stalls the head. A page in ``PAGE_ABSENT`` stalls the head and holds ``fault_valid`` with ``fault_attach`` and ``fault_page`` until the page is no longer absent. ``stalled`` is high in every cycle in which the head is held by a page state.

When the head moves, ``set_valid`` pulses with ``set_attach`` and ``set_page``. The page table sets ``referenced`` and, when ``set_dirty`` (a write) is high, ``dirty``. The four set ports act after any write from the engine port in the same cycle, so a set is never lost.

``hold_valid[2:0]``, ``hold_attach`` and ``hold_page`` list the skid entries (bits 0 and 1, bit 0 the head) and the request register (bit 2). The engine never chooses a held page as a victim, and after writing ``PAGE_SPILLING`` it waits only for the request registers (bit 2 of every port), starting in the next cycle.

The request register drives ``bank_req_valid``, a one-hot ``bank_req_select``, ``bank_req_write``, ``bank_req_word`` and ``bank_req_wdata`` to every bank. ``bank_grant[b]`` from bank ``b`` means that the bank's SRAM samples the request at the next edge. The request register then empties or reloads. An illegal access empties the request register without a grant and enters a two-stage delay to the response register.

``idle`` is high when the skid buffer, the request register, the delay stages and all reads in flight are empty.

Bank channel
------------

The bank's arbiter grants one of five requesters each cycle: ports 0 to 3 and the engine, round robin, starting after the last winner. ``cfg_engine_weight`` (0 to 3) lets the engine win at once when it has waited ``4 - cfg_engine_weight`` cycles or more. The winner's request drives the SRAM pins in the grant cycle (``ce``, ``we``, ``addr``, ``wdata``). A read loads the bank's read register at the edge after the SRAM access, together with its destination (one of six return chains). Every bank has one read register and no other stage on the return side, so every bank-to-port path has the same latency.

The return network has six chains of ``valid`` and 128 bits: one per port and the engine's low and high halves. A bank ORs its read register into the chain of its destination. For port ``p`` the chain runs from bank 0 east to bank ``2p + 1`` (``return_west``) and from the last bank west to bank ``2p + 2`` (``return_east``). The engine's two chains end at the middle of the row in the same way. The port ORs its two ends into the response register.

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

An update flips a toggle in the ring domain. The main side synchronizes it and, on a change, loads every configuration field from the update stage, takes the status snapshot and applies ``error_clear``. While either reset is asserted, and for the synchronizer delay after it, the main side follows the toggle without loading. The ring side also flips the toggle once after it sees the main reset released (synchronized into ``ring_clk``), so that the main copy always returns to the update stage's values after ``rst_n`` and an update made during ``rst_n`` is not lost.

The fields, their bits and reset values, the layout of ``error_status`` and the descriptor error codes are listed in `Interfaces <interface.rst>`_.
