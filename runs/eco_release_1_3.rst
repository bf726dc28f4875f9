Metal-only ECO of release 1.3
=============================

Release 1.3 keeps each arbiter's round-robin position through an urgent engine grant. It is
made on the routed layout of release 1.2, which ``make base`` rebuilds from commit ``d2128b1``
with that commit's views. The base check compared the nine views that a rebuild reproduces with
the sums of release 1.2's record, and all nine matched. The rebuilt base's final DEF and netlist
equal those of the release 1.2 build kept from its release run (same MD5).

The figures below come from the layout tool's own timing at the slow corner on extracted wires
(``make eco-timing``), which reads the base's worst setup as +7.1 ps where sign-off reads
+18.4 ps, and from the quick sign-off run (``make eco-signoff-quick``: frozen, slack and
electrical).

Attempts
--------

=======  =================================================  =====  =====================  ==============  ==========
Attempt  Patch                                              Gates  Spare distance (µm)    Setup, ECO SS   ECO DRC
=======  =================================================  =====  =====================  ==============  ==========
0        the finder's own search, turn decoded              118    not laid out           not run         not run
1        at the position enables, turn decoded              96     median 42.7, max 107   -1,067.6 ps     3 (M2)
2        at the position enables, urgency applies always    24     median 17.7, max 48.7  +7.1 ps         0
=======  =================================================  =====  =====================  ==============  ==========

The base reads +7.1 ps in the same timing. The three markers of attempt 1 were end-of-line
spacing on M2 between two changed nets.

The finder (``make eco-find-patch``) fixed the 40 failing register inputs one at a time, with two
gates for most, and ended at 118 gates and 54 moved pins after 987 s. It ran out of near spares
of the kinds it wanted, and its own wire estimate became unbounded for a third of the points,
so the patch was not laid out.

Attempt 1 builds the patch at chosen points instead (``eco/position_patch.py``). In every arbiter
the position register loads through two enables that the base shares between bits 0 to 3, a hold
term ``NOR2(request term, reset)`` and a load term ``AND2(not reset, request term)``. The patch
gives both a new request term with the kept grants taken out, and ANDs bit 4, the engine's bit,
with ``NAND2(hold term, not bit 4)``. With an urgent grant on the engine's own turn counted as
the turn, the kept grants are the urgent ones where the engine's turn is not decoded, and that
decode from the five position bits and four port requests took nine of the twelve gates of each
arbiter. The eight arbiters' registers lie within 25 by 15 µm (x 150 to 172 µm, y 92 to
109 µm), with 105 spares of all kinds within 40 µm, so 46 ``and2`` gates reached as far as the
south strip. The slowest path ran from a port's request register through eleven spares::

     309.0  642.1 ^ gen_port[3].u_port.request_select[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     237.2  879.3 ^ spare_south_and2_12/Y (AND2x2_ASAP7_75t_L)
     266.6 1794.4 ^ spare_north_ao22_3/Y (AO22x1_ASAP7_75t_L)
      39.0 2278.5 ^ spare_centre_and2_12/Y (AND2x2_ASAP7_75t_L)
            -1067.6   slack (VIOLATED)

The turn and the urgency fall in one cycle only where the engine is next in the rotation, and
the engine does not request the same bank in the two cycles after a grant there. Keeping the
position on such a grant therefore changes no port's longest wait: the arbiter wait proof proves
the same bounds for both forms, and ``make arbiter-wait-proof`` passes on the RTL of attempt 2.
Attempt 2 writes the rule that way (``position_kept = engine_urgent``), which is the other form
of the same rule that the specification now gives. The new request term is then the old one
ANDed with the urgency term's complement, or its exclusive OR with the urgency term in banks 1
and 2, whose layout has only the true form. Bank 3's synthesis merged another term into the hold
of bit 1, so its two pins take the register's output instead. The patch has 24 gates
(``and2`` 14, ``nand2`` 8, ``xor2`` 2) and 26 moved pins, and passes the finder's check on
fresh patterns and the two-step proof (``make eco-equiv``).

Layout of attempt 2
-------------------

``make eco-layout`` mapped the gates onto the nearest free spares, routed the 81 changed nets
(50 routed, 30 extended, 1 trimmed, 14 of them the spares' tie nets) on M2 to M5 in a scratch
design that held every other net, and reran the V1 corner repair. The router left 3 violations
of changed nets in each of its three rounds in the scratch design, where 316 of its 319 markers
lie between an extended net's old wiring and its own cut-off pins. The spliced layout has none
(``eco-drc``: 0 in the base, 0 in the ECO).

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
Cells added, removed, moved, resized        0 of 171,944 (``compare_layout``)
Nets other than the changed ones moved      0
Layers with changed shapes                  M1 to M5 and V1 to V4; V5, M6, V6 and M7 unchanged
Clock tree, slow corner                     335.5 ps, 63.6 ps skew, as in the base
Parasitics                                  81 of 81 changed nets join every pin
Proof of the layout's netlist               equivalent to the ECO netlist
Spares used                                 centre: ``and2`` 9, ``nand2`` 5; north: ``and2``
                                            5, ``nand2`` 3, ``xor2`` 2
==========================================  ===================================================

The quick sign-off run on this layout:

=============================  ===================  ===================
Figure                         Release 1.2          ECO
=============================  ===================  ===================
Frozen                                              9 of 9, 0 cells
                                                    added, removed,
                                                    moved or resized
Nets rerouted                                       81
Setup, func SS                 +18.4 ps             +19.0 ps
Hold, func FF                  +1.0 ps              +1.1 ps
Hold, func SS                  +21.6 ps             +21.8 ps
Electrical                                          13 of 13
=============================  ===================  ===================

Tapped nets
-----------

The patch taps three nets of the grant path in each arbiter. ``make eco-tap-cost`` lists each
tapped net's setup slack in the base against its tap's estimated cost and the slack measured
after the ECO (layout tool, slow corner). The urgency terms and the register outputs of bit 4:

==========  ==========  ==========  =========  ==========  ==========  ========
Net         Driver      Before, ps  Spare, µm  Estimate    After, ps   Change
==========  ==========  ==========  =========  ==========  ==========  ========
_036638_    AO21x1      103.2       50.8       47.0        49.8        -53.4
_034387_    INVx1       105.2       31.5       30.2        60.8        -44.4
_036640_    AO21x2      115.7       43.8       20.4        83.2        -32.5
_036647_    OA21x2      127.5       26.1       12.8        106.4       -21.1
_036610_    OA21x2      132.1       13.9       7.5         120.7       -11.4
_036600_    AO21x2      133.8       15.6       8.2         122.2       -11.6
_003148_    SDFHx1      135.6       20.1       20.4        93.2        -42.4
_036602_    INVx1       141.7       2.8        5.4         135.2       -6.5
_003168_    SDFHx1      143.2       2.6        5.3         127.5       -15.7
_036654_    AO21x2      151.7       46.1       21.4        118.3       -33.4
_003163_    SDFHx1      156.2       11.1       12.6        138.4       -17.8
_003173_    SDFHx2      160.4       12.1       6.8         140.2       -20.2
_003178_    SDFHx1      161.2       27.9       27.1        119.6       -41.6
_001259_    SDFHx1      175.5       17.8       18.4        145.7       -29.8
_003158_    SDFHx1      195.2       16.1       16.9        162.2       -33.0
_003153_    SDFHx1      219.6       4.4        6.8         203.5       -16.1
==========  ==========  ==========  =========  ==========  ==========  ========

The request terms started at 439.5 ps and more and kept at least 195.9 ps. Every tapped net
kept at least 49.8 ps, so no tap needed a spare buffer. The estimate, from the driver's strength
and the Manhattan distance between the driver and the spare, reads up to 1.5 times low on the
weakest drivers, because the routed tap is longer than that distance.
