Sign-off of the base of release 1.2
===================================

The base of release 1.2 is release 1.1's RTL and function with spare cells in its base layers, built by the flow of commit ``008ac00`` (run record "Spare cells in the base of release 1.2"). Its whole sign-off run was made once, at that commit: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, which rebuilt the layout from synthesis to GDS, ran the sign-off command in both modes and the project's own checks. The run took 71 minutes on 8 threads, 64 of them in the sign-off command, and ended in SIGNOFF PASS. It wrote the base's figures to ``runs/signoff.csv``. The Makefile of release 1.2 builds the base from this commit (``BASE_COMMIT``), whatever the flow and the RTL of later commits hold.

::

    PASS  slack        45 of 45 items passed, 354 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  clocks       16 of 16 items passed, 3827 s
    PASS  constrained  19 of 19 items passed, 3827 s
    PASS  sdc          21 of 21 items passed, 3828 s
    figures: ... cell_area_um2=8975.3 ... power_mw=85.56 period_ns=0.938 setup_slack_ns=0.010402 hold_slack_ns=0.008166
    SIGNOFF PASS tbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own steps of the same run all passed: the clock-gate check on the routed netlist (7 spare gates with open outputs counted apart), the bank-map test, the four-state reset check, the timing models against the netlist, the two-step proof of the hand-off netlist and the abstract against the routed database (``7 passed, 0 failed``). The layout checks of ``make layout`` passed before it.

Figures
-------

=======================================  =================  ===================================  =============
Figure                                   Release 1.1        Base of 1.2                          Source
=======================================  =================  ===================================  =============
Sign-off setup, func SS                  +14.5 ps           +10.4 ps (aim at least +10)          ``slack``
Sign-off hold, worst                     +2.7 ps            +8.2 ps (aim at least +5)            ``slack``
Standard-cell power, workload run        15.64 mW           16.71 mW                             ``power``
Cell area                                8,623.8 µm²        8,975.3 µm²                          ``placement``
Hold cells                               1,400              3,264                                layout
Spare cells                              none               1,497, 146.7 µm², 1.63%              ``check-spares``
Largest distance to a spare cluster      n/a                13.5 µm (plan: 15 µm)                ``check-spares``
Clock insertion and skew, slow           332.8 ps, 54.3 ps  338.1 ps, 57.1 ps                    clock-tree check
Clock insertion and skew, fast           222.9 ps, 32.4 ps  225.7 ps, 35.9 ps                    clock-tree check
Clock-pin slew, typical                  46.9 ps            48.2 ps                              ``clocks``
SLVT share                               14.3%              16.5%                                Vt check
Grid share of M6 and M7                  24.1%, 22.4%       24.1%, 22.4%                         grid check
Static drop, VDD and VSS                 2.91%, 2.59%       2.92%, 1.97%                         ``ir``
Mutants, all and control                 26/30, 15/20       26/30, 15/20                         ``mutants``
=======================================  =================  ===================================  =============

Every target of the requirements holds on the base: the locked limits (the whole run), insertion at most 350 ps and skew at most 80 ps, SLVT at most 28%, the grid within 25% of the M6 and M7 tracks with the drop within 3%, no shape above M7 (21,962,503 shapes read), DRC and LVS, the models, netlist and abstract checks of the views, and the scan shift simulation (seven ``clk`` chains of 1,259 or 1,260 flops and the ring chain of 126). The rule deck also ran with ``--seed 1`` on the base's GDS (``signoff run --only drc --seed 1``) and passed, with no marker beyond the stock rules.

The setup and hold aims of the base are met. Power and cell area exceed the spares' share of release 1.1's by 0.8 mW and 205 µm²; the spares' trial record gives the attempts and what limits them. The mutant figures are those of release 1.1's RTL and bench, since the base has their function.
