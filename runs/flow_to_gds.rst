First run to GDS
================

The flow ran from synthesis to a streamed GDS on the RTL at ``369bdf6``, in which the
crossbar, the page table, the allocator and the ring are written and the engine is still an
empty module. The staging SRAMs are therefore missing, and the AXI inputs and the upper
descriptor bits drive nothing. Everything below is at eight banks, 48% starting
utilization, 2:1.

Results
-------

==================================  ============================================================
Item                                Figure
==================================  ============================================================
Synthesized cells                   20,562, of which 5,339 flops (cell area 3,204.8 um2)
Core and die                        245.16 x 122.58 um core, 249.48 x 126.90 um die
Centre region                       25.4 um, west strip 12.0 um (no staging SRAM to place)
Scan flops and chains               5,331 swapped, chains 0 to 6 of 743 or 744, chain 7 of 126
Placement                           +105.2 ps setup on estimated wires, ideal clock
Clock tree                          +10.0 ps setup, +10.0 ps hold after repair
Global route                        overflow 0, +1.4 ps setup, +21.6 ps hold
Detailed route                      0 violations, 476,885 um of wire, M2 to M7 only
Final, extracted                    +2.5 ps setup (slow), +18.7 ps hold (fast), TNS 0
Instances after routing             32,421 logic instances, 498 SLVT (1.5%)
Clock, extracted                    243.6 ps insertion, 32.0 ps skew (slow)
Grid track share                    M6 3.0%, M7 17.6%
Run time on eight threads           synthesis 8 s, floorplan to final about 5 minutes
==================================  ============================================================

Global routing used 10.5% of the resources. M6 was the busiest layer at 17.0%, and the tightest
spot was 111% full at (157.3, 102.6) um, the top of the centre region, where the four ports'
request buses cross towards the east banks. 0.3% of the die was above 100%.

The worst setup path at the final stage starts at ``desc_data[0]``, which arrives 420 ps after
the mean clock, passes three hold buffers and the descriptor format check, and ends at
``u_allocator.ready_reg``. The hold buffers are there because the same input has a minimum
delay of 0, so the path must be both long enough for hold and short enough for setup. The
SRAMs' 50 ps hold and the scan paths took the other hold buffers.

Not checked
-----------

The engine, its AXI paths and the staging SRAMs are absent, so the south strip and the centre
region are nearly empty, and 306 inputs that only the engine reads are unconstrained
endpoints once the tree is built. The figures will move when the engine lands. The sign-off
command's full run has not been made on this layout.
