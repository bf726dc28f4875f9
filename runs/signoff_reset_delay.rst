Reset delay and closing sign-off of the mended design
=====================================================

The record run of ``4d11956`` (run record "Closing sign-off of the mended design") failed one item: the removal check of the main reset synchronizer's clear in the shift mode at the fast corner, by 2.4 ps. In that mode ``rst_n`` is timed as data from the input delay's fast reference (196.9 ps), while the synchronizer's clock came from a south tap at 241.9 ps. The three delay buffers that the placement stage puts in front of each synchronizer's ``RESETN`` brought the release to 263.0 ps against 265.4 ps required::

    rst_n (in)                              0.2014
    reset_delay12435/Y (BUFx2_ASAP7_75t_L)  0.2443
    reset_delay12437/Y (BUFx2_ASAP7_75t_L)  0.2535
    reset_delay12439/Y (BUFx2_ASAP7_75t_L)  0.2629
    u_main_reset.stage2/RESETN              0.2630   data arrival time
                                            0.2654   data required time
                                           -0.0024   slack (VIOLATED)

Each buffer adds about 9 ps at the fast corner, so the placement stage now inserts four (commit ``11fab70``). The recovery checks, which the extra delay works against, have more than 680 ps to spare in ``func`` and 1.4 ns in ``shift``. No other flow setting changed.

The layout of ``11fab70`` was first checked with ``signoff run --only slack,clocks,electrical``: removal +26.3 ps at shift FF, and the slack check failed only because the pending row no longer matched a miss. The synchronizer's clock still comes from the same south tap, at 240.7 ps. The margin is larger than one buffer's delay because the setup repair's buffers on ``rst_n`` ahead of the delay buffers (three in this layout, two before) bring the release 20 ps later. That part of the margin depends on the repair and can change with the next layout, while the four delay buffers' 43 ps do not. The row was removed in the same commit.

The whole run
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``11fab70``, with its build under ``/var/cache``, on 8 threads, took 8 minutes for the layout and 104 minutes for the sign-off command, most of it in the exception audit of the ``clocks`` and ``sdc`` checks. The verdict is SIGNOFF PASS, and the project's own eight steps that follow it passed (clock-gate check on the routed netlist, bank map, four-state reset, model check of the views, hand-off netlist proof, abstract, and the kept mover copy with its failing copy)::

    PASS  slack        45 of 45 items passed, 343 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1662 s
    PASS  clocks       16 of 16 items passed, 6336 s
    SIGNOFF PASS tbm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    9 passed, 0 failed

The clone has no copy of the locked limits beside it, so ``lock`` was not applicable there. ``signoff lock`` on the working tree, whose limits are the same, passed. The ``--record`` run wrote ``runs/signoff.csv``, which holds this run's figures.

The layout checks of the flow passed on the same build: no shape on V7 and above, the grid takes 567 of 2,320 M6 tracks (24.4%) and 960 of 4,640 M7 tracks (20.7%), SLVT 4.1% of 60,191 logic instances, clock insertion 338.7 ps and skew 63.9 ps at the slow corner, 1,528 spare cells within 13.5 um of every logic cell, and the scan shift of every chain.

Figures
-------

=================================  =====================  =================================  ====================================
Figure                             Limit                  ``4d11956``                        ``11fab70``
=================================  =====================  =================================  ====================================
Setup, worst (func SS)             0                      +5.6 ps                            +10.3 ps (``u_allocator.slot_base[28]``)
Hold, worst register path (FF)     0                      +3.7 ps                            +4.1 ps (``px3_req_wdata[84]``)
Removal (shift FF)                 0                      -2.4 ps (fail)                     +26.3 ps
Clock-pin slew (typical)           60 ps                  47.2 ps                            45.2 ps
Port register skew (func SS)       46.9 ps                31.3 ps                            35.4 ps
Static drop, VDD and VSS           3%                     2.74%, 2.08%                       2.72% (``clock_tap_centre_11``), 2.09%
Power, workload (TT)               stated                 84.70 mW                           84.70 mW (SRAMs 68.92 mW)
Cell area                          stated                 8,624.9 um2                        8,591.6 um2
Synthesized cells                  about 50,000           48,327 and 10 SRAMs                48,327 and 10 SRAMs
Mutants, default draw              85% and 70%            28 of 30, 19 of 20                 28 of 30, 19 of 20 (survivors 20, 25, 107)
Coverage, lines and branches       90%                    99.65%, 99.17%                     99.65%, 99.17%
DRC (default draw) and LVS         no error beyond stock  pass, pass                         pass, pass
Crossings                          listed schemes         12 of 12                           12 of 12
Bench figures                      3,980, 7 cycles        4,000, 5 cycles                    4,000, 5 cycles
=================================  =====================  =================================  ====================================

Figures that touch the SRAMs, power and drop among them, are estimates, because the SRAMs' views are typical only. The rule deck ran only its default draw on this GDS, and no ``--seed`` draw of mutants or rule-deck points was run. The release bars (``signoff run --release``) were not applied to this build.
