Closing sign-off and release 1.2
================================

Release 1.2 brings two changes of function (the outstanding limits reset to 2, and every engine write into the pool wins its bank at once) into the block. It was planned as a metal-only ECO on the base of release 1.2, but the best patch on the base's spares missed setup by 45.5 ps (run record "Timing of the release 1.2 metal-only patch"). As the work order provides for that case, release 1.2 is made instead by a full re-implementation of the new RTL with the flow of the base: the same floorplan, supply grid, clock structure and spare cells, on the new synthesis.

The closing run was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``5dad84d``. It rebuilt the layout from synthesis to GDS and ran the sign-off command in both modes and the project's own checks, in 89 minutes on 8 threads. A trial build of the same commit had given the same DEF byte for byte and, with ``signoff run --only slack,electrical,power``, the same slacks. The commits after ``5dad84d`` change the ECO scripts, documents and records only, none of which the layout is built from.

::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  slack        45 of 45 items passed, 627 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  clocks       16 of 16 items passed, 4893 s
    PASS  constrained  19 of 19 items passed, 4893 s
    figures: ... synth_cells=49510 ... cell_area_um2=8819.5 ... power_mw=84.973 period_ns=0.938 setup_slack_ns=0.01841 hold_slack_ns=0.000961
    SIGNOFF PASS tbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    === signoff-run: PASS in 5157 s

The seven own steps passed as well: the clock-gate check on the routed netlist (823 gates, 7,835 registers behind them, 8 spare gates with open outputs), the bank-map test, the four-state reset check, the timing models against the netlist (worst 0.29 ps looser), the two-step proof of the hand-off netlist against the new RTL and the abstract against the routed database (``7 passed, 0 failed``). The layout checks of ``make layout`` passed before them, the spare check and the scan shift simulation of all eight chains among them. The rule deck also ran with ``--seed 1`` on the same GDS (``signoff run --only drc --seed 1``) and passed, and with seeds 2 to 4 before the release (section Rule-deck draws). The release run on this build passed (section Release run).

Figures
-------

======================================  =================  ==================  ===================
Figure                                  Release 1.1        Base of 1.2         Release 1.2
======================================  =================  ==================  ===================
Sign-off setup, func SS                 +14.5 ps           +10.4 ps            +18.4 ps
Sign-off hold, worst (FF)               +2.7 ps            +8.2 ps             +1.0 ps
Standard-cell power, workload run       15.64 mW           16.71 mW            16.15 mW
Cell area                               8,623.8 µm²        8,975.3 µm²         8,819.5 µm²
Hold cells                              1,400              3,264               1,048
Spare cells                             none               1,497, 146.7 µm²    1,488, 145.9 µm²
Clock insertion and skew, slow          332.8 ps, 54.3 ps  338.1 ps, 57.1 ps   335.5 ps, 63.6 ps
Clock insertion and skew, fast          222.9 ps, 32.4 ps  225.7 ps, 35.9 ps   230.6 ps, 48.7 ps
Clock-pin slew, typical                 46.9 ps            48.2 ps             42.9 ps
SLVT share                              14.3%              16.5%               16.0%
Static drop, VDD and VSS                2.91%, 2.59%       2.92%, 1.97%        2.93%, 2.11%
Mutants, default draw                   26/30, 15/20       26/30, 15/20        27/30, 18/20
======================================  =================  ==================  ===================

Every target of the requirements holds: the locked limits (the whole run), insertion at most 350 ps and skew at most 80 ps, SLVT at most 28%, the grid at 24.1% of the M6 tracks and 22.4% of the M7 tracks with the drop within 3%, no shape above M7 (21,943,690 shapes read), DRC and LVS in both draws, the models, netlist and abstract checks, and the scan shift simulation. The worst hold of release 1.2 is +1.0 ps, at the scan input of ``u_ring.u_status.stall_count[16]`` from ``scan_in[1]`` at the fast corner; the worst pixel input is at +2.9 ps.

Metal-only aim
--------------

The work order's aims for a metal-only release (no cell added, removed, moved or resized, no layer above M5 changed) are missed, because the release is a new layout. The ECO stage itself works on the base: its patch is proven equal to the new RTL, it maps onto spares with no cell changed, routes only the changed nets on M2 to M5 and passes ``frozen`` with V5, M6, V6 and M7 fixed, but its setup fails. The arbiters need the engine's write early in the cycle, and the base carries it late, decoded once in the engine for the SRAMs' write enables. No spare of the base can bring it earlier: the spares near the mover's ``kind`` registers stand 13 to 21 µm away, and no spare drives harder than ``buf4``. The next base needs a spare ``or2`` or ``nor2`` and an ``inv3`` within about 5 µm of the mover's ``kind`` registers, on the side toward the banks, and a ``buf4`` beside the arbiters for every three of them; that is estimated at 40 ps of the 45.5 ps, which no run has checked. Release 1.2's layout holds a full set of free spares again, in the same plan as the base.

Release run
-----------

The figures were committed (``11964a3``, with the run records up to ``b41522e``), and ``signoff run signoff/tbm.toml -j 8 --release`` ran on the closing build from a clone at ``b41522e``. Between ``5dad84d`` and ``b41522e`` only the ECO scripts, the documents, the run records and the recorded figures changed, none of which the layout or the sign-off configuration reads, so the build's inputs are the same. The run took 75 minutes on 8 threads, with the rule-deck draws of seeds 2 to 4 running beside it for its first half hour::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  slack        45 of 45 items passed, 398 s
    PASS  equiv        6 of 6 items passed, 669 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  clocks       16 of 16 items passed, 4493 s
    PASS  sdc          21 of 21 items passed, 4494 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49510
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8819.5 wire_length_um=9.4801e+05
    power_mw=84.973 period_ns=0.938 setup_slack_ns=0.01841 hold_slack_ns=0.000961
    timed_endpoints=42394 exceptions=16 excepted_endpoints=7774 max_delays_ns=16.938
    SIGNOFF PASS tbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and ``signoff/pending`` is empty. The figures equal those of the closing run, the record check passed against them, and the default mutant draw again caught 27 of 30 mutants over all modules and 18 of 20 in control logic, with the survivors listed in the verification plan. ``frozen`` is not applicable, because release 1.2 is a new layout and its configuration freezes nothing.

Rule-deck draws
---------------

The rule deck checks 100 of the die's 496 windows of 10 µm in each draw. On the GDS of the closing build it ran in five draws: the default draw in the closing run, and ``signoff run signoff/tbm.toml --only drc --seed N`` with N from 1 to 4, each with its own output folder. Every draw passed, with no marker beyond the rules that stock blocks break too::

    default  PASS  drc  3 of 3 items passed   (closing run)
    seed 1   PASS  drc  3 of 3 items passed, 922 s
    seed 2   PASS  drc  3 of 3 items passed, 650 s
    seed 3   PASS  drc  3 of 3 items passed, 893 s
    seed 4   PASS  drc  3 of 3 items passed, 818 s

``checks/drc_windows/count_windows.py`` on the five output folders counted 224 distinct windows, 45% of the die: 100 in the default draw, then 48, 34, 20 and 22 not in an earlier draw. The other 272 windows were not checked by the deck.

Hand-off views
--------------

``make signoff`` wrote the hand-off views of release 1.2 with ``make views`` on the closing build, and its own steps checked them (the timing models against the netlist, the two-step proof of ``tbm.v`` against the new RTL, and ``tbm.lef`` against the routed database). Their SHA-256 sums, from ``sha256sum`` in ``build/views``::

    da1028ebc6dcde7f485eea7a881c7c2e30456cd520f5c7447e0e6557e400744c  tbm.gds
    c36dd4ca55b1e653647a340624574d2bd24d9d82b00fea068a5a802590808543  tbm.lef
    c16bfdbea417a11b9ecf9d0a33bffccc48a81aebda159ea2a35c07dcafab6a39  tbm.sdc
    a722b656fa0ab47ce66668bda996fd8887372d4fc87fb56a4567fede4a989730  tbm.spef
    3c410dfaa1723a46e2c780a3d2c2fd10053188b671e0ed98052a50841e37e4e9  tbm.v
    9e402c15498ede655caa660cdb4fc53fa83961393589e03f7f75241c29ee8c2f  tbm_fast.lib
    7e8963ab4020254be864e216b55cdd2db282aa7d2d2514d94fa57f22f790f1fa  tbm_shift.sdc
    1ea1f30497c2bb951484a248708da2aab8f210d0181b02b18b483917fb86f01a  tbm_shift_fast.lib
    981551b132acc7a8ce6ff5675476392594804a72a3cfe726d3bbdc5c44b14ca5  tbm_shift_slow.lib
    f7de0340fbddd24615c622764ecb20c30fc6010910aee260285e1c8723e92a55  tbm_slow.lib

A second checkout of ``5dad84d``, rebuilt from synthesis by ``make views``, gave the same routed DEF (same MD5) and the same bytes in nine of the ten views. Its ``tbm.gds`` has the same size and differs only inside the time stamps of the library header and of 211 cell records, which a record-by-record comparison of the two files showed (a short probe, not kept in the project). So a build of the release commit should give the sums above for every view but the GDS, whose sum changes with its time stamps.
