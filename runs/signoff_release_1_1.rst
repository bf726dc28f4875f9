Closing sign-off and release 1.1
================================

Release 1.1 keeps the behaviour, the outline, the floorplan, the supply grid and the locked
limits of release 1.0, and changes three things:

* the RTL gates the enable registers that took every clock edge: 171 clock gates, each with its
  test pin on ``scan_en`` and its enable held on by the ring's ``cg_enable``, with 7,835 of the
  8,915 registers behind them, against 4,608 behind 31 gates (plan, "Clock gating"),
* the ``clk`` tree is a designed structure: a trunk from the south-west pin to a hub in the
  engine channel, north, south and centre spines, taps above and below each bank pair and in
  the centre, lead taps 30 ps early for the registers that capture an input and for the SRAM
  clock pins, copies of the wide gates beside their registers, and a copy of every gate that
  drives its registers directly for each group of at most seven; the tree builder only builds
  the short trees under the taps (plan, "Clock tree"; run record "Clock structure of release
  1.1"),
* the hold cells fell with the lead taps and the balanced taps (run record "Hold buffers of the
  routed design", section "Release 1.1").

The hand-off netlist is now proven equal to the RTL in two steps, because a direct proof
through the copied gates ended undecided: the placed netlist against the RTL, then the
hand-off netlist against the placed one with the registers paired (run record "Hand-off netlist and abstract checks").

Closing run
-----------

The first closing run, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at
``2b795db`` (the flow of trial G in the clock-structure record), passed every sign-off check
but one, ``clocks``::

    FAIL  clocks       14 of 16 items passed, 3306 s
            fail slew/func/TT: 76.416 ps (at most 60), u_page_table.frame[575]$_DFFE_PP_/CLK; 1006 of 8915 pins over
            fail slew/shift/TT: 76.416 ps (at most 60), u_page_table.frame[575]$_DFFE_PP_/CLK; 1006 of 8915 pins over

Every pin over the limit sat behind a synthesized ``ICGx2`` that drove its registers directly,
41 of them the page table's frame gates with 24 registers each. No trial had run this check,
which only the whole sign-off run makes. Trials J and K of the clock-structure record found the
fix, a copy of such a gate for each group of at most seven registers (``710181d``). The first
run's other figures (setup +9.9 ps, hold +2.6 ps, 1,482 hold cells, 15.06 mW in the standard
cells) stand as trial G's in the clock-structure record.

The second closing run, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at
``710181d``, rebuilt the level from synthesis to GDS in about 6 minutes, ran ``signoff run
signoff/tbm.toml -j 8 --record`` in both modes, and then the project's own checks. The sign-off run took 93 minutes, 88 of them in the constraint
audits of the two modes, which run on one thread each, while the three further DRC draws ran
beside them. It wrote the figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 322 s
    PASS  power        4 of 4 items passed, 862 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1512 s
    PASS  clocks       16 of 16 items passed, 5266 s
    PASS  sdc          21 of 21 items passed, 5268 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49650
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8623.8 wire_length_um=9.412e+05
    power_mw=84.488 period_ns=0.938 setup_slack_ns=0.01449 hold_slack_ns=0.002728
    SIGNOFF PASS tbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run::

    check_clock_tree: clk slow: 8795 pins, insertion 332.8 ps (gen_port[0].u_port.response_data[117]$_DFF_P_/CLK), earliest 278.5 ps (gen_port[3].u_port.gen_slot[0].wdata[79]$_DFFE_PP_/CLK), skew 54.3 ps
    check_clock_tree: clk fast: 8795 pins, insertion 222.9 ps (u_engine.u_axi_write.slot_address[95]$_SDFFE_PP0P_/CLK), earliest 190.5 ps (u_spill_buffer.u_macro/clk), skew 32.4 ps
    check_slvt: SLVT share 14.3%, limit 28%
    check_grid_share: M6 1172 supply stripes, 2320 tracks, 24.1% of the track length taken, limit 25%
    check_grid_share: M7 92 supply stripes, 4640 tracks, 22.4% of the track length taken, limit 25%
    check_top_layers: 21797873 shapes read from build/flow/results/tbm_final.gds
    check_top_layers: no shape on V7, M8, V8, M9, V9
    scan_shift: PASS
    check_clock_gates: 853 gates, 7835 registers behind them, 0 failures
    views-check func_slow: PASS, 4526 figures within 5.0 ps
    views-check func_fast: PASS, 4526 figures within 5.0 ps
    views-check shift_slow: PASS, 4528 figures within 5.0 ps
    views-check shift_fast: PASS, 4528 figures within 5.0 ps
    check_abstract: 1853 pins compared (1851 signal, 2 supply), 1943 rectangles paired, largest difference 0.0 nm
    7 passed, 0 failed

The seven steps were the sign-off run, the clock-gate check on the routed netlist, the bank-map
test, the four-state reset check, the model check, the two-step proof of the hand-off netlist
(both steps EQUIVALENT) and the abstract check. The clock-tree, Vt, grid, layer and scan shift
checks ran with the layout, ahead of them.

Before and after
----------------

=========================================  ==================  ==================  ==================
Figure                                     Release 1.0         Release 1.1         Aim for 1.1
                                           (``ce9dd66``)       (``710181d``)
=========================================  ==================  ==================  ==================
Standard-cell power, workload run          18.1 mW             15.64 mW            at most 15.0 mW
Clock skew, slow corner                    56.0 ps             54.3 ps             at most 45 ps
Clock insertion, slow corner               309.2 ps            332.8 ps            at most 330 ps
Hold cells                                 3,070               1,400               at most 1,500
Cell area                                  8,466 um2           8,624 um2           below 8,466 um2
Sign-off setup, func SS                    +21.8 ps            +14.5 ps            at least +10 ps
Sign-off hold, worst                       +12.0 ps            +2.7 ps             at least +5 ps
Clock skew and insertion, fast corner      42.3 ps, 214.4 ps   32.4 ps, 222.9 ps
Clock slew at the typical corner           within 60 ps        46.9 ps
Registers behind a clock gate              4,608 of 8,915      7,835 of 8,915
Clock gates and copies in the layout       31 and the tree's   853
Synthesized cells (without SRAMs)          49,126              49,650
Placed cells                               60,435              60,076
Utilization (sign-off)                     52.1%               52.5%
Wire length                                908,457 um          941,205 um
Power of the block, limits' SRAM load      86.9 mW             84.5 mW
Static drop VDD, VSS                       2.89%, 2.15%        2.91%, 2.59%
SLVT share                                 14.0%               14.3%
Grid share M6, M7                          24.1%, 22.4%        24.1%, 22.4%
Mutants, default draw (all, control)       28 of 30, 18 of 20  26 of 30, 15 of 20
Timing models against the netlist          PASS                PASS
=========================================  ==================  ==================  ==================

The standard-cell power is the sum of the sign-off power check's instance table without the ten
SRAMs: 46.49 mW for all instances less 30.85 mW in the SRAMs. In it, the clock buffers draw
5.05 mW, the 853 clock gates and copies 0.75 mW, the registers 3.50 mW, the hold cells
0.14 mW and the rest of the logic 6.20 mW. The release 1.0 figure, about 18.1 mW, comes from the
same table of its closing build. The power of the block adds the limits' SRAM load to the
table's total. The cell area is the sign-off run's ``cell_area_um2``: 4,857 um2 of logic,
3,261 um2 of registers, 246 um2 of clock gates and copies, 156 um2 of clock buffers and 103 um2
of hold cells, by the cells' outlines in the technology files. The slew at the typical corner is
the largest clock-pin slew in the sign-off run's typical-corner timing, which the ``clocks``
check holds to 60 ps. The registers behind a gate are the clock-gate check's count.

Aims that were missed
~~~~~~~~~~~~~~~~~~~~~

Where an aim was missed after the attempts below, the best figure and what limits it:

* Skew and insertion, slow corner. With a lead of 20 ps the structure met insertion and came
  within 1.4 ps of the skew aim (trial F: 326.8 ps, 46.4 ps), but kept 3,256 hold cells; without
  a lead it kept 4,468 (trial B: 315.5 ps, 53.6 ps). The lead of 30 ps that takes the hold cells
  to 1,400 is part of the skew on purpose, and the deepest lead tap sets the target that the
  plain taps are padded to, which is where the insertion grew (trials C, F, G, H and K of the
  clock-structure record). Every 10 ps of lead took about 1,800 hold cells away and added about
  14 ps of skew. The best figures, 326.8 ps and 46.4 ps, came together in trial F; the release
  has 332.8 ps and 54.3 ps, within the targets of 350 ps and 80 ps.
* Sign-off hold, +2.7 ps against +5 ps, on the pixel ports' write data at the fast corner. The
  flow counts the inputs' hold from a register that arrives about 7 ps after the fast corner's
  own reference, which sign-off uses, so its repair to a 10 ps margin leaves 2 to 3 ps on the
  inputs. A larger margin on routed wires (trial I of the clock-structure record) and the flow
  fix (the corner-reference trial in the record "Hold buffers of the routed design": +6.7 ps on
  the register and port paths, +2.9 ps at the reset synchronizer's removal check in ``shift``,
  99 more hold cells) did not reach the aim without missing another one.
* Standard-cell power, 15.64 mW against 15.0 mW. Trial G drew 15.06 mW but failed the clock
  slew; the copies that mend the slew cost 0.25 mW in the gates and 0.38 mW in the buffers that
  drive their clock pins, and larger gates in their place cost as much with twice the hold cells
  (trial J, 15.71 mW). The gated RTL with no lead (trial B) drew 14.82 mW but needed 4,468 hold
  cells and missed setup. The clock network, buffers and gates, draws 5.80 mW of the 15.64 mW.
* Cell area, 8,624 um2 against below 8,466 um2. The hold cells gave back 130 um2 (233 to
  103 um2), but the 853 clock gates and copies take 246 um2, 197 um2 of it in the 682 copies
  that the clock structure and the slew limit need. Without the copies that mend the slew, trial
  G had about 8,527 um2 (first closing run), also above the aim.

Worst paths
-----------

The worst ten setup and hold endpoints of each mode and corner, classed by interface, and the
routed slack of the plan's two fixed paths, are in `Worst paths of release 1.1
<worst_paths_1_1.rst>`_, generated by ``make worst-paths`` from the closing build's sign-off
timing. In short, at the slow corner in ``func``:

==============  ===========  ==============================================================
Class           Worst setup  Start point and endpoint
==============  ===========  ==============================================================
descriptor      +14.5 ps     ``desc_data[50]`` into ``u_allocator.slot_base[7]``
gate enables    +20.6 ps     ``u_engine.u_pages.queue_page[0][1]`` into the enable of a copy
                             of ``u_page_table.gen_group[6].u_bits_gate``
other           +25.5 ps     ``u_engine.u_pages.cancel_next[0]`` into
                             ``u_engine.u_pages.victim_frame[0]``
AXI4            +43.5 ps     ``m_axi_wready`` into ``u_engine.u_axi_write.slot_state[3][2]``
grant           +76.8 ps     ``u_engine.u_mover.bank_low[3]`` into bank 6's ``addr_in[1]``
pixel ports     +114.3 ps    ``rst_n`` to ``px0_req_ready``
read return     +167.9 ps    bank 7's ``read_destination[3]`` into port 3's
                             ``response_data[118]``
ring            +203.9 ps    ``u_ring.u_status.stall_count[0]`` into ``stall_count[31]``
scan            +215.4 ps    port 0's ``response_data[100]`` to ``scan_out[4]``
==============  ===========  ==============================================================

The grant path, a bank's grant with address and write data reaching the farthest macro in the
grant cycle, has +76.8 ps at the slow corner, and the read return across the block +167.9 ps.
The worst hold is +2.7 ps at the fast corner, on the pixel ports' write data
(``px2_req_wdata[105]`` into port 2's write-data slot). The endpoint tables hold the timing
checks of the registers, the SRAM pins and the ports. The removal checks of the reset
synchronizers are not among them; the worst of those, ``rst_n`` into ``u_main_reset.stage1`` in
``shift`` at the fast corner, has +14.8 ps.

DRC draws
---------

The sign-off DRC check runs the rule deck on 100 of the die's 496 windows. Beside the default
draw of the closing run, ``signoff run signoff/tbm.toml --only drc --seed 1``, ``--seed 2`` and
``--seed 3`` ran on the closing build, each into its own output folder.

=======  =======  ===========  ============================================================
Draw     Windows  Not drawn    Result on the closing build of ``710181d``
                  before
=======  =======  ===========  ============================================================
default  100      100          PASS, 146,485 markers in 13 rules that stock blocks break too
seed 1   100      48           PASS, 150,349 markers in 13 such rules
seed 2   100      39           PASS, 152,850 markers in 16 such rules
seed 3   100      17           PASS, 154,377 markers in 13 such rules
=======  =======  ===========  ============================================================

Together the four draws covered 204 distinct windows of the 496, against 184 for the three draws
of release 1.0. No draw found a marker beyond the stock rules, so there was nothing to fix. The
draws overlap more than independent draws of 100 would: the third added only 17 windows. The
same four draws on the first closing build, trial G's layout, also passed and covered 206.

The windows were counted with ``checks/drc_windows/count_windows.py`` on the four output
folders. It names each window by the bounding boxes of its shapes on every layer, so a window
drawn twice counts once; given the default draw's folder twice it counted 100, and on a folder
without windows it failed.

Release run
-----------

The figures were committed (``a841f66``, with the run records up to ``b51a9c1``), and
``signoff run signoff/tbm.toml -j 8 --release`` ran on the closing build from a clone at
``b51a9c1``. Between ``710181d`` and ``b51a9c1`` only the documents, the run records and the
recorded figures changed, so the build's inputs are the same. The run took 91 minutes on a
quiet machine, most of them in the constraint audits::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 400 s
    PASS  slack        45 of 45 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 1729 s
    PASS  clocks       16 of 16 items passed, 5449 s
    PASS  sdc          21 of 21 items passed, 5450 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_accesses_per_kcycle=4000 bench_read_latency_cycles=5 synth_cells=49650
    die_area_um2=46048 core_area_um2=44104 cell_area_um2=8623.8 wire_length_um=9.412e+05
    power_mw=84.488 period_ns=0.938 setup_slack_ns=0.01449 hold_slack_ns=0.002728
    timed_endpoints=42391 exceptions=16 excepted_endpoints=7850 max_delays_ns=16.938
    SIGNOFF PASS tbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and ``signoff/pending`` is empty. The figures equal those of
the closing run, the record check passed against them, and the default mutant draw again caught
26 of 30 and 15 of 20.

Not checked
-----------

The three further DRC draws ran on the closing build only. The second mutant draw ran on the
release 1.1 RTL on the first closing build (24 of 30 and 18 of 20, verification plan), not in
the closing run. The corner-reference trial ran sign-off's slack, electrical and power checks
only, on trial G's flow. The staging SRAMs' clock was not moved onto the net of their
write-data registers' gates, the remaining step for the SRAM hold class. No top has timed the
hand-off models or been routed against the abstract.
