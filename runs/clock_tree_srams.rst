Clock tree and the SRAM clock pins
==================================

The plan's fishbone (a repeated M6 spine at mid-height of the bank band with M7 ribs) was not
built. The tree is the tree builder's own, with its options set from the floorplan: clock wire
values of M5, SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f`` and a ``BUFx24`` root), clusters of
at most 24 sinks within 40 um and a skew bound of 60 ps. On the 249 x 127 um die of the
crossbar, allocator and ring, that tree already meets both limits, so the time went to the
routing stages instead. It must be measured again on the full design, whose die is wider.

Trials
------

The SRAM clock pins were first taken off the clock before the tree and hung on the leaf net of
the nearest register afterwards. Two things went wrong. A pin of ``fakeram_256x128`` loads 25 fF,
as much as about 50 register clock pins, and the read registers of the east banks sit low in
their channel, so banks 6 and 7 hung on a leaf 63 and 77 um away. A leaf buffer of its own for
each far SRAM, fed like the nearest leaf, clocked those SRAMs early instead. Leaving the SRAM
pins on the clock as sinks of the tree builder balanced them with the registers, took 535 fewer
hold buffers than the third trial and left 6 ps more setup slack (10.0 against 3.9 ps).

Figures by ``checks/clock/check_clock_tree.tcl`` on the tree database (estimated wires), over
all 5,217 register and SRAM clock pins of ``clk``, each pin taken midway between its early and
late arrival:

======================================  ==========  ==========  ==========  ============
Tree                                    Slow ins.   Slow skew   Fast skew   Hold buffers
======================================  ==========  ==========  ==========  ============
SRAMs hung on the nearest leaf          304.6 ps    70.3 ps     92.0 ps     not read
Every SRAM on a leaf buffer of its own  268.6 ps    80.5 ps     43.0 ps     not read
Far SRAMs on leaf buffers of their own  283.2 ps    91.9 ps     55.5 ps     3,442
SRAMs as sinks of the tree builder      258.6 ps    26.9 ps     25.2 ps     2,907
======================================  ==========  ==========  ==========  ============

The flow keeps the last. On the routed and extracted design it gives 243.6 ps of insertion and
32.0 ps of skew at the slow corner, and 162.3 ps and 22.4 ps at the fast corner. The ring clock
has 130 pins, 71.0 ps of insertion and 4.2 ps of skew.

Not done
--------

The fishbone, with its padded western ribs, is left for the full design if the tree builder's
tree misses 350 ps there. Insertion from the south-west corner to the north-east registers
grows with the die width, which the engine adds to.
