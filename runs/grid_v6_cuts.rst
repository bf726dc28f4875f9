Grid shapes that the router's checker marked
============================================

The first detailed route of the crossbar, allocator and ring ended with no violation in its
own iterations, but its closing check on all wires, the grid's included, left 6,440 markers::

    Violations left: 6432 Cut Spacing on V6, 8 Rect Only on M6.
      24 at ( 4.61 4.57 ) - ( 5.11 4.61 ): pins or wires hemmed in by obstructions or supply wires

The same markers show on the placed design with ``detailed_route -check_only``, so the grid
was mended there, without routing.

Cause
-----

Each VDD M6 strap is centred on a VDD rail. Where it crosses a VDD M7 strap, the rail grid puts
a stack from M1 to M7 on the rail, and the strap grid puts its own 4 by 7 array of M6 to M7
cuts over the same crossing. The array has no row on the centre line, so its two middle rows
stood 7 nm from the stack's V6 cut, against 34 nm in the deck. That repeats at every crossing,
24 cuts each.

The eight M6 markers sat at the west halo of bank 4. pdngen cut the VSS M6 straps at the halo
edge, which fell inside an M7 strap, and the pad of the last rail stack stuck out past the
strap's end. The union was not a rectangle, which M6 (``RECTONLY``) forbids.

Fix
---

The strap array now has two rows at a pitch of 0.234 um, so that its cuts sit 0.117 um above
and below the centre line, 85 nm from the rail stack's cut, and still inside the 0.288 um
strap. After pdngen, an M6 strap that ends inside an M7 strap of its net is run on to that
strap's far edge, which covers the pad. Eight strap ends were extended.

========================  ===================  ===================
Item                      Before               After
========================  ===================  ===================
V6 cut spacing markers    6,432                0
M6 rect-only markers      8                    0
Strap cut array           4 x 7, 78 nm pitch   2 x 7, 234 nm rows
``check_power_grid``      passes               passes
========================  ===================  ===================

The static drop with these arrays has not been run yet.
