Whole sign-off on the frozen RTL
================================

``make signoff`` ran twice from clean clones: first at ``76a3b0f`` (the supply grid of "Supply grid across the bank
band", RTL with the round-robin refill order), then at ``f55d6b9`` (the same RTL, with the
routing ECO stage and the outline fixed at 550 rows). Both rebuilt the level from synthesis to
GDS and ran ``signoff run signoff/tbm.toml -j 8`` in both modes, then the bank-map test and the
four-state reset check.

First run
---------

Every check that reported passed except one::

    FAIL  drc          3 of 4 items passed, 2050 s
            fail rule/V1.S.3: 7 of 'Min. corner-to-corner spacing between two V1 instances—both
            without a 5 nm M2 end-cap : 30nm' at (31.28, 138.22) in tbm, (31.28, 138.80) in tbm,
            (29.67, 140.11) in tbm and 4 more; stock blocks have none
            note: the deck ran on 100 of the die's 496 windows; --seed draws others

At each marker a signal via's V1 cut sat within 30 nm, corner to corner, of the outermost cut
of a rail stack. The stack's M2 pad ends 2 nm past that cut and a signal via's pad 5 nm past
its own, so neither has the end cap over 5 nm that lets the deck take 23 nm. The technology LEF
gives the router no such rule, so nothing stopped it. The run was stopped while its timing
audits (clocks, constraints, exceptions) were still running, because the fix below changed
the layout.

Fix
---

The flow now has an ECO stage between detailed route and fill (``flow/eco.tcl``). It finds
every signal V1 cut closer than 30 nm to an outer edge of a rail stack's cut row, puts a V1
obstruction over each such cut, destroys the wires of its net, routes them again
incrementally and removes the obstructions, for up to three rounds. On the routed design it
found 27 cuts, all seven markers among them, and one round left none.

Second run
----------

The run took 79 minutes, 71 of them in the constraint audits of the two modes. Every check
that judges the design passed::

    PASS  slack        45 of 45 items passed, 803 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 1930 s
    PASS  mutants      2 of 2 items passed, 2148 s
    PASS  exceptions   3 of 3 items passed, 4291 s
    PASS  clocks       16 of 16 items passed, 4291 s
    PASS  constrained  19 of 19 items passed, 4292 s
    PASS  sdc          21 of 21 items passed, 4294 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tbm: run once with --record, and commit it
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49126
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8904.5 wire_length_um=8.9361e+05
    power_mw=87.374 period_ns=0.938 setup_slack_ns=0.0073 hold_slack_ns=0.004877
    SIGNOFF FAIL tbm (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

============  ======================================================================
Check         Result
============  ======================================================================
slack         PASS, 45 of 45; worst setup +7.3 ps (func, SS), worst hold +4.9 ps
              (shift, FF) and +11.3 ps (func, FF)
ir            PASS; 2.96% on VDD and 2.39% on VSS, against 3%
drc           PASS, 3 of 3, on 100 of the die's 496 windows
routing       PASS, 6 of 6
lvs           PASS, 7 of 7
equiv, rtl    PASS
bench         PASS, 16 of 16
gatesim       PASS, 24 of 24
coverage      PASS, 3 of 3
mutants       PASS, 2 of 2 (27 of 30 caught)
power         PASS, 4 of 4; 87.4 mW on the workload run
audits        PASS: clocks, constrained, exceptions, sdc
record        ERROR: the project had no recorded figures yet
============  ======================================================================

The project's own checks in the same ``make signoff`` passed. A line or two of each, from the
run on ``f55d6b9``::

    check_clock_tree: clk slow: 8795 pins, insertion 310.0 ps (gen_bank[2].u_bank.read_data[18]$_DFF_P_/CLK), earliest 251.4 ps (u_spill_buffer.u_macro/clk), skew 58.6 ps
    check_clock_tree: clk fast: 8795 pins, insertion 211.9 ps (gen_bank[2].u_bank.read_data[18]$_DFF_P_/CLK), earliest 171.0 ps (u_refill_buffer.u_macro/clk), skew 40.9 ps
    check_slvt: SLVT share 13.3%, limit 28%
    check_grid_share: M6 1172 supply stripes, 2320 tracks, 24.1% of the track length taken, limit 25%
    check_grid_share: M7 91 supply stripes, 4640 tracks, 22.2% of the track length taken, limit 25%
    check_top_layers: no shape on V7, M8, V8, M9, V9
    scan_shift: chain 7 compared 2448 bits
    scan_shift: PASS

The bank-map test and the four-state reset check passed as well. The record check
compares a run's main figures with ``runs/signoff.csv``, which only a run with ``--record``
writes, so the verdict was FAIL on that item alone. A third run with ``--record`` on the same
build writes the row (see below).

Third run
---------

``signoff run signoff/tbm.toml -j 8 --record`` ran on the build of the second run, in
73 minutes, and wrote ``runs/signoff.csv``::

    SIGNOFF PASS tbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

RTL freeze
----------

The RTL is frozen at ``28f6840``, the round-robin order of complete refills, which a bench
probe called for. Neither run called for a further RTL change. The outline is fixed at that
RTL: a core of 297.00 x 148.50 um (550 rows) in a die of 301.32 x 152.82 um, 46,047.72 um2,
at 48.0% utilization of 6,816 um2 of cells and 14,348 um2 of macros.
