Lionrock-TBM tile buffer
========================

Lionrock-TBM is the tile buffer of one shader cluster in a mobile GPU's deferred renderer. At the start of a render pass it gives the attachments of a 32x32 tile (color, depth and up to three G-buffer planes) pages of a 32 KB on-chip pool. Four blend units then read and write 2x2 quads through a crossbar over eight SRAM banks, and pages that do not fit are spilled to memory and refilled over a 256-bit AXI4 master. The GPU has four clusters, and all four use this one design.

The block is built flat as the single level ``tbm`` on ASAP7, cut to a seven-layer stack (M1 to M7). About 50,000 cells and ten macros lay out in minutes, and a partition boundary would fall on the grant and return wires, which carry the critical paths.

What a user of the block sees at its pins is specified in `Interfaces <interface.rst>`_. The signals between units and their cycle timing are in `Unit interfaces <units.rst>`_, and what the GPU top must provide is in `Integration notes <integration.rst>`_.

Targets
-------

============================  ==========================================================
Item                          Target
============================  ==========================================================
Main clock ``clk``            938 ps (1.066 GHz), the memory controller's clock
Ring clock ``ring_clk``       10 ns, asynchronous to ``clk``
Scan shift                    both clocks at 10 ns (mode ``shift``)
Setup corner                  SS, 0.63 V, 100 °C, 5% OCV derate
Hold corners                  SS and FF
Clock uncertainty             28 ps setup, 8 ps hold
Pixel throughput              at least 3,980 accesses per 1,000 cycles on the workload run
Pixel read latency            at most 7 cycles without contention (5 as designed)
Outline                       2:1, wider than tall, 48% starting utilization
Threshold voltage mix         SLVT at most 28% of instances, LVT unrestricted
Clock tree                    insertion at most 350 ps, skew at most 80 ps
Layers                        signals on M2 to M7, no shape on M8, M9 or their vias
Power grid                    M1 rails, M6 and M7 straps, at most 25% of M6 and M7 tracks
Static IR drop                3% per rail
============================  ==========================================================

The workload run prints the two bench figures as ``FIGURE pixel_accesses_per_kcycle N`` and ``FIGURE read_latency_cycles N``. Figures that rest on the SRAM macros are estimates, because each macro has a single typical timing view.

Units
-----

Each unit is one module in one file. SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers, so a macro or cell can change without touching the logic around it.

====================================  ======================  ======================================================
Instance                              Module                  Job
====================================  ======================  ======================================================
``gen_port[N].u_port`` (4)            ``tbm_port``            skid buffer, translate stage, request register, response register
``u_page_table``                      ``tbm_page_table``      page state of 5 attachments x 32 pages in flops
``gen_bank[N].u_bank``                ``tbm_bank``            arbiter, five-way request mux, pool SRAM, read register, return merge
``u_allocator``                       ``tbm_allocator``       descriptor intake, page assignment in priority order, pass begin and end
``u_engine``                          ``tbm_engine``          faults, victim choice, spill, refill and zero fill, AXI4 master
``u_ring``                            ``tbm_ring``            ring segment on ``ring_clk`` and its copy on ``clk``
``u_spill_buffer``                    ``tbm_staging_sram``    four 512-byte slots for spills
``u_refill_buffer``                   ``tbm_staging_sram``    four 512-byte slots for refills
``u_main_reset``, ``u_ring_reset``    ``tbm_reset_sync``      reset synchronizers of the two domains
====================================  ======================  ======================================================

The pool macro of bank N is ``gen_bank[N].u_bank.u_sram.u_macro``, and the staging macros are ``u_spill_buffer.u_macro`` and ``u_refill_buffer.u_macro``. The top module ``tbm`` holds instances and wiring only.

Pool, pages and memories
------------------------

A page is 512 bytes and holds 32 quads. A quad is one 128-bit word with its four pixels at 32 bits each. Quads of attachment ``a`` are numbered ``i = sample * 256 + quad``, where ``quad = {y[3:0], x[3:0]}``. Page ``p = i / 32`` covers two quad rows of one sample, and the quad within the page is ``{y[0], x[3:0]}``. An attachment has 8, 16 or 32 pages for 1, 2 or 4 samples.

A frame of the pool holds one page. With eight banks, quad ``(x, y)`` of a page in frame ``f`` lives in bank ``(x + 2y + 2 sample + a) mod 8`` at word ``f * 4 + {y[0], x[3]}``. The skew places the four quads of a 2x2 group, a column of four quads, the four samples of a quad and the five planes of a quad in different banks, and the map is one-to-one within each frame. The maps for six and ten banks keep these properties for all but two quads of each page. They are given in `Bank maps <bank_map.rst>`_ together with the test that enumerates them.

In memory an attachment is a linear array of quads, with quad ``i`` at byte address ``base * 512 + i * 16``, so page ``p`` starts at ``(base + p) * 512``.

=========================  ===================  =====  ============  ================================================
Memory                     Macro                Count  Size (µm)     Use
=========================  ===================  =====  ============  ================================================
Pool bank                  ``fakeram_256x128``  8      16.72 x 84.0  256 words of 128 bits (4 KB), 8 frames a bank
Spill and refill buffers   ``fakeram7_64x256``  2      33.25 x 46.8  64 entries of 256 bits, four slots of 16 beats
=========================  ===================  =====  ============  ================================================

You can build the block with ``NUM_BANKS`` from 6 to 10. The pool then has ``8 * NUM_BANKS`` frames, 4 KB a bank. Everything below is drawn for eight banks.

The pool macro writes at the clock edge when ``ce_in`` and ``we_in`` are high, and its read data is valid only in the cycle after an access. The kit's simulation model ORs a write into the old word, and the staging macro ships no model, so simulations use models of the project's own under ``sim/``. The staging macro has no write mask, so a staging entry is always written whole.

Pixel pipeline
--------------

A pixel access passes five stages. The cycle numbers count from the edge that accepts the request.

=====  ==========  =====================  ===================================================================
Cycle  Stage       Place                  Work
=====  ==========  =====================  ===================================================================
0      accept      port                   request enters the two-entry skid buffer
1      translate   port and page table    page-table read, legality, bank and word, stall and fault check
2      grant       bank channel           arbiter, five-way mux, wire to the SRAM pins
3      memory      bank channel           SRAM read into the bank's read register
4      return      bank row, north band   merge toward the port into its response register
=====  ==========  =====================  ===================================================================

The blend unit samples ``pxN_rsp_valid`` at edge 5, so the read latency without contention is five cycles. Up to two retiming stages may be added to the return network if the layout needs them. Every bank-to-port path must then carry the same number of registers, so that reads granted in consecutive cycles from different banks reach the response register in order, and the latency stays within the blend units' seven cycles.

A request that loses arbitration waits in its request register, and each lost cycle adds one cycle of latency. A port issues in order, so its responses return in order. When the four ports address four different banks, the crossbar serves four accesses a cycle.

Page states and ordering
------------------------

Each page of an attachment has a state, a frame and three bits.

===================  ==================================================================
State or bit         Meaning
===================  ==================================================================
``PAGE_ABSENT``      no frame
``PAGE_FILLING``     frame given, the engine is writing it (zero fill or refill)
``PAGE_RESIDENT``    frame holds the page, pixel accesses proceed
``PAGE_SPILLING``    frame held, the engine is deciding on or copying out the page
``dirty``            the frame was written since the page was filled
``in_memory``        memory at ``(base + p) * 512`` holds the page as of its last fill or spill
``referenced``       a pixel access left translate since the engine last cleared the bit
===================  ==================================================================

A pixel access leaves translate only for a ``PAGE_RESIDENT`` page. It stalls in translate on ``PAGE_FILLING`` and ``PAGE_SPILLING``, and on ``PAGE_ABSENT`` it stalls and raises a fault. A write sets ``dirty`` as it leaves translate. The page table has a set port for each pixel port, so four writes to four pages in one cycle set four bits.

The engine queues faults and serves them in order. For each it takes a frame, from the free list while frames remain and otherwise from a victim, writes ``PAGE_FILLING`` and fills the frame, by a refill from memory when ``in_memory`` is set and by a zero fill otherwise. The page becomes ``PAGE_RESIDENT`` when the last word is written.

The engine keeps these rules:

1. A frame goes to another page only after the spill of its old page has its write response. The page stays ``PAGE_SPILLING`` until then and becomes ``PAGE_ABSENT`` with ``in_memory`` set.
2. A refill of a page is issued only after every earlier spill of that page has its write response. Rule 1 already gives this, because a spilling page cannot fault.
3. Pixel accesses to a page in ``PAGE_FILLING`` or ``PAGE_SPILLING`` stall.
4. Every victim, clean or dirty, first goes to ``PAGE_SPILLING``. From the next cycle on, the engine waits only for accesses to the victim that have already left translate, which are those in the ports' request registers. Accesses in a skid buffer or translate stage stay stalled and look the page up again later. When no request register holds the victim, the engine reads ``dirty`` and ``in_memory``. It drops the page when it is clean and has a current memory copy, and copies it out otherwise.
5. A victim is a ``PAGE_RESIDENT`` page of the lowest-priority attachment that has an eligible one, chosen round robin within the attachment with a second chance for pages whose ``referenced`` bit is set. A page held anywhere in a port (skid buffer, translate stage or request register) is not eligible. Neither is a page of a pending fault, or a page that the engine filled for a fault whose access has not yet been granted.
6. An ``SLVERR`` or ``DECERR`` response is recorded in the error status and raises ``desc_error``. The transfer then completes as if it had succeeded, so no page waits forever. A response whose ID has no transfer outstanding is accepted, ignored and recorded in the same way.

Rule 4 closes two hazards. A write that has left translate is granted and lands in the frame before the engine reads it, so it is never lost, and every such write has set ``dirty`` before the engine looks. An access still in front of translate cannot deadlock with the engine, because the engine does not wait for it.

The engine is the fifth requester at every bank and moves 256 bits a cycle. The two 128-bit halves of a staging entry lie in two different banks, and each half completes on its own bank's grant through a holding register, so the engine never needs two grants in one cycle. The round-robin arbiter bounds its wait at any one bank to four cycles, less when ``engine_weight`` is raised. AXI IDs are slot numbers, so up to four spills and four refills are outstanding, and responses with different IDs may return in any order.

Pass begin and end
------------------

The allocator keeps one slot per attachment number and collects attach descriptors (``op`` 0) until ``op`` 1, which attaches one more and begins the pass. It then walks the attachments in priority order, ties broken by attachment number, and assigns every page of the pass. Frames are handed out from frame 0 upward while they last. Pages that get a frame start in ``PAGE_FILLING`` and are zero-filled, or refilled when the attachment's ``load`` bit is set. The rest stay ``PAGE_ABSENT`` and count as spilled. Each page's ``in_memory`` bit starts equal to ``load``. The pixel ports open in the cycle after the last assignment.

``op`` 2 closes the ports at the edge that accepts it. The end of the pass then runs in this order:

1. The allocator waits until every port is idle, with no request held and no read in flight.
2. The engine cancels fills and refills not yet issued. A page whose fill is cancelled returns to ``PAGE_ABSENT`` with its frame released and ``in_memory`` unchanged.
3. The engine waits until no AXI read is outstanding and no page is ``PAGE_FILLING`` or ``PAGE_SPILLING``.
4. For every attachment with ``store`` set, the engine writes each page that is ``dirty`` or has ``in_memory`` clear. A page without a frame and with ``in_memory`` clear is written as zeros. With ``load`` clear and ``store`` set, every page of the attachment is therefore written.
5. The engine waits for every write response, clears the page table and frees all frames, and the allocator clears its slots and pulses ``desc_done``.

Step 4 makes the memory image independent of pool pressure, because pages that no pixel wrote still reach memory as the zeros or loaded data that the pass began with. Note that spills during the pass write memory for every attachment, whether ``store`` is set or not.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a reset synchronizer. ASAP7 scan flops have no asynchronous reset, so every register takes a synchronous reset from its domain's synchronizer output. That output asserts at once, and every ready, valid and done output is ANDed with it, so these outputs fall in the cycle in which the reset is asserted. No port accepts a transfer while the logic behind it is in reset.

====================  ===========================================================  ==========================================================
Reset                 What is reset                                                What continues
====================  ===========================================================  ==========================================================
``rst_n`` alone       every ``clk`` register, all pages dropped, pass idle,         the ring segment and its update stages keep their contents
                      configuration copy back to reset values
``ring_rst_n`` alone  the update stages of the ring segment                        all traffic, and the configuration copy in force on ``clk``
both                  everything                                                   nothing
====================  ===========================================================  ==========================================================

After ``rst_n`` alone the reset values are in force until the ring side reloads the main copy, a few ``ring_clk`` cycles after release, as described under Configuration. The AXI slave must be in the reset domain of ``rst_n``, so that no transfer spans a reset.

Configuration
-------------

Configuration arrives on a daisy-chained register ring. The segment in this block is a chain of capture-update cells as in IEEE Std 1149.1-2013, clause 9 (the capture-update data-register cell with per-field reset values). Each cell has a shift stage, which has no reset and follows ``ring_shift`` in every cycle, and an update stage on ``ring_clk`` that takes the field's reset value while ``ring_rst_n`` is low. The fields are the AXI ``cache``, ``prot`` and ``qos`` values, the spill and refill limits, the engine's arbitration weight, the clock-gating enable, the error status and its clear, and counters of spills, refills and stall cycles. Their bits and reset values are listed in `Interfaces <interface.rst>`_.

The ``clk`` domain keeps a copy of the update stages and uses only that copy. An update flips a toggle in the ring domain. The main side synchronizes the toggle and, on a change, loads every field at once, applies ``error_clear`` and takes a snapshot of the status fields, which the next capture shifts out. The ring never samples changing data, because the snapshot changes only on an update.

Resets must not look like updates. While either reset is asserted, and for the synchronizer delay after it, the main side follows the toggle without loading. To bring programmed values back after ``rst_n`` alone, the ring side flips the toggle once more when it sees ``rst_n`` released (synchronized into ``ring_clk``). The main copy then reloads the update stages, so an update made during ``rst_n`` takes effect and is not lost.

Protocol models
---------------

The spill and refill ordering is a main job of the block, so both of its protocol levels are model-checked in Murphi at the smallest size at which requests collide. The message model covers the engine, the page states and AXI responses in any order. The pipeline model covers translate, grant and the engine's state writes cycle by cycle, with the stalls and bypasses stated above. Both check ownership, data, order and deadlock, and ``make model`` runs them. Their scope, what they leave out and their results are described in `Protocol models <protocol.rst>`_. Rules 4 and 5 and the pass-end steps above are the behaviour that the models check.

Floorplan
---------

Core size
~~~~~~~~~

The core is sized at 48% utilization, counting cells and macros over the core area, in a 2:1 outline.

=============================================  ===============
Quantity                                       Value
=============================================  ===============
Cells (estimate until trial synthesis)         about 8,000 µm²
Macros (8 x 16.72 x 84.0 + 2 x 33.25 x 46.8)   14,348 µm²
Core area ((8,000 + 14,348) / 0.48)            46,560 µm²
Height (square root of half the area)          152.6 µm
Core, rounded to sites and rows                305.10 x 152.55 µm (5,650 sites, 565 rows)
=============================================  ===============

The outline is fixed at RTL freeze from the synthesis of that time. The bank row needs 292 µm of width, so the floorplan holds as drawn while synthesis gives at least about 6,100 µm² of cells. At that size the west strip is gone and the north band is about 38 µm high. A larger synthesis widens the west strip and raises the north band.

Bands
~~~~~

=============  ================  ==========  ===============================================================
Band           y (µm)            Height      Contents
=============  ================  ==========  ===============================================================
South strip    0 to 20.0         20.0 µm     AXI4 registers, the engine's bank-side data path
Bank band      20.0 to 108.0     88.0 µm     pool banks and staging SRAMs (84 µm) with 2 µm halos
North band     108.0 to 152.55   44.55 µm    ports above their quarter of the bank row, page table in the
                                             middle, allocator at the west end
West strip     x 0 to 13.1       full        clock entry, descriptor, ring and scan pins, ring segment
=============  ================  ==========  ===============================================================

The bank band is the macro height plus halos. The south strip's height comes from its wiring, because the engine's 277-wire bus to the four channels takes 41% of its M4 and M6 tracks. Its cells (about 660 AXI flops and the engine's bank-side path, roughly 800 µm²) fill only a small part of it. The north band takes the rest of the height.

Bank row
~~~~~~~~

Banks come in mirrored pairs, each facing a shared channel of 14 µm that holds both banks' arbiters, muxes and read registers. The west bank of a pair is turned ``FN`` and the east one ``N``, so both pin edges face the channel, with address and control at the top next to the north band and ``rd_out`` at the bottom. Arbiters and muxes sit at the top of the channel, read registers and merge gates at the bottom. Two pairs lie west and two east of a centre region of 70.24 µm.

=========  ===========================  ==================  ==============================
Pair       West bank (``FN``)           Channel (x, µm)     East bank (``N``)
=========  ===========================  ==================  ==============================
0          bank 0 at x 15.10            33.82 to 47.82      bank 1 at x 49.82
1          bank 2 at x 70.54            89.26 to 103.26     bank 3 at x 105.26
centre     x 123.98 to 194.22           none                staging SRAMs and engine
2          bank 4 at x 196.22           214.94 to 228.94    bank 5 at x 230.94
3          bank 6 at x 251.66           270.38 to 284.38    bank 7 at x 286.38
=========  ===========================  ==================  ==============================

Each bank's lower-left corner is at y 22.0. The row width is eight macros of 16.72 µm (133.76 µm), sixteen 2 µm halos (32 µm), four channels (56 µm) and the centre region (70.24 µm), 292 µm in all.

Upright and side by side, the staging SRAMs would need 74.5 µm with halos and leave no room for the engine. They are therefore turned ``W`` (a quarter turn), 46.8 µm wide and 33.25 µm high, and stacked at x 125.98. The spill buffer sits at y 22.0 with its pins on its south edge, facing the south strip where the AXI write-data registers are. The refill buffer sits at y 72.75 with its pins facing the 17.5 µm gap above the spill buffer, through which its wires run east. In orientation ``W`` the ``rd_out`` pins lie at the east end of the pin edge, next to the engine column, which takes the remaining 19.4 µm of the centre region.

Channel width
~~~~~~~~~~~~~

A channel holds about 390 µm² of cells for two banks (read registers, muxes, merge gates and hold buffers), which is 33% of 14 x 84 µm. Its width is set by the wires that run along it. Across a horizontal cut just below the muxes, the channel carries the muxes' write data down to both banks' ``wd_in`` pins (256 wires), the engine's write data, words and controls up from the south strip (277) and two grants, about 535 wires. The vertical tracks in 14 µm are 388 on M3, 291 on M5 and 179 on M7 after the grid's straps, about 850 in all after the via stacks under the straps, so the channel is about 63% full.

Routing across the cuts
~~~~~~~~~~~~~~~~~~~~~~~

The return network has six chains of 129 wires (valid and 128 bits), one per port and one for each half of the engine's beat. Each chain is split at a bank as described in `Bank maps <bank_map.rst>`_. Port ``p``'s chain runs from bank 0 east to bank ``2p + 1`` and from bank 7 west to bank ``2p + 2``, so at any cut each port contributes at most one chain. The engine's chains split at bank 3, and their east parts cross the centre region and join the west parts inside bank 3. The engine takes the result into its holding register in the south strip below channel 1. Each port's chain ends climb about 85 µm to the port over banks ``2p + 1`` and ``2p + 2`` on M5 and M7. In a channel they would add up to 258 wires to the 535 it already carries.

In the table a vertical cut is crossed by horizontal wires, and a horizontal cut by vertical ones.

=========================================  ===========================  ============================  =====
Cut                                        Wires                        Tracks available              Use
=========================================  ===========================  ============================  =====
Vertical, over a bank (M6 only)            5 chains, 645                1,077 on M6 after straps      60%
Vertical, inside a channel                 6 chains, 774                M2, M4 and M6, over 3,000     low
Horizontal, in a channel below the muxes   about 535                    about 850 on M3, M5, M7       63%
Horizontal, over a bank (return climbs)    129                          562 on M5 and M7              23%
Vertical, north band at the centre         about 700 (requests,         1,499 on M4 and M6            47%
                                           grants, lookups)
Vertical, south strip                      277 (engine bus)             672 on M4 and M6              41%
=========================================  ===========================  ============================  =====

Requests from the four ports run along the bottom of the north band. Each is 146 wires (valid, write, word, eight bank selects and 128 bits of data), and all four cross the middle of the band.

Pins
~~~~

=====================  =========  =====  ==================================================================
Interface              Edge       Pins   Placement
=====================  =========  =====  ==================================================================
Pixel port N           north      273    above pair N, port 0 westmost, on M5 every fourth track (0.192 µm)
AXI4 master            south      664    middle 200 µm (x 52.5 to 252.5), on M5 every sixth track (0.288 µm)
Descriptor             west       68     on M4 and M6
Ring                   west       7      on M4 and M6
Reset and scan         west       19     on M4 and M6
``clk``                west       1      within 5 µm of the south-west corner
=====================  =========  =====  ==================================================================

A pair is 55.44 µm wide, which leaves 288 places for a port's 273 pins at four tracks.

Timing budgets
--------------

The budgets are for the slow corner before placement, so the cell and wire figures are estimates. Each path's delay gets the 5% late derate, then setup, the 28 ps uncertainty and an allowance for clock skew are added. Paths between the west and east ends get the full 80 ps skew limit, because their capture clock may arrive earlier than their launch clock.

The common figures are: flop clock-to-output 55 ps and setup 25 ps, clock-gate enable setup 35 ps plus 30 ps by which the gate's clock leads its flops, and a repeated wire on M4 to M7 at 0.55 ps/µm. The SRAM's clock-to-output is 218 ps plus 10% for its single typical view, and its setup is 50 ps.

===========  ========================================================  =======  ===================  ====  =====  =====
Path         Delay                                                     Derated  Setup, uncertainty   Skew  Total  Slack
===========  ========================================================  =======  ===================  ====  =====  =====
Grant        55 + 165 (300 µm) + 90 (decode, arbiter) + 45 (select     546      50 + 28              80    704    234
             fan-out) + 45 (mux) + 120 (hold buffers) = 520
Grant back   55 + 165 + 90 + 165 (300 µm back) + 30 (grant OR) + 25    614      65 + 28              80    787    151
             (load enable) + 55 (skid advance) = 585
Translate    55 + 30 (head select) + 72 (130 µm) + 60 (decode) + 150   503      65 + 28              80    676    262
             (160-entry read) + 72 (back) + 40 (state check) = 479
Memory       218 (SRAM) + 15 (wire) = 233, SRAM derated by 10%         256      25 + 28              10    319    619
Return       55 + 20 (destination) + 120 (four merges) + 132 (240 µm)  419      25 + 28              80    552    386
             + 47 (85 µm climb) + 25 (end OR) = 399
===========  ========================================================  =======  ===================  ====  =====  =====

All figures are in picoseconds against the 938 ps period. The grant-back path is the tightest, because it crosses the block twice and ends at the enable of the request register's clock gate. The grant path must also meet the SRAM's 50 ps hold at every corner, which is why it carries about 120 ps of hold buffers at the slow corner. The memory path has the most slack, which covers the uncertainty of the SRAM's typical-only view.

Port budgets are measured from the mean clock arrival at the block's registers. Registers at ports stay within 5% of the period (47 ps) of that mean, and every input lands in a register and every output leaves one.

==============  =================  =====================================
Interface       External delay     Left inside the block (938 − delay − 28 − 47)
==============  =================  =====================================
Pixel ports     330 ps             533 ps
Descriptor      420 ps             443 ps
AXI4            470 ps             393 ps
Ring            4 ns of 10 ns      about 6 ns
==============  =================  =====================================

Clock tree
----------

The clock pin is at the south-west corner, where the GPU's clock spine ends beside the memory fabric. The farthest registers, at the north-east corner, are about 460 µm away (64 µm up the west strip, 277 µm along the bank band, 89 µm up a rib and 28 µm of fan-out). A trunk followed by a stock balanced tree would need about nine buffer stages and exceed 350 ps, so the tree is a fishbone.

* A spine of double-width M6 runs west to east at mid-height of the bank band (y 64), driven by large buffers about every 150 µm, SLVT where the budget needs it.
* M7 ribs leave the spine in each bank pair's channel and in the centre region, and run to the north and south edges.
* Under each rib there are at most two levels of fan-out. The SRAM clock pins hang on the same tree as the registers.

========================================  =========  =======
Part                                      Length     Budget
========================================  =========  =======
Spine, three stages about 150 µm apart    341 µm     165 ps
Rib to the north edge                     89 µm      40 ps
Fan-out, two buffer levels and leaf wire  ≤ 30 µm    100 ps
Margin                                               40 ps
Total                                                345 ps
========================================  =========  =======

Unpadded, the westmost rib's registers are clocked at about 180 ps and the eastmost at about 305 ps. The western ribs are padded only as far as the 80 ps skew limit needs, to about 225 ps, which puts the mean arrival near 265 ps and every port register within 47 ps of it. Padding beyond that would add power and buy nothing.

Power grid
----------

The grid uses M1 rails and straps on M6 (horizontal) and M7 (vertical), with via stacks from M7 to the M1 rails and to the macros' M4 power pins. Supply enters at feed points on the M7 straps at a 40 µm pitch in both directions, where the chip's bumps land. For analysis, the VDD feed points are at (20 + 40i, 20 + 40j) µm from the core's south-west corner and the VSS feed points 5 µm east of them.

======  ==========  =======================================  ===========  ===================
Layer   Direction   Straps                                   Pitch        Tracks taken
======  ==========  =======================================  ===========  ===================
M7      vertical    VDD at x = 10k, VSS at x = 10k + 5 µm    10 µm a net  28 of 156 (17.9%)
M6      horizontal  VDD at y = 10k, VSS at y = 10k + 5 µm    10 µm a net  28 of 156 (17.9%)
M1      horizontal  cell rails, 18 nm wide                   0.27 µm      not counted
======  ==========  =======================================  ===========  ===================

Each strap is 0.768 µm wide and blocks 14 tracks of 64 nm with its spacing, so the grid takes 17.9% of M6 and M7 against the 25% limit. M8 and M9 do not exist in this stack, and no shape of any kind is placed on them or their vias.

The static drop budget is 3% of 0.7 V, 21 mV on each of VDD and VSS. The bumps land directly on the block's M7, so the block takes the whole 3%. The load is 4 mW per pool bank and 3 mW per staging SRAM, as the requirements set, and about 40 mW of logic (an estimate from about 8,000 flops and four 128-bit accesses a cycle), 111 mA in all.

===================================================  =========
Part of the drop                                     Estimate
===================================================  =========
M7 and M6 straps from the feed points                8.2 mV
Via stacks from M7 to M1 (every 10 µm on a rail)     1.5 mV
M1 rails between via stacks                          1.9 mV
Total                                                11.6 mV (1.7%)
===================================================  =========

The strap figure comes from a resistive mesh of the two strap layers, with a node at each crossing of a VDD strap on M6 and one on M7, each node carrying the load of the area around it and each feed point held at the supply. If the bumps sit half a pitch off the assumed points, the strap drop rises to about 16 mV and the total to about 19 mV, still within 21 mV. Sign-off's IR analysis, with the workload run's activity, gives the figure that counts.

Test
----

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk`` registers, balanced by placement, and chain 7 holds the ``ring_clk`` registers, so no chain mixes clocks. ASAP7 scan flops have only an inverted output and no asynchronous reset, so the RTL uses synchronous resets after the reset synchronizers, whose outputs ``scan_mode`` bypasses. Clock gates are ICG cells with their test enable on ``scan_en``.

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ===================================
``func``   0            0              ``clk`` 938 ps, ``ring_clk`` 10 ns
``shift``  1            1              both at 10 ns
=========  ===========  =============  ===================================

Flow and sign-off
-----------------

The seven-layer platform is built by script at build time from the installed ASAP7 platform. The script removes M8, M9 and their vias and changes nothing else, so the stock decks still apply. The flow is a small Tcl library with setup, floorplan, clock and ECO files for the block, driven by make. Sign-off uses the installed ``signoff`` command with the locked limits. The project's own short scripts cover what that command does not measure: utilization, pin sides, macro orientation, scan chains, clock skew and insertion, the SLVT share, the M6 and M7 track share, the absence of shapes above M7, the IR figures, a scan shift simulation and a four-state simulation of the reset. The test plan is in `Verification plan <verification.rst>`_.
