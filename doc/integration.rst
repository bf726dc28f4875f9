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

The first cell behind every input pin other than the clocks and the unread ``m_axi_rlast`` is a buffer placed beside the pin, and the pin's net carries nothing else, so the pin capacitance that the timing model gives is that buffer's input and a short wire.

Resets
------

The block has two reset domains, ``rst_n`` for ``clk`` and ``ring_rst_n`` for the ring segment. You can assert either one alone at any time, and the block's behaviour for each is given in the interface document.

The AXI slave must be in the reset domain of ``rst_n``. After ``rst_n`` the block has forgotten every outstanding transfer and reuses IDs from the start. A slave that kept running could return a write response for a burst issued before the reset, which the block would take for the response of a new burst with the same ID, and free a frame whose spill is still in flight. The block records a response whose ID has nothing outstanding, but it cannot tell a late response from a current one.

The blend units should be in the same domain. If a blend unit is not reset with ``rst_n``, it must treat every read outstanding at the assertion as lost, and every request that it presented in the cycle of the assertion as not taken.

Configuration ring
------------------

The segment is 103 bits long and sits between ``ring_si`` and ``ring_so`` in the ring's daisy chain. ``ring_capture``, ``ring_shift`` and ``ring_update`` are shared by all segments of the ring. The ring master must keep these rules:

* Allow three ``ring_clk`` cycles after ``ring_rst_n`` rises before the first update. The update stages leave reset through a two-stage synchronizer, and an earlier update could be lost or land in only some fields. Shifting needs no wait, because the shift stages have no reset.
* An update made while ``ring_rst_n`` is asserted is ignored. An update that ``ring_rst_n`` follows before the ``clk`` side has loaded it is either loaded whole or lost. Repeat either after the wait above.
* An update made while ``rst_n`` is asserted is kept in the ring domain and takes effect after ``rst_n`` is released. You need not repeat it. After ``rst_n`` alone, the values last updated come back in force without any ring traffic, at most three ``ring_clk`` cycles plus five ``clk`` cycles (about 34.7 ns) after release.
* To read status, update first and capture on the second ``ring_clk`` edge after the update or later, so that the snapshot is stable.

Boot firmware must program the memory fabric before the ring. After power-up the fabric accepts at most two outstanding bursts from each master until its regulators are programmed, and the spill and refill limits reset to 2 to match. Raise the limits on the ring only after the fabric has been programmed. The fabric's regulators are not reset by ``rst_n``, so after ``rst_n`` alone the block goes back to the programmed limits once the ring side has reloaded them, as the interface document describes.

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

VDD and VSS enter at feed points on the block's M7 straps, where the chip's bumps land. Each rail has 32 points on a lattice of exactly 40 µm, eight columns by four rows, and an M7 strap of its own net lies under every point. Measured from the lower left corner of the block's outline, the VDD lattice starts at (13.600, 26.160) µm and the VSS lattice at (15.100, 6.160) µm. The VSS lattice is therefore offset from the VDD lattice by 1.5 µm in x and 20 µm in y, so the rows of VDD and VSS bumps alternate every 20 µm. The flow lays out the M7 straps from these lattices, writes the points into the sign-off configuration from the floorplan, and stops if any point misses a strap of its net. Place the block so that its bumps fall on these points. Release 1.4 moves them from the points of releases 1.0 to 1.3, so the block's bump map changes with it. The block's static IR budget of 3% per rail is measured from these points and is the whole of the allowance below the bumps, because no chip-level grid lies between a bump and the block.

Static IR figures
-----------------

The sign-off command's static analysis fed each rail at its 32 feed points as ideal supplies and loaded the grid with the power of the workload run at the typical corner. The figures below come from the whole sign-off run of ``11fab70`` (run record "Reset delay and closing sign-off of the mended design").

==========================  =====================================  =====================================
Item                        VDD                                    VSS
==========================  =====================================  =====================================
Worst static drop           2.72% (19.0 mV), limit 3%              2.09% (14.6 mV), limit 3%
Where it lies               the centre's clock tap                 an input buffer of a pixel port at
                            ``clock_tap_centre_11``, at            the north edge, at (146.9, 149.6) µm
                            (153.5, 81.3) µm
Worst SRAM                  bank 5, 12.5 mV                        banks 2 and 5, 12.1 mV
Feed point columns          x = 13.6 to 293.6 µm, every 40 µm      x = 15.1 to 295.1 µm, every 40 µm
Feed point rows             y = 26.16 to 146.16 µm, every 40 µm    y = 6.16 to 126.16 µm, every 40 µm
==========================  =====================================  =====================================

The power grid takes 24.4% of the M6 tracks and 20.7% of the M7 tracks, against the specification's limit of 25%. A track counts as taken when a strap of either net covers it anywhere along the block, because a return wire that crosses the bank row needs its M6 track over every bank. By covered length the shares are 20.9% and 20.7% (own grid check on the same layout). Over the bank row, 898 of the 1,312 M6 tracks are free of straps.

The load is heavier than the specification's. The analysis takes each SRAM's own Liberty power, about 3.1 mW, and adds the specification's 4 mW for each pool bank and 3 mW for each staging SRAM on top, so it loads a pool bank with about 7.1 mW and a staging SRAM with about 6.1 mW. The whole block drew 84.70 mW on the workload run, 68.92 mW of it in the ten SRAMs, and the standard cells 15.78 mW. The SRAMs have typical-only views, so these figures are estimates. The drop at the specification's load alone was not run.

Scan
----

In functional operation tie ``scan_en`` and ``scan_mode`` low. In scan shift both are high and both clocks run at 10 ns. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``, so the tester must clock ``ring_clk`` for chain 7.

Release 1.2
-----------

Release 1.2 changes two rules of the interface document: the spill and refill limits reset to 2, so that firmware must program the fabric before the ring (section Configuration ring above), and every engine write into the pool wins its bank at once, so that a pixel port can wait up to 18 cycles for a bank behind engine writes.

The change was planned as a metal-only ECO on the base of release 1.2 (commit ``008ac00``, signed off on its own). The best patch on the base's spare cells missed setup by 45.5 ps at the slow corner, on the engine's write, which the arbiters now need early in the cycle and which the base carries late (run record "Timing of the release 1.2 metal-only patch"). Release 1.2 is therefore a new layout of the new RTL, made by the same flow and floorplan, and every mask differs from release 1.1's. Its outline, pins, pin order, supply grid and feed points are those of release 1.1, so the block drops into the same place at the top.

Release 1.2 is signed off at ``5dad84d`` and its release run passed with the release bars on the same build (run record "Closing sign-off and release 1.2"). Build its views with ``make views`` from the release commit; the run record gives their SHA-256 sums, which a rebuild reproduces for every view but the GDS, whose time stamps differ. Its worst hold in the block is +1.0 ps, at ``scan_in[1]`` at the fast corner, and the worst on a pixel input +2.9 ps: both are met against the limits' input budgets, so the top must deliver no input earlier than those budgets allow, and the scan inputs have the least room.

The base layers of release 1.2 hold spare cells again, all free, for the next change that must be made in metal only. Each cluster ties its spares' inputs to a ``TIELOx1`` of its own, and the spares are named ``spare_<region>_<kind>_<n>`` (plan, section Spare cells).

===========  ========  ======================================================================
Region       Clusters  Free spares
===========  ========  ======================================================================
North band   39        39 of each common kind, 59 ``inv1`` and ``nand2``, 20 of each rarer
                       kind, 10 ``dff``, 1 ``icg``
Centre       17        17, 26, 9, 5, 1
South strip  28        28, 42, 14, 7, 1
Channel 0    6         6, 9, 3, 2, 1 (the same in channels 1, 2 and 3)
West strip   7         7, 11, 4, 2, 1
===========  ========  ======================================================================

The common kinds are ``and2``, ``or2``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``inv1`` and ``buf2``, the rarer ones ``inv3``, ``buf4``, ``ao22``, ``xor2`` and ``xnor2``.

Release 1.3
-----------

Release 1.3 changes one rule of the interface document: a grant that the engine wins by urgency leaves the bank arbiter's round-robin position where it was. Every port then waits at most 5 cycles in a row for a bank behind the engine, where port 3 could wait 18 in release 1.2 (interface document, section "Waits behind the engine"). No port, pin or timing budget changes.

Release 1.3 is a metal-only ECO on the routed layout of release 1.2, which ``make base`` rebuilds from commit ``d2128b1``. The change takes 24 of release 1.2's spare gates and moves 26 pins of its logic, and no cell is added, removed, moved or resized. Its masks are those of release 1.2 except M1 to M5 and V1 to V4, which carry the 81 changed nets. V5, M6, V6 and M7, the base layers and the pins are unchanged, which the sign-off ``frozen`` check holds.

Spares used by release 1.3 and those left, by region:

===========  ==========================  ============================================================
Region       Used                        Free
===========  ==========================  ============================================================
North band   5 ``and2``, 3 ``nand2``,    34 ``and2``, 56 ``nand2``, 18 ``xor2``, 39 of each other
             2 ``xor2``                  common kind, 59 ``inv1``, 20 of each other rarer kind,
                                         10 ``dff``, 1 ``icg``
Centre       9 ``and2``, 5 ``nand2``     8 ``and2``, 21 ``nand2``, 17 of each other common kind,
                                         26 ``inv1``, 9 of each rarer kind, 5 ``dff``, 1 ``icg``
Others       none                        as in release 1.2 (table above)
===========  ==========================  ============================================================

The hand-off views of release 1.3 are made by ``make views`` from the ECO's layout. Their SHA-256 sums, and those of the base's final DEF and netlist that a later ECO reads, are in the run record "Closing sign-off and release 1.3". ``tbm.lef`` is byte for byte release 1.2's.

The spares near the arbiters are the scarcest: the eight arbiters' registers lie within 25 by 15 µm around x 161 µm, y 100 µm, and 14 of the 24 gates took centre and north-band spares there. A later change at the arbiters finds fewer ``and2`` and ``nand2`` spares close by.

Release 1.4
-----------

Release 1.4 is a new layout of the RTL without the mover's prefetch hold, made to lower the block's power and area. Its function, ports and timing budgets are release 1.3's, cycle for cycle. Its pins, outline, floorplan and supply grid are unchanged, and every mask is new, so the GPU top takes all its views again: GDS, LEF, the four timing models, netlist, SPEF and SDC. On the integration trial of its flow (run record "Integration trials of release 1.4"), the block draws 84.61 mW on the workload run, 0.38 mW less than release 1.3, with 15.73 mW in the standard cells, and its static drop is 2.93% at the worst rail, as before. These are trial figures. The release's own figures and view sums come from its record run, which has not been made yet.

Release 1.4 is a new layout, so its base layers hold a fresh set of spare cells, all free, for the next change that must be made in metal only. Besides the lattice of release 1.2 they hold a decode cluster beside the mover's ``kind`` registers and a ``buf4`` beside the two arbiters of each bank pair, and the arbiters' neighbourhood keeps at least release 1.2's count of every kind (plan, section Spare cells). The counts below are those of the routed trial in the run record "Spare cells of release 1.4". The release's own layout gives its figures through ``make check-spares``.

===========  ========  ======================================================================
Region       Clusters  Free spares
===========  ========  ======================================================================
North band   39        39 of each common kind, 59 ``inv1`` and ``nand2``, 20 of each rarer
                       kind, 10 ``dff``, 1 ``icg``
Centre       18        18, 28, 10, 5, 1
South strip  28        28, 42, 14, 7, 1
Channel 0    6         6, 9, 3, 2, 1 (the same in channels 1, 2 and 3)
West strip   7         7, 11, 4, 2, 1
Decode       1         2 ``or2``, 2 ``nor2``, 2 ``inv3``
Pair 0 to 3  1 each    1 ``buf4`` each
===========  ========  ======================================================================

The spares take 148.6 µm², 1.71% of the standard-cell area, and every logic cell lies within 13.5 µm of a cluster. Within 40 µm of the arbiters lie 155 free spares, against 108 in release 1.2's layout before release 1.3 used 24 of them.

Hand-off views
--------------

``make views`` writes the views for the GPU top into ``build/views/`` from the routed database, in about a minute and a half. It runs again only when the content of the routed database, its parasitics, the constraints or the view script changes. Each layout session keeps its log in ``build/views_run/``.

=================  ======================  ===================  ================================================================
View               File                    Corner or mode       How it is made
=================  ======================  ===================  ================================================================
GDS                ``tbm.gds``             all                  copy of the routed layout, merged with the cell and macro layouts
LEF                ``tbm.lef``             all                  ``write_abstract_lef -bloat_occupied_layers``, with M1 to M7
                                                                blocked over the whole outline, signal pins on M4 and M5 and
                                                                power pins on the M7 straps
Liberty            ``tbm_slow.lib``        SS, 0.63 V, 100 C    ``write_timing_model`` in a session that loads the slow
                                                                libraries alone, with the extracted parasitics
Liberty            ``tbm_fast.lib``        FF, 0.77 V, 0 C      the same in a session that loads the fast libraries alone
Liberty            ``tbm_shift_slow.lib``  ``shift``, SS        the same as ``tbm_slow.lib`` with the scan shift constraints
Liberty            ``tbm_shift_fast.lib``  ``shift``, FF        the same as ``tbm_fast.lib`` with the scan shift constraints
Netlist            ``tbm.v``               all                  ``write_verilog`` of the routed design without fill, decap and
                                                                tap cells and without supply connections
SPEF               ``tbm.spef``            both corners         copy of the flow's extraction of the routed design
SDC                ``tbm.sdc``             ``func``             ``write_sdc`` after reading the functional constraints behind
                                                                the clock tree, on the extracted parasitics
SDC                ``tbm_shift.sdc``       ``shift``            the same for the scan shift constraints
=================  ======================  ===================  ================================================================

The kit's extraction rules hold a single model, so one SPEF file serves both corners.

``tbm_slow.lib`` and ``tbm_fast.lib`` describe the functional mode, with ``scan_en`` and ``scan_mode`` held low. ``tbm_shift_slow.lib`` and ``tbm_shift_fast.lib`` describe scan shift, with both held high and both clocks at 10 ns, so that you can time the tester's shift with the block as a model. Each model is written from a copy of its mode's constraints without ``set_driving_cell``, because a model can count the clock port's driving cell into every arc. Each model has setup and hold arcs for the pixel, descriptor, AXI4, ring and scan inputs, clock-to-output arcs for the outputs, and the clock tree's insertion delay at ``clk`` and ``ring_clk``. The constant AXI4 outputs, ``m_axi_rlast``, ``scan_en`` and ``scan_mode`` have no arcs. The shift models also have hold arcs from ``rst_n`` and ``ring_rst_n``, which are data in that mode.

The two SDC files state the port budgets against one register's clock pin (``-reference_pin``) near the mean clock arrival, as resolved at the routed layout, so they need no helper script. They keep the block's own boundary conditions (a ``BUFx4_ASAP7_75t_L`` driver on every input and 10 fF on every output), which you can replace with the top's.

Each layout session stops on a missing input or an empty view. The abstract session also checks that the LEF has the die's size and shapes on M1 to M7 alone. The abstract as written also blocks the cells' threshold-voltage implant layers, and those obstructions are left out of ``tbm.lef``.

Three checks of the project's own now cover the views, and each runs in ``make signoff``: the timing models of both modes are compared with the routed netlist at both corners, the hand-off netlist is proven equal to the RTL, and the abstract is compared pin by pin with the routed database (sections below). These points are still not checked:

* The timing models rest on the SRAM macros' single typical view, so their figures are estimates.
* The model check compares each table at one point, the boundary's driver and load, and takes the worse of rise and fall at each port. The rest of the tables, the pins' capacitance as a number, their ``max_transition`` and ``max_capacitance`` limits, the area and the layout tool's own pin attributes are not compared.
* In the shift models the hold arcs from ``ring_rst_n`` into ``clk`` and from ``rst_n`` into ``ring_clk`` are false at the boundary, as in the block's own constraints, and are listed by the check rather than compared.
* No top has timed the block as a model or as a netlist.
* The netlist is proven equal to the RTL only with ``scan_en`` held low, and it is not simulated. Its shift path is covered by the scan shift simulation of the flow's routed netlist, which is written from the same database with the fill, decap and tap cells kept.
* The abstract is compared with the routed database, not with the GDS. No top has been routed against it, so access to its pins from a top's tracks is untried. It holds no antenna figures for its pins.

With them go the script that builds the seven-layer stack from the installed kit, and the static IR figures of both rails.

Netlist and abstract checks
---------------------------

``make views-equiv`` proves the hand-off netlist equal to the RTL in two steps. The first proves the placed netlist equal to the RTL with the job that continuous integration runs: the reference is the RTL without ``scan_out``, the same port is taken off a copy of the netlist because the layout rewires it, ``scan_en`` is held low, both clocks are listed, registers are matched freely, and the SRAM macros are compared at their pins. The second proves the hand-off netlist equal to the placed one, register by register, with ``scan_out`` taken off both, ``scan_en`` held low, and the layout's copies of a clock gate allowed as copies of one gate. The clock tree, the gate copies, hold buffers, stitched chains and the router's repairs need nothing more. A direct proof of the hand-off netlist against the RTL ended undecided through the copied gates (run record "Hand-off netlist and abstract checks"). Only a proof passes, so a difference or a step that ends undecided at its wall budget of 20 minutes fails.

``make views-abstract`` reads ``tbm.lef`` beside the routed database in a layout session and fails on any of these:

* a pin of either side that the other lacks, or a pin whose use or direction differ,
* a pin rectangle of either side with no partner on the same layer within 1 nm, which is the rounding of the LEF's three decimals,
* a size other than the die's,
* a part of the outline on M1 to M7 that no obstruction covers, unless a pin of that layer lies there, or an obstruction outside the outline,
* a shape on any other layer, or a rectangle of the text that the LEF reader did not take.

A gap in the obstructions under a pin is accepted because the top connects there. The abstract as written leaves none. Both targets run in ``make signoff`` after the sign-off command and the model check, and keep their logs in ``build/handoff/``.

The results below come from commit 16fe9d5, described in `Hand-off netlist and abstract checks <../runs/views_handoff.rst>`_, on the routed database that the checkout builds.

==================  ==========================================================  ======
Check               Figures                                                     Result
==================  ==========================================================  ======
Netlist             64,779 instances, 918 outputs and 1,642 SRAM pins           PASS
                    compared, 8,946 registers matched against 9,045 of the
                    RTL, 40 s
Abstract            1,853 pins (1,851 signal, ``VDD``, ``VSS``), 1,942          PASS
                    rectangles paired with a largest difference of 0 nm,
                    301.320 by 152.820 µm, M1 to M7 each blocked over the
                    whole outline
==================  ==========================================================  ======

Each target failed as it must on a copy changed outside the repository: the netlist with one gate in front of ``px0_req_ready`` changed, and the abstract with the ``clk`` pin moved 48 nm. Both passed again in the whole ``make signoff`` run on commit 710181d, the closing build of release 1.1, where both steps of the netlist proof ended EQUIVALENT (17 s for the target) and the abstract paired 1,943 rectangles of its 1,853 pins with a largest difference of 0 nm.

Timing models against the netlist
---------------------------------

``make views-check`` times every model against the hand-off netlist (``tbm.v``) with its parasitics (``tbm.spef``), in both modes at both corners, and ``make signoff`` runs it after the sign-off command. For each mode and corner one layout session times the netlist flat and a second times the model alone, as the only instance of a wrapper written from the netlist's ports. Both sessions read the same boundary constraints, ``checks/views_timing/func_boundary.sdc`` or ``shift_boundary.sdc``. They put the clocks on the block's pins, count the port budgets of the limits from the clock edge at the pin, drive every input with a ``BUFx4_ASAP7_75t_L`` (clocks included) and load every output with 10 fF. The check takes about 40 seconds, on four threads a session, and prints one result line for each mode and corner. The full tables are in ``build/views_check/``.

==================  ==============================  ===========================================================
Figure              Ports                           Measure
==================  ==============================  ===========================================================
Setup, hold         every input, each clock that    latest and earliest arrival at the input's driving cell that
                    captures it                     meets the worst check, so that the pin's load counts
Clock to output     every output, each launching    latest and earliest arrival at the port
                    clock
Through             ``rst_n`` to its 14 gated       latest and earliest delay from pin to port
                    outputs
Output slew         every output                    worst transition at the port
Insertion           ``clk``, ``ring_clk``           earliest and latest arrival at the registers, rise and
                                                    fall, without derates
Least period        ``clk``, ``ring_clk``           the model's ``minimum_period`` against the netlist's own
                                                    register paths
Pulse width         ``clk``, ``ring_clk``           worst slack
==================  ==============================  ===========================================================

A figure fails when the model is looser than the netlist by more than 5 ps, so that it would pass a path that is slower, or a hold that is shorter, than the netlist allows. The tolerance stays below the 8 ps hold uncertainty that every check keeps, so a model within it cannot hide a violation larger than the margin that the top holds anyway. It lies well above the interpolation error of the tables, which is under 1 ps on every port without a long pin wire. Where the model is tighter by more than 5 ps, the check names the figure and the amount and does not fail, because that costs you margin but hides nothing. Insertion must agree within 5 ps both ways, because you balance your clocks against it. The check also fails when the ports of the model and the netlist differ, when a model arc has no figure on the netlist or the reverse, and on a timing type it does not know.

The block bounds ``rst_n``, ``ring_rst_n`` and the crossings between ``clk`` and ``ring_clk`` with ``set_max_delay -ignore_clock_latency``. A Liberty setup arc counts from the model's clock pin with the block's own insertion already taken out, so under such a bound the model gains that insertion. On the release 1.0 build it was 268 ps looser than the netlist into ``clk`` and 95 ps into ``ring_clk`` at the slow corner. When you time the block as a model, you must therefore take the model's insertion of the capturing clock off each bound that ignores clock latency into the block, as ``report_clock_latency -include_internal_latency`` gives it at your clock's slew (336.5 ps for ``clk`` and 142.5 ps for ``ring_clk`` at the slow corner behind a ``BUFx4_ASAP7_75t_L``, on the release 1.1 build). Keep the full bound from ``rst_n`` to the outputs. The check applies the same rule, and the model is then tighter than the block's own bounds by the amounts below.

The figures come from the whole ``make signoff`` run on commit 710181d, the closing build of release 1.1 (run record "Closing sign-off and release 1.1"). Each mode compares 4,526 (``func``) or 4,528 (``shift``) figures, and every one lies within the tolerance.

==========  ===============================  ==============================  ===================================  ======
Mode and    Worst looser                     Worst tighter                   Resets and crossings, most tighter   Result
corner                                                                       (ps)
==========  ===============================  ==============================  ===================================  ======
func slow   2.39 ps, minimum clock to        pulse width ``clk`` 30.3 ps     ``rst_n`` into ``clk`` 103.6,         PASS
            output of ``scan_out[7]``                                        ``ring_rst_n`` into ``clk`` 51.9
func fast   2.37 ps, minimum clock to        pulse width ``clk`` 30.1 ps     ``rst_n`` into ``clk`` 59.0,          PASS
            output of ``ring_so``                                            ``ring_rst_n`` into ``clk`` 26.0
shift slow  2.39 ps, minimum clock to        pulse width ``clk`` 30.3 ps     ``ring_rst_n`` into ``clk`` 36.8      PASS
            output of ``scan_out[7]``
shift fast  2.37 ps, minimum clock to        pulse width ``clk`` 30.2 ps     ``ring_rst_n`` into ``clk`` 25.5      PASS
            output of ``ring_so``
==========  ===============================  ==============================  ===================================  ======

On the ``clk`` ports no figure is more than 0.2 ps looser than the netlist, and some are tighter, by up to 5.4 ps (the hold of ``px1_req_valid`` in ``shift`` at the slow corner, which the check names without failing). The ``ring_clk`` ports are up to 2.4 ps looser, because the model's ``ring_clk`` insertion is 3.1 to 3.3 ps off the netlist's; the least period agrees exactly. In release 1.0 the worst figure was 0.31 ps looser. The model's pulse width is tighter because it cannot carry the reconvergence credit that the netlist's timer gives each register. In ``shift`` the resets are timed as data, so only the crossing arcs count there.

The first run of this check, on the layout of ``f55d6b9``, failed in every mode and corner on the hold of eight descriptor inputs (``desc_data`` bits 23, 25, 27, 31, 33, 35 and 40, and ``desc_valid``), by up to 9.8 ps. Setup repair had replaced their input buffers by buffers near the loads, so that up to 110 µm of wire hung on the pin, and a Liberty pin gives that wire as one lumped capacitance. The flow now holds each input's buffer beside its pin and keeps the pin's net from repair (section Physical), and the hold of every input agrees within 0.03 ps.
