Timing of the release 1.2 metal-only patch
==========================================

The first patch for the release 1.2 change put one ``and2`` in each bank on the output of
``engine_wait[2]`` and took the engine's write for all eight from the inverter ``_052310_``
(net ``_012346_``). The quick sign-off run on the previous build of the base read a setup slack
of -137.4 ps at the slow corner, from ``u_engine.u_mover.kind[0]`` through that inverter and a
spare ``ao22`` to ``gen_port[2].u_port.request_select[4]``::

    25   52.3703    0.2380    0.1176    0.6175 ^ _052310_/Y (INVx3_ASAP7_75t_L)
     2    7.0141    0.0952    0.1225    0.7400 ^ spare_north_ao22_8/Y (AO22x1_ASAP7_75t_L)

The eight new pins and their wire tripled the inverter's load, and the spare gate behind it
saw a 238 ps slew. The write was not on a critical path in the base (+417.5 ps on
``_012344_``), so every picosecond it loses reaches the grant path.

The patch finder now prices a patch in gates and wire over the spares that it would take,
ranks patches of about the same cost by the levels that their latest input passes, tries an
inverter on the early input before one gate on the grant path, and gives a net that many gates
tap spare drivers of its own. The patch then takes the write in its complement before the
inverter, from ``_012344_``. All runs are on the final base, with the layout's own timing
(``eco-timing``) at the slow corner:

=====================================================  ==========  ========  ===============
Patch                                                  Gates       Setup     ECO DRC
=====================================================  ==========  ========  ===============
Gates by wire, taps on ``_012346_``                    18          -127.2    1 (M3 min area)
Fewest levels, one ``buf4`` for ten gates              25          -111.7    1 (M3 min area)
Fewest levels, two ``buf4`` for five gates each        26          -112.6    0
Same, bank 1 gate on ``_012344_`` directly (trial)     26          -112.1    not run
=====================================================  ==========  ========  ===============

The M3 minimum-area fault was a VIA34 that the cut-back of the ring net ``_020705_`` kept under
its M4 stub. The cut-back now drops a lone via that keeps wiring on one layer only.

The quick sign-off run on the last layout (26 gates, 39 moved pins, 59 nets rerouted) took
7 minutes:

=============================  ===========  ===========
Figure                         Base         ECO
=============================  ===========  ===========
Setup, func SS                 +10.4 ps     -82.6 ps
Hold, func FF                  +8.2 ps      +8.2 ps
Setup, func FF                              +209.8 ps
Electrical                                  13 of 13
Frozen                                      9 of 9
=============================  ===========  ===========

The five failing endpoints are ``wd_in`` pins of the bank 1 SRAM::

    14   23.9536    0.1582    0.0827    0.5379 ^ _052308_/Y (OR2x2_ASAP7_75t_L)
     5   15.4303    0.0595    0.0988    0.6367 ^ spare_north_buf4_2/Y (BUFx4_ASAP7_75t_L)
     6    6.4599    0.0757    0.0419    0.6786 v spare_centre_aoi21_13/Y (AOI21x1_ASAP7_75t_L)
                                        1.2398   data arrival time
                                       -0.0826   slack (VIOLATED)

The gate's output must be ready by 596 ps, 58 ps after the ``OR2``. The ``buf4`` that serves
bank 1 also serves four other gates over 30 um, and tapping the ``OR2`` directly only moves
the load onto it. The spare types hold nothing stronger than ``buf4`` and ``inv3``, and the
nearest spares to the arbiters are 6 um to 28 um away, so the miss is not mended with spares.
The patched netlist and the netlist of the ECO layout passed their proofs, and the checks on
faulty inputs (``eco-find-patch-bad``, ``eco-equiv-bad`` and ``eco-check-bad``) passed, each
refusing its bad input. The whole sign-off run, with DRC and LVS of the ECO layout, was not
run.

The run above missed at more endpoints than its report shows. The report lists the five worst
paths, but 392 endpoints failed, by 7.643 ns in all: ``wd_in`` pins of banks 0 to 4 and 6 and
101 port and mover registers, every one from ``kind[0]``.

Write taken from a copy of its decode
-------------------------------------

The ``OR2`` that decodes the write (``_052308_``) drives the write enables of the SRAMs in the
base, so it is late before the patch adds anything, while its inputs are early (ps)::

    _007285_ 422.4   (kind[0] QN)
    _007286_ 434.0   (kind[1] QN)
    _012314_ 453.4   (_052277_, INVx1 on kind[0])
    _012344_ 525.5   (_052308_, OR2x2)
    _012346_ 590.5   (_052310_, INVx3)

These are the base's arrivals at the slow corner, which ``eco/arrivals.tcl`` now writes for the
finder. The finder gives the tap drivers the earliest of the tapped net, another base net with
its function or complement, and a spare copy of the net's driver. No other base net carries the
write, so it took an ``or2`` copy of ``_052308_`` (estimated at 488.4 ps) and put the two
``buf4`` drivers behind it. The patch grew to 27 gates. It passed the proof and the proof of the
layout's netlist, and ``eco-find-patch-bad`` and ``eco-equiv-bad`` refused their bad inputs. The
layout steps passed (no cell changed, 0 DRC against 0 in the base, 61 of 61 changed nets joined
in the parasitics, clock insertion 338.1 ps and skew 57.1 ps as in the base).

The worst path of the quick sign-off run::

     5    5.1924    0.0690    0.0437    0.4689 ^ _052277_/Y (INVx1_ASAP7_75t_L)
     2   11.6056    0.0790    0.0630    0.5319 ^ spare_centre_or2_12/Y (OR2x2_ASAP7_75t_L)
     5   16.4003    0.0628    0.0703    0.6022 ^ spare_centre_buf4_7/Y (BUFx4_ASAP7_75t_L)
     6    6.4257    0.0747    0.0391    0.6413 v spare_centre_aoi21_13/Y (AOI21x1_ASAP7_75t_L)
                                        1.2028   data arrival time
                                       -0.0455   slack (VIOLATED)

=================================  ====================  ===========  ===========
Figure                             Base                  ``buf4`` on  ``buf4`` on
                                                         ``OR2``      ``or2`` copy
=================================  ====================  ===========  ===========
Setup, func SS                     +10.4 ps              -82.6 ps     -45.5 ps
Failing endpoints                  0                     392          74
Total negative slack                                     -7.643 ns    -0.757 ns
Worst per bank 0 to 7 (ps)                               -58, -83,    -23, -46,
                                                         -42, -38,    -18, -1,
                                                         -48, +65,    -26, +88,
                                                         -26, +14     -5, +35
Hold, func FF                      +8.2 ps               +8.2 ps      +8.2 ps
Setup, func FF                                           +209.8 ps    +209.8 ps
Electrical                                               13 of 13     13 of 13
Frozen                                                   9 of 9       9 of 9
``eco-timing`` setup               +6.6 ps               -112.6 ps    -72.4 ps
=================================  ====================  ===========  ===========

The write now reaches the bank 1 gate's input at 602 ps against 637 ps, and the gate's output
at 641 ps against the 596 ps that the grant path allows. What is left is wire and placement.
The nearest free ``or2`` to the decode is ``spare_centre_or2_12``, 12.8 um west of the mover,
away from the banks, so the copy's net runs about 75 um to ``spare_centre_buf4_7`` and
``spare_north_buf4_2`` and takes 63 ps, and the ``INVx1`` ahead of it slows from 30 to 44 ps
with the new branch. A trial with a spare ``inv3`` on ``kind[0]`` in place of the ``INVx1``
read -78.7 ps in ``eco-timing``, 6 ps worse, because the nearest free ``inv3``
(``spare_centre_inv3_5``) is 21 um from the register.

The next base would need a spare ``or2`` (or ``nor2``) and a spare ``inv3`` within about 5 um of
the mover's ``kind`` registers (x = 131 um to 137 um, y = 92 um), on the side towards the banks,
and a spare ``buf4`` per group of at most three bank gates beside the arbiters. From the figures
above that is worth about 40 ps (20 ps on the copy's net, 14 ps on the ``INVx1``, and a lighter
load on each ``buf4``), which is close to the 45.5 ps missing. This is an estimate that no run
has checked. The whole sign-off run, with its DRC and LVS, was not run on this layout.
