Reset to the ready outputs
==========================

With the engine's page choice registered and built as balanced trees (``e08032c``), synthesis
met the clock by an estimate of 12 ps at 49,999 cells, and the placed design met it by
+41.2 ps with an ideal clock. Behind the tree, a single class of path failed::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: desc_ready (output port clocked by clk)
    Path Group: path delay
         1    8.0   29.7    0.0  337.0 v rst_n (in)
     ...
                    16.0    1.6  580.8 v desc_ready (out)
                                 -62.8   slack (VIOLATED)

The same class, to ``m_axi_bready``, had failed the whole sign-off run by 190.8 ps.

Cause
-----

The SDC bounds the asserting reset by ``set_max_delay 938 -ignore_clock_latency`` and gave the
port an input delay of 0 from the mean clock arrival. Behind the tree, the mean arrival turns
the input delay into 337 ps of arrival, while the bound ignores the latency at the other end,
so the reset had 181 ps where 518 ps (938 less the output budget) were meant.

Fix
---

The reset's input delay now counts from the clock edge. The bound, the output budgets and the
shift mode, where the reset is timed as data from the mean arrival, are unchanged.

The run below is on ``2f65a9f``, eight banks.

=====================================  ============  ============
Item                                   Before        After
=====================================  ============  ============
Worst reset path to an output          -62.8 ps      +104.5 ps
                                       (desc_ready)  (px0_req_ready)
Worst setup of clock paths, final      +4.3 ps       +8.4 ps
Worst hold, final (fast)               +11.6 ps      +10.6 ps
TNS, final                             -236 ps       0
=====================================  ============  ============

Results of this run
-------------------

==================================  ============================================================
Item                                Figure
==================================  ============================================================
Synthesized cells                   49,938, of which 8,913 registers, cell area 6,861.5 um2
Core and die                        297.54 x 148.77 um core, 301.86 x 153.09 um die
Centre region                       85.8 um beside a 4 um west strip, staging SRAMs upright,
                                    15.3 um engine channel
Scan chains                         seven clk chains of 1,254 or 1,255 flops, chain 7 of 126
Placement                           +36.4 ps, ideal clock
Clock tree                          +8.1 ps setup, +10.0 ps hold
Global route                        +3.0 ps setup, +10.0 ps hold, 28.5% of resources used
Detailed route                      0 violations, 881,377 um of wire on M2 to M7
Final, extracted                    +8.4 ps setup (slow), +10.6 ps hold (fast), TNS 0
Instances after routing             65,563 logic instances, 2,253 SLVT (3.4%), 8,409 hold
                                    buffers
Clock, extracted                    329.9 ps insertion and 63.1 ps skew (slow), 223.8 and
                                    40.4 ps (fast)
Grid track share                    M6 3.8%, M7 18.0%
Top layers                          no shape on V7, M8, V8, M9 or V9 in 21.9 million
Scan shift                          all eight chains flushed on the routed netlist
==================================  ============================================================

Global routing left no overflow against the full capacity. Against the capacity less the 25%
adjustment, 1,122 gcell edges were 1,213 tracks over, 976 of them on M6, with the tightest
spot (109%) at the mouth of the engine channel on the south strip. The detailed route closed
without violation.

The figures rest on the SRAMs' typical-only views and on the flow's own extraction, so they are
estimates until the sign-off timing run.
