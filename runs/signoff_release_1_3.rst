Closing sign-off and release 1.3
================================

Release 1.3 keeps each bank arbiter's round-robin position through an urgent engine grant. It is the first release made by the ECO stage: a metal-only patch on release 1.2's routed layout (run record "Metal-only ECO of release 1.3").

Closing run
-----------

The closing run was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``6a2e991``, with its build folder under ``/var/cache``. It rebuilt the base from release 1.2's commit ``d2128b1`` with its views, checked the nine reproducible views against release 1.2's sums, ran the ECO stage and its layout checks, the whole sign-off run with ``[frozen]``, the views and the project's own checks. The clone has no copy of the project's lock beside it, so the ``lock`` check was not applicable in this run; the release run below ran it. The sign-off run took 83 minutes on 8 threads::

    PASS  frozen       9 of 9 items passed, 237 s
    PASS  slack        45 of 45 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  rtl          7 of 7 items passed, 1460 s
    PASS  mutants      2 of 2 items passed, 1521 s
    PASS  clocks       16 of 16 items passed, 4301 s
    figures: ... synth_cells=49819 ... cell_area_um2=8819.5 wire_length_um=9.4936e+05 power_mw=84.994
    period_ns=0.938 setup_slack_ns=0.018961 hold_slack_ns=0.001092
    SIGNOFF PASS tbm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    === signoff-run: PASS in 4953 s

The own steps after it passed (``12 passed, 0 failed``): the clock-gate check on the routed netlist, the bank-map test, the four-state reset check, the timing models against the netlist (worst 0.14 ps looser, func slow), the two-step proof of the hand-off netlist against the new RTL, the abstract against the routed database, the kept patch and kept netlist against their generators, and the base check, layout steps and proof on faulty inputs, each refused as it must be. Before the sign-off run, the ECO stage's steps and the layout checks passed (``8 passed, 0 failed``): layout comparison with the base, ECO DRC, clock tree, parasitics, the proof of the layout's netlist, timing, tap cost, and the grid, SLVT, top-layer, spare and scan shift checks.

The recorded figures were committed to ``runs/signoff.csv`` at ``3679de8``. ``synth_cells`` is 49,819 where release 1.2 recorded 49,510, because the sign-off synthesis now reads the new RTL; the layout's cells are release 1.2's.

Same build
----------

The base, the ECO and the views of this run equal those of the ECO work before it (run record "Metal-only ECO of release 1.3"): the base's final DEF has the MD5 of release 1.2's own build, the ECO's DEF has the same MD5 as in the working build, and the nine reproducible views of the base matched release 1.2's record. SHA-256 sums of the files that a later ECO reads::

    afa9443886f3e5de9287f5d785df6a104a151dd2488f6868a0f92f55a99e5858  base final DEF (build/base/build/flow/results/tbm_final.def)
    15ee9dab6bbd40e66b6bc46fb72d28cfc46ff7bfe316efc3698c7b9636559a68  base final netlist (build/base/build/flow/results/tbm_final.v)
    b4727d958a6fd9eb9cc1197ef7d6415787d5d25e42c70f3f747136e02723ffd6  ECO final DEF (build/eco/layout/tbm_eco_final.def)

An earlier attempt at this run, in an earlier session, ended when the machine's disk filled during the sign-off run; its build was lost with the machine, and this run is a new build from a clean clone.

Figures
-------

======================================  ===================  ===================
Figure                                  Release 1.2          Release 1.3 (ECO)
======================================  ===================  ===================
Sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS, ``frozen`` included
Sign-off setup, func SS                 +18.4 ps             +19.0 ps
Sign-off hold, worst (FF)               +1.0 ps              +1.1 ps
Cells added, removed, moved, resized                         0 (sign-off ``frozen``)
Nets rerouted                                                81
Layers changed                          all (new layout)     M1 to M5, V1 to V4
Spare cells                             1,488 free           24 used, 1,464 free
Power, whole block with SRAMs           84.97 mW             84.99 mW
Cell area                               8,819.5 µm²          8,819.5 µm²
Clock-pin slew, typical                 42.9 ps              42.9 ps
Clock skew (sign-off ``clocks``)                             60.7 ps
Static drop, VDD and VSS                2.93%, 2.11%         2.93%, 2.11%
Longest port wait behind the engine     18 cycles (port 3)   5 (specification), 5 seen (zero fill)
======================================  ===================  ===================

The setup and hold figures differ from release 1.2's by +0.55 ps and +0.13 ps, which comes from the extraction of the ECO's DEF; the worst hold stays at the same scan input at the fast corner. The layout tool's own clock-tree check gave 335.5 ps insertion and 63.6 ps skew at the slow corner, as in release 1.2. The standard-cell share of the power was not split out of this run's power table; the whole-block figure rose by 0.02 mW.

Rule-deck draws
---------------

The rule deck checks 100 of the die's 496 windows in each draw. On the closing build's GDS it ran 20 draws: the default draw in the closing run and ``signoff run signoff/tbm.toml --only drc --seed N`` for N from 1 to 19, each with its own output folder, three side by side at 2 threads. Every draw passed (3 of 3 items, 1,050 to 1,312 s each). ``checks/drc_windows/count_windows.py`` counted 325 distinct windows over the 20 draws. ``checks/drc_windows/changed_windows.py`` found the 81 changed nets in 62 windows and 60 of them drawn; two windows, column 24 row 10 and column 25 row 10 (x 233 to 253 µm, y 95 to 105 µm, one changed net each), were in none of the 20 draws and stay unchecked by the deck. The ECO stage's own DRC of the changed nets passed on them.

Hand-off views
--------------

``make signoff`` wrote the hand-off views of release 1.3 with ``make views`` on the closing build. Their SHA-256 sums, from ``sha256sum`` in ``build/views``::

    a980fb8653e2516ccb4d7e33bb175fc5e04534ba3920631fc747a0e27ae25658  tbm.gds
    c36dd4ca55b1e653647a340624574d2bd24d9d82b00fea068a5a802590808543  tbm.lef
    f7ceef66fe97a263f8cb646f1006e38daa80d3892691699750acfe3a86ef9e07  tbm.sdc
    a7b3a0126b1d34ba86254e5f691d8bd334f41f03e88b88a36380610ad95f6e4f  tbm.spef
    3e25fdbfbf6410f2ab5041c0b91f39bd1f63e7739030c122fbd66b91f889ba32  tbm.v
    af680a7a75098d35f9f790181db44d14bbd192d5134175f35535f9bade9c5ea5  tbm_fast.lib
    3bf4f9f9d152cbbc9fe41e4cc8870bed4f2a881938c35ce74af12469791d35a9  tbm_shift.sdc
    e065df26434d42d5f0ae4d7c815f06ec6236244360b48b57b946798a35ae00b9  tbm_shift_fast.lib
    1e227d19ca9c9f9a0b6c63ee0da5e40adb56d437aa8482d5203973ae5751e41c  tbm_shift_slow.lib
    79600354fc006b6992f8c933f60d95520362f7e6d4f34d904cb1bb4c349d12d0  tbm_slow.lib

``tbm.lef`` is byte for byte release 1.2's, since the ECO moves no pin or obstruction. ``tbm.gds`` carries time stamps, so its sum changes with every build.

Release run
-----------

``signoff run signoff/tbm.toml -j 8 --release`` ran on the closing build from a clone at ``3679de8``, whose only change after ``6a2e991`` is the recorded figures in ``runs/signoff.csv``, which no build step reads. It took 77 minutes on 8 threads, with the last rule-deck draws and a CI run of the same commit beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 306 s
    PASS  slack        45 of 45 items passed, 415 s
    PASS  drc          3 of 3 items passed, 1649 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  clocks       16 of 16 items passed, 4616 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49819
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8819.5 wire_length_um=9.4936e+05
    power_mw=84.994 period_ns=0.938 setup_slack_ns=0.018961 hold_slack_ns=0.001092
    timed_endpoints=42394 exceptions=16 excepted_endpoints=7774 max_delays_ns=16.938
    SIGNOFF PASS tbm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, and ``signoff/pending`` is empty. The figures equal those of the closing run and the record check passed against them. ``frozen`` passed in both runs: release 1.2's final database as the start, base layers, placement, pins, pin order and outline kept, and V5, M6, V6 and M7 unchanged.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone at ``3679de8``: ``20 passed, 0 failed``.

Further rule-deck draws
-----------------------

Two windows with a changed net, column 24 row 10 and column 25 row 10, were left undrawn by the 20 draws above. Release 1.3's layout was rebuilt from ``c0a2acc`` for more draws, in a clean clone of its own under ``/var/cache`` (base and ECO stage only, ``make build/eco/layout/results/tbm_final.odb``, about 7 minutes on 8 threads), with no other layout or sign-off run on the machine. Before any draw, its files were compared with the sums recorded above, and all three matched; the nine view sums of the base matched release 1.2's record as well (``base-check: PASS``)::

    afa9443886f3e5de9287f5d785df6a104a151dd2488f6868a0f92f55a99e5858  build/base/build/flow/results/tbm_final.def
    15ee9dab6bbd40e66b6bc46fb72d28cfc46ff7bfe316efc3698c7b9636559a68  build/base/build/flow/results/tbm_final.v
    b4727d958a6fd9eb9cc1197ef7d6415787d5d25e42c70f3f747136e02723ffd6  build/eco/layout/tbm_eco_final.def

The deck cuts all 100 windows of a draw in its first half minute and only then checks them, so the draws were started with ``signoff run signoff/tbm.toml --only drc --seed N -j 2``, each with its own ``--out``, and ``checks/drc_windows/changed_windows.py`` read the windows that each had cut. A draw that held neither of the two windows was stopped there, before the deck checked any window, and is not counted as a check. Seeds 20 to 39 were started, four at a time from seed 24 on, beside placement trials at most:

=========  ======================  ======================  ======================================
Seeds      Column 24, row 10       Column 25, row 10       Draw
=========  ======================  ======================  ======================================
20 to 38   not cut                 not cut                 stopped after the cut
39         cut                     not cut                 ran to the end: PASS, 3 of 3 items
=========  ======================  ======================  ======================================

Seed 39 passed in 1,005 s with no marker beyond the stock rules, so column 24 row 10 is now checked by the deck. Column 25 row 10 (x 243 to 253 µm, y 95 to 105 µm, mostly over pool bank 5, one changed net) was cut by none of the 40 seeds, the default draw included, and stays unchecked by the deck; the ECO stage's own DRC of the changed nets passed on it. The 20 cuts held 329 distinct windows of the 496, so the draws do not spread evenly over the die, and the windows over the pool banks are among those that come up least.
