Full design to GDS
==================

The first run of the full RTL (``259e4d3``, eight banks) went from synthesis to a streamed GDS
and passed every layout check of the project, but missed the clock by 446 ps.

Floorplan
---------

The 6,981.7 um2 of cells and 14,348.0 um2 of macros give a 298.08 x 149.04 um core at 48% and
2:1, about 7 um narrower than the plan's 305 um. Beside the 12 um west strip the centre region
was 78.3 um, too narrow for the upright staging SRAMs (84.5 um with halos and a 10 um engine
channel). The first try turned them and stacked them around a 17.5 um horizontal channel. Their
M4 pins then lay along the horizontal edges, off the M4 tracks even after each SRAM was
shifted onto the M5 tracks, and a trial route found no access point for 521 of them (``u_spill_buffer.u_macro/rd_out[0]``
among them), because they lay on no track of their layer.

The west strip was narrowed to 4 um instead, which gives an 86.3 um centre region. The staging
SRAMs stand upright side by side there, the spill buffer west (FN) and the refill buffer east
(N), with their pin edges facing a 15.8 um engine channel. The pins of the west strip sit on
the die edge, so the narrow strip costs them nothing.

Results
-------

==================================  ============================================================
Item                                Figure
==================================  ============================================================
Synthesized cells                   51,641, of which 8,723 registers
Core and die                        298.08 x 149.04 um core, 302.40 x 153.36 um die
Scan chains                         8,715 flops: seven clk chains of 1,227, chain 7 of 126
Placement                           -432.5 ps, TNS -19,525 ps, ideal clock
Clock tree                          -442.8 ps setup, +2.5 ps hold after repair
Global route                        -451.5 ps, +9.4 ps hold, 29.7% of the resources used
Detailed route                      0 violations, 929,433 um of wire, M2 to M7 only
Final, extracted                    -446.4 ps setup (slow), +9.9 ps hold (fast), TNS -31,580 ps
Instances after routing             74,597 logic instances, 8,628 SLVT (11.6%)
Clock, extracted                    318.8 ps insertion and 72.6 ps skew (slow), 217.4 and 53.2
                                    ps (fast)
Grid track share                    M6 3.7%, M7 17.9%
Top layers                          no shape on V7, M8, V8, M9 or V9 in 22.7 million
Scan shift                          all eight chains flushed on the routed netlist
==================================  ============================================================

The global route ended with no overflow against the full track capacity. Against the
capacity less the 25% adjustment, 1,007 gcell edges were over by 1,023 tracks in all, each
with free tracks left, and the tightest area, (156.2, 21.7) to (158.5, 23.9) um, asked for
106% of what detailed routing can fill. Most of it lay on M6 (624) and M4 (171), at the
mouth of the engine channel on the south strip, where the AXI data, both staging SRAMs' 256-bit buses and the engine's bank words meet. The
detailed route closed there without violation.

Timing
------

Every failing path ends in the engine's choice of the next page to fill or refill::

    Startpoint: gen_port[1].u_port.read_pointer$_SDFFE_PP0P_
    Endpoint: u_engine.u_pages.zero_next[0]$_SDFF_PP0_
     ... 62 stages of AO331, OA331, AOI21 and OAI21 ...
                            1320.4   data arrival time (placement, ideal clock)

The choice is a ripple over all 160 pages, with each page's hold flags from the four ports'
skid buffers in it, so it is as long at placement as at synthesis (-548 ps estimated there).
Placement, repair and routing cannot shorten a chain of 62 gates. The engine needs a priority
tree in place of the ripple, or a register between the hold flags and the choice.

Global routing repaired hold with a 30 ps margin, which put 11,498 hold buffers in. With the
post-route repair on extracted wires in place, that margin is wider than needed.

Not checked
-----------

The whole sign-off run on this layout is recorded separately. The worst setup slack is far
beyond what the layout can mend, so no timing idea was judged on it.
