Power and cell area of release 1.3
==================================

The standard-cell power of a release is the sign-off power check's instance table without the ten SRAMs, on the activity of the bench's workload run at the typical corner. Release 1.3 draws 16.18 mW there and has 8,819.5 µm² of cells. This record splits both by class, sets them against releases 1.1 and 1.2 measured the same way, and lists what the split points to.

How the split is made
---------------------

``make power-split`` runs ``checks/power_split/power_split.py`` on the instance table of a sign-off run (``POWER_RUN``), the routed DEF that the run read (``POWER_DEF``) and the kit's LEF files. The script traces ``clk`` and ``ring_clk`` from their ports through buffers and clock gates and puts every instance in exactly one class:

===========================  ===================================================================================
Class                        Instances
===========================  ===================================================================================
Clock network                every buffer, gate and other cell reached through a clock input, by part: trunk and
                             spines, plain and lead taps with their pads and trees, leaf buffers behind gates,
                             leaf buffers whose only sinks are spare flops (``spare_*_dff_*``), the ring clock's
                             tree, the synthesized gates and their copies (``*_copyN``)
Registers                    every other cell with a ``CLK`` pin, clock pin included, split into those behind a
                             gate and those on a free clock
Logic by unit                every other gate, in the unit of the nearest register, SRAM pin or output port that
                             it feeds (ports, crossbar, page table, allocator, engine, ring, resets, scan ports),
                             except the gates that the banks' read registers reach before any register, which
                             make up the return network
Hold cells                   the hold repair's cells (``holdN``)
Flow buffers                 repair buffers (``rebufferN``, ``load_slewN`` and the repair's other names), port
                             buffers (``inputN``, ``outputN``), scan-enable and reset buffers
Spare cells                  ``spare_*``, flops and gates
Tap and fill cells           tap, fill and decap cells, which draw nothing and are left out of the area
===========================  ===================================================================================

Note that a gate's unit is that of the register it feeds. The ports' write-data select, which feeds the banks' SRAM inputs, therefore counts under the crossbar, as the crossbar's request side. The script stops on an instance that it cannot place, on a table that misses an instance of the DEF or names one that the DEF lacks, on a missing column and on any line that it cannot read. ``make power-split-bad`` runs it on three damaged copies, and each one stops it::

    power_split: ERROR 1 instances of the DEF are not in the power table, such as hold15880
    power_split: ERROR build/power/bad/short_field.tsv line 2: total is not a number: ''
    power_split: ERROR unparsed line in build/power/bad/short_line.log: SRAM ACCESS tbm_tb.dut.u_engine.u_access_monitor.u_spill_buffer cycles 6073 reset 54 reads 384 writes 384 unrequested 0
    power-split-bad: PASS, all three damaged inputs fail

``make power-access`` runs the workload of the bench (``+test=workload``) in the four-state simulator, on the RTL and bench of ``POWER_COMMIT`` or of the checkout, with ``checks/power_split/sram_access_monitor.sv`` bound into every bank, the engine and every port. ``tb/`` is not changed. The monitor counts each SRAM's reads and writes, and any access with ``ce_in`` high in a cycle in which no granted port or engine request asked for it. It also counts the bit changes on the SRAM inputs and on the ports' write data that no access uses. ``make power-split`` prints these beside the SRAMs' Liberty power.

Runs
----

The three layouts were timed by the same sign-off check, each in its own output folder:

===========  ==============================================================  ==============  ================
Release      Layout                                                          Block power     As recorded
===========  ==============================================================  ==============  ================
1.1          ``make final`` in a clone of ``52d9d5a``, synthesis and layout  84.488 mW       84.488 mW
             on 4 threads in place of 8 (an edit of the clone only)
1.2          the base that ``make base`` rebuilt in a clean clone of         84.973 mW       84.973 mW
             ``c0a2acc``, read from a clone of ``d2128b1``
1.3          the ECO's layout of the same clean clone of ``c0a2acc``          84.994 mW       84.994 mW
===========  ==============================================================  ==============  ================

Each was timed with ``signoff run signoff/tbm.toml --only power,ir -j 4 --out DIR`` from its own checkout, and each gave the power and drop of its release's closing run (drop 2.91%, 2.93% and 2.93%). The splits were made with::

    make power-split POWER_COMMIT=c0a2acc POWER_RUN=DIR POWER_DEF=CLONE/build/eco/layout/results/tbm_final.def \
        POWER_COMPARE=build/power/r11/power_classes.tsv
    make power-split-bad POWER_COMMIT=c0a2acc POWER_RUN=DIR POWER_DEF=CLONE/build/eco/layout/results/tbm_final.def

and the same for the two earlier layouts, with ``POWER_COMMIT=52d9d5a`` and ``d2128b1`` and ``POWER_DIR`` set to a folder of their own. Each split takes about 5 seconds, and each workload run with the monitor about 1 second. You can split a routed trial of a later release the same way, and set it against release 1.3 class by class with ``POWER_COMPARE`` pointing at this split's ``power_classes.tsv``.

Classes
-------

Release 1.1's split, counted again on its own layout, gives the figures of its run record to 0.01 mW, but for the hold cells: the hold repair's cells draw 0.067 mW, where the record gives 0.14 mW, and the 0.07 mW between them is in the other logic here.

======================================  ======================  ======================  ======================
Class (release 1.1's split)             Release 1.1             Release 1.2             Release 1.3
======================================  ======================  ======================  ======================
Registers                               3.495 mW, 3,261.3 µm²   3.495 mW, 3,264.5 µm²   3.494 mW, 3,264.5 µm²
Clock buffers                           5.054 mW, 155.7 µm²     5.571 mW, 167.6 µm²     5.573 mW, 167.6 µm²
Clock gates and copies                  0.751 mW, 246.3 µm²     0.728 mW, 237.9 µm²     0.728 mW, 237.9 µm²
Hold cells                              0.067 mW, 103.3 µm²     0.054 mW, 69.0 µm²      0.055 mW, 69.0 µm²
Other logic                             6.272 mW, 4,857.2 µm²   6.261 mW, 4,934.6 µm²   6.270 mW, 4,934.6 µm²
Spare cells                                                     0.044 mW, 145.9 µm²     0.055 mW, 145.9 µm²
Standard cells                          15.638 mW, 8,623.8 µm²  16.154 mW, 8,819.5 µm²  16.175 mW, 8,819.5 µm²
======================================  ======================  ======================  ======================

Release 1.3 in full, with release 1.1 for comparison:

======================================  =======  =========  =========  =========  ===========  ===========
Class                                   Cells    Area µm²   Switching  Internal   Total mW     Release 1.1
                                                            mW         mW                      mW
======================================  =======  =========  =========  =========  ===========  ===========
Clock network                           1,610    405.5      2.740      3.524      6.301        5.805
  trunk and spines                      6        2.6        0.090      0.104      0.194        0.194
  plain taps                            12       3.8        0.179      0.113      0.292        0.272
  pads ahead of plain taps              47       3.4        0.027      0.067      0.095        0.089
  tree under plain taps                 298      58.7       1.569      1.737      3.315        3.083
  lead taps                             9        2.9        0.098      0.087      0.185        0.156
  pads ahead of lead taps               32       2.3        0.020      0.045      0.065        0.054
  tree under lead taps                  68       14.7       0.349      0.432      0.783        0.651
  leaf buffers behind gates             282      74.0       0.223      0.272      0.516        0.537
  spare flops' leaf buffers             22       2.9        0.023      0.092      0.115        none
  ring clock tree                       11       2.2        0.006      0.007      0.013        0.017
  clock gates                           171      48.9       0.028      0.103      0.132        0.130
  clock gate copies                     652      189.0      0.128      0.465      0.596        0.621
Registers                               8,915    3,264.5    0.367      3.082      3.494        3.495
  behind a gate                         7,835    2,863.9    0.323      1.688      2.045        2.066
  on a free clock                       1,080    400.6      0.043      1.395      1.449        1.429
Logic: ports                            7,855    788.2      0.387      0.138      0.532        0.553
Logic: crossbar                         4,524    601.2      1.274      0.344      1.629        1.663
Logic: return network                   3,362    477.5      0.380      0.166      0.551        0.562
Logic: page table                       6,114    558.0      0.017      0.005      0.044        0.045
Logic: allocator                        714      61.9       0.000      0.000      0.004        0.004
Logic: engine                           16,316   1,624.8    0.152      0.053      0.257        0.232
Logic: ring, resets, scan ports         797      76.5       0.001      0.001      0.002        0.004
Hold cells                              1,048    69.0       0.033      0.021      0.055        0.067
Repair buffers                          7,583    609.8      2.260      0.397      2.703        2.700
Port buffers                            1,673    123.3      0.443      0.102      0.547        0.508
Scan and reset buffers                  113      13.2       0.000      0.000      0.001        0.001
Spare flops                             32       11.7       0.000      0.043      0.043        none
Spare gates and buffers                 1,456    134.2      0.008      0.003      0.012        none
Standard cells                          62,112   8,819.5    8.061      7.879      16.175       15.638
======================================  =======  =========  =========  =========  ===========  ===========

The cell count leaves out 109,822 tap and fill cells. Leakage is 0.235 mW in all. The area equals sign-off's ``cell_area_um2``. Every cell is LVT or SLVT: the 9,907 SLVT cells draw 7.51 mW (5.57 mW of it in the clock buffers, 0.81 mW in repair buffers) and 0.165 mW of the 0.235 mW of leakage.

By the register, SRAM pin or port that they feed, the largest groups of logic, hold cells and flow buffers are the write data into the pool banks (``wd_in``, 4,475 cells, 2.319 mW), the return network into the ports' response registers (3,569 cells, 1.126 mW), the ports' write-data slots behind ``pxN_req_wdata`` (4,000 cells, 1.001 mW) and the response outputs (1,287 cells, 0.575 mW). The repair buffers sit mostly on these buses: 1.014 mW of them serve the crossbar, 0.962 mW the ports and 0.653 mW the return network.

Clock network
~~~~~~~~~~~~~

The split gives each tap with its pads and the tree below it:

=====================  =========  ============  ============  ============
Figure                 Lead taps  Plain taps    Lead taps     Plain taps
                       (1.1)      (1.1)         (1.3)         (1.3)
=====================  =========  ============  ============  ============
Taps                   8          12            9             12
Register clock pins    192        758           194           788
Gate clock pins        72         781           84            739
SRAM clock pins        10         0             10            0
Buffers and pads       86         326           109           379
Power                  0.862 mW   3.444 mW      1.032 mW      3.817 mW
=====================  =========  ============  ============  ============

The plain taps of release 1.3 reach 30 more registers, the spare flops, and 42 fewer gates with 53 more buffers. Of these, 22 are leaf buffers that drive only spare flops (25 of the 32), at 0.115 mW. The lead taps gained a ninth tap (``clock_lead_centre_10``, six gates) and 23 buffers. A clock pin costs about 3.6 µW under a lead tap and 2.5 µW under a plain one, tree included. Four lead taps drive 12 clock pins or fewer (``clock_lead_centre_10``, ``clock_lead_north_6``, ``clock_lead_south_3``, ``clock_lead_south_9``) and together draw 0.166 mW.

SRAMs
~~~~~

The SRAMs' own Liberty power in the same table, and their accesses per 1,000 cycles of the workload run of ``c0a2acc`` (6,073 cycles; the power check's window is 5,675 ns, or 6,050 cycles):

==============================  ==========  =========  =========  =========  =======  =======  =========
SRAM                            Internal    Switching  Leakage    Total      Reads    Writes   Not asked
                                mW          mW         mW         mW
==============================  ==========  =========  =========  =========  =======  =======  =========
Bank 0                          2.876       0.128      0.129      3.134      140.3    191.7    0
Bank 1                          2.876       0.116      0.129      3.121      143.8    188.2    0
Bank 2                          2.877       0.110      0.129      3.115      152.0    180.0    0
Bank 3                          2.877       0.120      0.129      3.126      149.8    182.1    0
Bank 4                          2.876       0.043      0.129      3.048      148.2    183.8    0
Bank 5                          2.876       0.042      0.129      3.047      148.5    183.4    0
Bank 6                          2.877       0.053      0.129      3.058      150.7    181.3    0
Bank 7                          2.877       0.039      0.129      3.045      152.3    179.6    0
Refill buffer                   2.870       0.092      0.129      3.091      63.2     63.2     0
Spill buffer                    2.869       0.036      0.129      3.034      63.2     63.2     0
All ten                         28.751      0.779      1.289      30.819
==============================  ==========  =========  =========  =========  =======  =======  =========

No SRAM was enabled in a cycle without a granted request for it, and no port selected a bank without a pending request. The macros' internal power does not follow their accesses: a bank with 332 accesses per 1,000 cycles and a staging SRAM with 126 draw the same 2.87 mW, so the Liberty model charges the clock and not the access, and fewer accesses would not show at sign-off. The switching column is the power of the read-data nets, which is higher at the western banks.

Bits that change with no access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same run counts the bit changes that no access uses, summed over the banks and ports:

========================================================  =========  =========  ======
Nets                                                      Changes    Unused     Share
========================================================  =========  =========  ======
Pool SRAM write data (``gen_bank[*].u_bank.sram_wdata``)  935,162    392,056    41.9%
Pool SRAM address (``gen_bank[*].u_bank.sram_addr``)      72,988     28,435     39.0%
Ports' write data to the banks (``bank_req_wdata``)       693,918    212,361    30.6%
Page-table lookup selects and results                     7,764      4          0.1%
========================================================  =========  =========  ======

The bank's multiplexer returns to zero in every cycle without a grant and passes a port's slot data on a read grant, and the port's slot select moves on for reads too. The page table's lookup changes only with an access, and the return network carries data only with a read, because each merge is gated by its read destination.

Where release 1.3 differs
-------------------------

Against release 1.2, release 1.3 draws 0.021 mW more, with the same cells. The 24 spare gates that the ECO uses draw 0.011 mW, and the crossbar's logic around the changed arbiters 0.007 mW more. Every other class stays within 0.002 mW.

Against release 1.1, release 1.3 draws 0.537 mW more and has 195.7 µm² more cells. The clock network accounts for 0.496 mW of the power:

* the plain taps' trees, pads and taps draw 0.373 mW more, with 53 more buffers for 12 fewer clock pins, 22 of them the spare flops' own leaf buffers (0.115 mW),
* the lead taps' trees, pads and taps draw 0.170 mW more, with a ninth lead tap and 23 more buffers for 14 more clock pins,
* the 30 fewer gate copies draw 0.024 mW less, and the leaf buffers behind gates 0.021 mW less.

The spare cells add 0.055 mW, 0.043 mW of it the 32 spare flops, which take every clock edge. The unused spare gates draw almost nothing but take 134.2 µm². The hold cells fell from 1,400 to 1,048 (0.013 mW and 34.3 µm² less). The logic units and flow buffers together stay within 0.01 mW of release 1.1: the engine's logic and the port buffers draw 0.064 mW more and the crossbar and ports 0.055 mW less, after the RTL changes of release 1.2 and a new placement.

The clock trees grew with the placement. The spare flops sit in every fourth cluster, away from the registers around them, so the tree builder gives most of them a leaf of their own, and the spare cells spread the other sinks of the taps as well. This agrees with the base of release 1.2, whose clock network also grew with spare flops behind gates (run record "Spare cells in the base of release 1.2").

Not measured
------------

* The activity comes from the power check's zero-delay run, so glitches are not counted. Every figure is at the typical corner.
* The SRAMs have typical-only views, so their power is an estimate, and their Liberty power does not depend on accesses.
* The SRAM accesses and bit changes were counted on the RTL of each release, not on its netlist. The monitor's run includes 23 cycles outside the power check's window.
* Release 1.1 was rebuilt on 4 threads in place of 8. Its power, drop and cell area equal its closing run's, but its DEF was not compared with the released one.
* Release 1.2 was measured on the base that the clone of ``c0a2acc`` rebuilt, whose view sums the base check compared with release 1.2's record. This run did not compare it again.
* The unit of an unnamed gate is inferred from what it feeds. For 245 gates of release 1.3 that feed no register, SRAM or port the unit is that of the register that drives them.
* No lever that the split points to has been tried on a layout.
