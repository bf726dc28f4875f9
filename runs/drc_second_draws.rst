Second and third DRC draws
==========================

The sign-off DRC check runs the rule deck on 100 of the die's 496 windows of about 10 um. The
whole sign-off run on ``f55d6b9`` passed on its draw. Two more draws ran on the same routed
layout with ``signoff run signoff/tbm.toml --only drc --seed 1`` and ``--seed 2``, each with
its own output folder.

===========  =======  ==============================================================
Draw         Windows  Result on ``f55d6b9``
===========  =======  ==============================================================
default      100      PASS, no marker beyond the stock rules
seed 1       100      FAIL, 10 markers of M5.W.3 in one window
seed 2       100      PASS, no marker beyond the stock rules
===========  =======  ==============================================================

Together the three draws covered 184 distinct windows of the 496, counted by the centres of
the via shapes in each window's layout.

The markers of the seed 1 draw::

    fail rule/M5.W.3: 10 of 'M5 horizontal width may not be an even integer multiple of its
    minimum width' at (78.57, 107.70) in tbm, (78.57, 107.76) in tbm, (78.57, 106.08) in tbm
    and 7 more; stock blocks have none

Cause
-----

The markers lay on the rail stacks of the VDD strap at x = 78.516 um, one of the regular M7
straps, at the west end of the bank channel between banks 2 and 3. The rows of that channel
started at 78.354 um, at the edge of bank 2's halo, which is inside the strap (78.244 to
78.788 um). Each stack from the strap down to a rail was therefore clipped to the part of the
strap over the row, and its M5 pad came out 0.336 um wide, 14 times the M5 minimum width of
24 nm. A scan of the merged M5 layer of the whole GDS for narrow pads whose width is an even
multiple of 24 nm found 163, all in this one column, so no other stack of the die has one.

Fix
---

The floorplan now ends every row clear of the M7 straps. After the rows are cut around the
halos, a row whose end lies under a strap is shortened to the strap's far edge, on the site
grid, and its end cap moves with it. 327 rows were shortened. The added straps at the far
ends of the bank band's rows now also lie wholly over their rows, and the floorplan stops if
any row still ends under a strap of either kind. In the bank channel above, the rows now start
at 78.840 um, and a VDD strap was added at 83.628 um, because the next VDD strap is 7.8 um in.
The feed points did not move.

=========================================  =================  =================
Item                                       ``f55d6b9``        With the fix
=========================================  =================  =================
Clipped M5 pads of an even multiple        163                0
DRC, seed 1 draw                           10 markers         PASS
Added M7 straps at row ends                18                 19
Grid share of M6, M7                       24.1%, 22.2%       24.1%, 22.4%
Static drop VDD, VSS                       2.96%, 2.39%       2.90%, 2.17%
Worst setup (func, SS), hold               +7.3 ps, +4.9 ps   +12.7 ps, +10.6 ps
=========================================  =================  =================

The figures with the fix come from a layout that also holds each input's buffer beside its
pin (run record "Timing models against the netlist"), built from a scratch checkout with both
changes, and from ``--only drc --seed 1`` and ``--only slack,electrical,ir`` runs on it. The
slack gain comes mostly from the input buffers. The whole sign-off of the closing run checks
the same layout again on the default draw.

Not checked
-----------

The seed 2 draw was not repeated on the fixed layout. The 312 windows that none of the three
draws chose were not run through the deck. The scan of M5 pads looked for this one rule only.
