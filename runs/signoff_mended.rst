Closing sign-off of the mended design
=====================================

This run laid out the RTL with the four mends of the run record "Mends of four interface bugs", the 40 um feed lattice and track-counted grid of the run record "Feed points on a 40 um lattice and the grid's share by tracks", and the flow changes that the new grid needed, and signed it off. It is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``4d11956`` with its build under ``/var/cache``, on 8 threads, which took 87 minutes for the sign-off command after the layout.

The verdict is SIGNOFF FAIL on one item, with 26 checks passed and the project's own eight steps passed (clock-gate check on the routed netlist, bank map, four-state reset, model check, hand-off netlist proof, abstract, and the kept mover copy with its failing copy)::

    FAIL  slack        44 of 45 items passed, 512 s
            fail removal/shift/FF: -0.002422 ns (at least 0), rst_n to u_main_reset.stage2$_DFF_PN0_/RESETN;
            2 of 4 endpoints miss, by 0.00473 ns in all
    SIGNOFF FAIL tbm (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The miss stands in ``signoff/pending``, and the design is not signed off.

Layout fixes on the way
-----------------------

Three trials of the merged flow stopped or failed before this run, each on a placement that the new grid or the mended RTL gave:

* The routing ECO stopped with V1 cuts still beside a rail stack's uncapped cut edge, where a flop's pin could be entered only there. The stage now mirrors such a cell, then shifts it, with its neighbours free to move.
* The static drop on VDD read 3.26% at ``clock_south``, where the south spine buffer and the centre's tap and lead tap had been legalized side by side on the same rails. The north and south taps now stand 4 um west and east of their place (``clock_tap_split``): 2.77% on the next trial.
* The rule deck's V1.S.3 failed at 10 and then 12 places of its default draw, between a stack's outer V1 cut and the V1 that a scan flop carries in a pin. The ECO check now counts cuts that overlap the edge's x, the global route stage moves cells whose own V1 lies there (215 shapes in this run, none after the second round), and the ECO checks both again. The grid's VSS straps also sit on site boundaries now.

The removal miss
----------------

The reset synchronizer's asynchronous clear is timed in the shift mode against the input delay of ``rst_n``, whose minimum counts from the fast corner's reference clock pin (196.9 ps). The synchronizer's own clock comes from a south tap at 241.9 ps, and the three reset delay buffers that the placement stage puts on ``rst_n`` bring its release to 263.0 ps, against 265.4 ps required. A fourth buffer, or the synchronizer on a lead tap, would cover the 2.4 ps. The fourth buffer was taken, and its whole run is in the run record "Reset delay and closing sign-off of the mended design".

Figures
-------

=================================  =====================  ==========================================
Figure                             Limit                  This run
=================================  =====================  ==========================================
Setup, worst (func SS)             0                      +5.6 ps (``desc_data[60]`` to an allocator slot)
Hold, worst register path (FF)     0                      +3.7 ps (``px1_req_wdata[58]``)
Removal (shift FF)                 0                      -2.4 ps (fail)
Clock-pin slew (typical)           60 ps                  47.2 ps
Port register skew (func SS)       46.9 ps                31.3 ps
Static drop, VDD and VSS           3%                     2.74% (``clock_tap_centre_11``), 2.08%
Power, workload (TT)               stated                 84.70 mW
Cell area                          stated                 8,624.9 um2
Synthesized cells                  about 50,000           48,327 and 10 SRAMs
Mutants, default draw              85% and 70%            28 of 30, 19 of 20 (survivors 20, 25, 107)
Coverage, lines and branches       90%                    99.65%, 99.17%
DRC (default draw) and LVS         no error beyond stock  pass, pass
Crossings                          listed schemes         pass, 12 of 12
Bench figures                      3,980, 7 cycles        4,000, 5 cycles
=================================  =====================  ==========================================

The layout checks of the flow passed on this build: no shape above M7, grid share 24.4% of the M6 tracks and 20.7% of the M7 tracks, SLVT share, clock tree, spares and the scan shift of every chain. Figures that touch the SRAMs are estimates, because their timing views are typical only.

The ``--record`` run rewrote ``runs/signoff.csv`` in its clone. Those figures are of a failing run, so they were not committed, and ``runs/signoff.csv`` still holds release 1.3's. The rule deck ran only its default draw on this GDS.
