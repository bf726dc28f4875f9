Closing the ends within reach
=============================

After the first full-design route, every setup repair stopped at the engine's next-page
ripple, which misses by about 500 ps whatever the layout does, and left ends that could close. The repair works on the worst end first, so some of the 288
ends that missed could still be within reach, and the layout tool has a setting that closes
those as well (see the log excerpts and hooks under ``tools/``).

The whole sign-off run on that layout showed one such end outside the engine, the reset's path
to ``m_axi_bready`` (-190.8 ps at the slow corner), which runs from the synchronizer through the
reset's whole fan-out tree to the gate at the south edge.

The hook file now turns that setting on for every restarted stage, and global routing
repairs hold with 10 ps of margin instead of 30. The run below is on ``866c3d9``, with the
newer ring and engine.

=====================================  =============  =============
Item                                   First route    This run
=====================================  =============  =============
Worst setup, final (slow)              -446.4 ps      -504.2 ps
TNS, final                             -31,580 ps     -11,876 ps
Worst setup of the ends within reach   not read       -0.1 ps
Worst hold, final (fast)               +9.9 ps        +4.6 ps
Hold buffers at global routing         11,498         1,768
Logic instances after routing          74,597         67,191
SLVT share                             11.6%          17.2%
Clock insertion and skew (slow)        318.8, 72.6    310.4, 65.5
Router violations                      0              0
=====================================  =============  =============

The repair after detailed routing reports both figures. On extracted wires the ends within
reach came to -0.1 ps after two kept rounds. The routed design had -21.263 ps of setup (total
-160.931 ps) and +6.918 ps of hold, and after the second kept round -0.092 ps of setup
(total -0.092 ps) and +4.515 ps of hold. So what is left is the engine's ripple, which grew by 58 ps with the newer engine. The SLVT
share rose because repair now sizes the paths within reach as well.
