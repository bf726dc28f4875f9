Power grid with M6 straps under M7
==================================

The first grid put M1 rails, M6 straps of 0.544 um and M7 straps of 0.544 um in one pdngen
grid, with stacks from M7 down to the rails. pdngen stopped with an error, because the M1
channel from (2.16, 3.771) to (308.34, 5.139) um, and others like it, could not be connected
for VDD and VSS.

Cause
-----

A stack from M7 to M1 passes through M6. A wide M6 strap covers two rails, one of each net, so
the rail of the other net under it can never reach M7. Narrowing the strap to 0.288 um and
centring it on a rail of its own net cleared the other net, but pdngen still refused every
stack that meets an M6 strap of its own net, so the rail under each strap stayed open. Tying
that rail to the strap directly (M1 to M6) made via walls along the whole rail on M2 to M5,
which would block vertical routing on M3 and M5.

Fix
---

The M6 straps went into a second core grid with their own M6 to M7 cuts. The rail grid then
stacks through them freely, and ``check_power_grid`` passes on both nets. The M7 pitch came
down from 10.8 um to 8.1 um so that every 10 um channel between banks holds a strap of each
net.

====================  =============================  =============================
Item                  First try                      Now
====================  =============================  =============================
M6 straps             0.544 um, one grid with rails  0.288 um on own rail, own grid
M7 straps             0.544 um, 10.8 um pitch        0.544 um, 8.1 um pitch
pdngen                stops, channels unrepaired     builds, supplies connected
M6 track share        n/a                            6.6%
M7 track share        n/a                            18.1%
====================  =============================  =============================

Open: five VSS M6 straps that cross the staging SRAMs' height are dropped by pdngen, so VSS
has no M6 strap from 21 um to 67 um. The static drop has not been run yet.
