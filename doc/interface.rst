Interfaces
==========

The tile buffer has four pixel ports for the blend units, a descriptor port for the render-pass setup, a 256-bit AXI4 master toward memory and a segment of the configuration ring. Everything except the ring segment runs on ``clk``. A signal is sampled at the rising edge of its clock, and a transfer on a valid/ready pair happens at an edge where both are high.

===================  ====================  ===============  ===============  =======
Interface            Prefix                Clock            Reset            Edge
===================  ====================  ===============  ===============  =======
Pixel ports 0 to 3   ``px0_`` to ``px3_``  ``clk``          ``rst_n``        north
Descriptor port      ``desc_``             ``clk``          ``rst_n``        west
AXI4 master          ``m_axi_``            ``clk``          ``rst_n``        south
Configuration ring   ``ring_``             ``ring_clk``     ``ring_rst_n``   west
Test                 ``scan_``             both             none             west
===================  ====================  ===============  ===============  =======

Clocks, resets and test
-----------------------

==============  =========  =====  ==================================================================
Signal          Direction  Width  Description
==============  =========  =====  ==================================================================
``clk``         in         1      main clock, 938 ps, pin at the south-west corner
``rst_n``       in         1      main reset, active low, asserted asynchronously
``ring_clk``    in         1      ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``  in         1      ring reset, active low, asserted asynchronously
``scan_en``     in         1      scan shift enable, 0 in functional operation
``scan_mode``   in         1      test mode, bypasses the reset synchronizers, 0 in functional operation
``scan_in``     in         8      chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
``scan_out``    out        8      chain outputs
==============  =========  =====  ==================================================================

Hold ``rst_n`` low for at least four ``clk`` cycles and ``ring_rst_n`` low for at least three ``ring_clk`` cycles, with the clock running, because the registers behind the synchronizers reset at clock edges. Every ready and valid output falls in the cycle in which its domain's reset is asserted and stays low until the reset has been released through the synchronizer. ``desc_done``, ``desc_error``, ``m_axi_wlast`` and the AXI address, ID, cache, protection and QoS outputs clear at the first ``clk`` edge in reset. ``pxN_rsp_rdata`` and ``m_axi_wdata`` have no reset, and their value means nothing while their valid is low.

Pixel ports
-----------

Each blend unit has one port. The table lists port 0. Ports 1 to 3 are the same with ``px1_`` to ``px3_``.

===================  =========  =====  ==================================================================
Signal               Direction  Width  Description
===================  =========  =====  ==================================================================
``px0_req_valid``    in         1      request present
``px0_req_ready``    out        1      port takes a request at this edge
``px0_req_write``    in         1      1 for a write, 0 for a read
``px0_req_attach``   in         3      attachment: 0 color, 1 depth, 2 to 4 G-buffer planes
``px0_req_sample``   in         2      sample index
``px0_req_quad``     in         8      quad within the tile, ``{y[3:0], x[3:0]}``
``px0_req_wdata``    in         128    write data, one whole quad
``px0_rsp_valid``    out        1      read response present, for one cycle
``px0_rsp_rdata``    out        128    read data, valid while ``px0_rsp_valid`` is high
===================  =========  =====  ==================================================================

A quad word holds four 32-bit pixels. The tile buffer stores the word whole and gives the bits no meaning, and in memory bit 0 of the word is bit 0 of the quad's lowest byte.

Handshake
~~~~~~~~~

You present a request with ``pxN_req_valid`` and its fields. The port takes it at the first edge at which ``pxN_req_ready`` is also high, and samples the fields only at that edge, so you may change or withdraw a request that has not been taken. ``pxN_req_ready`` does not depend on ``pxN_req_valid`` in the same cycle. It is high in a cycle when the port is open, ``rst_n`` is released and the port's skid buffer held at most one request after the previous edge. Without stalls or bank conflicts it therefore stays high, and the port takes one request a cycle.

Writes get no response. Every read gets exactly one response, in the order in which the port took the reads. The response has no ready, because the blend pipeline takes every response.

Read timing
~~~~~~~~~~~

====  ====================================================================
Edge  Event at the port
====  ====================================================================
0     read taken (``pxN_req_valid`` and ``pxN_req_ready`` high)
1     request translated
2     request granted and sampled by the bank's SRAM
3     read data in the bank's read register
4     ``pxN_rsp_valid`` high with ``pxN_rsp_rdata`` for one cycle
5     you sample the response
====  ====================================================================

The read latency is five cycles when the page is resident and the bank is free. Each cycle in which the request waits in translate for a page state, or waits for a grant, adds one. Later requests of the same port queue behind it. The latency target is at most seven cycles without contention.

Legal and illegal accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is legal when its attachment belongs to the current pass and its sample is below the attachment's sample count. An illegal access raises no fault and takes the normal latency. A read returns zero, a write is dropped, and the flag for illegal pixel accesses is set in ``error_status``. Pixel traffic writes no memory outside the page arrays of the pass.

Opening and closing
~~~~~~~~~~~~~~~~~~~

The ports are closed, with ``pxN_req_ready`` low, from reset until the first pass opens. A pass opens in the cycle after the allocator has assigned its last page to the engine.

``op`` 2 closes the ports. Requests taken at or before the edge that takes ``op`` 2 belong to the closing pass. Their reads get responses and their writes reach memory when the attachment has ``store`` set. ``pxN_req_ready`` is low from the cycle after that edge. A request you present later waits at the port until the next pass opens, and then belongs to that pass.

Reset
~~~~~

``pxN_req_ready`` and ``pxN_rsp_valid`` fall in the cycle in which ``rst_n`` is asserted. At an edge less than one ``clk`` period after the assertion a request may still be taken, and it is lost with everything else in the port. Reads outstanding at the assertion get no response. After release the ports stay closed until a pass opens.

Descriptor port
---------------

===============  =========  =====  ==================================================================
Signal           Direction  Width  Description
===============  =========  =====  ==================================================================
``desc_valid``   in         1      descriptor present
``desc_ready``   out        1      port takes a descriptor at this edge
``desc_data``    in         64     descriptor
``desc_done``    out        1      one-cycle pulse when a pass has ended and its data is in memory
``desc_error``   out        1      high while any error flag of ``error_status`` is set
===============  =========  =====  ==================================================================

An error flag and ``desc_error`` are set one ``clk`` edge after the edge that takes a bad descriptor or moves an illegal access out of translate, and two edges after the edge that takes an error or stray response.

The handshake follows the same rules as a pixel request, with the data sampled only at the taking edge.

=======  =================  ==============================================================
Bits     Field              Values
=======  =================  ==============================================================
1:0      ``op``             0 attach, 1 attach and begin the pass, 2 end the pass
4:2      ``attach``         0 color, 1 depth, 2 to 4 G-buffer planes
6:5      ``log2_samples``   0, 1 or 2, for 1, 2 or 4 samples (8, 16 or 32 pages)
9:7      ``priority``       0 highest
10       ``load``           fill pages from memory at pass begin
11       ``store``          write pages to memory at pass end
42:12    ``base``           bits 39 to 9 of the address of the attachment's page array
63:43    reserved           zero
=======  =================  ==============================================================

For ``op`` 2 the fields after ``op`` carry no meaning, but the format check of code 1 below applies to them as to any descriptor. Page ``p`` of an attachment lies at address ``(base + p) * 512``, and the array takes 4, 8 or 16 KB.

You send up to four ``op`` 0 descriptors and then ``op`` 1, one per attachment of the pass. A pass is open from the edge that takes its ``op`` 1 until its ``desc_done``. ``desc_ready`` is low:

* while ``rst_n`` is asserted, and until the third ``clk`` edge after its release at the latest,
* from the edge that takes ``op`` 1 until the ports open, while the allocator assigns pages,
* from the edge that takes ``op`` 2 up to and including the cycle in which ``desc_done`` is high.

The ports open within P + 2A cycles of the edge that takes ``op`` 1, for a pass of P pages in A attachments. At all other times ``desc_ready`` is high, and one descriptor is taken a cycle.

A descriptor that breaks the rules is taken, dropped without any other effect and recorded with a code. A malformed descriptor gets code 1 whatever else applies, and an attach sent while a pass is open gets code 3 even when its attachment already has a slot. The code of the first error is kept until it is cleared.

====  ================================================================================
Code  Cause
====  ================================================================================
1     malformed: ``op`` 3, ``attach`` above 4, ``log2_samples`` 3, or a reserved bit set
2     the attachment already has a slot
3     ``op`` 0 or 1 while a pass is open
4     ``op`` 2 with no pass open
====  ================================================================================

A dropped ``op`` 1 does not begin the pass. Its slots stay as they were, so you can send a corrected ``op`` 1. A slot is cleared only at ``desc_done`` or by ``rst_n``, so only ``rst_n`` undoes a wrong ``op`` 0.

AXI4 master
-----------

The master writes pages out (spills during the pass and stores at pass end) and reads them back (refills). Every burst moves one 512-byte page in 16 beats of 32 bytes.

=====================  =========  =====  ====================================================================
Signal                 Direction  Width  Value or use
=====================  =========  =====  ====================================================================
``m_axi_awid``         out        2      spill-buffer slot, 0 to 3
``m_axi_awaddr``       out        40     ``(base + p) * 512``, bits 8:0 zero
``m_axi_awlen``        out        8      15 (16 beats)
``m_axi_awsize``       out        3      5 (32 bytes)
``m_axi_awburst``      out        2      1 (INCR)
``m_axi_awcache``      out        4      ring field ``axi_cache``
``m_axi_awprot``       out        3      ring field ``axi_prot``
``m_axi_awqos``        out        4      ring field ``axi_qos``
``m_axi_awvalid``      out        1
``m_axi_awready``      in         1
``m_axi_wdata``        out        256    beat ``k`` holds quads ``2k`` (bits 127:0) and ``2k + 1`` of the page
``m_axi_wlast``        out        1      high on beat 15
``m_axi_wvalid``       out        1
``m_axi_wready``       in         1
``m_axi_bid``          in         2
``m_axi_bresp``        in         2      SLVERR and DECERR are recorded
``m_axi_bvalid``       in         1
``m_axi_bready``       out        1      high whenever ``rst_n`` is released
``m_axi_arid``         out        2      refill-buffer slot, 0 to 3
``m_axi_araddr``       out        40     as ``awaddr``
``m_axi_arlen``        out        8      15
``m_axi_arsize``       out        3      5
``m_axi_arburst``      out        2      1 (INCR)
``m_axi_arcache``      out        4      ring field ``axi_cache``
``m_axi_arprot``       out        3      ring field ``axi_prot``
``m_axi_arqos``        out        4      ring field ``axi_qos``
``m_axi_arvalid``      out        1
``m_axi_arready``      in         1
``m_axi_rid``          in         2
``m_axi_rdata``        in         256    beat ``k`` as for ``wdata``
``m_axi_rresp``        in         2      SLVERR and DECERR are recorded
``m_axi_rlast``        in         1      not used
``m_axi_rvalid``       in         1
``m_axi_rready``       out        1      high whenever ``rst_n`` is released
=====================  =========  =====  ====================================================================

The port has no ``wstrb``, ``lock``, ``region`` or user signals. Every byte of a write is written. A burst is 512 bytes on a 512-byte boundary, so it never crosses a 4 KB boundary.

Transfers and ordering
~~~~~~~~~~~~~~~~~~~~~~

The master keeps the AXI4 handshake rules. A valid stays high with its payload unchanged until the transfer. The W beats of a burst follow its AW, never before it, and bursts send their beats in the order of their AW transfers. The first W beat of a burst comes at a later edge than its AW transfer.

* At most ``spill_limit`` write bursts and ``refill_limit`` read bursts are outstanding (each 1 to 4). An ID is reused only after its response.
* At most one write to a page address is outstanding. A read of a page address is issued only after the write response of every earlier write to it.
* Write responses with different IDs may arrive in any order. R beats of different IDs may arrive in any order and may interleave. Each read burst ends on its 16th beat, and ``rlast`` is not checked.

Responses
~~~~~~~~~

An ``SLVERR`` or ``DECERR`` response is recorded in ``error_status`` with its channel, response, attachment and page, and raises ``desc_error``. The first such error is kept until cleared. The transfer then completes as if it had succeeded: a page whose write failed counts as being in memory, and the data of a failed read is written into the page as it came. ``OKAY`` and ``EXOKAY`` are both taken as success.

A B response or R beat whose ID has no transfer outstanding is accepted and ignored. It sets the stray-response flag and leaves the AXI error fields as they are.

Reset
~~~~~

``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and ``m_axi_rready`` fall in the cycle in which ``rst_n`` is asserted. All transfers outstanding at that moment are forgotten. The slave must be reset with ``rst_n``, as the integration notes require.

Configuration ring
------------------

=================  =========  ===================================================================
Signal             Direction  Description
=================  =========  ===================================================================
``ring_capture``   in         load every shift stage from its capture value at this edge
``ring_shift``     in         shift the chain by one bit toward ``ring_so`` at this edge
``ring_update``    in         load the update stages from the shift stages at this edge
``ring_si``        in         serial input, into bit 102
``ring_so``        out        serial output, the shift stage of bit 0
=================  =========  ===================================================================

The segment is 103 bits long. At each rising edge of ``ring_clk`` a shift stage loads its capture value when ``ring_capture`` is high, else its neighbour toward ``ring_si`` when ``ring_shift`` is high, and otherwise holds. A configuration field captures its own update stage, and a status field captures the snapshot described below. Shift stages have no reset, so you can shift at any time, and a word shifted in while ``ring_rst_n`` is asserted is kept. For the same reason ``ring_so`` is unknown after power-up until the first capture, or until a bit shifted in at ``ring_si`` reaches it. To program the segment, you shift in 103 bits, bit 0 first, and then update.

=======  ==================  ======  ========  ==================================================
Bits     Field               Kind    Reset     Use
=======  ==================  ======  ========  ==================================================
0        ``cg_enable``       cfg     1         clock gates follow their enables
2:1      ``engine_weight``   cfg     0         an engine read wins a bank after ``4 - weight`` cycles of waiting
5:3      ``spill_limit``     cfg     2         outstanding write bursts, 1 to 4 (0 acts as 1, 5 to 7 as 4)
8:6      ``refill_limit``    cfg     2         outstanding read bursts, 1 to 4 (0 acts as 1, 5 to 7 as 4)
12:9     ``axi_cache``       cfg     0011      ``awcache`` and ``arcache``
15:13    ``axi_prot``        cfg     000       ``awprot`` and ``arprot``
19:16    ``axi_qos``         cfg     0000      ``awqos`` and ``arqos``
20       ``error_clear``     cfg     0         an update with 1 clears every field of ``error_status``
38:21    ``error_status``    status  0         see the next table
54:39    ``spill_count``     status  0         write bursts issued since ``rst_n``, pass-end stores included
70:55    ``refill_count``    status  0         read bursts issued since ``rst_n``
102:71   ``stall_count``     status  0         cycles in which any port stalled on a page state, counted one cycle late
=======  ==================  ======  ========  ==================================================

A burst counts as issued at its address transfer. The counters saturate and are cleared only by ``rst_n``.

The outstanding limits reset to 2 because the memory fabric accepts at most two outstanding bursts from each master after power-up, until boot firmware has programmed the fabric's regulators. Those regulators are not reset by ``rst_n``, so firmware must program the fabric before the ring, as the integration notes require (section Configuration ring).

=========  =====  ===================================================
Ring bits  Width  ``error_status`` field
=========  =====  ===================================================
21         1      descriptor error flag
24:22      3      descriptor error code
25         1      illegal pixel access flag
26         1      AXI error flag
27         1      AXI error channel, 1 read, 0 write
29:28      2      AXI response
32:30      3      attachment of the AXI error
37:33      5      page of the AXI error
38         1      stray response flag
=========  =====  ===================================================

Updates and status
~~~~~~~~~~~~~~~~~~

An update flips a toggle in the ring domain. The ``clk`` side synchronizes it and, within four ``clk`` cycles of the ``ring_clk`` edge that performed the update, loads every configuration field at one edge, applies ``error_clear`` and takes a snapshot of the status fields. The snapshot holds the status from before the clear, so a clearing update reads out the errors that it clears. The configuration in force on ``clk`` is this copy, not the update stages themselves.

To read status, you update first and capture afterwards. The capture edge must come no sooner than the second ``ring_clk`` edge after the update edge, so that the snapshot is stable. The ordinary sequence of a ring controller (update, then capture on the next scan) leaves that gap.

Ring resets
~~~~~~~~~~~

``ring_rst_n`` alone returns the update stages to their reset values. The configuration in force on ``clk`` and all traffic are unchanged. An update while ``ring_rst_n`` is asserted is ignored, and the ring master must wait after ``ring_rst_n`` rises before its first update, as the integration notes require. An update that ``ring_rst_n`` follows before the ``clk`` side has loaded it is either loaded whole or lost. Repeat it after the wait.

``rst_n`` alone returns the configuration in force on ``clk`` to the reset values and clears the status. The ring segment keeps its contents. When the ring side sees ``rst_n`` released, it flips the toggle once more, so the ``clk`` side reloads the update stages. The ring side sees even an ``rst_n`` pulse shorter than one ``ring_clk`` period, because it takes ``rst_n`` through a reset synchronizer. The programmed values are back in force at most three ``ring_clk`` cycles plus five ``clk`` cycles (about 34.7 ns) after ``rst_n`` rises, and an update made while ``rst_n`` was asserted takes effect then. The extra toggle flip also clears ``error_clear`` in the update stage, so the reload clears no error, and a later capture reads bit 20 as 0.

The table gives the outstanding limits (``spill_limit`` and ``refill_limit``) after each reset. Every other configuration field follows the same rule with its own reset value.

======================  ====================================  ==============================================================
Reset                   Update stages, and a capture of them  Limits in force on ``clk``
======================  ====================================  ==============================================================
both                    2                                     2 until the first update
``ring_rst_n`` alone    2                                     unchanged
``rst_n`` alone         unchanged                             2 until the ring side's reload, then the values of the update
                                                              stages
======================  ====================================  ==============================================================

After ``rst_n`` alone the reload brings back whatever the update stages hold, which is 2 if the ring has been reset and not updated since.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where it says the order is free, a reference model must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports on one quad, taken at the same edge
     - Both are served at the quad's bank in the arbiter's round-robin order, so the order is free. Two writes leave one of the two words, whole. A read returns the old word or the new one, whole. Two reads return the same word.
   * - Two ports on one quad, taken at different edges
     - The order is free, because either request can wait in translate or for a grant. A write of port A is visible to every port once port A has received the response to any read that it took after the write.
   * - Read after write, write after read, and two writes, within one port
     - In order. A read returns the last word that the port wrote before it, a write after a read does not change the read's data, and the later of two writes stays. This holds across any spill and refill of the page in between.
   * - A port and the engine on one page
     - They never meet at the frame. Accesses stall in translate while the page is filling or spilling. An access that left translate before the engine marked the page for eviction is granted first, and its write goes out with the page. An access still in front of translate looks the page up again, and faults if the page has gone.
   * - A port and the engine at one bank
     - Round robin over the four ports and the engine, starting after the last winner. An engine write into the pool (a zero fill or a refill, the fills of a pass begin included) is granted in the first cycle in which it requests the bank. An engine read (a spill or a pass-end store) wins at once when it has waited ``4 - engine_weight`` cycles. Such an urgent grant leaves the round-robin position where it was, so the next grant of the round robin goes to the requester after the last winner. A grant that the round robin makes, to a port or to the engine in its turn after port 3, moves the position to the winner. When the engine's request is urgent in the cycle of its own turn, the urgency applies and the position stays where it was. At eight banks the engine's next request at that bank comes at least three cycles later, so the port after the last winner is granted first, as it would be after the engine's turn. Only latency changes, and a port's wait behind the engine is bounded as given below.
   * - Several ports faulting on one page
     - The page is filled once, and each access proceeds when the page is resident.
   * - Descriptors against an open pass
     - ``op`` 0 or 1 while a pass is open is dropped with code 3. ``op`` 2 with no pass open is dropped with code 4. During allocation and pass end ``desc_ready`` is low, so descriptors wait.
   * - Pixel requests against ``op`` 2
     - Requests taken at or before the edge that takes ``op`` 2 belong to the closing pass. Later requests wait until the next pass opens.
   * - A ring update against traffic
     - All configuration fields change at one ``clk`` edge. An AXI address already presented keeps its fields, and bursts presented after the load edge use the new values. A lower outstanding limit delays further bursts and cancels none. A new weight applies from the next arbitration, and ``cg_enable`` changes no function.
   * - An error event in the cycle of ``error_clear``
     - The new error is kept.
   * - A ring update against ``rst_n`` or ``ring_rst_n``
     - An update during ``rst_n`` takes effect after release. An update during ``ring_rst_n`` is ignored. An update in the wait after ``ring_rst_n`` rises is not allowed.
   * - A transfer against the assertion of a reset
     - From one clock period after the assertion no transfer completes. A request taken earlier is dropped, and its read gets no response.

Waits behind the engine
~~~~~~~~~~~~~~~~~~~~~~~

While the engine moves a page, a port's request loses arbitration at its bank in at most 5 cycles in a row at eight or ten banks and in at most 6 at six banks, the turns of the other three ports included. It is therefore granted at the latest in the 6th or the 7th cycle in which it requests the bank. The bound is the same for every port. It follows from the rate at which the engine requests one bank, derived below for eight banks and then for six and ten. The table gives the longest loss run, and the longest wait, in cycles of requesting, is one cycle more.

=====================================  =======  =======  ========
Engine traffic at the bank             6 banks  8 banks  10 banks
=====================================  =======  =======  ========
Zero fill                              6        5        5
Refill                                 5        4        5
Spill or store read, weight 0 or 1     5        4        5
Spill or store read, weight 2          5        5        5
Spill or store read, weight 3          6        5        5
No engine request                      3        3        3
=====================================  =======  =======  ========

The engine writes a page in 16 beats. Beat ``k`` carries quads ``2k`` and ``2k + 1`` of the page, which lie in two adjacent banks, so at eight banks each bank takes four beats of every page. If beat 0 writes banks ``b`` and ``b + 1``, beat ``k`` writes banks ``b + 2k`` and ``b + 2k + 1`` up to beat 7 and banks ``b + 2k + 2`` and ``b + 2k + 3`` from beat 8 on, modulo 8. The pair of banks that beat ``j`` writes (``j`` from 0 to 3) takes these beats:

====  ==============  ======================================
Pair  Beats           Cycles between writes in a zero fill
====  ==============  ======================================
0     0, 4, 11, 15    4, 7, 4
1     1, 5, 8, 12     4, 3, 4
2     2, 6, 9, 13     4, 3, 4
3     3, 7, 10, 14    4, 3, 4
====  ==============  ======================================

An engine write never waits, so a zero fill writes one beat in every cycle and a page takes 16 cycles. The next fill's first beat comes at least five cycles after the last beat of a page, because the engine marks the page resident before it starts another job. A refill writes at most one beat every two cycles, because each beat is first read from the refill buffer, so its writes to one bank are at least six cycles apart. One bank therefore never takes engine writes in two cycles in a row.

A port that has just been granted waits for the other three ports, each once, in the order of the round robin, and for the engine's grants between them. A grant that the engine wins by urgency keeps the position, so it costs the waiting port its own cycle and moves no port ahead of it. Two engine grants at one bank are at least three cycles apart, because the bank's next beat comes at least three beats later and each beat takes at least one cycle. Three such grants span at least seven cycles, which leave four cycles to the ports, and the fourth of those is the waiting port's own. So only two fit among the three port turns. The longest run is therefore 3 port grants and 2 engine grants, 5 cycles. A zero fill reaches it at a bank of pairs 1 to 3, between the two writes that are 3 cycles apart: the port is granted, then another port, the first write, two more ports, the second write, and the port again in the 6th cycle. A refill's writes to one bank are at least six cycles apart, so at most one falls in the run, which then ends after 4 cycles.

An engine read waits for its turn or for its urgency, whichever comes first. At weight 0 or 1 its turn after port 3 comes no later than its urgency once it has lost three cycles to the ports in a row, so the engine takes at most one grant among the three port turns and a port loses at most 4 cycles. At weight 2 or 3 the read is urgent after losing 2 cycles or 1, so it can take one urgent grant early in the run and a second grant, by urgency or in its turn after port 3, later, 5 cycles in all. At weight 3 port 0 reaches it: port 0 is granted while the read waits, the read wins by urgency in the next cycle, ports 1 to 3 follow, the read of the bank's next beat comes three cycles after the last grant and wins after port 3, and port 0 is granted again in the 6th cycle. A change of ``engine_weight`` while a read waits applies from the next arbitration and leaves the bound at 5. Engine jobs do not lengthen a run, because a job's first request comes at least five cycles after the previous job's last.

At six and ten banks beat ``k`` writes banks ``b + 2k`` and ``b + 2k + 1`` up to beat 7, as at eight banks, and from beat 9 on banks ``b + 2k + 4`` and ``b + 2k + 5`` modulo 6, or ``b + 2k + 8`` and ``b + 2k + 9`` modulo 10. Beat 8 carries the two remainder quads, which lie in banks ``2 (f mod n/2)`` and ``2 (f mod n/2) + 1`` for frame ``f`` of ``n`` banks (`Bank maps <bank_map.rst>`_). The pair of banks that beat ``j`` writes takes these beats, and beat 8 joins one or two of the pairs:

====  ==================  ==========
Pair  Six banks           Ten banks
====  ==================  ==========
0     0, 3, 6, 10, 13     0, 5, 11
1     1, 4, 7, 11, 14     1, 6, 12
2     2, 5, 9, 12, 15     2, 7, 13
3                         3, 9, 14
4                         4, 10, 15
====  ==================  ==========

One bank can therefore take beats 7 and 8, or beats 8 and 9, and the engine can request it in two cycles in a row. Any two gaps in a row between the beats of one bank still add up to at least four beats at six banks and at least six at ten banks. Jobs do not lengthen a run, for the reason given above.

At ten banks three engine grants at one bank therefore span at least seven cycles, as at eight banks, so only two fit among the three port turns and every kind of traffic is bounded at 5. A zero fill reaches it with the writes of beats 7 and 8 in consecutive cycles, and a refill with the same writes two cycles apart. A read reaches it at every weight: the read of beat 7 turns urgent in the cycle of its own turn after port 3, which keeps the position there, and the read of beat 8 at the same bank wins that turn in the next cycle.

At six banks three grants fit within five cycles (beats 4, 7 and 8, or 6, 8 and 10), while four span at least eight cycles and so do not fit in a run of seven. A zero fill therefore reaches 6: the port is granted, then another port, the write of beat 4, two more ports, the writes of beats 7 and 8, and the port again in the 7th cycle. A refill writes one beat every two cycles at most, so three of its writes span at least nine cycles, and it reaches 5 with the writes of beats 7 and 8 among the port turns. A read wins at most one grant in its turn during a run, because after that grant the round robin reaches the waiting port before the engine. Its other grants are urgent, so each comes at least ``4 - engine_weight`` cycles after its request. At weight 0 to 2 the second or the third of three grants then comes at least two cycles after its request, so the three span at least seven cycles, and a read reaches 5 as at ten banks. At weight 3 it reaches 6: port 0 is granted, the read of beat 6 wins by urgency, ports 1 and 2 follow, the read of beat 8 wins by urgency, port 3 follows, the read of beat 10 wins its turn after port 3, and port 0 is granted again in the 7th cycle.

Release 1.2 restarted the round robin at port 0 after every engine grant, and port 3 could then lose up to 18 cycles in a row behind a zero fill.
