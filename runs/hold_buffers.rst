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
