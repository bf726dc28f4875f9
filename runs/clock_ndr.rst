Clock nets without a non-default rule
=====================================

A trial run of the whole sign-off command on the first routed layout stopped every layout,
timing and equivalence check at its first step, the export of the DEF::

    ERROR equiv        0 of 1 items passed, 30 s
            error run: openroad exited with 1: [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0)
            has no rule for layer M8.

The tree builder gives the upper levels of the clock tree a non-default rule of double
spacing. In the seven-layer platform the rule lists M1 to M7, and the sign-off reader, which
reads the DEF with the kit's technology, expects an entry for M8 and M9 as well.

The tree is now built with ``-apply_ndr none``. Nothing else changed, and the route stayed
clean.

=====================================  ============  ============
Item                                   With rule     Without
=====================================  ============  ============
Sign-off DEF export                    ODB-0387      reads
Worst setup, extracted, slow corner    +2.5 ps       +30.8 ps
Worst hold, extracted, fast corner     +18.7 ps      +19.2 ps
Clock insertion and skew, slow         243.6, 32.0   243.7, 31.6
Router violations                      0             0
=====================================  ============  ============

The worst path is still the descriptor input into ``u_allocator.slot_valid[0]``, through hold
buffers. Where the 28 ps of setup came from was not traced, since the placement and repairs
differ between the two runs as well. The clock nets now route at minimum spacing, so
crosstalk onto them is left to the sign-off timing run.
