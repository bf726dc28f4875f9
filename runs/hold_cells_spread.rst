Spread of the hold cells
========================

Builds of one flow have needed between 1,048 and 3,264 hold cells: 1,048 for release 1.2, 3,264
for its base, and 2,556 for the release 1.4 RTL on the flow of ``918d365``. The margins were the
same in all of them (6 ps after the clock tree and on extracted wires, -1 ps at global routing).
This record finds where the counts part, changes the flow at those places, and builds the
release 1.4 RTL with 773 hold cells.

Builds
------

Each build ran ``make final`` on four layout threads in a build folder of its own. Release 1.2
is the rebuild of ``d2128b1`` that serves as the base of release 1.3, built on eight threads.
The older commits were built from clones of themselves, with the thread count given in
``PNR_CMD`` on make's command line. You can class the cells of any build with::

    make hold-buffers HOLD_RESULTS=<results folder>
    make hold-need HOLD_RESULTS=<results folder>

``make hold-need`` is new. It times the end of each buffer added after the clock tree and at
global routing again, without that stage's buffers and on that stage's wire estimate, and counts
the buffers whose end missed hold, missed only the margin, or already met the margin.

The thread count does not move the count. The release 1.4 RTL on four threads gave the same DEF
at every stage, from the floorplan to the final one, as the reference build on eight. The base
on four threads gave exactly the 3,264 cells of its record, and release 1.2 on eight its 1,048.

=========================  ===============  ===============  ===============
Class (fast corner)        Release 1.2      Base of 1.2      Release 1.4 RTL
=========================  ===============  ===============  ===============
Scan shift hop             180              533              396
Scan enable                0                0                2
SRAM pins                  416              1,243            358
Input port                 434              1,463            1,588
Output port                0                0                186
Register                   18               25               26
All                        1,048            3,264            2,556
Clock tree / GRT / route   963 / 59 / 26    2,110 / 31 /     950 / 40 /
                                            1,123            1,566
=========================  ===============  ===============  ===============

Causes
------

Padding beyond the margin. The layout tool's hold repair also pads ends that already meet the
margin that the flow asks for, and it decides for each build how far. After the clock tree,
513 of release 1.2's 965 cells and 386 of the release 1.4 RTL's 952 sit on ends that met the
6 ps margin before the repair (``make hold-need``). Ends up to about 18 ps got about 22 ps more.
After detailed routing, the first round of the repair pads the same way unless it judges the
wires crowded. For release 1.2 it did, and added 26 cells. For the base it did not, and added
1,123 cells for 16 ends that missed the margin, and for the release 1.4 RTL 1,566 for 85. That
one decision makes most of the gap between the counts. The tool's lines are kept in the log
excerpts under ``tools/``.

Staging SRAM write data. Each staging SRAM's clock pin hung on the nearest lead tap, while the
registers that write it hang on other taps: ``beat_data`` behind its gates on the south lead tap
for the refill buffer, ``hold_low`` and ``hold_high`` on plain taps for the spill buffer. Their
relative arrival therefore follows the balance of the taps. In the base the refill buffer's
clock came 21 ps after its registers' (``checks/hold_buffers/sram_clocks.tcl``, 201.7 against
180.6 ps at the fast corner), and 1,197 of the 1,243 SRAM cells sat on ends that missed hold
outright. In the release 1.4 RTL it came 8 ps before them and needed few cells, but the refill
buffer was then the earliest clock sink. The clock tree check read 88.8 ps of skew at the slow
corner on the reference layout of the release 1.4 RTL, over the 80 ps limit.

Input reference. This does not make the spread, but it set the sign-off hold of releases 1.2
and 1.3 (+1.0 and +1.1 ps at ``scan_in[1]``). The clk scan inputs had no reference from the
fast corner, and after detailed routing the repair counted them from the register that the
constraints chose at load, before the stage had wires. On extracted wires that register arrived
13.5 ps after the mean, so the repair read ``scan_in[0]`` into ``spare_south_dff_2`` at
+8.8 ps, where a reference chosen on the same wires reads -2.1 ps. The fast reference of the
other inputs, chosen on placement estimates, lay 1.2 to 1.5 ps off the extracted mean.

Fix
---

* Hold repair after the clock tree and after detailed routing adds cells only at ends that miss
  the margin, through the tool set's hooks (``repair_hold`` and ``repair_routed``). Global
  routing keeps its margin of -1 ps.
* Each staging SRAM's clock hangs on the tap that clocks most of the registers writing it, found
  by walking back from ``wd_in`` (``flow/clock_structure.tcl``).
* The clk scan inputs are counted from the fast corner's reference too, and the repair after
  detailed routing chooses the references again on extracted wires (``flow/lib.tcl``,
  ``flow/route.tcl``).

Trials on the release 1.4 RTL
-----------------------------

A has the first change, B the first two, C all three and is kept. D and E raise the margin of
the repair after detailed routing. Sign-off figures are from ``signoff run --only
slack,electrical``, the clock figures from ``checks/clock/check_clock_tree.tcl`` at the slow
corner, in ps.

=========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                     918d365      A            B            C (kept)     D, 8 ps      E, 10 ps
=========================  ===========  ===========  ===========  ===========  ===========  ===========
Hold cells                 2,556        796          778          773          879          1,092
Clock tree / GRT / route   950/40/1566  663/47/86    547/149/82   547/149/77   547/149/183  547/149/396
Hold cell area (µm²)       185.7        57.0         56.2         55.8         64.0         80.6
Cell area (µm²)            8,768.5                                8,591.6
Sign-off setup, func SS    +33.5        +25.8        not run      +28.1        +17.9        not run
Sign-off hold, worst FF    +7.3         +3.1         not run      +2.6         +2.7         not run
Insertion / skew, slow     329.6/88.8   332.7/91.9   not run      330.0/76.7   not run      not run
Electrical limits          pass         pass         not run      pass         pass         not run
=========================  ===========  ===========  ===========  ===========  ===========  ===========

The reference's worst hold is the removal of ``rst_n`` in ``shift`` (+7.3 ps), and its worst in
``func`` a register path at +7.9 ps. Global routing and the final route of C have no overflow
and no router violation. Classes of C, against the reference:

=========================  ===========  ===========  ===============================================
Class                      918d365      C            Where C's cells sit
=========================  ===========  ===========  ===============================================
Scan shift hop             396          131          111 after the clock tree
Scan enable                2            0
SRAM pins                  358          172          45 at the refill buffer, 127 at the spill buffer
Input port                 1,588        469          263 / 137 / 69 by stage
Output port                186          0
Register                   26           1
=========================  ===========  ===========  ===============================================

On the same three RTLs, with the flow of C:

=========================  ===============  ===============  ===============
Build                      Release 1.2      Base of 1.2      Release 1.4 RTL
=========================  ===============  ===============  ===============
Before                     1,048            3,264            2,556
Padding change alone       not built        2,280            796
Flow of C                  1,168            959              773
Clock tree / GRT / route   336 / 665 / 167  484 / 278 / 197  547 / 149 / 77
SRAM pins                  130              245              172
=========================  ===============  ===============  ===============

The spread over the three RTLs falls from 2,216 to 395 cells. What remains comes mostly from
global routing, which balances the taps once more on its wire estimate, after the hold repair of
the clock tree stage. For the release 1.2 RTL it added a pad cell ahead of 11 of the 21 taps, and
hold repair there then added 632 cells at input ports. Before the change that stage added 59
cells, since the padding beyond the margin after the clock tree left room for the move.

Hold at sign-off
----------------

The aim of +3 ps is missed by 0.4 ps. C's worst paths are the refill buffer's ``wd_in[10]`` from
``beat_data[10]`` (+2.6 ps, an estimate, since the SRAM has a typical view only) and a scan hop
from ``u_page_table.frame[219]`` to ``u_engine.u_pages.fault_turn[0]`` (+2.7 ps), whose
registers hang on the north taps of the centre and of the second channel. The flow reads the hop
at +10.1 ps on its own extraction. With sign-off's parasitics read into the flow's session it
reads +2.8 ps, so the difference lies in the extraction: sign-off puts the capturing tap's clock
8.2 ps later and the launching one's 4.1 ps later. Raising the margin after routing to 8 ps (D)
added 106 cells and left that hop at +2.7 ps, because the flow still read it above the margin. At
10 ps (E) the count exceeds the 1,048 of release 1.2.

Commands
--------

::

    make final FLOW_THREADS=4
    make gds FLOW_THREADS=4
    make hold-buffers
    make hold-need
    signoff run <copy of signoff/tbm.toml, def and gds in build/flow/results, no [frozen] table> \
        --only slack,electrical -j 4 --out <own folder>

For an older commit, in a clone checked out at that commit::

    make BUILD=<own build folder> PNR_CMD='<the layout command of tools/tools.mk, four threads>' final

Not checked
-----------

Power, IR drop, the rule deck, LVS, equivalence, the gate-level bench and the scan shift
simulation were not run on any of these layouts. Sign-off's clock checks (slew at the clock pins)
were not run either, so the skew figures above are the flow's own check. B, E and the builds of
the older RTLs ran no sign-off. Figures at the SRAM pins rest on typical-only views and are
estimates.
