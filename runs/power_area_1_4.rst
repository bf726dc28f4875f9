Integration trials of release 1.4
=================================

Release 1.4 is a new layout of the RTL without the mover's prefetch hold, with the levers that the power split of release 1.3 points to (run record "Power and cell area of release 1.3"). This record covers the routed trials that put the levers together on the project's flow, each built with ``make layout`` on 8 threads in a build folder of its own. Each was timed with ``signoff run signoff/tbm.toml --only slack,electrical,power`` (trial 6 also ``ir``, ``drc`` and ``lvs``), each run with its own ``--out``, and split with ``make power-split``. The levers' own trials, on 4 threads, are in the run records "Spare cells of release 1.4", "Power recovery after routing" and "Spread of the hold cells".

=====  ========  ================================================  ========  =======  =======  ========  =============  ======
Trial  Flow at   Change against the trial before                   Setup ps  Hold ps  Skew ps  Cells mW  Cell area µm²  Hold
                                                                                                                        cells
=====  ========  ================================================  ========  =======  =======  ========  =============  ======
Ref    918d365   prefetch hold removed, release 1.3's flow         +33.5     +7.3     88.8     15.83     8,768.5        2,556
A      73a7695   SRAM clock pins padded to their tap's mean        +30.1     +8.0     57.3     15.83     8,803.7        2,729
B      cad468a   bank's SRAM write data masked on reads            +16.3     +8.4     57.4     16.63     8,760.8        2,597
3      65a8e56   spares; power recovery with flavour and size      stopped
4      c4baebb   resizing against a tighter design slew limit      stopped
5      5e1b7c6   resizing off                                      +16.1     +10.6    57.3     15.66     8,818.6        2,205
6      92af4bf   hold repair at failing ends only, staging SRAM    +13.6     +3.0     57.0     15.73     8,751.2        1,103
                 clocks on their write-data taps, scan inputs'
                 fast reference
=====  ========  ================================================  ========  =======  =======  ========  =============  ======

Trials 3 and 4 stopped in the recovery stage and have no figures. Skew is the flow's own clock-tree check at the slow corner (limit 80 ps), and the hold cells are the ``hold`` cells of the final DEF. The reference failed the skew limit: the refill buffer's clock pin, on a leaf buffer of its own, came 42 ps ahead of its lead tap's mean, where its tap's registers had two levels of tree. Padding such a leaf to its tap's mean (``balance_macro_leaves`` in ``flow/clock_balance.tcl``) took the skew to 57.3 ps.

Trial B masked each requester's write data with its write flag ahead of the bank's grant mux, because 41.9% of the SRAM data pins' changes came outside a write. The SRAM access monitor (``make power-access``) then counted exactly the same data pin changes with and without the mask, 120,726 at bank 0, so the mask saves nothing on the workload: the zeros of a read replace data that the workload's reads did not change. The trial drew 0.8 mW more than trial A, almost all of it in the clock trees under the taps (314 buffers against 263), which another placement of nearly the same netlist gave. The mask and its proof were taken out again. Note that the clock network moves by this much between placements, so a lever of a few tenths of a milliwatt cannot be judged by the total of one trial.

Trials 3 and 4 stopped in the recovery stage, which refuses a pass that leaves more limit violations than before it. After resizing, the nets of the resized cells are routed again, and 21 of them ended above the 320 ps slew limit. A design-wide limit of 272 ps for the resizes, set back to 320 ps after them, also capped pins whose own limit is larger, and the stage stopped on 27 of those. Resizing is off since trial 5 (``recover_resize`` in ``flow/setup.tcl``), and the flavour swap, which keeps every wire, moved 8,469 cells in trial 6. The stage needs to take back the resizes whose nets break a limit after the rerouting before resizing can come back.

Trial 6 is the flow of the release. Its layout checks all passed (top layers, grid share 24.1% and 22.4%, SLVT 3.7%, clock tree 328.5 ps and 57.0 ps at the slow corner, spares, scan shift), and so did ``slack``, ``electrical``, ``power`` and ``ir``. Sign-off read setup +13.6 ps (func SS), hold +2.98 ps (func FF, at a scan hop), 84.61 mW for the block and 2.93% of drop. Its standard cells draw 15.73 mW:

======================================  ======================  ======================
Class (release 1.1's split)             Release 1.3             Trial 6
======================================  ======================  ======================
Registers                               3.494 mW, 3,264.5 µm²   3.465 mW, 3,181.9 µm²
Clock buffers                           5.573 mW, 167.6 µm²     5.390 mW, 160.9 µm²
Clock gates and copies                  0.728 mW, 237.9 µm²     0.641 mW, 223.1 µm²
Hold cells                              0.055 mW, 69.0 µm²      0.062 mW, 82.2 µm²
Other logic                             6.270 mW, 4,934.6 µm²   6.127 mW, 4,954.6 µm²
Spare cells                             0.055 mW, 145.9 µm²     0.044 mW, 148.5 µm²
Standard cells                          16.175 mW, 8,819.5 µm²  15.730 mW, 8,751.2 µm²
Leakage                                 0.235 mW                0.142 mW
SLVT share                              16.0%                   3.7%
======================================  ======================  ======================

The 0.45 mW below release 1.3 come from the clock buffers (0.18 mW), the gates that the prefetch hold and the synthesis no longer need (0.09 mW), the logic (0.14 mW) and the leakage of the flavour swap (0.09 mW). The spare flops' own leaf buffers (17 of them, 0.11 mW) and the 32 spare flops (0.04 mW) stay. The rule deck's default draw (100 of 496 windows) and ``lvs`` passed on its GDS (``--only drc,lvs``), and so did the ``--seed 1`` draw (``--only drc --seed 1``, 3 of 3 items).

The mutants were drawn on the RTL of release 1.4 (which trial 6 lays out) with ``signoff run --only mutants``: the default draw killed 27 of 30 and 18 of 20 (survivors 2, 21, 26, 93 and 109), and ``--seed 1`` 28 of 30 and 19 of 20 (survivors 7, 12 and 110), so both meet the bars.

On trial 6 the project's own steps of ``make signoff`` after the sign-off run also passed: ``make views``, ``views-check``, ``views-equiv``, ``views-abstract`` and ``check-clock-gates-routed``.

Not run on any trial: the whole sign-off run (``clocks``, ``equiv``, ``rtl`` and the rest together, with the record), which the record run of the release makes.
