Closing sign-off and release 1.0
================================

The closure work on the fixed outline changed the layout in three places, and none of them the
RTL or the floorplan's outline:

* every row now ends clear of the M7 straps, after the second DRC draw found clipped rail
  stacks (run record "Second and third DRC draws"),
* each input's buffer is held beside its pin, after the model check found optimistic hold arcs
  on eight descriptor inputs (run record "Timing models against the netlist"),
* the scan chains are reordered by clock leaf after the clock tree, ``scan_en`` counts from the
  mean clock arrival in the flow, hold repair may use the HB delay cells, and global routing
  repairs hold to a margin of -1 ps (run record "Hold buffers of the routed design").

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at ``ce9dd66``. It rebuilt the
level from synthesis to GDS in about 7 minutes, ran ``signoff run signoff/tbm.toml -j 8
--record`` in both modes, and then the project's own checks. The sign-off run took 130 minutes. The
constraint audits of the two modes, which run on one thread each, ended last, at 129 minutes,
while other runs shared the machine for most of that time. It wrote the figures to ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 1543 s
    PASS  ir           2 of 2 items passed, 1808 s
    PASS  drc          3 of 3 items passed, 2243 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  sdc          21 of 21 items passed, 7773 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49126
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8465.7 wire_length_um=9.0846e+05
    power_mw=86.904 period_ns=0.938 setup_slack_ns=0.021794 hold_slack_ns=0.01199
    SIGNOFF PASS tbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records. The goals include the outline goal on
``die_area_um2`` (46,047.72 um2, bounds 46,047 to 46,049).

The project's own checks in the same run::

    check_clock_tree: clk slow: 8795 pins, insertion 309.2 ps (u_engine.u_mover.hold_low[1]$_DFFE_PP_/CLK), earliest 253.1 ps (u_refill_buffer.u_macro/clk), skew 56.0 ps
    check_clock_tree: clk fast: 8795 pins, insertion 214.4 ps (gen_bank[6].u_bank.read_data[103]$_DFF_P_/CLK), earliest 172.1 ps (u_refill_buffer.u_macro/clk), skew 42.3 ps
    check_slvt: SLVT share 14.0%, limit 28%
    check_grid_share: M6 1172 supply stripes, 2320 tracks, 24.1% of the track length taken, limit 25%
    check_grid_share: M7 92 supply stripes, 4640 tracks, 22.4% of the track length taken, limit 25%
    check_top_layers: no shape on V7, M8, V8, M9, V9
    scan_shift: chain 7 compared 2448 bits
    scan_shift: PASS
    views-check func_slow: PASS, 4526 figures within 5.0 ps
    views-check shift_fast: PASS, 4528 figures within 5.0 ps
    check_abstract: 1853 pins compared (1851 signal, 2 supply), 1943 rectangles paired, largest difference 0.0 nm
    6 passed, 0 failed

The six steps were the sign-off run, the bank-map test, the four-state reset check, the model
check, the proof of the hand-off netlist and the abstract check.

===================================  ==================  ==================
Figure                               ``f55d6b9``         ``ce9dd66``
===================================  ==================  ==================
Worst setup (func, SS)               +7.3 ps             +21.8 ps
Worst hold                           +4.9 ps             +12.0 ps
Placed cells                         64,769              60,435
Cell area                            8,904 um2           8,466 um2
Utilization (sign-off)               53.1%               52.1%
Hold cells                           8,155               3,070
Wire length                          893,605 um          908,457 um
Power, workload run                  87.4 mW             86.9 mW
Static drop VDD, VSS                 2.96%, 2.39%        2.89%, 2.15%
Clock insertion, skew (slow)         310.0 ps, 58.6 ps   309.2 ps, 56.0 ps
SLVT share                           13.3%               14.0%
Grid share M6, M7                    24.1%, 22.2%        24.1%, 22.4%
Mutants, default draw                27 of 30            28 of 30
Timing models against the netlist    FAIL (8 inputs)     PASS
===================================  ==================  ==================

Release run
-----------

The figures were committed (``5d5a28e``), and ``signoff run signoff/tbm.toml -j 8 --release``
ran on the same build from a clone at that commit. Between ``ce9dd66`` and ``5d5a28e`` only the
bench, the documents and the run records changed, so the build's inputs are the same, while the
bench and mutant checks ran on the later bench. The run took 105 minutes on a quiet machine, of
which the constraint audits took the last 64::

    PASS  bench        16 of 16 items passed, 672 s
    PASS  slack        45 of 45 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 2470 s
    PASS  sdc          21 of 21 items passed, 6283 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and ``signoff/pending`` is empty. The figures equal those of
the closing run, the record check passed against them, and the default mutant draw again caught
28 of 30 and 18 of 20, with 31.5 s of bench simulation.

Not checked
-----------

The second and third DRC draws ran on the layout of ``f55d6b9``, and only the seed 1 draw was
repeated on a layout with the row-end change. The second mutant draw ran on the bench before
the hold window and stays at 22 of 30 as measured.
