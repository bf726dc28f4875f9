Spare cells in the base of release 1.2
======================================

Release 1.2 carries spare cells in its base layers, so that a later change of function can be made in metal only (plan, "Spare cells"). This record covers the trials that led to the base, all on the release 1.1 RTL, from the first insertion of spares to the flow of the base commit ``008ac00``. Each trial was built with ``make layout`` in a build folder of its own and timed with ``signoff run --only slack,electrical,power`` on it. The standard-cell power is the sign-off power check's instance table without the ten SRAMs, as in release 1.1. Release 1.1 was rebuilt from ``52d9d5a`` for the comparison and gave the figures of its closing build again (84.488 mW in all, 15.64 mW in the standard cells, 8,623.8 µm² of cells, 1,400 hold cells).

Trials
------

=====  ==========================================================  ======  =====  ==========  ========  ===========
Trial  Change against the one before                               Setup   Hold   Hold cells  Power mW  Area µm²
=====  ==========================================================  ======  =====  ==========  ========  ===========
1.1    release 1.1, rebuilt                                        +14.5   +2.7   1,400       15.64     8,623.8
A      spares inserted, a spare flop in every other cluster as a   +7.2    +5.3   2,122       (b)       8,892.8
       sink of the free-running tree
B      inputs' hold also from the fast corner's reference (c),     +12.4   +7.8   1,582       16.49     8,912.1
       setup repair aims at 6 ps, third reset delay buffer
C      spare flops moved onto the nearest gated net of fewer       +17.7   +10.7  2,745       16.31     8,966.3
       than seven registers
D      hold repair aims at 6 ps in place of 10                     +19.6   +7.9   1,955       16.15     8,867.6
E      spare flops hung on the nearest free-running leaf after     (d)     (d)    (d)         (d)       (d)
       the tree was built
F      spare flops in every fourth cluster, as sinks of the tree   +10.5   +8.2   3,127       16.72     8,965.8
H      the routed repair's fast reference chosen on estimated      +10.4   +8.2   3,264       16.71     8,975.3
       wires; the base commit
=====  ==========================================================  ======  =====  ==========  ========  ===========

Setup is the worst slack of ``func`` at the slow corner, hold the worst of every mode and corner, both in ps from sign-off's slack check. Area counts every standard cell but fill, decap and tap cells, spares included (146.7 to 158.3 µm²).

(b) The power check stopped: each spare tie cell and its output net had the same name, which the netlist reader refuses. The nets are named ``spare_<region>_tie_<n>_net`` from trial B on.

(c) The flow loads both corners and counts the port budgets from the register nearest both corners' mean arrivals. Sign-off times each corner alone, so at the fast corner its reference arrives about 7 ps earlier, and repair saw the inputs' hold that much better than sign-off does (run record "Hold buffers of the routed design"). From trial B the flow adds the minimum input delays again from the register nearest the fast corner's own mean.

(d) Not timed by sign-off. Hung after the tree, one spare flop landed on a leaf of a lead tap and set the earliest arrival of the tree, so the clock-tree check failed on 100.4 ps of skew. With the lead taps' leaves left out, the farthest spare was 83 µm from its leaf and the flow's own final timing read -12.9 ps of setup on the descriptor port.

Spare flops
-----------

Trial A clocked the spare flops like every other register. The tree gave 29 of them a leaf buffer of their own, and trial B's clock network drew 6.43 mW against release 1.1's 5.81 mW. Trial C moved the spare flops behind the nearest gate that drove fewer than seven registers, where their clock toggles only while the gate is open. Its clock network still drew 6.16 mW, and trial D's, with the same clocking, 6.17 mW. Sign-off's equivalence check then failed on trial D:

::

    ERROR equiv        5 of 6 items passed, 58 s
            error registers: 4 of 8969 registers' next states are undecided: spare_centre_dff_3,
            spare_north_dff_12, spare_north_dff_13, spare_north_dff_8

Behind a gate the next state of a spare flop is its tied data input only while the gate's enable is true, and for four spares the check could not decide it. The same netlist with the spare flops' clock pins moved onto the clock port (a copy of the DEF, checked with ``--only equiv``) passed, 6 of 6. Trial E hung the spares on the built tree instead, which added no leaf but disturbed the tree (note d). From trial F the spare flops are sinks of the tree again, in every fourth cluster only (32 in all). The clock network of trial F drew 6.63 mW with half as many spare flops as trial B.

Hold cells
----------

Trials B, D and H differ mostly in the hold cells that the repair on extracted wires adds: 147 in B, 457 in D and 1,123 in H. In B and D that repair took its fast reference register from arrivals without wires, a register that turned out late once the wires were extracted, so the inputs got less padding. From trial F the flow chooses it on estimated wires, where it lies within 0.5 ps of the mean of the extracted arrivals in the flow's own timing. Sign-off's extraction, however, puts the fast corner's mean about 5 ps later than the flow's, so in trial F the pixel inputs ended at +17.2 ps of hold at the fast corner, against +8.5 ps in trial D. The worst hold of trial F is a scan hop, at +8.2 ps. The inputs thus carry about 9 ps more hold than the aim needs, which is most of the 1,300 hold cells by which trial H exceeds trial D. This was not tried further in the base.

Base
----

The base commit ``008ac00`` is trial H's flow. Its figures against the aims of the work order:

=================================  ===========  ===========  ==================================
Figure                             Release 1.1  Base         Aim
=================================  ===========  ===========  ==================================
Sign-off setup, func SS            +14.5 ps     +10.4 ps     at least +10 ps
Sign-off hold, worst               +2.7 ps      +8.2 ps      at least +5 ps
Standard-cell power, workload run  15.64 mW     16.71 mW     within the spares' share of 1.1's
Cell area                          8,623.8 µm²  8,975.3 µm²  within the spares' share of 1.1's
Spare cells                        none         146.7 µm²    at most 2% of the cell area
=================================  ===========  ===========  ==================================

The spares take 1.63% of the cell area, so their share of release 1.1's figures is about 15.9 mW and 8,770 µm². Power misses it by 0.8 mW and area by 205 µm². Against release 1.1, the base's clock network draws 0.82 mW more (6.63 against 5.81 mW), its hold cells 0.14 mW and 158.5 µm² more, its repair buffers 0.03 mW and 17.9 µm² more, and the spares themselves 0.045 mW and 146.7 µm². With the spare flops as sinks of the tree the clock network drew 6.43 mW (trial B, 63 spare flops) and 6.63 mW (trial F, 32), and with them behind gates 6.16 and 6.17 mW (trials C and D). Clocking the spares behind gates, the one attempt that saved clock power, failed the equivalence check, and hanging them on the built tree (trial E) disturbed it, so the base keeps them as sinks. Even behind gates the clock network drew 0.36 mW more than release 1.1's, which the spares' own clock pins do not explain: the tree follows the placement, which the spares change. The hold cells follow from the inputs' fast reference and the flow's extraction, as above. The whole sign-off run of the base ended in SIGNOFF PASS (run record "Sign-off of the base of release 1.2").
