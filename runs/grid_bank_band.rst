Supply grid across the bank band
================================

The static drop failed at 7.8% (VDD) and 9.4% (VSS) at banks 2 and 6 (see the drop record).
The grid was changed in five steps, each judged by ``signoff run --only ir`` on a routed trial
layout with the feed points of ``flow/power_feeds.py``. Each step's cause was read from the
voltage and current files that the check writes (``ir/NET.voltage.csv`` and
``ir/NET.current.csv``), mapped over 15 um tiles.

Causes and fixes
----------------

1. **No M6 across an SRAM.** The stacks from each SRAM's M4 supply pins straight up to M7 stood
   at every pin under each M7 strap, so no M6 strap of the other net could pass over a bank. The
   pins now rise through M5 straps (0.12 um, 4 um pitch) over each SRAM to M6 straps over it,
   which lie in line with the core's and are joined to them across the halos after pdngen.
   The first try joined nothing on the west side of bank 2: the script took every shape of the
   other net as a blocker, M7 straps included. Only M6 shapes and vias that touch M6 block a
   join now.
2. **Thin lateral path.** With straps across the banks, the drop followed the distance from
   each bank to a fed M7 strap. The M6 pitch fell from 42 to 22 rows (5.94 um between straps of
   one net), and a 0.576 um strap of each net lies half way between the narrow ones over each
   SRAM. A single wider strap that met the core's narrow one at the halo left 648 ``Rect Only``
   markers on M6 in the router's closing check, so each strap keeps one width from end to end.
3. **Short rows beside the staging SRAMs.** The 2 um gaps between the halos of bank 3 and the
   spill buffer, and of the refill buffer and bank 4, held rows that no VSS M7 strap crossed.
   The worst instance sat there. These rows are removed before the taps are placed.
4. **Rail ends far from a strap.** Rows in the bank channels are about 10 um long, and the
   regular 8.1 um pitch left up to 8 um of 18 nm rail past the last strap of one net. Clock leaf
   buffers at such ends read 3.8% to 4.2%. The floorplan now adds an M7 strap of a net wherever
   a row of the band ends more than 3 um from that net's straps (17 straps).
5. **Feed points and banks.** The VSS excess over VDD lay on the banks that had no fed VSS strap
   over them: the 40 um feed grid put VDD points over six banks and VSS points over four. The M7
   grid moved by 0.756 um (offset 3.456 um), which puts VDD points over five banks and VSS points
   over six.

Results
-------

=============================================  ==============  ==============  =======  =======
Trial                                          VDD drop        VSS drop        M6       M7
=============================================  ==============  ==============  =======  =======
before, stacks to M7 (``2f65a9f`` flow)        7.83%           9.43%           3.8%     18.0%
M5 straps, M6 over SRAMs, west joins missing   7.41%           7.82%           n/a      n/a
joins on M6 only                               3.94%           5.72%           n/a      n/a
22-row M6 pitch, short rows removed            3.45%           4.96%           n/a      n/a
narrow and wide M6, end straps at 4.5 um       2.54%           2.99%           24.0%    20.7%
=============================================  ==============  ==============  =======  =======

The trial with a single 0.864 um M6 strap of each net over the SRAMs read 4.16% and 3.79%
on a layout whose router check left the 648 M6 markers, and was dropped. The shares are the
project's grid check on the same layouts. ``n/a`` marks trials whose share was not measured.

The grid of the last row with the moved M7 grid (step 5) and a 3 um reach was built on the
closed RTL (``76a3b0f``). Its whole sign-off runs are recorded under "Whole sign-off on the frozen RTL".

What it costs
-------------

The M6 straps over the banks take about a fifth of the M6 tracks there, where the return
network runs (645 wires over a bank against about 1,070 free tracks, 60%). The router's closing
check on the trial layouts ended with no marker, and setup met at the slow corner in the
flow's own timing. The M5 straps lie over the SRAMs only, where no standard cell sits.

The floorplan check in CI counted an M6 track as taken wherever a strap lay on it, over any
length, and read 29.9% on this grid, because the straps over the SRAMs cover their tracks for
17 um only. It now counts the covered length, as the grid check on the routed design does, and
reads 24.1% on the placed design, the same as that check. On a copy of the placed DEF with every
M6 strap four times as wide, it reads 62.8% and fails.

The analysis counts each pool bank at its Liberty power (about 3.1 mW) plus the 4 mW that the
limits add, and each staging SRAM at about 3.1 mW plus 3 mW, so the SRAMs count about 40 mW more
than the requirements' 4 mW and 3 mW. The figures above carry that load.
