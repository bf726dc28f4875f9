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
