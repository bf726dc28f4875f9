Closing the ends within reach
=============================

After the first full-design route, every setup repair stopped at the engine's next-page
ripple, which misses by about 500 ps whatever the layout does, and left ends that could close::

    [INFO RSZ-9945] The repair goes by the worst end, so some of the 288 ends that miss may be
    within reach. set_opt_config -close_reachable 1 (PNR_CLOSE_REACHABLE) closes those

The whole sign-off run on that layout showed one such end outside the engine, the reset's path
to ``m_axi_bready`` (-190.8 ps at the slow corner), which runs from the synchronizer through the
reset's whole fan-out tree to the gate at the south edge.

The hook file now sets ``-close_reachable`` on every restarted stage, and global routing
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
reach came to -0.1 ps after two kept rounds::

    [INFO RCX-0910] Routed: setup slack -21.263, total -160.931, hold slack 6.918, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack -0.092, total -0.092, hold slack 4.515, pins at or over limits 0.

so what is left is the engine's ripple, which grew by 58 ps with the newer engine. The SLVT
share rose because repair now sizes the paths within reach as well.
