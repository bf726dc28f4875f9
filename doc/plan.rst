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

Inside them, each bank holds its arbiter (``tbm_arbiter``) and pool SRAM wrapper (``tbm_pool_sram``), the engine holds ``tbm_engine_pages``, ``tbm_engine_mover``, ``tbm_axi_write`` and ``tbm_axi_read``, and the ring holds ``tbm_status``, the toggle synchronizer (``tbm_sync``) and two reset synchronizers. The pool macro of bank N is ``gen_bank[N].u_bank.u_sram.u_macro``, and the staging macros are ``u_spill_buffer.u_macro`` and ``u_refill_buffer.u_macro``. The top module ``tbm`` holds instances and wiring only.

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

You can build the block with ``NUM_BANKS`` of 6, 8 or 10. The pool then has ``8 * NUM_BANKS`` frames, 4 KB a bank. The block is built with eight banks, and everything below is drawn for eight.

=====  ======================  ======
Banks  Engine                  Cells
=====  ======================  ======
6      first version           50,301
8      first version           51,641
10     first version           55,455
8      timing reworked         49,999
=====  ======================  ======

The first three counts are recorded in `Cell count by bank count, full RTL <../runs/synth_bank_count_full.rst>`_. The last is the synthesis of the current RTL, in which the engine registers the ports' hold flags and chooses pages by balanced trees.

Eight banks are kept for three reasons. Their count is within the estimate's accuracy of the 50,000 cells in the requirements. Ten banks do not fit the 48% outline, because the centre region would be only 54.8 µm wide, less than either arrangement of the staging SRAMs needs. Eight banks also give the ten macros and 32 KB that the requirements call for, where six would cost a quarter of the pool and break the skew properties for two quads of every page.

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

Page states
-----------

Each page of an attachment has a state, a frame and three bits.

===================  ==========================================================================================
State or bit         Meaning
===================  ==========================================================================================
``PAGE_ABSENT``      no frame
``PAGE_FILLING``     frame given, the engine is writing it (zero fill or refill)
``PAGE_RESIDENT``    frame holds the page, pixel accesses proceed
``PAGE_SPILLING``    frame held, the engine is deciding on or copying out the page
``dirty``            the frame was written since the page was filled
``in_memory``        memory at ``(base + p) * 512`` holds the page as of its last fill or spill
``referenced``       a pixel access left translate since the engine last cleared the bit. The pass-begin
                     assignment, a fault's fill and a second chance clear it.
===================  ==========================================================================================

A pixel access leaves translate only for a ``PAGE_RESIDENT`` page. It stalls in translate on ``PAGE_FILLING`` and ``PAGE_SPILLING``, and on ``PAGE_ABSENT`` it stalls and raises a fault. A write sets ``dirty`` from the port's request register, one edge after it leaves translate, while it is still held there. The page table has a set port for each pixel port, so four writes to four pages in one cycle set four bits.

Engine and ordering rules
-------------------------

The engine queues faults and serves them in order. For each it takes a frame, from the free list while frames remain and otherwise from a victim, writes ``PAGE_FILLING`` and fills the frame, by a refill from memory when ``in_memory`` is set and by a zero fill otherwise. The page becomes ``PAGE_RESIDENT`` when the last word is written. Complete refill bursts wait in their refill-buffer slots and are written into their frames round robin over the four slots, starting after the slot last written, so a complete burst waits for at most three others. Complete refill bursts are written before zero fills. Within each kind, pages that a port waits on go first, so a read of a zero-filled page can wait for every refill of the pass begin.

The engine keeps these rules:

1. A frame goes to another page only after the spill of its old page has its write response. The page stays ``PAGE_SPILLING`` until then and becomes ``PAGE_ABSENT`` with ``in_memory`` set.
2. A refill of a page is issued only after every earlier spill of that page has its write response. Rule 1 already gives this, because a spilling page cannot fault.
3. Pixel accesses to a page in ``PAGE_FILLING`` or ``PAGE_SPILLING`` stall.
4. Every victim, clean or dirty, first goes to ``PAGE_SPILLING``. From the next cycle on, the engine waits only for accesses to the victim that have already left translate, which are those in the ports' request registers. Accesses in a skid buffer or translate stage stay stalled and look the page up again later. When no request register holds the victim, the engine reads ``dirty`` and ``in_memory``. It drops the page when it is clean and has a current memory copy, and copies it out otherwise.
5. A victim is a ``PAGE_RESIDENT`` page of the lowest-priority attachment that has an eligible one, the higher attachment number on a tie, chosen round robin within the attachment with a second chance for pages whose ``referenced`` bit is set. A page that a port held (in a skid buffer, translate stage or request register) in the cycle before the search is not eligible, because the engine registers the ports' hold flags. Neither is a page of a pending fault, or a page that the engine filled for a fault whose access has not yet been granted, which its port holds until the grant. Decision P5 in `Spill and refill protocol models <protocol.rst>`_ shows why the one-cycle lag is safe: the wait of rule 4 catches an access that the registered flags miss.
6. An ``SLVERR`` or ``DECERR`` response is recorded in the error status and raises ``desc_error``. The transfer then completes as if it had succeeded, so no page waits forever. A response whose ID has no transfer outstanding is accepted, ignored and recorded in the same way.

Rule 4 closes two hazards. A write that has left translate is granted and lands in the frame before the engine reads it, so it is never lost, and every such write has set ``dirty`` before the engine looks. An access still in front of translate cannot deadlock with the engine, because the engine does not wait for it.

The engine is the fifth requester at every bank and moves 256 bits a cycle. The two 128-bit halves of a staging entry lie in two different banks, and each half completes on its own bank's grant through a holding register, so the engine never needs two grants in one cycle. An engine write into the pool, a zero fill or a refill, is granted in the first cycle in which it requests a bank, because a port that reaches a filling page stalls for the whole fill. Engine reads, for spills and pass-end stores, take their turn in the round robin, which bounds their wait at any one bank to four cycles, less when ``engine_weight`` is raised. A grant that the engine wins by urgency leaves the round-robin position where it was, and a grant of the round robin moves the position to the winner. Every port then waits at most 5 cycles in a row behind the engine, as derived in `Interfaces <interface.rst>`_. AXI IDs are slot numbers, so up to four spills and four refills are outstanding, and responses with different IDs may return in any order.

Refill beats
~~~~~~~~~~~~

The mover writes a refill into its frame one staging entry (a beat) at a time. In the prepare state it reads the beat's entry from the refill buffer (``refill_read``), in the capture state it loads the entry into its 256-bit beat data register, and in the issue state it requests the two banks of the beat's halves. Both requests are engine writes, so both banks grant them in that cycle. In the same issue cycle the mover reads the next beat's entry ahead (``prefetch``, a term of ``refill_read``). When the refill buffer grants that read (``prefetch_granted``), the next beat goes straight to the capture state. The buffer refuses the read in a cycle in which an R beat from memory writes it, and the next beat then starts again in the prepare state. A refill beat therefore takes two cycles, or three after a refused read-ahead.

Release 1.3 kept a prefetch hold in the mover, which took an entry read ahead while the beat before it still waited for a bank. Release 1.4 removes it, and no output of the engine changes, for this reason. A refill beat is a write at both of its banks (``bank_write`` is high for every kind of job but a copy), and the arbiter grants an engine write in its first cycle of request, so ``beat_granted`` is high in every issue cycle of a refill. ``prefetch_granted`` can only be high in an issue cycle of a refill, so ``prefetch_granted & ~beat_granted`` is 0 in every cycle. The hold's first flag loads that term, so each removed part of release 1.3 is constant:

===============================================================================  ===================  ==============  ===========================================================
Removed from release 1.3                                                         Where                Value           Reason
===============================================================================  ===================  ==============  ===========================================================
``prefetch_arriving``                                                            register             0               reset to 0, then loads ``prefetch_granted & ~beat_granted``
``prefetch_valid``                                                               register             0               reset to 0, and set only after ``prefetch_arriving``
``prefetch_data``, 256 bits                                                      register             never loaded    loads on ``prefetch_arriving & ~beat_granted``
``u_prefetch_gate``                                                              clock gate           closed          same enable, ORed with ``~cfg_cg_enable``
``~prefetch_valid & ~prefetch_arriving``                                         ``prefetch``         1               both flags are 0
``prefetch_valid | prefetch_arriving``                                           ``continue_issue``   0               both flags are 0
``beat_granted & (kind == KIND_REFILL) & (prefetch_valid | prefetch_arriving)``  ``data_load``        0               both flags are 0
``prefetch_data``                                                                ``beat_data`` input  never selected  its select is ``prefetch_valid``
===============================================================================  ===================  ==============  ===========================================================

With these values each remaining equation of release 1.3 is release 1.4's, so ``refill_read``, the state register and the beat data register take the same values in both. The read-ahead request and the step from issue to capture on ``prefetch_granted`` are not part of the hold and stay. Without them every refill beat would take three cycles, which would move ``refill_read``, ``bank_valid``, ``fill_done`` and the restart of stalled pixel accesses. The argument rests on the arbiter's write rule alone. Under release 1.1's rule, in which an engine write waits like a read, the hold loads and the two releases differ. The mover proof (`Verification plan <verification.rst>`_, section Mover of release 1.4 against release 1.3) shows both.

Pass begin and end
------------------

The allocator keeps one slot per attachment number and collects attach descriptors (``op`` 0) until ``op`` 1, which attaches one more and begins the pass. It then walks the attachments in priority order and assigns every page of the pass. Ties go to the lower attachment number, and each attachment's pages are assigned from page 0 up. Frames are handed out from frame 0 upward while they last. Pages that get a frame start in ``PAGE_FILLING`` and are zero-filled, or refilled when the attachment's ``load`` bit is set. The rest stay ``PAGE_ABSENT`` and count as spilled. Each page's ``in_memory`` bit starts equal to ``load``. The pixel ports open in the cycle after the last assignment.

``op`` 2 closes the ports at the edge that accepts it. Requests taken at or before that edge belong to the closing pass, and ``pxN_req_ready`` is low from the next cycle until the next pass opens. The end of the pass then runs in this order:

1. The allocator waits until every port is idle, with no request held and no read in flight.
2. The engine cancels fills and refills not yet issued. A page whose fill is cancelled returns to ``PAGE_ABSENT`` with its frame released and ``in_memory`` unchanged.
3. The engine waits until no AXI read is outstanding and no page is ``PAGE_FILLING`` or ``PAGE_SPILLING``.
4. For every attachment with ``store`` set, the engine writes each page that is ``dirty`` or has ``in_memory`` clear. A page without a frame and with ``in_memory`` clear is written as zeros. With ``load`` clear and ``store`` set, every page of the attachment is therefore written.
5. The engine waits for every write response, clears the page table and frees all frames, and the allocator clears its slots and pulses ``desc_done``.

Step 4 makes the memory image independent of pool pressure, because pages that no pixel wrote still reach memory as the zeros or loaded data that the pass began with. Note that spills during the pass write memory for every attachment, whether ``store`` is set or not.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a reset synchronizer. ASAP7 scan flops have no asynchronous reset, so every control register takes a synchronous reset from its domain's synchronizer output. That output asserts at once, and every ready and valid output is ANDed with it, so these outputs fall in the cycle in which the reset is asserted. The data registers, which are read only together with a valid, have no reset. ``desc_done`` and ``desc_error`` are plain registers and clear at the first edge in reset. No port accepts a transfer while the logic behind it is in reset.

====================  ===========================================================  ==========================================================
Reset                 What is reset                                                What continues
====================  ===========================================================  ==========================================================
``rst_n`` alone       every ``clk`` control register, all pages dropped,           the ring segment and its update stages keep their contents
                      pass idle, configuration copy back to reset values
``ring_rst_n`` alone  the update stages of the ring segment                        all traffic, and the configuration copy in force on ``clk``
both                  everything                                                   nothing
====================  ===========================================================  ==========================================================

After ``rst_n`` alone the reset values are in force until the ring side reloads the main copy, a few ``ring_clk`` cycles after release, within the bound that `Interfaces <interface.rst>`_ gives. The AXI slave must be in the reset domain of ``rst_n``, so that no transfer spans a reset.

Configuration
-------------

Configuration arrives on a daisy-chained register ring. The segment in this block is a chain of capture-update cells as in IEEE Std 1149.1-2013, clause 9 (the capture-update data-register cell with per-field reset values). Each cell has a shift stage, which has no reset and follows ``ring_shift`` in every cycle, and an update stage on ``ring_clk`` that takes the field's reset value while ``ring_rst_n`` is low. The fields are the AXI ``cache``, ``prot`` and ``qos`` values, the spill and refill limits, the engine's arbitration weight, the clock-gating enable, the error status and its clear, and counters of spills, refills and stall cycles. Their bits and reset values are listed in `Interfaces <interface.rst>`_. The spill and refill limits reset to 2, because after power-up the memory fabric accepts at most two outstanding bursts from each master until boot firmware has programmed it.

The ``clk`` domain keeps a copy of the update stages and uses only that copy. An update flips a toggle in the ring domain. The main side synchronizes the toggle and, on a change, loads every field at once, applies ``error_clear`` and takes a snapshot of the status fields, which the next capture shifts out. The ring never samples changing data, because the snapshot changes only on an update.

Resets must not look like updates. While either reset is asserted, and for the synchronizer delay after it, the main side follows the toggle without loading. To bring programmed values back after ``rst_n`` alone, the ring side flips the toggle once more when it sees ``rst_n`` released. It takes ``rst_n`` through a reset synchronizer on ``ring_clk``, so that even a pulse shorter than one ``ring_clk`` period is seen, and the main side takes ``ring_rst_n`` through one on ``clk`` in the same way. The main copy then reloads the update stages, so an update made during ``rst_n`` takes effect and is not lost.

Protocol models
---------------

The spill and refill ordering is a main job of the block, so both of its protocol levels are model-checked in Murphi at the smallest size at which requests collide. The message model covers the engine, the page states and AXI responses in any order. The pipeline model covers translate, grant and the engine's state writes cycle by cycle, with the stalls and bypasses stated above. Both check ownership, data, order and deadlock, and ``make model`` runs them. Their scope, what they leave out and their results are described in `Spill and refill protocol models <protocol.rst>`_. Rules 4 and 5 and the pass-end steps above are the behaviour that the models check.

Floorplan
---------

Core size
~~~~~~~~~

The core is sized at 48% utilization, counting cells and macros over the core area, in a 2:1 outline. The figures below are those of the full design's first route, recorded in `Full design to GDS <../runs/full_design_route.rst>`_. Coordinates in this section are from the die's lower-left corner, and the core starts 2.16 µm in from each die edge.

================================================  ====================================================
Quantity                                          Value
================================================  ====================================================
Cells, from synthesis at eight banks              6,981.7 µm²
Macros (8 x 16.72 x 84.0 + 2 x 33.25 x 46.8)      14,348.0 µm²
Core area ((6,981.7 + 14,348.0) / 0.48)           44,437 µm²
Height (square root of half the area, in rows)    552 rows of 0.27 µm, 149.04 µm
Core                                              298.08 x 149.04 µm
Die (core and a 2.16 µm margin)                   302.40 x 153.36 µm
================================================  ====================================================

Across the width, the bank row takes a 4 µm west strip, a 2 µm margin and four bank pairs of 51.44 µm each with their halos, 211.76 µm in all. That leaves a centre region of 86.32 µm. Upright, the two staging SRAMs need 2 x 33.25 µm, four 2 µm halos and at least 10 µm of engine channel, 84.5 µm in all. The outline therefore holds as built while the core is at least 296.3 µm wide, which at 48% means at least about 6,720 µm² of cells. Below that the flow turns and stacks the staging SRAMs, which the router cannot reach (see below), so the outline fixed at RTL freeze must not come out narrower.

Changes from the first floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan was drawn from an estimate of 8,000 µm² of cells, before any synthesis.

======================  ============================  ============================  ==============================================================
Item                    First floorplan               As built                      Reason
======================  ============================  ============================  ==============================================================
Core                    305.10 x 152.55 µm            298.08 x 149.04 µm            sized from the synthesized cell area
West strip              13.1 µm                       4 µm                          its pins sit on the die edge, so the width went to the centre region
Centre region           70.24 µm                      86.32 µm                      room for upright staging SRAMs
Staging SRAMs           turned ``W``, stacked         upright, side by side         turned, 521 SRAM pins had no router access
Ports                   above their quarter           placed freely                 guiding them cost 780 ps on the grant paths in trial placement
======================  ============================  ============================  ==============================================================

The turned arrangement put the staging SRAMs' M4 pins on a horizontal edge, off the M4 tracks, and a trial route found no access point for 521 of them (`Full design to GDS <../runs/full_design_route.rst>`_). The port guides were tried on the crossbar, where they pulled each port's select away from the far banks' muxes (`Region guides at placement <../runs/place_region_guides.rst>`_).

Bands
~~~~~

=============  ======================  ==========  ===============================================================
Band           Extent (µm)             Size        Contents
=============  ======================  ==========  ===============================================================
South strip    y 2.16 to 22.16         20.0 µm     AXI4 registers, the engine's bank-side data path
Bank band      y 22.16 to 106.16       84.0 µm     pool banks and staging SRAMs, their 2 µm halos reaching into the
                                                   bands beside
North band     y 106.16 to 151.20      45.04 µm    ports, page table, allocator
West strip     x 2.16 to 6.16          4.0 µm      west pins on the die edge
=============  ======================  ==========  ===============================================================

Only the bank channels are fenced, each to its own pair's arbiters, muxes and read registers. The ports, page table, allocator, engine and ring are placed freely, and the placer puts them by their connections. The north band is therefore uneven: in the base of release 1.2 its cells cover 38 to 40% of the westmost eighth of its length, 52 to 64% of the next five eighths, where the ports' logic is drawn toward the page table, and 1 to 9% of the eastern quarter. That is no risk for the drop, because the grid is the same over the whole band and the drop follows the current: the sign-off drop check of the base gives 1.4 to 1.8% of VDD over the dense part of the band and 2.3 to 2.6% in its eastern quarter, where the drop of banks 6 and 7 reaches up (worst 2.92% at bank 6), and the worst VSS drop of the block, 1.97%, at a clock lead buffer of the north band at x 225. Nor is it a risk for the spares' reach, because the clusters are laid on a lattice over the whole band, the empty part included, and the largest distance from a logic cell to a cluster is 13.5 µm. The south strip's height comes from its wiring, because the engine's 277-wire bus to the four channels needs its M4 and M6 tracks.

Bank row
~~~~~~~~

Banks come in mirrored pairs, each facing a shared channel of 14 µm that holds both banks' arbiters, muxes and read registers. The west bank of a pair is turned ``FN`` and the east one ``N``, so both pin edges face the channel, with address and control at the top next to the north band and ``rd_out`` at the bottom. Arbiters and muxes sit at the top of the channel, read registers and merge gates at the bottom. Two pairs lie west and two east of the centre region, and the east bank of pair 3 ends on the core's east edge. Every macro's lower edge is at y 22.16.

=========  ===========================  ===================  ==============================
Pair       West bank (``FN``)           Channel (x, µm)      East bank (``N``)
=========  ===========================  ===================  ==============================
0          bank 0 at x 8.16             24.88 to 38.88       bank 1 at x 38.88
1          bank 2 at x 59.60            76.32 to 90.32       bank 3 at x 90.32
centre     x 111.04 to 197.36           146.29 to 162.11     staging SRAMs and engine
2          bank 4 at x 201.36           218.08 to 232.08     bank 5 at x 232.08
3          bank 6 at x 252.80           269.52 to 283.52     bank 7 at x 283.52
=========  ===========================  ===================  ==============================

The staging SRAMs stand upright side by side in the centre region. The spill buffer is turned ``FN`` at x 113.04 and the refill buffer stands ``N`` at x 162.11, so their pin edges face a 15.82 µm engine channel between them. The flow chooses this arrangement whenever the centre region is wide enough, and it turns and stacks them only when it is not.

Channel width
~~~~~~~~~~~~~

A channel holds about 390 µm² of cells for two banks (read registers, muxes, merge gates and hold buffers), an estimate that is 33% of 14 x 84 µm. Its width is set by the wires that run along it. Across a horizontal cut just below the muxes, the channel carries the muxes' write data down to both banks' ``wd_in`` pins (256 wires), the engine's write data, words and controls up from the south strip (277) and two grants, about 535 wires. The vertical tracks in 14 µm are 388 on M3, 291 on M5 and 179 on M7 after the grid's straps, about 850 in all after the via stacks under the straps, so the channel is about 63% full.

Routing across the cuts
~~~~~~~~~~~~~~~~~~~~~~~

The return network has six chains of 129 wires (valid and 128 bits), one per port and one for each half of the engine's beat. Each chain is split at a bank as described in `Bank maps <bank_map.rst>`_. Port ``p``'s chain runs from bank 0 east to bank ``2p + 1`` and from bank 7 west to bank ``2p + 2``, so at any cut each port contributes at most one chain. The engine's chains split at bank 3, and their east parts cross the centre region and join the west parts inside bank 3. Each port's chain ends climb about 85 µm to the north band over banks ``2p + 1`` and ``2p + 2`` on M5 and M7. In a channel they would add up to 258 wires to the 535 it already carries.

The table gives the estimate. A vertical cut is crossed by horizontal wires, and a horizontal cut by vertical ones. Over the bank row the grid's M6 straps take 414 of the 1,312 M6 tracks, which a wire that crosses the row cannot use over any bank.

=========================================  ===========================  ============================  =====
Cut                                        Wires                        Tracks available              Use
=========================================  ===========================  ============================  =====
Vertical, over a bank (M6 only)            5 chains, 645                898 on M6                     72%
Vertical, inside a channel                 6 chains, 774                M2, M4 and M6, over 3,000     low
Horizontal, in a channel below the muxes   about 535                    about 850 on M3, M5, M7       63%
Horizontal, over a bank (return climbs)    129                          562 on M5 and M7              23%
Vertical, north band at the centre         about 700 (requests,         1,545 on M4 and M6            45%
                                           grants, lookups)
Vertical, south strip                      277 (engine bus)             718 on M4 and M6              39%
=========================================  ===========================  ============================  =====

Requests from the four ports cross the north band. Each is 146 wires (valid, write, word, eight bank selects and 128 bits of data).

The global route of the full design used 29.7% of the routing resources and had no overflow. Its tightest area lay at the mouth of the engine channel on the south strip, where the AXI data, both staging SRAMs' buses and the engine's bank words meet, and the detailed route closed there without violation (`Full design to GDS <../runs/full_design_route.rst>`_).

Pins
~~~~

North and south pins are on M5, west pins on M4.

=====================  =========  =====  ==================================================================
Interface              Edge       Pins   Placement
=====================  =========  =====  ==================================================================
Pixel port N           north      273    quarter N of the edge, 74.52 µm each, port 0 westmost
AXI4 master            south      664    middle 200 µm (x 51.2 to 251.2)
``clk``                west       1      y 2.16 to 4.16, at the south-west corner
Reset and scan         west       19     lower third of the edge
Ring                   west       7      middle third
Descriptor             west       68     upper third
=====================  =========  =====  ==================================================================

Timing budgets
--------------

The budgets are for the slow corner before placement, so the cell and wire figures are estimates. Each path's delay gets the 5% late derate, then setup, the 28 ps uncertainty and an allowance for clock skew are added. Paths between the west and east ends get the full 80 ps skew limit, because their capture clock may arrive earlier than their launch clock.

The common figures are: flop clock-to-output 55 ps and setup 25 ps, and a repeated wire on M4 to M7 at 0.55 ps/µm. The SRAM's clock-to-output is 218 ps plus 10% for its single typical view, and its setup is 50 ps.

===========  ========================================================  =======  ===================  ====  =====  =====
Path         Delay                                                     Derated  Setup, uncertainty   Skew  Total  Slack
===========  ========================================================  =======  ===================  ====  =====  =====
Grant        55 + 165 (300 µm) + 90 (decode, arbiter) + 45 (select     546      50 + 28              80    704    234
             fan-out) + 45 (mux) + 120 (hold buffers) = 520
Grant back   55 + 165 + 90 + 165 (300 µm back) + 30 (grant OR) + 25    614      25 + 28              80    747    191
             (load enable) + 55 (skid advance) = 585
Translate    55 + 30 (head select) + 72 (130 µm) + 60 (decode) + 150   503      25 + 28              80    636    302
             (160-entry read) + 72 (back) + 40 (state check) = 479
Memory       218 (SRAM) + 15 (wire) = 233, SRAM derated by 10%         256      25 + 28              10    319    619
Return       55 + 20 (destination) + 120 (four merges) + 132 (240 µm)  419      25 + 28              80    552    386
             + 47 (85 µm climb) + 25 (end OR) = 399
===========  ========================================================  =======  ===================  ====  =====  =====

All figures are in picoseconds against the 938 ps period. The grant-back path is the tightest estimate, because it crosses the block twice and ends at the request register's load enable. The grant path must also meet the SRAM's 50 ps hold at every corner, which is why it carries about 120 ps of hold buffers at the slow corner. The memory path has the most slack, which covers the uncertainty of the SRAM's typical-only view.

The placed design has since measured these paths at the slow corner with an ideal clock. The trial placement of the crossbar had the planned core width, but not yet the engine, allocator or ring (`Trial placement of the crossbar <../runs/place_crossbar_trial.rst>`_).

===========  ================  ===================
Path         Estimated slack   Slack in the trial
===========  ================  ===================
Grant        234               +277.1
Grant back   191               +282.0
Translate    302               +230.0
===========  ================  ===================

In the first route of the full design every failing path ended in the engine's choice of the next page to fill, a ripple over all 160 pages with the ports' hold flags in it, which missed the clock by 446.4 ps (`Full design to GDS <../runs/full_design_route.rst>`_). With repair set to close the ends within reach, every other end came to -0.1 ps on extracted wires (`Closing the ends within reach <../runs/close_reachable.rst>`_). The engine now registers the hold flags and chooses pages by balanced trees. The frozen RTL meets the clock with +7.3 ps of setup at the slow corner and +4.9 ps of hold on extracted wires (`Whole sign-off on the frozen RTL <../runs/signoff_close.rst>`_).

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

The clock pin is at the south-west corner, where the GPU's clock spine ends beside the memory fabric. The ``clk`` distribution is a structure of its own, built by ``flow/clock_structure.tcl`` before the clock-tree builder runs, and the builder only makes the short trees under its taps. The script finds the bank pairs, the staging SRAMs and the bands from the placed macros, so it follows the floorplan if that moves.

Where the clock goes
~~~~~~~~~~~~~~~~~~~~

In the placed design almost no clock pins lie in the bank band outside its centre region. Each bank channel holds its two SRAM clock pins and a handful of registers, because the read registers and the return merge are placed near the ports that they feed. The pins split as follows (placed design of the release 1.1 RTL, before the tree):

========================================  ===========  =========================================
Region                                    Clock pins   Contents
========================================  ===========  =========================================
North band                                4,874        ports, page table, allocator, most read registers
Centre region of the bank band            1,898        engine, staging SRAMs, mover data
South strip                               1,953        AXI4 registers, the engine's bank-side data
Bank channels and the rest of the band    70           eight pool SRAM clock pins and a few registers
========================================  ===========  =========================================

The first floorplan's fishbone, a repeated spine at mid-height of the bank band with ribs up and down each channel, would carry the clock over the macros to channels that have almost nothing to clock, and it could only place its repeaters in those channels. Fed from its west end, it would also reach the east ribs one to two repeaters after the west ones, and the west ribs would then need padding of about that delay. The structure below is fed at its middle instead. The floorplan is symmetric about the engine channel, with the inner channels 71 µm and the outer ones 122 µm away on both sides, so every tap is the same number of stages from the pin and no branch needs padding for its distance alone.

Levels
~~~~~~

The delays are those of the late clock path at the slow corner on the layout of trial G, with extracted wires and the 5% derate. The closing layout (trial K) has the same structure and differs below the taps, where the gates drive smaller groups.

==========================  ===========================  ==========================================  ==========  ===========
Level                       Cells                        Place and wire                              Length      Delay
==========================  ===========================  ==========================================  ==========  ===========
Pin route and root          ``BUFx24``                   beside the pin, south-west corner           5 µm        26 to 29 ps
Trunk                       one ``BUFx24`` repeater      east along the south strip, M6 and M7       75 µm       31 to 35 ps
Hub                         ``BUFx24``                   centre channel at mid-height, riser on M7   150 µm      48 to 54 ps
Spines                      three ``BUFx24``             north band and south strip, both ways       2 x 122 µm  29 to 45 ps
                                                         from the centre, M6; centre region
Pads                        0 to 4 ``BUFx2``             ahead of a tap                              up to 122   14 to 26 ps
                                                                                                     µm          each
Taps                        ``BUFx16f``                  above and below each bank pair and the      0           20 to 25 ps
                                                         centre, two in the centre region
Tree under a tap            ``BUFx4`` to ``BUFx12f``,    built by the tree builder, clock wires on   40 µm       20 to 32 ps
                            one or two levels            M5, clusters of 24 within 40 µm                         a level
Gate or leaf                ``ICGx2``, ``ICGx4``         a gate copy stands where a leaf buffer      30 µm       20 to 51 ps
                            or a leaf buffer             would, with at most one level behind it
==========================  ===========================  ==========================================  ==========  ===========

The levels above the pads take 160 to 165 ps on every branch. The plan gave the rest 30 ps for the tap, 60 ps for the tree and 35 ps for the gate or leaf, 285 ps before any pad, and left 45 ps of pads within the 330 ps aim. On the layout of trial G the pads took up to 90 ps: the deepest lead tap, behind the pixel ports' write-data gates, set the target that the other taps were padded to (`Clock structure of release 1.1 <../runs/clock_structure.rst>`_). The first pad of a tap carries the spine's wire to the tap, which is why it is the slowest.

The upper levels use ``BUFx24`` cells on M6 and M7, where a long wire costs least, and the taps use ``BUFx16f``. Every tap has a twin, a lead tap at the same place, described below. The trunk, hub and spine buffers stand where the supply grid is strong: on the layout of trial A their static drop was 5 to 12 mV of VDD and 4 to 12 mV of VSS, against 20.4 mV at the worst point of the block, which lies at bank 6's SRAM. None of the upper nets gets a non-default rule, because the sign-off reader stops on a rule without entries for M8 and M9 (`Clock nets without a non-default rule <../runs/clock_ndr.rst>`_). They are kept to M6 and M7 by a layer range.

What the tree builder does
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder gets a list of nets and builds a tree on each, with SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``), clock wires estimated on M5 and clusters of at most 24 sinks within 40 µm. It is called twice:

#. on every gated net that drives more than 24 registers, for the one level of leaf buffers behind the gate,
#. on every tap net, and on ``ring_clk``, whose 130 registers keep the builder's own tree.

The gated nets are built first, so that the builder sees the delay behind each gate when it balances a tap's tree, and hangs a gate one level above the registers beside it. Gated and free registers under a tap therefore end on the same number of stages. The SRAM clock pins are sinks of the taps like the registers, as in release 1.0, because a ``fakeram_256x128`` clock pin loads 25 fF and the builder balances it against the registers around it (`Clock tree and the SRAM clock pins <../runs/clock_tree_srams.rst>`_).

Clock gates
~~~~~~~~~~~

The RTL's gates (see `Clock gating`_) sit in wrappers, one for each group of registers that share an enable. Before the trees are built, the flow copies every gate whose registers are spread wider than a leaf group beside each group of its registers: at most 96 registers within a half-perimeter of 50 µm, or 24 where the gate's enable is decoded from the descriptor. Each copy has the gate's enable and test enable, drives its group through at most one level of leaf buffers, and takes an ``ICGx4`` where it has such a level. A gate or copy without that level drives at most 7 registers, and a larger group is split into copies of that size: the synthesized ``ICGx2`` reached 76.4 ps of slew at the typical corner with 24 registers, against the 60 ps that sign-off allows a clock pin, and 50.3 ps with up to 7. An ``ICGx4`` in its place met the slew as well, but moved its registers' arrivals and doubled the hold cells (`Clock structure of release 1.1`_, trials J and K). The closing layout has 853 gated clocks: the 171 gates of the RTL and 682 copies. The tree behind a copy is quiet while the gate is closed, and the copy's own clock pin replaces a leaf buffer of the tap's tree. The hand-off netlist is proven equal to the RTL with the copies allowed as copies of one gate (see the integration notes). Every gated net, copies included, goes to the tree builder by name, because it does not balance a gated branch that it is not given.

A gate must have its enable before its own clock pin, which leads its registers' clock by the gate's delay. The gates whose enable comes from the descriptor's decode missed that by up to 18.6 ps at global routing even at the leaves, so those registers stay on the free clock (see `Clock gating`_).

Balance and lead
~~~~~~~~~~~~~~~~

The taps are balanced in three rounds. After the trees are built, the flow measures the mean clock arrival of every tap's registers at the slow corner, and adds ``BUFx2`` pads ahead of each tap that is early against the latest one, two rounds on the placement estimate and a third on the global routes. A round adds a pad only where a fair share of one (16 ps) is missing, because the routed wires move a tap by up to about 10 ps from the estimate and a tap that ends late cannot be taken back.

Two kinds of sinks hang on the lead taps, which are balanced to 30 ps before the others:

* registers that capture an input port of the pixel ports, the descriptor port or AXI4 through at most three cells, and the gates of such registers, and
* the SRAM clock pins.

An input's data may change at the mean clock arrival, because the minimum input delay is 0, and an SRAM input needs 50 ps of hold. A clock that comes early at these registers and pins takes the place of hold cells there. Their setup paths are short or start at other registers: an input into a capturing register passes at most three cells, and the grant reaches the SRAM pins with about 100 ps to spare. The lead is kept within the 30 ps that the sign-off check allows registers on port paths around the mean arrival. A gate whose enable is decoded from the descriptor stays on the plain taps, since the lead would come off its enable's setup.

Two rules keep the SRAM clock pins inside the skew. The tree builder gives an SRAM clock pin a leaf buffer of its own, and where its tap's registers need two levels, that pin came a whole level early: in release 1.4's first layout the refill buffer's pin led its tap's mean by 42 ps and the skew read 88.8 ps. Each such leaf therefore gets pad cells up to its tap's mean, in the same rounds as the taps. Each staging SRAM hangs on the tap that clocks most of the registers that write it, found by walking back from ``wd_in``, so that the SRAM and those registers share the clock down to that tap and the hold cells at its 256 data pins do not follow the tree from build to build (run record "Spread of the hold cells").

Results
~~~~~~~

======================================  ==========  ==========  ==========  ==========  =========================================
Run, extracted                          Insertion   Skew        Insertion   Skew        Record
                                        slow        slow        fast        fast
======================================  ==========  ==========  ==========  ==========  =========================================
Release 1.0, builder's tree             309.2 ps    56.0 ps     214.4 ps    42.3 ps     `Closing sign-off and release 1.0`_
Release 1.1, designed structure         332.8 ps    54.3 ps     222.9 ps    32.4 ps     `Closing sign-off and release 1.1`_
Release 1.1, plain taps only                        34.0 ps                 19.7 ps
Release 1.1, lead taps only                         22.1 ps                 18.6 ps
Aim for release 1.1                     330 ps      45 ps
Limit                                   350 ps      80 ps
======================================  ==========  ==========  ==========  ==========  =========================================

The skew of the whole tree includes the 30 ps lead on purpose: the means of the plain and the lead sinks are 318.5 ps and 291.1 ps at the slow corner. The rows for the plain and the lead taps alone take each pin's arrival midway between early and late, in a layout session on the closing build with its extracted wires. Both aims are missed, insertion by 2.8 ps. A lead of 20 ps met the insertion aim (326.8 ps) and came within 1.4 ps of the skew aim, but left 3,256 hold cells against 1,400 with the lead of 30 ps, so the release takes the larger lead (`Clock structure of release 1.1`_).

.. image:: clock.png
   :alt: Routed clk tree of release 1.1: clock nets in cyan, buffers that drive the tree below marked with a yellow plus, the 853 clock gates and gate copies marked G in red, other cells in grey

The picture shows the routed ``clk`` tree of the closing layout, drawn with ``make doc/clock.png``: 1,560 nets, 706 buffers and inverters (358 of them drive the tree below, the trunk, hub, spines, pads and taps among them) and 853 gates and gate copies, over 8,795 clock pins. The trunk runs along the south strip from the south-west corner to the engine channel, and the spines along the north band and the south strip.

.. _Closing sign-off and release 1.0: ../runs/signoff_release.rst
.. _Closing sign-off and release 1.1: ../runs/signoff_release_1_1.rst
.. _Clock structure of release 1.1: ../runs/clock_structure.rst

Clock gating
------------

Registers that hold their value through an enable are clocked through clock gates wherever their enable allows it. Each gate is an instance of the wrapper ``tbm_clock_gate`` (an ``ICGx2`` cell) with ``enable = load | ~cfg_cg_enable`` and ``test_enable = scan_en``. Here ``load`` is the condition on which the gate's registers load, computed once in a named signal. Where several registers share a gate, it is the OR of their load conditions, and a reset or clear that loads them is part of it, so the reset reaches them through the gate. Every register behind a gate keeps its own load enable in its ``always_ff`` block, so a gate that is open changes no function. A gate is open while the ring's ``cg_enable`` field is 0 and in scan shift. You can therefore turn all gating off through the ring, and the chains shift through every gated register.

The gates are written in the RTL rather than inferred by synthesis. An inferred gate replaces the register's enable multiplexer, so the register loads its data at every gated edge, and it ties the gate's test pin low. Such a gate could not be held open by ``cg_enable`` without changing the function, and in scan shift it would drop shift edges.

A gate drives at least 8 and at most 32 register bits in the RTL. Below four bits a gate costs more than it saves, because its area is about that of one register and its own clock pin draws power in every cycle. Above about 32 bits the gate could no longer take the place of a leaf buffer of the clock tree and drive its registers directly. A larger set of registers that shares one enable therefore gets several gates on the same enable, for example one for each skid entry of a port, and the page table gets two gates for each group of four pages of an attachment.

============  ===========================================  =====  =====  =========================================================
Unit          Registers                                    Bits   Gates  Enable
============  ===========================================  =====  =====  =========================================================
Port (4)      write-data slots                             1,536  12     slot free, port ready and ``req_valid``
Port (4)      response data                                512    4      a return or an illegal read reaches the response register
Bank (8)      read register                                1,024  8      the SRAM access of the cycle before has a destination
Mover         beat data                                    256    1      beat data loaded
Mover         holding registers of both halves             256    2      data on the engine's return chain
AXI read      beat data                                    256    1      ``m_axi_rvalid``
AXI write     W FIFO head and tail                         512    2      FIFO entry loaded
Page table    ``frame``                                    960    40     engine write of the frame of one of the gate's four pages
Page table    ``state``, ``dirty``, ``in_memory``,         800    40     table clear, engine write to one of the four pages, or a
              ``referenced``                                             port's set of ``dirty`` or ``referenced`` on one of them
Port (4)      skid entry page select                       256    8      request taken into the entry
Port (4)      skid entry write, attachment, sample, quad,  152    8      request taken into the entry
              attachment select
Page control  ``fill_pending``, ``fill_urgent``            320    10     pass reset, or a fill queued, issued or cancelled for one
                                                                         of the gate's 16 entries
Page control  ``free_map``                                 64     2      pass reset, or one of the gate's 32 frames freed or taken
Page control  ``free_count``, ``evicting``                 14     1      pass reset, frame freed or taken, victim chosen
Page control  victim search pointers, ``chances``          30     1      pass reset, candidate confirmed as resident
Page control  ``victim``, ``victim_frame``                 14     1      pass reset, victim chosen
Page control  ``candidate``                                8      1      pass reset, search result
Page control  ``evict_frame``                              24     1      reset, dirty victim sent to a spill slot
Page control  ``zero_turn``, ``refill_turn``               16     1      reset, zero fill or refill issued
Page control  fill job and resident page                   22     1      reset, mover started, fill done
Page control  ``store_entry``                              8      1      reset, store walk started or stepped
Mover         job kind, attachment, page, frame, slot      16     1      reset, job taken
Allocator     page walk                                    25     1      reset, pick, assignment issued, pass end
AXI write     ``slot_address``                             124    4      reset, or the slot takes a burst
AXI write     slot zero, evict, attachment, page           40     4      reset, or the slot takes a burst
AXI write     write address, ID, cache, prot, qos          44     2      reset, or an address presented
AXI read      read address, ID, cache, prot, qos, next ID  46     2      reset, or a refill request taken
AXI read      slot attachment and page                     32     1      reset, or a refill request taken
AXI read      beat counters                                16     1      reset, refill request taken, beat registered
Ring          configuration copy                           20     1      reset or load
Ring          status snapshot                              82     3      reset or load
Status        spill, refill and stall counters             64     3      reset or counting step
Status        first-error fields                           14     1      reset, error clear or first error kept
============  ===========================================  =====  =====  =========================================================

The first seven rows are the wide data registers, gated since the first release. A gate's enable must settle before the gate's own clock pin, which leads its registers' clock by the gate's delay. On the placed design, with ideal clocks at the slow corner, the page table's gates had +79.5 ps at their enables and the fill-flag gates +84.2 ps. These figures include the gate's setup but not its clock lead. The allocator's slot gates had +74.6 ps there, but their enable passes the descriptor's decode after the port's 420 ps budget, and with the clock tree built they missed by 18.6 ps at global routing even with each gate at the leaves (`Clock structure of release 1.1 <../runs/clock_structure.rst>`_), so the slots went back to the free clock. Enables that end late, or that depend on an AXI4 input, stay on the free clock, and so do groups under four bits:

============  ============================================  ====  =========================================================
Unit          Registers with an enable                      Bits  Reason
============  ============================================  ====  =========================================================
Port (4)      request register (``request_word``,           104   its load enable is the grant-back path, the tightest path
              ``request_page``, ``request_attach``,               of the block
              ``request_write``, ``request_select``,
              ``request_pending``)
Several       port ``issue_slot``, arbiters'                80    they load on the bank grants
              ``last_winner``, mover's bank, word and beat
              registers
Page control  fault queue (``queue_attach``,                34    it loads on a fault captured from the ports' translate
              ``queue_page``, ``fault_turn``)                     stages, at the end of the translate path
Allocator     slot base, valid, samples, priority, load,    195   their load comes from the descriptor's decode, which
              store                                               missed a gate's enable by 18.6 ps at global routing
AXI write     slot states, beat counter, order list, FIFO   28    their loads depend on ``m_axi_awready`` or
              flags, address valid                                ``m_axi_wready``
AXI read      slot states, address valid                    9     their loads depend on ``m_axi_arready``
Mover         ``written``                                   5     it is cleared in every idle cycle, so its gate would be
                                                                  open nearly always
Several       state registers, valid flags, pointers        36    under four bits a group
Ring          ``ring_clk`` registers (shift and update      130   ``ring_clk`` runs at 10 ns and the ring is idle between
              stages, toggle)                                     updates, so they draw almost no power
============  ============================================  ====  =========================================================

The other 459 ``clk`` registers, the arbiters' ``engine_wait`` among them, load in every cycle, so a gate cannot save anything there.

The power check of release 1.0 (typical corner, activity of the workload run) is the written reason for gating beyond the wide data registers. It gave 18.1 mW for the standard cells, 5.2 mW of it in the ungated registers that held their value through an enable multiplexer and took every clock edge, against 0.27 µW for each register behind a gate. Release 1.1 aims at 15.0 mW or less for the standard cells on the same behaviour.

=========================  ==========  =================  ========================
Synthesized netlist        Gates       Registers behind   Share of 8,915 registers
                                       a gate
=========================  ==========  =================  ========================
Release 1.0                31          4,608              52%
Release 1.1                171         7,835              88%
=========================  ==========  =================  ========================

With the figures of that check, about 1.35 µW for an ungated enable register (5.2 mW over about 3,850 of them) and 0.27 µW behind a gate, the 3,227 registers moved behind a gate save about 3.5 mW, less the power of the 140 new gates. The power check of the closing layout of release 1.1 gave 15.64 mW for the standard cells, 2.5 mW below release 1.0: 3.50 mW in registers, 5.05 mW in clock buffers, 0.75 mW in the gates and their copies, 0.14 mW in hold cells and 6.20 mW in other logic. The copies that keep the clock pins within the slew limit cost about 0.6 mW of that (`Closing sign-off and release 1.1 <../runs/signoff_release_1_1.rst>`_).

Power and area
--------------

The standard-cell power of a release is the sign-off power check's instance table without the ten SRAMs, on the activity of the bench's workload run at the typical corner, and the cell area is that of every cell but the tap and fill cells. ``make power-split`` splits both by class from a sign-off run's table and the routed DEF (`Power and cell area of release 1.3 <../runs/power_area_1_3.rst>`_). The SRAMs' own Liberty power, about 3.1 mW each, does not depend on their accesses, so only the standard cells can be recovered.

=========================================  ==============  ==============  ==============
Class                                      Release 1.1     Release 1.3     Release 1.4
                                                                           trial 6
=========================================  ==============  ==============  ==============
Registers, clock pins included             3.50 mW         3.49 mW         3.47 mW
Clock buffers                              5.05 mW         5.57 mW         5.39 mW
Clock gates and copies                     0.75 mW         0.73 mW         0.64 mW
Hold cells                                 0.07 mW         0.06 mW         0.06 mW
Other logic, repair and port buffers       6.27 mW         6.27 mW         6.13 mW
Spare cells                                                0.06 mW         0.04 mW
Standard cells                             15.64 mW        16.18 mW        15.73 mW
Cell area, spares included                 8,623.8 µm²     8,819.5 µm²     8,751.2 µm²
=========================================  ==============  ==============  ==============

Release 1.3 differs from release 1.1 mainly in the clock network (+0.50 mW). Its taps drive 53 more buffers for 12 fewer clock pins, 22 of them leaf buffers that serve spare flops alone, and a ninth lead tap. The spare cells add 0.06 mW, most of it the 32 spare flops, which take every clock edge. The logic is within 0.01 mW of release 1.1's. Trial 6 is the integration trial of release 1.4 on the flow of ``92af4bf``, timed with ``--only slack,electrical,power,ir`` (run record "Integration trials of release 1.4"). The release's own figures come from its record run.

Levers
~~~~~~

Each lever was estimated from the split of release 1.3 before it was laid out, and measured on a routed trial after. A trial's clock network moved by up to 0.9 mW between two placements of nearly the same netlist (trials A and B below), so a lever smaller than that is judged by its own class, not by the total.

=========================  ==================================================  ========================  ==========================================
Lever                      Change                                              Estimate                  Measured
=========================  ==================================================  ========================  ==========================================
Prefetch hold              the mover's 256 data registers, two flags, gate     0.02 mW, 130 µm²          reference layout 15.83 mW and 8,768.5 µm²
                           and multiplexer input removed (section Refill                                 against 16.18 mW and 8,819.5 µm²
                           beats)
Write data on reads        the bank's SRAM write data masked by the            0.7 to 0.9 mW             none: the workload's SRAM data pins flip
                           requester's write flag                                                        120,726 times at bank 0 with and without
                                                                                                         it; taken out again
Hold cells                 repair only the ends that miss the margin, staging  the 0.05 mW of the        1,103 cells in trial 6 against 2,556 in
                           SRAM clocks beside their write-data registers,      cells beyond 1,048        the reference (run record "Spread of the
                           port references chosen on extracted wires                                     hold cells")
Threshold flavour          SLVT to LVT by setup slack after routing            0.1 mW of leakage         SLVT 17.3% to 3.7%, cell leakage 0.235 to
                                                                                                         0.142 mW (trial 6)
Size                       cells to a smaller size after routing               about 150 µm²             148 µm² in its own trial, but the
                                                                                                         rerouted nets broke the slew limit in
                                                                                                         the integration trial; turned off
Clock network              SRAM clock pins on their own leaf padded to their   none (skew)               skew 88.8 to 57.3 ps at the slow corner
                           tap's mean
=========================  ==================================================  ========================  ==========================================

The split also points to levers that release 1.4 does not take: gating the 1,080 registers still on the free clock (1.45 mW, two never-changing buses of 315 registers among them, about 0.25 mW), fewer gate copies (0.60 mW), the spare flops' own leaf buffers (0.10 mW), lead taps with 12 pins or fewer (0.17 mW) and smaller taps where they drive few pins (0.05 to 0.1 mW). Each changes the clock structure or the RTL and needs its own proof or tree trial.

Power grid
----------

The grid uses M1 rails and straps on M6 (horizontal) and M7 (vertical). Via stacks run from the M7 straps down to the M1 rails. Each SRAM's M4 supply pins rise through short M5 straps over the SRAM to M6 straps over it, which join the core's M6 straps across the halos, so that the bank band has a sideways path on M6 between the fed M7 straps. Every via array from M6 to M7 uses a 78 nm cut pitch, because the rule deck wants 45 nm between V6 cuts where the technology LEF allows 34 nm.

======  ==========  ====================================================  ======================
Layer   Direction   Straps                                                Tracks taken (measured)
======  ==========  ====================================================  ======================
M7      vertical    0.544 µm, 8.0 µm pitch for each net, VDD on the       20.7%
                    columns of its feed lattice, VSS about 1.5 µm
                    east of each VDD strap with its centre on a cell
                    site boundary, and one more strap of a net where
                    a row of the bank band ends more than 3 µm from
                    that net's straps
M6      horizontal  0.288 µm, each centred on a rail of its own net,      24.4%
                    pitch of 22 rows (5.94 µm), continued across the
                    SRAMs, and over each SRAM a 0.288 µm strap of each
                    net half way between them
M5      vertical    over the SRAMs only, 0.12 µm, 4 µm pitch, tied to     not counted
                    the M4 supply pins
M1      horizontal  cell rails, 18 nm wide                                not counted
======  ==========  ====================================================  ======================

The track shares are those of the release 1.4 layout with this grid, against the 25% limit. A track counts as taken when a strap of either net covers it anywhere along the block, because over the SRAMs only M6 is free for a horizontal return wire and a wire that crosses the bank row needs its track over every bank. By covered length the shares are 20.9% (M6) and 20.7% (M7). The straps half way between the core's over the SRAMs have the core's width, because at 0.576 µm their own tracks took the M6 share to 29.9%. Each M6 strap keeps one width from end to end, because M6 shapes must be rectangles. The M6 straps form a grid of their own with their own M6 to M7 cuts, because in the rail grid the stacks under an M6 strap could not reach the rail of either net (`Power grid with M6 straps under M7 <../runs/grid_m6_stacks.rst>`_). The rows in the 2 µm gaps between the staging SRAMs' halos and their neighbouring banks are removed, since no strap of one net crossed them. A row that would end under an M7 strap is shortened to the strap's far edge, because a rail stack clipped by the row's end gave an M5 pad of a width that the rule deck forbids (`Second and third DRC draws <../runs/drc_second_draws.rst>`_). M8 and M9 do not exist in this stack, and no shape of any kind is placed on them or their vias.

Supply enters at feed points on the M7 straps, where the chip's bumps land. Each net has 32 points on a lattice of exactly 40 µm, eight columns by four rows, VDD from (13.6, 26.16) µm and VSS from (15.1, 6.16) µm, so that the rows of the two nets alternate every 20 µm. The M7 straps of each net are laid out from its lattice at a pitch that divides 40 µm, so that a strap of the net lies under every point, and the flow writes the points into the sign-off configuration. Each VSS strap centre is moved by up to 27 nm onto a cell site boundary, because elsewhere the scan flop's own V1 beside its VSS rail can come within 30 nm of the rail stack's outer V1 cut, which the rule deck forbids (V1.S.3). The columns of both nets lie over six pool banks and both staging SRAMs. No 40 µm column spacing reaches all eight banks, because the banks of a pair are 30.7 µm apart and the pairs 51.4 µm, so banks 2 and 5 draw on columns 4.5 to 7.4 µm away over their neighbours. A column between two banks, over neither SRAM, is worse. In the earlier grid the VDD column fell in the gap between banks 5 and 6, and both banks dropped 2.93%, where a bank beside a column over its neighbour drops about 1.8%.

The static drop limit is 3% of 0.7 V, 21 mV on each of VDD and VSS. The bumps land directly on the block's M7, so the block takes the whole 3%. The requirements set 4 mW per pool bank and 3 mW per staging SRAM. The sign-off analysis adds these figures to each SRAM's own Liberty power of about 3.1 mW, so it counts the ten SRAMs at about 69 mW where the requirements give 38 mW, and the logic at about 49 mW on the workload run, 87 mW in all. Its results on the layout are in `Runs <../runs/README.rst>`_ (`Supply grid across the bank band <../runs/grid_bank_band.rst>`_, `Feed points on a 40 um lattice and the grid counted by tracks <../runs/grid_feeds_tracks.rst>`_).

Test
----

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk`` registers, balanced by placement, and chain 7 holds the ``ring_clk`` registers, so no chain mixes clocks. ASAP7 scan flops have only an inverted output and no asynchronous reset, so the RTL uses synchronous resets after the reset synchronizers, whose outputs ``scan_mode`` bypasses. Clock gates are ICG cells with their test enable on ``scan_en``. Every gate's enable is its load condition ORed with the inverse of the ring's ``cg_enable`` field, so that clearing the field lets the clock through every gate. ``make check-clock-gates`` holds the placed netlist in CI and the routed one in ``make signoff`` to both rules: the test pin must come from ``scan_en`` through buffers and an even number of inverters, and the enable must be 1 for every value of its other inputs while the ``cg_enable`` register holds 0. The chains are stitched by location after the first global placement, and each chain is reordered by clock leaf once the clock tree is built, keeping its length and its last register, so that few hops from one flop's output to the next one's scan input cross leaves and need hold delay (`Hold buffers of the routed design <../runs/hold_buffers.rst>`_). In the full design's first route they held 8,715 flops, 1,227 in each ``clk`` chain and 126 in chain 7, and all eight flushed in the scan shift simulation of the routed netlist (`Full design to GDS`_).

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ===================================
``func``   0            0              ``clk`` 938 ps, ``ring_clk`` 10 ns
``shift``  1            1              both at 10 ns
=========  ===========  =============  ===================================

Spare cells
-----------

The block is reused in four clusters, so a later change to its function must reach silicon through the metal masks alone. The base layers therefore carry clusters of spare cells, spread so that every logic cell has spares of every common kind close by. An ECO maps its changed logic onto the nearest free spares and connects them with new wires on M2 to M5.

Reach and pitch
~~~~~~~~~~~~~~~

A spare joins a path through two new wires: one from the tapped net to the spare's input, driven by the net's own driver, and one from the spare's output to its load. At the slow corner an x1 driver of the design loads at about 5 ps/fF, an x2 spare (``AND2x2``, ``OR2x2``, ``BUFx2``) at about 2.6 ps/fF, and a wire on M2 to M5 carries 0.173 fF/µm. A spare at distance d thus adds about (5 + 2.6) x 0.173 x d ps of wire to the path, and a budget of 20 ps allows d = 15 µm. Every logic cell must therefore lie within 15 µm, in Manhattan distance, of a cluster. The x1 spares (``NAND2x1``, ``NOR2x1``, the AOI and OAI cells, ``XOR2x1``) drive at about 5 ps/fF, so on them the same distance costs about 26 ps, and an ECO on a tight path takes an x2 spare or a nearer cluster.

Clusters lie on a diamond lattice in each region: points at (i, j) times the reach with i + j even leave no spot farther than the reach from a point, with one point for every two reach squares, and the lattice includes the region's edges. A region narrower than twice the reach (each bank channel, the west strip, the south strip) gets one line of clusters instead, at the pitch that covers its width, where that needs fewer. Points that fall on a macro's halo move off it by up to 7.5 µm or are dropped, and where a cell is still out of reach after that, a cluster is added at the spot nearby that covers the most such cells.

=================  ===================================================  ========
Region             Extent                                               Clusters
=================  ===================================================  ========
North band         above the bank band's halos, full width              39
Centre region      between the inner banks, around the staging SRAMs    18
South strip        below the bank band's halos, full width              28
Bank channels      inside each pair's fence, one column                 6 each
West strip         west of bank 0's halo, one column                    7
Decode             beside the mover's ``kind`` registers                1
Pair 0 to 3        beside the two arbiters of each bank pair            1 each
=================  ===================================================  ========

The counts are those of the routed trial in `Spare cells of release 1.4 <../runs/spare_cells_1_4.rst>`_. The last two rows and one of the centre region's clusters serve the arbiters, as described in `What release 1.4 adds`_.

The placement stage lays the clusters after the first global placement, before the scan chains are stitched, with ``flow/spares.tcl``. It finds the regions by query from the pool banks, the staging SRAMs and the channel fences, and a cluster inside a fence joins that fence's group. It finds the arbiters' registers and the ``kind`` registers by name, and holds them in place through the second global placement, so that the spares laid beside them stay there. ``make check-spares`` measures the result on the final layout, from the centre of every logic cell to the box of the nearest cluster: in the routed trial of release 1.4 the largest distance is 13.5 µm.

Mix
~~~

Every cluster holds the cells that small logic changes use most. Every other cluster of a region also holds the larger and rarer kinds, and one cluster near the middle of each region holds a clock gate of the wrappers' cell. The kit has no multiplexer cell, so ``AO22x1`` serves as one with an inverter on its select. All spares are LVT, the design's first flavour.

===============  ===============  ======================  =================================================
Kind             Cell             Where                   Use
===============  ===============  ======================  =================================================
``inv1``         ``INVx1``        every cluster, and one  polarity, select of an ``ao22`` multiplexer
                                  more every other
``buf2``         ``BUFx2``        every cluster           a new load far from its driver, hold delay
``nand2``        ``NAND2x1``      every cluster, and one  general logic
                                  more every other
``nor2``         ``NOR2x1``       every cluster, two in   general logic
                                  the decode cluster
``and2``         ``AND2x2``       every cluster           gating a term, at x2 for the wire
``or2``          ``OR2x2``        every cluster, two in   adding a term, at x2 for the wire
                                  the decode cluster
``aoi21``        ``AOI21x1``      every cluster           set and reset terms in one stage
``oai21``        ``OAI21x1``      every cluster           set and reset terms in one stage
``inv3``         ``INVx3``        every other cluster,    a stronger driver
                                  two in the decode
                                  cluster
``buf4``         ``BUFx4``        every other cluster,    a long new wire
                                  one beside each pair's
                                  arbiters
``ao22``         ``AO22x1``       every other cluster     two-way multiplexer
``xor2``         ``XOR2x1``       every other cluster     compare and parity
``xnor2``        ``XNOR2x1``      every other cluster     compare and parity
``dff``          ``SDFHx1``       every fourth cluster    a new state bit, scan flop as in the design
``icg``          ``ICGx2``        one in each region      a new gated group, the wrappers' gate
``tie``          ``TIELOx1``      every cluster           holds every spare input of its cluster low
===============  ===============  ======================  =================================================

The routed trial of release 1.4 holds 1,519 spare cells in 121 clusters, 148.6 µm² or 1.71% of its 8,676.3 µm² of standard cells (``make check-spares``, fill, decap and tap cells left out). The common kinds are those that the mix table places in every cluster, the rarer ones those in every other cluster.

===========  ========  ====================================================================================  =====  ========
Region       Clusters  Spares by kind                                                                        Cells  Area µm²
===========  ========  ====================================================================================  =====  ========
North band   39        39 of each common kind, 59 ``inv1`` and ``nand2``, 20 of each rarer kind, 10 ``dff``  502    48.7
Centre       18        18, 28, 10, 5                                                                         238    23.4
South strip  28        28, 42, 14, 7                                                                         358    34.7
Channel 0    6         6, 9, 3, 2                                                                            78     7.8
Channel 1    6         6, 9, 3, 2                                                                            78     7.8
Channel 2    6         6, 9, 3, 2                                                                            78     7.8
Channel 3    6         6, 9, 3, 2                                                                            78     7.9
West strip   7         7, 11, 4, 2                                                                           94     9.4
Decode       1         2 ``or2``, 2 ``nor2``, 2 ``inv3``                                                     7      0.5
Pair 0 to 3  1 each    1 ``buf4`` each                                                                       8      0.6
All          121                                                                                             1,519  148.6
===========  ========  ====================================================================================  =====  ========

Every lattice cluster holds one of each common kind and its tie cell. Every other one holds one more ``inv1`` and ``nand2`` and one of each rarer kind (``inv3``, ``buf4``, ``ao22``, ``xor2`` and ``xnor2``), every fourth one a ``dff``, and each region one ``icg``. A cluster added near the arbiters holds the common and rarer kinds, and a ``dff`` only where the flops there fall short. Each decode and pair cluster has a tie cell of its own.

Every spare is named ``spare_<region>_<kind>_<n>``, with ``n`` counted in each region and kind, so that an ECO script finds the free spares of a kind by name and picks the nearest. The spare gates have dont_touch set, so repair never sizes or removes them, their outputs are open, and every input is tied to the cluster's tie cell (net ``spare_<region>_tie_<n>_net``). A spare flop has its data input tied the same way.

Spare flops in the base sit in the scan chains and are sinks of the free-running clock tree. The chains are stitched after the spares are placed, so a used spare flop is already scanned, and the stitch splits the ``clk`` flops, spares included, into seven chains of equal length, so the chains stay balanced. The equivalence check of the sign-off command takes a spare flop as a register whose next state must be decided, which its tied data input does on a free-running clock. Where no register is near, though, the tree gives a spare flop a leaf buffer of its own: with a spare flop in every other cluster, 29 leaf buffers served spare flops alone. The spare flops therefore sit in every fourth cluster. Two clocks that would have added no leaf were tried and dropped. Behind the nearest gate of fewer than seven registers, the equivalence check could not decide the next state of four spares, which then depends on that gate's enable. Hung on the nearest free-running leaf after the tree was built, the farthest spare was 83 µm from its leaf, and the spares set the earliest arrival of the tree. Release 1.4 keeps this clocking. In its integration trial the 32 spare flops draw 0.04 mW and the 17 leaf buffers that serve them alone 0.11 mW, 1.0% of the standard cells' power (run record "Integration trials of release 1.4").

The cost was measured in release 1.2's base, whose clock network drew 6.63 mW against release 1.1's 5.81 mW without spares. With the spare flops behind gates it drew 6.16 mW, but that clocking failed the equivalence check, and the rest of the rise follows from the placement that the spares change (run record "Spare cells in the base of release 1.2"). Release 1.4 keeps the clocking of release 1.2, 32 spare flops as sinks of the free-running tree, since no cheaper clocking has passed a measurement. In its routed trial 18 leaf buffers drive spare flops and nothing else, against 15 in the same RTL's layout without the added spares and 18 in release 1.2's layout. ``make check-spares`` reports that count. The clock power of release 1.4 with its spares was not measured.

Using the spares
~~~~~~~~~~~~~~~~

An ECO synthesizes the new RTL onto the spare kinds, finds the logic that differs from the base and maps each new gate onto the nearest free spare of its kind to the nets it joins. It takes the spare's inputs off the tie net and routes only the changed nets, on M2 to M5, with every other net held, so that no cell moves and no mask above M5 changes. The run record of the ECO and ``make check-spares`` give the spares used and those left in each region.

A spare flop that an ECO uses keeps its place in its chain and its free-running clock. Where the new logic needs an enable, the ECO builds it into the data path with an ``ao22``, or moves the flop's clock pin to the gated net of the registers that it works with while that net stays within seven loads, which hold its clock pins within 60 ps of slew at the typical corner. A new gated group takes the region's spare clock gate, with its clock from the nearest free-running leaf net, its test pin on ``scan_en`` and its enable ORed with the inverse of ``cg_enable``, as every gate of the design has, and the gate drives at most seven registers.

What release 1.4 adds
~~~~~~~~~~~~~~~~~~~~~

The first change made on release 1.2's base spares, the engine's writes winning a bank at once, missed setup by 45.5 ps at best (run record "Timing of the release 1.2 metal-only patch"), and release 1.2 was made by a new layout instead. That rule needs the engine's write early at all eight arbiters. A fresh decode on spares had to start at the mover's ``kind`` registers, where the nearest free ``or2`` stood 12.8 µm away on the side away from the arbiters and the nearest ``inv3`` 21 µm away, and the copy then reached the arbiters through ``buf4`` spares that each served several of them. The reach of 15 µm above is derived for a path that can give 20 ps to the spare's wires. A path that the change makes critical has nothing to give. Release 1.4 therefore adds three kinds of spares to the lattice, within the same 2% of cell area.

The decode cluster holds two each of ``or2``, ``nor2`` and ``inv3``. It is laid beside the registers whose decode reaches every arbiter. ``bank_write`` is decoded from the mover's ``kind`` alone, so these are the two ``kind`` registers. Every such register must lie within 5 µm of the cluster, measured from the register's centre to the cluster's box, and the cluster's centre must lie on the arbiters' side of the registers' mean position. In the routed trial the farther register is 0.7 µm away.

The arbiters are not placed in their pairs' channels. The channel fences keep only the read gates there, and the placer puts the arbiters by their connections: in the trial the 64 registers of the eight arbiters lie in the centre region at the top of the bank band, banks 0 to 3 at x 143 to 152 µm and banks 4 to 7 at x 159 to 167 µm, y 90 to 99 µm. A ``buf4`` at the top of a channel would stand 55 to 125 µm from its loads, so each pair's ``buf4`` is laid at the mean position of its own two arbiters' registers instead. It must lie within 8 µm of each of them, and no ``buf4`` may be the nearest one of more than three arbiters. In the trial every pair buffer is within 3.3 µm of its two arbiters.

Release 1.3 used 24 of the spares around the arbiters, so release 1.4 keeps at least as many there as release 1.2 had before. The arbiters' neighbourhood is the area within 40 µm, in Manhattan distance, of the mean position of the eight arbiters' registers, and a spare counts when its centre lies there, tie cells left out. Counted so, release 1.2's layout has 108 spares there (the release 1.3 record gives 105, counted about the rounded point x 161 µm, y 100 µm). The flow adds full clusters near the arbiters until every kind reaches release 1.2's count 2 µm inside the radius, because the arbiters' registers still move a little after placement.

======================  ===========  ========================
Kind                    Release 1.2  Release 1.4, routed trial
======================  ===========  ========================
``inv1``, ``nand2``     14 each      19, 18
``and2``, ``buf2``      9 each       12 each
``nor2``                9            14
``or2``                 8            14
``aoi21``, ``oai21``    8 each       12 each
``xor2``, ``xnor2``     6 each       7 each
``ao22``                5            6
``buf4``, ``inv3``      5 each       10, 9
``dff``                 2            2
``icg``                 0            1
All                     108          155
======================  ===========  ========================

``make check-spares`` holds the layout to each of these rules, and its faulty copies (``make check-spares-bad``) show each rule failing. From the release 1.2 patch's own path, the decode cluster and the pair buffers are worth about 40 ps of the 45.5 ps (20 ps on the copy's wire, 14 ps on the inverter ahead of it, and a lighter load on each ``buf4``). No ECO has been laid on them, so the figure is still an estimate.

The change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps each arbiter's round-robin position through an urgent engine grant, and it is made in metal on release 1.2's routed layout. In the base the position register of each arbiter loads through an enable built from the arbiter's request term ("any requester asks") and the reset: a hold term ``NOR2(request term, reset)`` and a load term ``AND2(not reset, request term)``, each shared by bits 0 to 3, and a separate gate for bit 4. The patch gives those two enables a new request term, the old one with the urgent grants taken out, so that an urgent grant holds bits 0 to 3. Bit 4, which the old rule set on every engine grant, is ANDed with ``NAND2(hold term, not bit 4)``, which keeps it at its old value while the hold term is on. That is three gates an arbiter and three moved pins, 24 gates and 26 pins in all, since bank 3's synthesis merged another term into the hold of bit 1, whose two pins take the register itself. ``eco/position_patch.py`` finds every net of the patch by its function on random register states and writes ``eco/patch_release_1_3.json``.

The first form of the rule, with an urgent grant on the engine's own turn counted as its turn, needed the engine's turn decoded from the five position bits and four port requests at each arbiter, twelve gates an arbiter. The eight arbiters' registers lie within 25 by 15 µm at x 150 to 172 µm, y 92 to 109 µm, where 105 spares lie within 40 µm, so 96 gates reached spares up to 107 µm away and the slowest position register missed setup by 1,068 ps. The turn and the urgency fall in one cycle only when the engine is next in the rotation anyway, and the engine does not request the same bank in the next two cycles, so holding the position there changes no bound (`Interfaces <interface.rst>`_, section "Waits behind the engine", and the arbiter wait proof). The rule was therefore written with the urgency applying.

The patch taps three nets of the grant path in each arbiter: the urgency term (at the arbiter's ``AO21``, ``OA21``, ``NOR2`` or inverter that computes it), the register output of position bit 4, and the request term. Their worst setup slack at the slow corner in release 1.2's layout, from the layout tool's timing on extracted wires, and the cost of each tap estimated from the spare's distance (an x1 driver loads at about 5 ps/fF, a wire at 0.173 fF/µm, a spare input at 0.6 fF), are:

=========================  ===================  =====================  ===========================
Tapped net                 Slack before, ps     Estimated cost, ps     Spare distance, µm
=========================  ===================  =====================  ===========================
urgency term               103.2 to 151.7       5.4 to 47.0            2.8 to 50.8
position bit 4             135.6 to 219.6       5.3 to 27.1            2.6 to 27.9
request term               439.5 to 565.5       4.6 to 40.4            1.8 to 48.7
=========================  ===================  =====================  ===========================

Every tapped net's slack is at least 56 ps larger than its tap's estimated cost, so every tap takes the term from the net itself and no spare buffer isolates it. The hold and load terms and bit 4's old next state are not on the grant path (worst slack 278 ps and more). The per-net table is made by ``make eco-tap-slack eco-tap-cost``, and the run record of release 1.3 gives it with the slacks measured after the ECO.

Flow and sign-off
-----------------

The seven-layer platform is built by script at build time from the installed ASAP7 platform. The script removes M8, M9 and their vias and changes nothing else, so the stock decks still apply. The flow is a small Tcl library with setup, floorplan, clock and ECO files for the block, driven by make. Sign-off uses the installed ``signoff`` command with the locked limits. The project's own short scripts cover what that command does not measure: utilization, pin sides, macro orientation, scan chains, clock skew and insertion, the SLVT share, the M6 and M7 track share, the absence of shapes above M7, the IR figures, the clock gates' test and enable pins, a scan shift simulation and a four-state simulation of the reset. The test plan is in `Verification plan <verification.rst>`_, and every run of the flow that decided something is listed in `Runs <../runs/README.rst>`_.
