Feed points on a 40 um lattice and the grid counted by tracks
=============================================================

The specification puts the block's feed points on its M7 straps at a 40 um pitch, where the
chip's bumps land, and allows the grid 25% of the M6 and M7 tracks, because the read-return
buses must find tracks on M6 and M7 between the straps. The release 1.4 flow met neither as
written, although both were reported as met.

Cause
-----

**Feed points.** ``flow/power_feeds.py`` laid a 40 um grid over the core and moved each point to
the nearest M7 strap of its net. The straps of one net repeat every 8.1 um, which does not
divide 40 um, so the points drifted off the grid: VSS columns every 40.5 um (up to 2.5 um off)
and VDD columns 32.4 to 40.5 um apart (up to 4.0 um off). No 40 um bump array lands on those
64 points, and the 2.93% drop of the release was computed at them.

**Track share.** Over the SRAMs only M6 is free for a horizontal return wire, and the M6 straps
over the eight banks lie at the same offsets, so a track that a strap covers over any bank is
closed to a wire that crosses the bank row. Counted that way the grid took 29.9% of the M6
tracks. The floorplan check had been changed to count covered length instead (24.1%), and the
README gave that figure as a share of tracks. The excess came from the 0.576 um straps that lie
half way between the core's straps over every SRAM: at 12 tracks each, 28 of them over the bank
row took 330 tracks of their own, while the core's 0.288 um straps run in line over the SRAMs.

The drop map of the reference (``ir/VDD.voltage.csv`` in 15 um tiles) put the VDD worst at
banks 5 and 6 together, 20.5 mV each, while the other banks read 7 to 12 mV. Both drew on the
VDD column at x = 248.6 um, which lies in the 4 um gap between them, over neither SRAM, so each
bank's current crossed the halo on the bridged M6 straps to reach it. The VSS column at
x = 252.7 um lies 1 um inside bank 6 and fed banks 5 and 6 at 10.7 and 9.6 mV. A fed strap over
a bank matters more than the distance to it.

Fix
---

* The feed points of each net lie on a lattice of exactly 40 um, and the M7 straps are laid out
  from it at 8.0 um for each net, a fifth of the feed pitch. The VDD lattice starts at
  (13.6, 26.16) um and the VSS lattice at (15.1, 6.16) um, so that the rows of the two nets
  alternate every 20 um, and each VSS strap lies about 1.5 um east of a VDD strap. The columns
  lie over six pool banks and both staging SRAMs, and banks 2 and 5 lie 4.5 to 7.4 um from a fed
  column inside their neighbour. The x origins also keep the row ends at the halos clear of the
  straps except in the engine channel, where 189 rows end 0.27 um short (327 rows were
  shortened before).
* Each VSS strap centre lies on a cell site boundary, up to 27 nm from its place on the 8.0 um
  pitch, so every VSS feed site still lies on its strap. See "DRC on the first lattice" below.
* ``flow/power_feeds.py`` reads the lattice from ``flow/setup.tcl`` and stops with a message for
  each site that no M7 strap of its net covers, writing nothing. ``signoff/power.toml`` says in
  its header that the script generated it. ``make power-feeds-bad`` runs it on a copy of the
  floorplan whose M7 straps are stretched to an 8.1 um pitch: 56 of the 64 sites fail and no
  file is written.
* The M6 straps half way between the core's over the SRAMs are 0.288 um, the core's width, in
  place of 0.576 um. The M6 pitch (22 rows) and the core's straps are unchanged.
* The floorplan check and the grid check count a track as taken when a strap of either net
  covers it anywhere along the core, judge the 25% on that count and print the covered length
  beside it. ``make floorplan-check-bad`` and ``make check-grid-share-bad`` move the M6 straps
  over bank 0 up by 1 um in a copy of the placed or routed DEF. The length share stays at 20.9%
  and the track share rises to 42.3%, which both checks fail.

DRC on the first lattice
------------------------

The first layout of the lattice (``912970f``, every strap exactly on the 8.0 um pitch) met the
drop, the shares and timing, but the rule deck failed it::

    FAIL  drc          3 of 4 items passed, 395 s
            fail rule/V1.S.3: 17 of 'Min. corner-to-corner spacing between two V1 instances—both
            without a 5 nm M2 end-cap : 30nm' at (158.85, 123.68) in tbm, (158.85, 133.94) in tbm,
            (159.35, 137.14) in tbm and 14 more; stock blocks have none

Every marker lay at the outer V1 cut of a VSS rail stack, and the other cut was the scan flop's
own V1 beside its VSS rail (``SDFHx1``, M2 from 157.837 to 158.855 um at the first marker),
which the routing ECO cannot move. The 8.1 um pitch is 150 sites of 54 nm, so every regular
strap of the old grid was centred on a site boundary. 8.0 um is not a whole number of sites, so
the strap centres of the first lattice fell anywhere from 0 to 53 nm past a boundary, and the
markers lay at straps 10 to 26 nm past one.

Three trials put strap centres on site boundaries and each stopped on a check that the grid
does not judge, because the placement moved:

* Every strap on a boundary: ``check_spares`` failed, the decode cluster 7.4 um from
  ``u_engine.u_mover.kind[0]`` (limit 5 um). The cluster was placed 3.9 um from it, and the
  legalization after the clock structure pushed the register 3.5 um north.
* The same with the VSS lattice 40 nm further east: the routing ECO stopped with one signal V1
  cut still beside a rail stack after three rounds.
* Both lattice origins on site boundaries: the ECO stopped the same way, at a pin of
  ``_028747_`` whose only access lay beside a VDD stack's outer cut.

The layout of the flow keeps the VDD straps exactly on the lattice, as in the first layout, and
puts only the VSS straps on site boundaries, since no marker lay at a VDD strap.

Results
-------

Each layout was built with ``make layout FLOW_THREADS=8`` from the release 1.4 RTL. Each drop
comes from ``signoff run signoff/tbm.toml --only power,ir -j 8``, and the timing from
``--only slack``, each with its own ``--out``. The track shares are ``make check-grid-share`` on
the routed DEF. The first lattice's figures come from a build whose flow differed from
``912970f`` in comments only, and ``make layout`` from ``912970f`` gave the same floorplan DEF,
final DEF and netlist, byte for byte.

==================================  =======================  =======================  =======================
Item                                Before (``e3a0b38``)     First lattice            Flow (``973156f``)
                                                             (``912970f``)
==================================  =======================  =======================  =======================
Feed points                         off a 40 um grid         on 40 um lattices        on 40 um lattices
M6 tracks taken                     693 of 2,320, 29.9%      567 of 2,320, 24.4%      567 of 2,320, 24.4%
M6 covered length                   24.1%                    20.9%                    20.9%
M7 tracks taken                     1,040 of 4,640, 22.4%    949 of 4,640, 20.5%      960 of 4,640, 20.7%
M7 covered length                   22.4%                    20.5%                    20.7%
Free M6 tracks over the bank row    772 of 1,312             898 of 1,312             898 of 1,312
Worst VDD drop                      2.93% (20.5 mV),         2.48% (17.3 mV),         2.73% (19.1 mV),
                                    bank 6 SRAM              ``clock_tap_centre_10``  ``clock_north``
Worst VSS drop                      2.53% (17.7 mV),         2.20% (15.4 mV),         2.55% (17.9 mV),
                                    ``clock_lead_north_4``   ``clock_lead_south_3``   ``clock_lead_south_3``
Worst bank, VDD and VSS             20.5 and 11.0 mV         12.5 and 12.1 mV         12.5 and 12.1 mV
Power on the workload               84.61 mW                 84.24 mW                 84.46 mW
Setup and hold (sign-off)           not run                  +9.9 and +0.9 ps         +17.7 and +2.8 ps
Rule deck (100 windows)             not run                  17 V1.S.3 markers        pass, and ``--seed 1``
Runs in ``build/signoff``           ``ir_1``                 ``ir_2``, ``slack_2``,   ``ir_7``, ``slack_7``,
                                                             ``layout_2``             ``layout_7``,
                                                                                      ``drc_seed1_7``
==================================  =======================  =======================  =======================

The items of the flow layout's drop check, from its ``report.json``::

    drop/VDD  2.734 % (at most 3), 19.1 mV at clock_north (152.928, 128.79)
    drop/VSS  2.5519 % (at most 3), 17.9 mV at clock_lead_south_3 (83.592, 12.42)

No bank is the worst point of either rail any more. Each bank reads 7.2 to 12.5 mV, the highest
at banks 2 and 5, which draw on columns over their neighbours, and the banks read the same on
both lattice layouts. The worst points are clock buffers far from a feed site of their net:
``clock_north`` in the north band, 26 um from the nearest VDD site, and the lead tap
``clock_lead_south_3`` in the south strip, 13 um from a VSS site. Their drop moves with the
placement, by 0.25% on VDD and 0.35% on VSS between the two lattice layouts, whose grids differ
only in the VSS straps, by at most 27 nm. With 898 free M6 tracks over the bank row, the 645
return wires that cross a bank use 72% of them, against 84% before.

Timing held on both lattice layouts. On the flow's layout sign-off passed all 45 slack items,
with setup +17.7 ps (func SS, ``u_engine.u_pages.cancel_next[1]`` to a clock gate's enable in
the page table) and hold +2.8 ps (func and shift FF, a scan hop from ``u_page_table.frame[533]``).
Trial 6 of the integration trials read +13.6 and +3.0 ps on the old grid. The flow's clock tree
check read 55.6 ps of skew and 328.3 ps of insertion at the slow corner, and all layout checks
(top layers, grid share, SLVT 4.2%, clock tree, spares, scan shift) and the floorplan check
passed. The routing ECO moved 93 signal V1 cuts off the rail stacks' cut edges in its first
round and found none in its second.

What was not run
----------------

The lattice with the old 0.576 um straps over the SRAMs was not built, so the table does not
split the drop between the two changes. The rule deck ran on two draws of 100 of the die's 496
windows (the default and ``--seed 1``), not on the whole die. The routing, LVS, grid, macro and
placement checks of sign-off ran on both lattice layouts and passed, and those of the
reference were not run again. The drop at the specification's SRAM load alone, the electrical and clock checks and a
whole sign-off run were not run. The SRAMs have typical-only views, so the drop and the timing
that touches them are estimates. Whether a layout passes the spare decode cluster's 5 um and the
routing ECO's three rounds depends on the placement, as the three trials above show, and this
grid change does not touch those stages.
