Hold buffers of the routed design
=================================

The signed-off layout (``f55d6b9``) carries 8,155 hold buffers, 12.6% of its 64,769 placed
cells and 677 µm² of its 8,904 µm² of cell area. In that layout hold was repaired after the
clock tree and after global routing, each to a 10 ps margin on its own estimate, and after
detailed routing on extracted wires. For these repairs the flow frees ``scan_en`` from its
case analysis, so that the shift paths are repaired too.

You can class the buffers of any routed build with ``make hold-buffers``, and point
``HOLD_RESULTS`` at another build's results folder. Each buffer is classed by the worst hold
path through its output at the fast corner, timed as the flow times it with ``scan_en`` free.
A path that ends at an SI pin is a scan shift hop, one that starts at ``scan_en`` or ends at
an SE pin belongs to the scan enable, and the others end at an SRAM pin, start at an input
port, or run between registers. The stage is the first stage netlist that names the buffer.
The same buffers are then timed with the committed constraints of ``func`` (``scan_en`` at 0)
and ``shift`` (``scan_en`` at 1), on the final SPEF at both corners. The count stops with
an error on a mode that it does not know, on a missing SPEF and on a database without hold
buffers, and the first two were tried.

Classes in the signed-off layout
--------------------------------

The slack columns give the worst hold slack of the paths through the class's buffers, in ps.
For every one of the 8,155 buffers the fast corner reads the lower slack, so the fast corner
is the one that needs them.

======================  =======  ==========  =====  =====  =====  =====  =====
Class                   Buffers  Area (µm²)  CTS    GRT    Route  Slow   Fast
======================  =======  ==========  =====  =====  =====  =====  =====
Scan shift hop (SI)     4,162    337.9       2,039  907    1,216  35.8   14.1
Scan enable (SE)        177      16.5        169    8      0      161.1  67.5
SRAM pins               112      8.3         24     30     58     62.7   21.9
Input port to register  3,199    274.5       1,525  1,577  97     50.2   23.3
Register to register    505      39.6        40     430    35     69.2   26.1
All                     8,155    676.7       3,797  2,952  1,406
======================  =======  ==========  =====  =====  =====  =====  =====

CTS, GRT and Route give the buffers added after the clock tree, at global routing and after
detailed routing. In ``func`` and in ``shift`` every class has the same slack as above, to
0.1 ps, except the scan enable class, which neither mode times because ``scan_en`` is a
constant in both. The count's own report of the hops reads::

    scan hops 8899, across clock leaves 3953, with hold buffers 2676, of those across leaves 2640

Causes
------

Scan shift hops. The chains are stitched by location after the first global placement, when
no clock tree exists yet. In the signed-off layout 3,953 of the 8,899 hops join two registers
on different clock leaves, and 2,640 of the 2,676 hops that carry hold buffers are among
them. A hop is a short QN to SI wire without logic, so a capture leaf that is later than the
launch leaf needs delay in the hop. Note that tying ``scan_en`` to 0 does not remove the SI
check: ``func`` times these paths exactly as the flow does, so they must be met in both modes.

Scan enable. The flow gave ``scan_en`` a delay from the clock edge at the port, where every
other input counts from the mean clock arrival. The hold check at each SE pin therefore asked
for the whole insertion delay, and the buffers in front of the enable tree added up to 337 ps.

SRAM pins. The pool SRAMs need 50 ps of hold at every corner. Only 112 buffers serve them,
58 of which were added after detailed routing.

Input ports. Every input has a minimum delay of 0 from the mean clock arrival, the most that
the locked limits allow. A register at a port whose leaf is later than the mean needs that
difference, its hold time and the 8 ps uncertainty as delay behind the port buffer. At the fast
corner, for example, ``m_axi_rdata[207]`` arrives at 183.9 ps and its register's clock at
220.8 ps, so about 30 ps are needed. Of these buffers 1,220 sit on ``m_axi_rdata`` and 1,650
on the ``px*_req_wdata`` ports.

Register to register. These are short paths between neighbouring registers on different
leaves, 430 of them padded at global routing.

Padding beyond need. On the final wires most paths through the buffers keep far more than
the 10 ps margin. At the fast corner the median is 28 ps for the scan hops, 40 ps for the
input ports and 44 ps for the register paths, and sign-off reads the same (37.7 ps for
``m_axi_rdata[207]``, where the count reads 39.2 ps). The placement estimate and the extraction
of the final netlist agree on these paths to about 2 ps, so the wire estimate is not the
cause. At global routing the worst hold slack before the hold repair was -0.1 ps, yet the
repair gave the 1,365 ends between 0 and 10 ps 2,722 buffers and resized 920 cells, because a
repair to a margin of 0 or more also pads ends that meet hold. No later stage takes a buffer
out.

Changes tried
-------------

The trials were built one after the other with ``make layout`` in one build folder outside
the checkout, each from the floorplan on. An unchanged build first gave the signed-off netlist
bit for bit, and every trial kept the floorplan and the placement of the reference.

A. The chains are reordered by clock leaf right after the clock tree is built
(``flow/restitch.tcl``). Within each chain the registers of one leaf follow each other in
their placed order, the leaves follow in the order of their mean place in the chain, and the
last register stays last, so chain lengths and ends are unchanged. ``scan_en`` gets its delay
from the mean clock arrival, as in the shift constraints. Hops across leaves fell from 3,953
to 621.

B. As A, and hold repair after the clock tree and at global routing may use the LVT HB delay
cells, which the platform bars with the other fractional drives. An HB4xp67 gives about twice
the delay of a BUFx2 for the same area.

C. As B, with a hold margin of 0 at global routing. The repair there still padded ends that
met hold, with 2,280 cells, and ended at 8.5 ps, so C was not signed off.

D. As B, with a hold margin of -1 ps at global routing, which ends that padding. Hold at
global routing then read -0.1 ps, and the repair after detailed routing added 1,627 buffers on
extracted wires.

The sign-off figures come from ``signoff run --only slack,electrical`` on each layout, in ps.

===================================  ============  ============  ============  ==========  ============
Item                                 Reference     A             B             C           D
===================================  ============  ============  ============  ==========  ============
Hold cells                           8,155         4,483         3,523         3,740       2,693
Hold cell area (µm²)                 676.7         363.9         235.7         248.8       210.2
Placed cells                         64,769        61,253        60,276        60,493      59,446
Cell area (µm²)                      8,904.5       8,568.2       8,428.3       8,443.6     8,410.3
Utilization                          53.1%         52.3%         52.0%         52.1%       52.0%
Flow's final setup / hold            1.9 / 11.5    1.6 / 11.8    4.1 / 12.4    3.9 / 12.3  5.3 / 10.6
Clock insertion / skew, slow corner  310.0 / 58.6  310.2 / 62.5  312.7 / 63.1  not run     312.2 / 60.7
Sign-off setup, func SS              +7.3          +5.4          +5.8          not run     +10.7
Sign-off hold, worst (shift FF)      +4.9          +9.1          +5.4          not run     +6.0
Sign-off hold, func FF               +11.3         +11.2         +12.1         not run     +11.6
Electrical limits                    pass          pass          pass          not run     pass
Scan shift simulation                pass          pass          pass          not run     pass
Top layers, grid share, SLVT share   pass          pass          pass          not run     pass
===================================  ============  ============  ============  ==========  ============

The worst hold at sign-off is in each of these layouts the removal check of ``rst_n`` at the
main reset synchronizer in ``shift``, which the two reset delay buffers of the placement stage
set and no hold repair touches. A and B missed the reference setup by 1.9 and 1.5 ps on the
same path, from ``m_axi_wready`` to the write order register. In B its data path was 0.9 ps
faster than in the reference, and the whole loss came from the port budget's reference
register, whose clock arrived 2.6 ps later.

D is kept, and the flow now carries it. It meets setup by 10.7 ps and hold by 6.0 ps at
sign-off, against 7.3 and 4.9 ps, with 5,462 fewer hold cells and 494 µm² (5.5%) less cell
area. Floorplan, grid and placement are those of the reference, and the M6 and M7 track
shares stay at 24.1% and 22.2%. On D the sign-off checks of placement, grid, routing, DRC and
LVS passed as well, so the HB cells pass the rule deck and the connectivity check. Its
classes:

======================  =======  ==========  =====  =====  =====  =====  =====
Class                   Buffers  Area (µm²)  CTS    GRT    Route  Slow   Fast
======================  =======  ==========  =====  =====  =====  =====  =====
Scan shift hop (SI)     522      36.9        188    41     293    39.9   18.7
Scan enable (SE)        1        0.1         0      0      1      103.8  44.0
SRAM pins               95       6.7         18     0      77     89.6   21.5
Input port to register  1,920    155.1       613    138    1,169  48.4   13.3
Register to register    155      11.5        27     41     87     71.2   28.2
All                     2,693    210.2       846    220    1,627
======================  =======  ==========  =====  =====  =====  =====  =====

The 220 cells under GRT come from the setup repair at global routing, which also mends hold.

On the current flow
-------------------

While the trials ran, the flow changed in two places: every row now ends clear of the M7
straps, and each input's buffer is held beside its pin. The change of D was therefore built
again on that flow (E), and the flow was built once without it (H) for comparison. The
sign-off figures are again those of ``--only slack,electrical``, in ps.

===================================  ============  ============
Item                                 H             E
===================================  ============  ============
Hold cells                           8,942         3,070
Hold cell area (µm²)                 739.4         232.9
Placed cells                         65,962        60,435
Cell area (µm²)                      8,945.5       8,465.7
Utilization                          53.2%         52.1%
Flow's final setup / hold            17.1 / 11.2   12.9 / 12.1
Clock insertion / skew, slow corner  315.7 / 60.9  309.2 / 56.0
Sign-off setup, func SS              +12.7         +21.8
Sign-off hold, worst                 +10.6         +12.0
Sign-off hold, func FF               +10.6         +12.0
Electrical limits                    pass          pass
Scan shift simulation                not run       pass
Top layers, grid share, SLVT share   pass          pass
===================================  ============  ============

The classes of E, with those of H in parentheses:

======================  =============  =============  =====  =====  =====  =====  =====
Class                   Buffers        Area (µm²)     CTS    GRT    Route  Slow   Fast
======================  =============  =============  =====  =====  =====  =====  =====
Scan shift hop (SI)     424 (3,478)    30.1 (277.3)   131    19     274    42.7   18.3
Scan enable (SE)        4 (217)        0.3 (20.0)     2      2      0      87.9   37.8
SRAM pins               475 (1,014)    30.5 (86.0)    409    18     48     90.7   23.0
Input port to register  2,072 (3,809)  165.1 (324.7)  956    102    1,014  49.6   18.2
Register to register    95 (424)       7.0 (31.6)     2      27     66     62.8   25.3
All                     3,070 (8,942)  232.9 (739.5)  1,500  168    1,402
======================  =============  =============  =====  =====  =====  =====  =====

On this flow the change gains more than on the reference: setup at sign-off rises from +12.7
to +21.8 ps and hold from +10.6 to +12.0 ps, with 5,872 fewer hold cells and 480 µm² (5.4%)
less cell area. The worst hold of both is now a scan hop at the fast corner, the same in ``func``
and ``shift``. The SRAM class grew in both builds (1,014 cells in H against 112 in the
reference), so that growth comes with the flow's own change and not with this one.

Not checked
-----------

Sign-off ran slack and electrical limits on A, B, D, E and H, and placement, grid, routing,
DRC and LVS on D, where all passed. Equivalence, the gate-level bench, IR drop and antennas
were run on none of them and come with the next whole sign-off run. The scan shift step of
``make layout`` stopped when ``BUILD`` was an absolute path, because it read the chain report
below the checkout. It now reads the report by its absolute path, and so passed on E, while
the runs of A, B and D came from a checkout whose ``build`` links to the build folder. H was
built before that fix and has no scan shift run.

Later
-----

These causes remain and are the first area recovery for a later release. Each gain is an
estimate on D.

Padding beyond need. 1,537 of D's 2,693 hold cells (117 µm²) give delay beyond a 10 ps
margin on the final wires at the fast corner, and sign-off reads the paths checked to within
2 ps of the count. The repairs ended at 10 ps on their own view, so some step between a repair
and the final timing adds 20 to 30 ps of hold slack to these paths, and it was not found here.
Finding it can save up to 1,500 cells and 117 µm².

Pixel write data. The ``px*_req_wdata`` registers hold about 1,000 of the input port cells
(80 µm²), and their setup slack at sign-off is at least 254 ps. A clock leaf up to 30 ps ahead
of the mean arrival, within the 47 ps that registers at ports may differ from it, would take
the delay that they need. The AXI read data registers cannot follow, because their enable from
``m_axi_rvalid`` has only 15 ps of setup slack.

Delay cells after detailed routing. The repair there still runs with the HB cells barred,
and in D it added 1,627 BUFx2 and BUFx4 cells of 125 µm². With the delay cells, as at the clock
tree, about 60 µm² would be saved.

SRAM pins on the current flow. In E 475 cells sit before SRAM pins, 409 of them from the
clock tree stage, against 95 in D. The cause came with the flow's own change and was not
examined here.

Scan hops across leaves. 322 of the 621 hops that still join two leaves carry hold cells (522,
37 µm²). Ordering the leaves of a chain so that each hop runs from a later leaf to an earlier
one would remove most of them, at the cost of longer hops.

Where the SRAM class grew
-------------------------

The current flow differs from the signed-off layout by two changes that came before the hold
trials: each input's buffer is held beside its pin (``45b8416``), and every row ends clear of
the M7 straps (``361dbb8``). With both, the SRAM class grew from 112 to 1,014 cells (H). Each
change was picked alone onto ``f55d6b9``, where both applied cleanly, built with ``make final``
on four layout threads in a build folder of its own, and counted with ``make hold-buffers``.
The thread count does not move the layout, because the current flow on four threads gave a
placed DEF equal to that of E, which was built on eight. ``f55d6b9`` itself was therefore not
built again, and its figures are those above.

=======================  ==========  =============  =============  ===========
Class                    f55d6b9     Input buffers  Row ends       Both (H)
=======================  ==========  =============  =============  ===========
Scan shift hop (SI)      4,162       3,748          2,852          3,478
Scan enable (SE)         177         140            187            217
SRAM pins                112         366            709            1,014
Input port to register   3,199       2,470          3,428          3,809
Output port              0           33             0              0
Register to register     505         45             246            424
All                      8,155       6,802          7,422          8,942
Area (µm²)               676.7       569.5          601.5          739.5
SRAM, CTS / GRT / Route  24/30/58    166/156/44     407/17/285     331/679/4
Flow's final setup/hold  1.9 / 11.5  5.6 / 12.2     20.7 / 10.1    17.1 / 11.2
=======================  ==========  =============  =============  ===========

Each change moves the SRAM class by itself, the row ends by more. In every build nearly all of
the growth sits on the ``wd_in`` pins of the two staging SRAMs (286 of the 366 cells at the spill
buffer with the input buffers, 582 of the 709 with the row ends, against 85 in ``f55d6b9``). The
pool banks keep 16 to 29 cells in every build. The data path from the launching register's clock
pin to a staging SRAM pin, without hold cells, takes 58 to 65 ps on average at the fast corner in
every build, so neither change moved the registers away from the SRAMs.

Cause
~~~~~

The class follows the clock tree. The refill buffer is written from
``u_engine.u_axi_read.beat_data`` and the spill buffer from ``u_engine.u_mover.hold_low`` and
``hold_high``, all behind clock gates that the tree builder feeds from one leaf net, early enough
to balance the stages behind the gates. The SRAM clock pins are plain sinks of the tree. In
``f55d6b9`` both SRAMs hang on leaves below that same net, so a hold check at ``wd_in`` shares
134 ps of clock path with its launch and gets 18.7 ps of reconvergence credit (the late less the
early arrival at the last shared cell). In the other builds the tree builder split the SRAM clock
from the gates higher up, and the credit fell to between 8.3 and 15.3 ps, and to about 8.5 ps
wherever the split lies near the root. The SRAM needs 50 ps of hold and a bus has 256 bits of
slightly different delay, so losing 10 ps of credit puts most bits of a bus under the 10 ps margin
of the repair after the clock tree. The row ends moved the split of the spill buffer up to
61.5 ps, seven clock cells above its SRAM, whose late arrival then comes 9.8 ps after the
registers' early one.

The figures come from ``checks/hold_buffers/sram_clocks.tcl`` on the final SPEF at the fast
corner, as means over the 256 ``wd_in`` paths of each SRAM. The last column gives the SRAM's late
clock arrival less the register's early one, as the hold check takes them before the credit. The
cells are the SRAM class's cells at those pins.

=============  =======  ==================================  ===========  ============  =====
Build          Buffer   Last clock cell shared, early (ps)  Credit (ps)  SRAM - reg.   Cells
=============  =======  ==================================  ===========  ============  =====
f55d6b9        refill   ``clkbuf_leaf_6_clk`` 134.0         18.7         -7.3          1
f55d6b9        spill    ``clkbuf_leaf_6_clk`` 134.0         18.7         -6.9          85
Input buffers  refill   ``clkbuf_4_1__f_clk`` 108.6         14.7         -6.5          47
Input buffers  spill    ``clkbuf_leaf_0_clk`` 59.9          8.3          -12.8         286
Row ends       refill   ``clkbuf_4_1_0_clk`` 112.1          15.3         +1.4          82
Row ends       spill    ``clkbuf_2_0__f_clk`` 61.5          8.4          +9.8          582
Both (H)       refill   ``clkbuf_leaf_0_clk`` 64.2          8.8          -1.8          493
Both (H)       spill    ``clkbuf_leaf_0_clk`` 64.2          8.8          -3.6          450
E              refill   ``clkbuf_leaf_0_clk`` 63.9          8.7          -2.1          250
E              spill    ``clkbuf_leaf_0_clk`` 63.9          8.7          -4.6          196
=============  =======  ==================================  ===========  ============  =====

One bit of the spill buffer at the fast corner, in ``f55d6b9`` and with the row ends alone, where
it carries four hold cells of which the last is shown (ps)::

    f55d6b9
      13.4  134.0 ^ clkbuf_leaf_6_clk/Y (BUFx12f_ASAP7_75t_SL)
      13.9  147.8 ^ u_engine.u_mover.u_hold_low_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
       1.2  187.0 ^ u_engine.u_mover.hold_low[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      11.4  229.4 ^ hold21132/Y (BUFx2_ASAP7_75t_L)
       2.1  249.2 v u_spill_buffer.u_macro/wd_in[5] (fakeram7_64x256)
      27.0  179.7 ^ clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_SL)
       2.9  182.6 ^ u_spill_buffer.u_macro/clk (fakeram7_64x256)
     -18.7  171.9   clock reconvergence pessimism
              27.3   slack (MET)

    Row ends alone
      23.7   61.5 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_SL)
      19.1  155.5 ^ u_engine.u_mover.u_hold_low_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
       1.0  195.9 ^ u_engine.u_mover.hold_low[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       9.3  267.6 ^ hold23057/Y (BUFx2_ASAP7_75t_L)
       2.7  288.7 v u_spill_buffer.u_macro/wd_in[5] (fakeram7_64x256)
      16.1  203.2 ^ clkbuf_leaf_112_clk/Y (BUFx12f_ASAP7_75t_SL)
       3.7  206.9 ^ u_spill_buffer.u_macro/clk (fakeram7_64x256)
      -8.4  206.4   clock reconvergence pessimism
              32.3   slack (MET)

Neither change aims at the clock. The tree builder clusters sinks by place, so any change of
placement can move the split. The row ends change every row and so the whole global placement,
while the input buffers move the port buffers and the repair after them.

Fix tried
~~~~~~~~~

The fix belongs in the clock tree stage, where it leaves both changes as they are. Right after
the tree is built, each staging SRAM's clock pin gets a ``BUFx8`` beside the pin, fed from the
net that feeds the gates of the registers that drive its ``wd_in`` pins, which the stage finds by
walking back from those pins (``clknet_leaf_5_clk`` for both SRAMs here). This was built on the
current flow as F, with the change to ``flow/cts.tcl`` kept out of the repository. Its sign-off
figures come from ``signoff run --only slack,electrical``, in ps.

======================================  ==============  =============
Item                                    E               F
======================================  ==============  =============
Scan shift hop (SI)                     424             428
Scan enable (SE)                        4               4
SRAM pins, CTS / GRT / Route            475, 409/18/48  195, 177/0/18
Input port to register                  2,072           2,124
Register to register                    95              130
All hold cells                          3,070           2,881
Hold cell area (µm²)                    232.9           226.2
Credit at ``wd_in``, refill / spill     8.7 / 8.7       17.7 / 17.7
Flow's final setup / hold               12.9 / 12.1     14.6 / 12.1
Clock insertion / skew, slow corner     309.2 / 56.0    319.3 / 63.3
Skew, fast corner                       42.3            42.5
Sign-off setup, func SS                 +21.8           +13.7
Sign-off hold, worst                    +12.0           +12.4
Electrical limits                       pass            pass
======================================  ==============  =============

The credit is back and the SRAM class falls by 280 cells, but each buffer hangs a branch of 50 to
60 µm on the gates' net. That delays the gated engine registers by 2 to 6 ps, so insertion and
skew grow, within the specification's 350 and 80 ps, and the input port class grows by 52 cells.
Sign-off setup falls by 8.1 ps. Its worst path is now the enable from ``m_axi_rvalid`` into
``u_engine.u_axi_read.beat_data[248]``, with six hold cells on it. F is therefore not taken into
the flow as it stands.

The cell and its place set the trade. Each variant below was timed on the estimate after the
clock tree, on the placement of E. The gated register is ``u_engine.u_axi_read.beat_data[248]``,
and the skew is taken as the clock tree check takes it.

==========================================  ===============  =============  ==============  =========
Variant                                     SRAM clock,      ``wd_in``      Gated reg.,     Skew,
                                            early fast (ps)  bits < 10 ps   late slow (ps)  slow (ps)
==========================================  ===============  =============  ==============  =========
Tree as built (E)                           156.5            163            308.5           57.5
BUFx4 beside the pin                        166.0            159            312.2           40.1
BUFx8 beside the pin (F)                    160.1            29             312.5           53.9
BUFx12f beside the pin                      155.9            0              313.7           64.0
BUFx8 beside the pin, fed one level up      145.1            0              315.6           80.7
BUFx4 beside the gates' driver, then BUFx8  174.5            390            309.6           25.8
==========================================  ===============  =============  ==============  =========

A buffer with no branch on the gates' net leaves the gated registers alone but clocks the SRAM too
late, and one that clocks the SRAM early enough to clear the margin loads the gates' net or
widens the skew. A cure that was not tried is to place the gates of ``beat_data``, ``hold_low``
and ``hold_high`` beside the SRAM clock pins, so that a short branch serves both.

The BUFx4 variant was built as well. Its routing ECO left one V1 cut of net ``_009812_`` at
(94.45, 19.12) µm beside a rail stack after three rounds and stopped the build. Fill and
extraction were then run on its routed database for the count alone, which gave 424 SRAM cells
and 3,346 in all.

Not checked
~~~~~~~~~~~

The two single-change builds ran no sign-off check, and F ran slack and electrical limits only.
The scan shift simulation, DRC, LVS, antennas, IR drop and equivalence were run on none of them.
The staging and pool SRAMs have a typical view only, so every figure at their pins is an
estimate. ``sram_clocks.tcl`` runs in a layout session as the hold buffer count does, with
``SRAM_DATABASE``, ``SRAM_PARASITICS`` and ``SRAM_OUT`` in place of the ``HOLD_`` variables, and
it stops on a file that it cannot read, which was tried with a missing SPEF.

Release 1.1
-----------

Release 1.1 built the clock from a designed structure and hung the registers that capture an input through at most three cells, their gates and the SRAM clock pins on lead taps 30 ps before the others (plan, "Clock tree"; `Clock structure of release 1.1 <clock_structure.rst>`_). The classes below come from ``make hold-buffers`` (fast corner) on two layouts: trial G of the clock-structure record (commit ``35a4fd6``, and the same classes on the first closing build of ``2b795db``), and the release layout, trial K, whose direct-driving gates serve at most seven registers each (commit ``710181d``, on the trial's build, which the closing build repeated cell for cell):

============  ===================  ===========  ===========  ==================================================
Class         Release 1.0 (cells)  Trial G      Release 1.1  Cause that moved it
============  ===================  ===========  ===========  ==================================================
Input port    2,072                584          587          the lead taps clock the capturing registers 30 ps
                                                             early, so an input that changes at the mean
                                                             arrival no longer needs delay in most paths
SRAM          475                  626          552          547 of the 552 sit at the staging SRAMs'
                                                             ``wd_in``; see below
Scan shift    424                  267          259          chains reordered by leaf as before, with a
                                                             smaller spread of the leaves under each tap
Register      95                   5            2            taps balanced to each other in three rounds
Scan enable   4                    0            0
All           3,070                1,482        1,400
============  ===================  ===========  ===========  ==================================================

The hold cells took 103 µm² on the release layout (107 µm² in trial G), against about 233 µm² in release 1.0.

The SRAM class did not fall below release 1.0's. Its cells sit at the refill buffer's write data (325 cells on the release layout and 385 in trial G, from the AXI read unit's ``beat_data``) and the spill buffer's (222 and 231, from the mover's holding registers). Both the SRAMs and ``beat_data`` hang on lead taps, so the lead moves launch and capture together, and their clock paths part at the taps' trees, where the common path credit is small against the SRAMs' 50 ps hold. The change proposed in "Where the SRAM class grew" above, hanging each staging SRAM's clock on the net that feeds the gates of its write-data registers, is the next step at this cause. It was not tried on the release 1.1 structure.

Where the flow and sign-off part on input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off hold slack of the first closing run, on trial G's layout, is +2.6 ps at the fast corner, on the AXI4 response inputs (``m_axi_rresp[0]`` into ``beat_resp[0]``), against the flow's +10.1 ps after its last repair. Two probes on that build's routed database separated the cause:

* With sign-off's own parasitics (its ``SS`` and ``FF`` SPEF files read into the flow's session for each corner), the flow still read +8.2 ps of hold and +5.9 ps of setup, so the extraction is not the cause. Giving the flow's extraction the cut resistances that sign-off sets changed nothing either (+4.9 ps setup, +10.1 ps hold).
* The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival`` in the constraints). Sign-off times each corner in a session of its own, so at the fast corner it counts from the register nearest the fast corner's mean: ``u_page_table.frame[593]``, whose clock arrives at 204.1 ps in the hold check. The flow loads both corners and takes the register nearest both means, ``gen_bank[0].u_bank.read_data[50]``, which arrives at 211.4 ps at the fast corner. Every input's data therefore starts 7.3 ps later in the flow than in sign-off. Adding the minimum input delays again from the fast corner's own reference register brought the flow's hold on the same database to +3.1 ps, within 0.5 ps of sign-off's.

The flow also reads the constraints when it loads a stage, before the stage has parasitics, so the reference register that it takes there can be another one again.

A trial of this fix ran on trial G's flow after its closing run had started: the flow added the fast corner's own reference for the minimum input delays once each stage had parasitics, ahead of the hold repairs after the clock tree, at global routing and on routed wires. From the same commit otherwise, with ``signoff run --only slack,electrical`` and ``--only power`` on their own output folders:

==========================================  ==================  ==================
Figure                                      Trial G layout      Trial
==========================================  ==================  ==================
Hold cells                                  1,482               1,581
Sign-off setup, func SS                     +9.9 ps             +15.7 ps
Sign-off hold, register and port paths      +2.6 ps             +6.7 ps
Sign-off hold figure, worst of all checks   +2.6 ps             +2.9 ps
Standard-cell power, workload run           15.06 mW            15.02 mW
==========================================  ==================  ==================

The trial met the setup aim and gave the register and port paths 6.7 ps of hold, but it took 99 more hold cells, past the aim of 1,500, and its worst hold figure was the removal check of ``rst_n`` at the reset synchronizer in the ``shift`` mode, +2.9 ps (+10.6 ps on trial G's layout). The functional constraints exempt ``rst_n`` from hold, so the flow never repairs that check; the shift mode alone times it. The trial's own final timing report also read -10.0 ps of setup, because it took a reference register at load as well, before the stage had parasitics. It trades the hold-cell aim for the setup aim, was not built through a whole sign-off run, and is not in release 1.1. The next release can take it up with the reset's shift-mode check added to the flow. The release layout, trial K, has the same cause and reads +2.7 ps of hold at sign-off, at ``px2_req_wdata[105]`` into port 2's write-data slot.
