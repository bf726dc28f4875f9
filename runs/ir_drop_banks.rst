Static drop at the west banks of the inner pairs
================================================

The whole sign-off run on the full design measured the static drop with the feed points of
``signoff/power.toml`` (32 a net, on the M7 straps at a 40 um pitch)::

    FAIL  ir           0 of 2 items passed, 2203 s
            fail drop/VDD: 7.804 % (at most 3), 54.6 mV at gen_bank[2].u_bank.u_sram.u_macro (67.96, 64.08)
            fail drop/VSS: 9.4346 % (at most 3), 66 mV at gen_bank[2].u_bank.u_sram.u_macro (67.96, 64.08)

Cause
-----

The drop is not spread over the block. Six of the eight pool banks sit at 0.688 to 0.691 V
(1.3% to 1.7% of drop), and only banks 2 and 6 fall to 0.645 and 0.649 V:

=====================  ===========  =================================  ============
SRAM                   VDD (V)      Feed strap over the SRAM           Drop
=====================  ===========  =================================  ============
bank 0, 1, 3, 4, 5, 7  0.688-0.691  yes                                1.3-1.7%
bank 2 (59.6-76.3 um)  0.645        no, nearest at 53.46 um             7.8%
bank 6 (252.8-269.5)   0.649        no, nearest at 247.86 um            7.3%
staging SRAMs          0.686-0.687  yes                                1.9%
=====================  ===========  =================================  ============

Every SRAM is tied to two M7 straps of each net by 218 to 220 stacks from its M4 supply pins,
so the connection is the same for all of them. The difference is where the feed points fall.
The 40 um feed grid puts a point on a strap over six banks, but banks 2 and 6 lie between two
fed straps. Their current must then run along their own M7 straps to the edges of the bank
band, 21 um on average at 0.401 ohm a square, before M6 can carry it sideways, because pdngen
cannot run M6 straps across an SRAM: the other net's stacks stand at every M4 supply pin
under each M7 strap. A trial that added M6 straps to the SRAMs' own grid built them only
between two straps of one net, with no way past the halo gap to the next bank.

No shift of the 40 um grid puts a fed strap over all eight banks, since the banks of a pair are
30.7 um apart and the pairs 51.4 um.

Not fixed
---------

The drop stays at 7.8% (VDD) and 9.4% (VSS) against the 3% limit. Ways out, to be judged by the
next run:

- M5 straps over each SRAM in its own grid, tied to the M4 supply pins and up to M7, which adds
  vertical conduction beside the M7 straps.
- Wider M7 straps: the M7 share is 17.9% of its 25%, which allows about 0.8 um in place of
  0.544 um, a third less resistance.
- A bank row arranged so that its pairs fall on the 40 um feed pitch, which is a change of the
  floorplan's bands.
