Clock structure of release 1.1
==============================

Release 1.0 left the whole ``clk`` tree to the clock-tree builder. Release 1.1 builds a trunk from the south-west pin to a hub in the engine channel, spines along the north band and the south strip, and taps above and below each bank pair and in the centre region, and leaves the builder only the short trees under the taps (plan, "Clock tree"). The RTL gained 147 clock gates at the same time (plan, "Clock gating"). The trials below were judged after the clock tree and on the routed layout with the project's clock-tree check, the hold-cell classes of ``make hold-buffers`` and, where noted, ``signoff run --only slack,electrical`` and ``--only power,ir`` on their own output folders. Every trial ran the whole layout from the stage that its change touched.

Trials
------

A. Structure on the release 1.0 RTL, every wide gate copied beside groups of at most 24 registers within 30 µm, each copy driving its registers directly, staging SRAM clock pins padded. The routed tree reached 317.4 ps with 57.2 ps of skew at the slow corner, and the latest pin was the refill buffer's clock: its pad, a ``BUFx2`` driving the 25 fF pin, took 70.8 ps. Without the two padded pins the skew was about 35 ps. The power check gave 20.5 mW for the standard cells against 18.1 mW in release 1.0, with the clock network at 6.5 mW against 4.0 mW. The copies at the leaves had put the 31 gates' former subtrees above the gates, where they toggle in every cycle.

B. Gated RTL, copies of at most 96 registers within 50 µm with one level of leaf buffers behind each (built before the taps' trees), no SRAM pads. Insertion 315.5 ps, skew 53.6 ps slow and 38.0 ps fast. Standard cells 14.82 mW (clock network 4.88 mW, registers 3.22 mW, logic 6.73 mW). Hold cells rose to 4,468, 2,901 of them on inputs: the input-capturing registers sat on taps up to 20 ps after the mean arrival, against which an input can change at once. Sign-off setup missed by 32.3 ps at ``m_axi_wready`` into the write unit's ``order`` register, whose input carried three hold cells (85 ps) and whose own clock was 50 ps before the port reference.

C. Lead taps: the registers that capture an input through at most three cells, their gates and the SRAM clock pins on twin taps balanced 20 ps early. Hold cells fell to 1,257 (scan shift 195, SRAM 529, input 529, register 4). Insertion 324.9 ps, skew 51.7 ps slow and 37.3 ps fast. The flow's setup missed by 20.6 ps at the allocator's slot gates, whose enables come from ``desc_data`` through the descriptor's decode.

D. The gates whose enables come from the descriptor kept off the lead taps. The balancing round took the pads ahead of the taps for taps, because its name pattern also matched the pads' nets, and stacked up to six pads on a lead tap. The pattern was narrowed to the taps' own nets. The routing ECO then stopped with one V1 cut left at a rail stack after three rounds, because each round lifted the blockages of the round before and the net returned to a blocked place; the blockages now stay until the last round.

E. The descriptor-enabled gates as copies of at most 24 registers, driving them directly. The allocator's slot gates still missed, by 3.6 ps after the tree and 18.6 ps at global routing: the enable passes eleven cells of decode after the 420 ps budget, and the gate's clock pin comes 60 ps before the port reference with the 5% derates. The allocator's slot registers went back to the free clock in the RTL.

F. The structure as E with the allocator's slot registers on the free clock and the lead at 20 ps. Insertion 326.8 ps, skew 46.4 ps slow and 31.1 ps fast. Hold cells 3,256 (input 1,985, SRAM 658, scan shift 596, register 15). Sign-off setup and hold passed (``--only slack,electrical``). Standard cells 15.19 mW (clock network 5.17 mW, registers 3.52 mW, logic 6.51 mW), drop 2.91%. The routed tap means of the plain taps lay within 310 to 324 ps, but the lead taps ended only 10 to 25 ps before them, and the 5% derates take about a tenth of the latency off that lead in a hold check against an input, so the inputs kept their hold cells.

G. As F with a lead of 30 ps. Insertion 339.0 ps, skew 60.1 ps slow and 44.8 ps fast. Hold cells 1,482 (SRAM 626, input 584, scan shift 267, register 5). The flow's final setup slack was +4.9 ps. The deepest lead tap (962 sinks behind the pixel ports' write-data gates) set the target, so the plain taps took up to five pads each, which is where the insertion grew.

H. As G with the lead registers' gates copied in groups of 24 that drive their registers directly, to make the lead taps shallower. Insertion 344.6 ps, skew 55.7 ps slow and 41.3 ps fast, hold cells 2,588 (SRAM 1,172). It was worse in every figure and was not kept.

I. After the closing run, as G with the descriptor's ports taken off the lead, the trees under the taps built without ``BUFx12f`` (for clock power) and the last hold repair on routed wires at a 15 ps margin (for the sign-off hold of +2.6 ps). Insertion 340.8 ps, skew 60.3 ps slow and 38.6 ps fast, hold cells 1,708, and the flow's final setup slack fell from +4.9 to +2.0 ps, still at ``desc_data`` into the allocator: on the plain taps the descriptor's inputs needed hold cells, and those sit on the same paths as their setup. It was not kept, and its power was not measured.

J. The closing run on G's flow failed one sign-off check: the clock-pin slew at the typical corner, which sign-off holds to 60 ps, reached 76.4 ps, and 1,006 of the 8,915 clock pins were over. Every one of them sat behind a synthesized ``ICGx2`` that drove its registers directly, 41 of them the page table's frame gates with 24 registers each. By the number of registers on such a gate, the worst slew at the typical corner was 50.3 ps with up to 7, 57.7 ps with 8 to 11 and 76.4 ps with 24, against 38.1 ps for an ``ICGx4`` with 16 to 19. In trial J every gate that drives more than 7 registers directly took the ``ICGx4``. The slew fell to 47.2 ps, insertion to 328.9 ps and skew to 50.5 ps slow and 36.5 ps fast, and sign-off setup rose to +12.2 ps with +11.6 ps of hold. But the faster gates moved their registers' arrivals after routing, the repair on routed wires added 1,122 hold cells at inputs and 380 at scan hops, and the hold cells rose to 2,866; the standard cells drew 15.71 mW.

K. As G, with every gate that drives its registers directly copied for each group of at most 7 registers, keeping the synthesized gate: 853 gated clocks, 682 of them on copies. The slew reached 46.9 ps, insertion 332.8 ps and skew 54.3 ps slow, 222.9 ps and 32.4 ps fast, with 1,400 hold cells. Sign-off setup was +14.5 ps and hold +2.7 ps (``--only slack,electrical``), and the standard cells drew 15.64 mW (``--only power``): the 351 further copies cost 0.25 mW in the gates and 0.38 mW in the buffers that drive them.

K is the layout of the release. Its closing run is in the record "Closing sign-off and release 1.1". The skew of trials C, F, G, J and K contains the lead on purpose, and the choice between F and G is one between the skew and insertion aims and the hold-cell aim: every 10 ps of lead took about 1,800 hold cells away and added about 14 ps of skew.

Results
-------

=================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             Release     A           B           C           F           G           J           K
                                   1.0
=================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Lead (ps)                          none        none        none        20          20          30          30          30
Insertion, slow (ps)               309.2       317.4       315.5       324.9       326.8       339.0       328.9       332.8
Skew, slow (ps)                    56.0        57.2        53.6        51.7        46.4        60.1        50.5        54.3
Skew, fast (ps)                    42.3        25.3        38.0        37.3        31.1        44.8        36.5        32.4
Hold cells                         3,070       n/a         4,468       1,257       3,256       1,482       2,866       1,400
Standard-cell power (mW)           18.1        20.5        14.82       n/a         15.19       15.06       15.71       15.64
=================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Not run
-------

Trials A to H ran no DRC, LVS, antenna or scan shift check, and J and K ran the scan shift simulation (it passed) but no DRC, LVS or antenna check. Only the closing runs checked the equivalence of the hand-off netlist (trial K's hand-off netlist was also proven on its own build, in both steps). Trial A's power was measured with the release 1.0 RTL, and trials C, D, E and H ran no power check. The closing run on G's flow gave G's sign-off figures: setup +9.9 ps, hold +2.6 ps, standard cells 15.06 mW, and the failed clock slew.
