Floorplan check on a bad input
==============================

``checks/floorplan/check_floorplan.py`` passed on a floorplan built from a scratch netlist
that holds all ten SRAMs and about 8,100 um2 of cells: 2:1 outline, 47.9% at the start,
FN and N banks in bank order with 14.00 um channels, halos free of rows, pins on their edges,
signal layers M2 to M7, M6 share 6.6% and M7 share 18.1%, and 24,000 scan flops.

A copy of that placed DEF with bank 2 turned N instead of FN made it fail with exit status 1::

    check_floorplan: FAIL bank 2 is N, wants FN
    check_floorplan: FAIL

On the crossbar trial it fails on the starting utilization (29.0%), as that run was made to.
