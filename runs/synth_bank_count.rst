Cell count by bank count
========================

Synthesis ran on the committed RTL at ``453c714``, in which the crossbar (ports, banks,
arbiters), the page table and the top level are written and the allocator, the engine and the
ring are still empty modules. The staging SRAMs are therefore missing. Counts include the pool
SRAMs, and cell area is the area without them.

=========  ======  =========  ====================  ===================  ==============
NUM_BANKS  Cells   Registers  Area with SRAMs       Cell area            Worst slack
=========  ======  =========  ====================  ===================  ==============
6          16,269  4,312      10,746.6 um2          2,490.9 um2          -42.8 ps
8          17,362  4,586      13,698.3 um2          2,690.8 um2          -69.7 ps
10         19,899  5,052      16,820.4 um2          3,061.0 um2          not read
=========  ======  =========  ====================  ===================  ==============

The slack is synthesis's own estimate with ideal clocks and wires by fan-out, before any
repair. SLVT cells were 47 of 17,354 at eight banks (0.3%).

Each pair of banks adds about 1,300 to 2,500 cells, so no value in the accepted range comes
near 50,000 with this RTL. Ten banks is the nearest so far. The figures must be taken again
once the engine, allocator and ring land, before NUM_BANKS is chosen. Note that ten banks make
five pairs, and the bank row then needs about 350 um, more than a 48% outline gives unless the
cell area reaches about 9,000 um2.

The RTL as read has 160-entry page-table reads that can index past the end (SV-276 on
``tbm_page_table.sv`` lines 153 to 157), and ``design.json`` does not list
``rtl/tbm_arbiter.sv``, which the flow adds from the tracked files.
