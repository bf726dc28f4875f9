Power recovery after routing
============================

Routing leaves most cells with more setup slack than they need, and many of them are SLVT
cells, which synthesis and the repairs chose for speed. At the typical corner an SLVT cell
leaks about ten times as much as its LVT twin (``BUFx4``: 24.0 against 2.4 nW), so the 9,601
SLVT cells of the routed layout, 15.3% of its 62,899 logic cells, gave most of the cell
leakage. The ten SRAMs leak 1.29 mW by their views whatever the layout does, and the cell
figures below leave them out.

The stage
---------

``make recover`` runs ``flow/recover.tcl`` between the route stage and the V1 corner repair,
with its own database (``tbm_recover.odb``) and input hash. It extracts the routed wires, reads
them at the slow and the fast corner, and makes two passes over the cells, each ordered from
the most setup slack down:

1. Every SLVT cell moves to its LVT twin. The footprint and pins are the same, so no wire
   changes.
2. Every cell but a register moves to the smallest size of its family (same function, flavour
   and pin names) that keeps the margins. The smaller cell keeps its origin and stays legal.

A move is kept only if every pin whose paths it can change keeps its slack: the cell's own
pins, the drivers of its inputs, the outputs of the cells that it drives and, for a register,
the data pins of the other registers on its clock net. Setup slack, the worst over both
corners, may fall to ``recover_setup_margin`` (12 ps) for a flavour change and to
``recover_size_margin`` (30 ps) for a resize, and hold slack to ``hold_margin`` (6 ps). A pin
already below a margin may lose nothing. The slew, capacitance and fanout limits must also
hold on the nets of the cell and of its loads. A move that fails any of these is taken back.
No cell goes to RVT, because the flow reads only the LVT and SLVT libraries and the scan
shift and clock-gate checks model only those two.

These cells are kept as they are:

===================  =====  ==================================================================
Kind                 Cells  Reason
===================  =====  ==================================================================
Clock tree           1,414  an output in a clock network (buffers and clock gates)
Hold cells           2,743  named ``hold*`` or an ``HB`` delay cell
Spare cells          1,373  named ``spare_*``, kept for the next metal-only change
dont_touch           126    marked ``dont_touch`` in the database
SRAM drivers         1,274  an output that reaches an SRAM pin, which needs 50 ps of hold
===================  =====  ==================================================================

Registers are clock sinks, not tree cells, so they may change flavour, and 539 did. They are
not resized, because their clock pin would move and the clock net would be routed again.

A flavour change needs no new wire, only a new GDS. A resized cell's pins move, so the stage
destroys the wires of every net on a resized cell, routes them again by incremental global
and detailed routing, and routes again any net in a violation, up to ``eco_rounds`` times. It
stops if the router leaves more violations than the route stage did. The V1 corner repair
that follows covers the new pin accesses. After rerouting the stage extracts again and times
the new wires.

After each pass the stage stops if worst setup or hold slack has fallen below the lower of
its earlier value and zero, or if more pins break a limit than before. ``make recover-bad``
runs the stage with a margin of -300 ps and passes only if that check stops it. It did, after
the flavour swap::

    flow: after the flavour swap, worst setup -155.42 ps, worst hold 10.94 ps, limit violations 0 slew, 0 capacitance, 0 fanout
    Error: recover.tcl, 310 flavour swap: worst setup slack fell from 6.74 to -155.42 ps
    recover-bad: PASS, the stage stops on its own timing check

Trials
------

Both trials started from the same routed database, built in one build folder on four threads
(``FLOW_THREADS=4``). Its route DEF is bit for bit that of the reference layout of the same RTL
on the main flow, the route DEF of the build with the stage is the same again, and the stage
run on a copy of the reference's route database gave the same recovered DEF.

In trial A both passes used a 12 ps margin. The passes kept the worst setup slack at 6.8 ps on
the old wires, but the 8,173 rerouted nets then took it to 1.4 ps, on a path through
resized inverters (``rebuffer7148``, ``rebuffer7149``). In trial B resizes need 30 ps, and the
worst path held.

=====================================  ===========  ===========  ===========
Item                                   Before       Trial A      Trial B
=====================================  ===========  ===========  ===========
Cells from SLVT to LVT                 n/a          7,039        7,039
Cells to a smaller size                n/a          4,394        3,733
Nets routed again                      n/a          8,173        6,920
Cell leakage, slow corner (µW)         1,379.8      about 930    936.6
Flow's worst setup on new wires (ps)   6.74         1.43         7.08
Flow's worst hold (ps)                 8.06         9.44         9.42
=====================================  ===========  ===========  ===========

Trial A's leakage is read from a report with three digits. The resizes of trial A saved about
30 µW at the slow corner and those of trial B 28.1 µW, so the larger margin costs almost
nothing. Trial B is the stage as committed, and a rebuild of the committed flow from the
floorplan gave the same route, recovery and final DEF, bit for bit.

Before and after
----------------

The stage's own summary of trial B::

    flow: 7039 cells moved from SLVT to LVT, 3733 to a smaller size
    flow: 1256 moves refused (SLVT to LVT, setup)
    flow: 9 moves refused (smaller size, limits)
    flow: 755 moves refused (smaller size, setup)
    flow: SLVT share 15.26% to 4.07%, cell leakage 1379.8 to 936.6 uW at the slow corner (-32.1%)
    flow: worst setup 6.74 to 7.08 ps, worst hold 8.06 to 9.42 ps

Of the 7,039 flavour changes, 492 cells were also resized. The flavour swap alone took the
cell leakage at the slow corner to 964.7 µW. Sign-off figures are from ``--only slack,electrical``
and ``--only power,ir`` on each final layout, power on the workload at the typical corner.

=====================================  ==================  ==================
Item                                   Before              After
=====================================  ==================  ==================
SLVT cells (share)                     9,601 (15.3%)       2,562 (4.1%)
Cell area (µm²)                        8,768.5             8,620.9
Cell leakage, typical (µW)             230.6               139.7
Leakage with the SRAMs (mW)            1.520               1.429
Internal power (mW)                    36.47               36.34
Switching power (mW)                   8.71                8.57
Total power (mW)                       84.71               84.34
Static drop, VDD and VSS               2.93%, 2.56%        2.93%, 2.55%
Sign-off setup, func SS (ps)           +33.5               +18.8
Sign-off hold, worst (ps)              +7.3                +9.1
Worst slew at SS (ps, limit 320)       259                 311
Flow's final setup and hold (ps)       6.5, 8.1            6.9, 9.4
V1 cuts moved by the corner repair     31                  33
=====================================  ==================  ==================

Cell area is summed from the final DEF and the cells' LEF sizes, without fill, taps and SRAMs.
Cell leakage fell by 39% at the typical corner, but it is only a small part of the block's
power, so total power fell by 0.4%. Every sign-off item of ``slack``, ``electrical``,
``power`` and ``ir`` passed before and after.

Setup at sign-off fell from +33.5 to +18.8 ps. Before, the worst path ran from
``desc_data[59]`` to ``u_allocator.slot_base[80]``, which the flow reads 27 ps worse than
sign-off does. After, it is the register path from ``u_engine.u_pages.victim[0]`` to
``u_engine.u_mover.job_frame[4]``, which the stage left at its margin: the flow reads 12.2 ps
on the final wires and sign-off 18.8 ps. That difference sets the 12 ps margin, which leaves
sign-off more than the 10 ps that the base of a metal-only change wants. Hold improved,
because slower cells lengthen the short paths too.

Commands and run times
----------------------

On four threads, with the other runs of the machine beside them::

    make gds FLOW_THREADS=4                      # without the stage: 3 min 30 s from the floorplan
    make gds FLOW_THREADS=4                      # with the stage: 7 min 17 s, the stage 3 min 46 s
                                                # (8 min 20 s and 4 min 21 s in the rebuild)
    make recover-bad FLOW_THREADS=4              # 1 min 39 s
    signoff run TRIAL.toml -D results=build/before/results --only slack,electrical -j 4 --out build/signoff/before_timing
    signoff run TRIAL.toml -D results=build/after/results --only slack,electrical -j 4 --out build/signoff/after_timing
    signoff run TRIAL.toml -D results=build/before/results --only power,ir -j 4 --out build/signoff/before_power
    signoff run TRIAL.toml -D results=build/after/results --only power,ir -j 4 --out build/signoff/after_power

``TRIAL.toml`` is a copy of ``signoff/tbm.toml`` kept in the build folder, with the DEF and
GDS taken from ``$results`` and without the ``[frozen]`` table of release 1.3. The timing runs
took 8 min 16 s and 9 min 4 s, the power runs 8 min 24 s and 8 min 44 s. The detailed route
of the 6,920 nets took 50 s of the stage's 3 min 46 s.

Not checked
-----------

The recovered layout was not run through the rule deck, LVS, equivalence, the antenna and
routing checks, gate simulation or the scan shift simulation. The stage's router and antenna
reports were clean, and the moves keep each cell's function and pins. Incremental global
routing of the 6,920 nets moved neighbouring nets too, so the DRC deck should see a layout with
this stage before a release. The descriptor path above read 27 ps worse in the flow than at
sign-off, so the stage leaves slack on such port paths that sign-off would allow it to take.
