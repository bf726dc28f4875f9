Integration notes
=================

The GPU places one tile buffer in each of its four shader clusters. Every instance is the same hard block, built flat on the seven-layer ASAP7 stack, and connects to its cluster's four blend units, the render-pass controller that sends descriptors, the memory fabric's AXI4 interconnect and the configuration ring. The signals and their behaviour are specified in `Interfaces <interface.rst>`_. These notes list what the GPU top must provide around the block.

Clock
-----

``clk`` enters at the south-west corner, where the GPU's clock spine ends beside the memory fabric, and its pin lies on the west edge next to that corner. The block's tree takes at most 350 ps from that pin to any register, with at most 80 ps of skew, so that you can balance the blend-unit partitions against it. The block's Liberty model reports the clock arrival at its registers, and the port budgets below are measured from the mean of those arrivals.

``clk`` is also the LPDDR5X-8533 controller's clock, so the AXI4 port needs no crossing. ``ring_clk`` is asynchronous to ``clk``, and all crossings between the two are inside the block.

==============  ===============================================
Interface       Delay that your side may use, of the period
==============  ===============================================
Pixel ports     330 ps of 938 ps, inputs and outputs
Descriptor      420 ps of 938 ps
AXI4            470 ps of 938 ps
Ring            4 ns of 10 ns
==============  ===============================================

Every input of the block lands in a register and every output leaves one, with at most one gate for the reset in between.

Resets
------

The block has two reset domains, ``rst_n`` for ``clk`` and ``ring_rst_n`` for the ring segment. You can assert either one alone at any time, and the block's behaviour for each is given in the interface document.

The AXI slave must be in the reset domain of ``rst_n``. After ``rst_n`` the block has forgotten every outstanding transfer and reuses IDs from the start. A slave that kept running could return a write response for a burst issued before the reset, which the block would take for the response of a new burst with the same ID, and free a frame whose spill is still in flight. The block records a response whose ID has nothing outstanding, but it cannot tell a late response from a current one.

The blend units should be in the same domain. If a blend unit is not reset with ``rst_n``, it must treat every read outstanding at the assertion as lost, and every request that it presented in the cycle of the assertion as not taken.

Configuration ring
------------------

The segment is 103 bits long and sits between ``ring_si`` and ``ring_so`` in the ring's daisy chain. ``ring_capture``, ``ring_shift`` and ``ring_update`` are shared by all segments of the ring. The ring master must keep these rules:

* Allow three ``ring_clk`` cycles after ``ring_rst_n`` rises before the first update. The update stages leave reset through a two-stage synchronizer, and an earlier update could be lost or land in only some fields. Shifting needs no wait, because the shift stages have no reset.
* An update made while ``ring_rst_n`` is asserted is ignored. Repeat it after the wait above.
* An update made while ``rst_n`` is asserted is kept in the ring domain and takes effect after ``rst_n`` is released. You need not repeat it. After ``rst_n`` alone, the values last updated come back in force without any ring traffic, at most three ``ring_clk`` cycles plus five ``clk`` cycles (about 34.7 ns) after release.
* To read status, update first and capture on the second ``ring_clk`` edge after the update or later, so that the snapshot is stable.

Pass control
------------

The render-pass controller sends the attach descriptors and then ``op`` 1, and the ports open once the pages are assigned. The blend units need no signal for this, because ``pxN_req_ready`` stays low until the pass is open.

Around ``op`` 2 the blend units and the controller share this contract:

* Requests taken at or before the edge that takes ``op`` 2 belong to the closing pass. Send ``op`` 2 only after every blend unit has had its last request of the pass taken, or those requests will land in the next pass.
* From the cycle after that edge the ports are closed. A blend unit may already present its first request of the next pass, which waits until the next pass opens.
* Reads of the closing pass still return their responses after ``op`` 2, with the usual latency.
* ``desc_done`` means that every page to be stored has its write response. You can let another agent read the attachments from memory from then on.

Memory
------

Each attachment needs a page array at ``base * 512`` of 4, 8 or 16 KB for 1, 2 or 4 samples. Spills write into the array during the pass even when ``store`` is clear, so the array must be writable memory in every case. An array must not run past the top of the 40-bit address space.

The master drives ``awlen``, ``arlen``, ``awsize``, ``arsize``, ``awburst``, ``arburst`` and address bits 8:0 with the constant values given in the interface document, because every burst is one page of 16 full-width beats on a page boundary. The sign-off configuration lists these outputs as constants for that reason.

The port has no ``wstrb``, ``lock``, ``region`` or user signals. Tie ``wstrb`` to all ones and ``lock`` and ``region`` to zero at the interconnect. The block accepts write responses in any order and read data of different IDs interleaved, with up to four writes and four reads outstanding (IDs 0 to 3 on each).

Physical
--------

The block is a 2:1 rectangle with pixel ports on the north edge (port 0 westmost), AXI4 on the south edge and the descriptor port, ring, resets and scan on the west edge. Its pin layout is derived in `Lionrock-TBM tile buffer <plan.rst>`_, section Floorplan.

The stack has no M8 or M9, and the block holds no shape on them or their vias. Its abstract blocks M1 to M7 over the whole outline, so route around the block.

VDD and VSS enter at feed points on the block's M7 straps, where the chip's bumps land. The feed points lie on a 40 µm grid centred on the core, each moved to the nearest M7 strap of its net, 32 for each net. The flow writes their positions into the sign-off configuration from the floorplan, and they are final once the outline is fixed at RTL freeze. Place the block so that the bumps fall on these points. The block's static IR budget of 3% per rail is measured from these points and is the whole of the allowance below the bumps, because no chip-level grid lies between a bump and the block.

Scan
----

In functional operation tie ``scan_en`` and ``scan_mode`` low. In scan shift both are high and both clocks run at 10 ns. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``, so the tester must clock ``ring_clk`` for chain 7.

Hand-off views
--------------

The top Makefile builds these views from the routed database. Figures that rest on the SRAM macros are estimates, because each macro has a single typical timing view.

=====================  ============================================================================
View                   Content
=====================  ============================================================================
GDS                    routed layout on M1 to M7, merged with the cell and macro layouts
LEF                    abstract: outline, pins with layers and positions, M1 to M7 blocked, power
                       pins on the M7 straps
Liberty                timing model of the ports at the slow and fast corners, functional mode
Netlist                routed Verilog netlist with the macros as instances
SPEF                   parasitics extracted from the routed layout, one file per corner
SDC                    constraints of the ``func`` and ``shift`` modes with the port budgets
=====================  ============================================================================

With them go the script that builds the seven-layer stack from the installed kit, and the static IR figures of both rails.
