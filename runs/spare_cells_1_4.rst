Spare cells of release 1.4
==========================

Release 1.4 is a new layout of the RTL without the mover's prefetch hold, so its base layers
carry the spares for the next metal-only change. Besides the lattice of release 1.2, the layout
adds a decode cluster beside the mover's ``kind`` registers, a ``buf4`` beside the two arbiters
of each bank pair, and more clusters near the arbiters (plan, section "Spare cells"). The
trials were built at commit ``d3bb64c`` with ``FLOW_THREADS=4``.

Where the served registers lie
------------------------------

The flow finds the registers by name after the first global placement. The eight arbiters'
64 registers lie in the centre region at the top of the bank band, banks 0 to 3 at x 143 to
152 µm and banks 4 to 7 at x 159 to 167 µm, all at y 90 to 99 µm. None lies in its pair's
channel. The two ``kind`` registers lie at x 139.4 to 140.0 µm, y 92.3 to 92.6 µm, west of the
arbiters, which read ``bank_write`` decoded from them.

First placement
---------------

The first placement laid the new spares beside the registers, but the second global placement
after the scan stitch moved the registers away from them. ``make check-spares-placed`` failed
on it (that placement was rebuilt at eight threads, because the check was started without
``FLOW_THREADS``)::

    check_spares: FAIL decode cluster is 7.7 um from u_engine.u_mover.kind[1]$_SDFFE_PP0P_, above 5.0 um
    check_spares: FAIL decode cluster lies on the side away from the arbiters
    check_spares: FAIL pair 1 buffer lies 14.1 um from arbiter 2, above 8.0 um
    check_spares: FAIL spare_pair3_buf4_1 is the nearest buffer of 6 arbiters, above 3
    check_spares: FAIL only 4 free xor2 within 40.0 um of the arbiters, 6 wanted

In all, seven lines were for the pair buffers and four for kinds near the arbiters. The mean of
the arbiters' registers had moved by about 10 µm, so the clusters counted by the flow no longer
lay within the radius. The fix holds the 66 served registers in place through the second
placement and releases them for repair and legalization. The flow also counts the spares near
the arbiters 2 µm inside the radius, because repair and the clock tree still move the registers
slightly. The second placement passed the check. It kept the decode cluster 0.7 µm from the
farther ``kind`` register and every pair buffer within 3.3 µm of its two arbiters. One full
cluster was added in the centre region near the arbiters.

Results
-------

The placement baseline is the unchanged spare flow (commit ``eaff518``) built at the same
thread count. The routed reference is the main flow's layout of the same RTL, built at eight
threads, so part of each difference is the thread count. Setup of the placed designs is the
flow's own timing at placement. Setup and hold of the routed layouts are from
``signoff run ... --only slack,electrical``. Spare figures are from the spare check.

===================================  ============  ============  ============  ============
Figure                               Placed,       Placed,       Routed,       Routed,
                                     baseline      trial         reference     trial
===================================  ============  ============  ============  ============
Worst setup (ps)                     +38.0         +32.0         +33.5         +27.2
Worst hold, sign-off (ps)                                        +7.3          +8.6
Electrical, sign-off                                             13 of 13      13 of 13
Spare cells                          1,488         1,519         1,488         1,519
Spare clusters                       115           121           115           121
Share of cell area                   1.77%         1.80%         1.66%         1.71%
Largest reach (µm)                   13.4          13.5          13.4          13.5
Free spares within 40 µm of          112           155           112           155
the arbiters
Decode cluster, farthest register    none          0.7 µm        none          0.7 µm
Pair buffer, farthest arbiter        none          3.3 µm        none          3.3 µm
Drivers of spare flops alone                                     15            18
Spare check                          FAIL          PASS          FAIL          PASS
===================================  ============  ============  ============  ============

The worst setup path is the same in both routed layouts, ``desc_data[59]`` into the
allocator's ``slot_base`` registers, far from the new spares::

    setup/func/SS  0.027196 ns (at least 0), desc_data[59] to u_allocator.slot_base[108]$_SDFFE_PP0P_/D
    hold/func/FF   0.008641 ns (at least 0), u_allocator.slot_log2_samples[4]$_SDFFE_PP0P_/QN to u_allocator.slot_log2_samples[5]$_SDFFE_PP0P_/SI

Global routing of the trial left 1,711 gcell edges over the adjusted capacity (1,801 in the
reference), and detailed routing ended with no violation. The baseline and the reference fail
only the new rules (no decode cluster, no pair buffers,
5 ``xor2`` and 5 ``xnor2`` near the arbiters against 6). The flow's own final timing of the
trial read +19.6 ps of setup and +8.8 ps of hold, against +6.5 ps and +8.1 ps in the reference.

Spares by region in the routed trial:

===========  ========  =====  ========
Region       Clusters  Cells  Area µm²
===========  ========  =====  ========
North band   39        502    48.68
Centre       18        238    23.36
South strip  28        358    34.69
Channel 0    6         78     7.83
Channel 1    6         78     7.83
Channel 2    6         78     7.83
Channel 3    6         78     7.86
West strip   7         94     9.36
Decode       1         7      0.54
Pair 0       1         2      0.15
Pair 1       1         2      0.15
Pair 2       1         2      0.15
Pair 3       1         2      0.15
All          121       1,519  148.60
===========  ========  =====  ========

Spare flops
-----------

The clocking is that of release 1.2's base: 32 spare flops, one in every fourth lattice cluster,
as sinks of the free-running tree. In the routed trial 18 leaf buffers drive spare flops and
nothing else, against 15 in the reference and 18 in release 1.2's layout. The new clusters hold
no flop. Their power was not measured.

Commands
--------

::

    make place FLOW_THREADS=4
    make check-spares-placed check-spares-bad-placed FLOW_THREADS=4
    make gds FLOW_THREADS=4
    make check-spares check-spares-bad SPARES_DEF=build/flow/results/tbm_final.def FLOW_THREADS=4
    signoff run <copy of signoff/tbm.toml> --only slack,electrical -j 4 --out <folder>

The sign-off copy reads ``build/flow/results/tbm_final.def`` and ``.gds`` and has no
``[frozen]`` table. ``SPARES_DEF`` must be given. At this commit ``FINAL_RESULTS`` points at
release 1.3's ECO layout, so a plain ``make check-spares`` rebuilds release 1.2 and the ECO
first. Given ``FINAL_RESULTS=build/flow/results`` instead, the ECO's last step replaces the
flow's final results by links to its own.

The faulty copies of ``check-spares-bad`` fail as they must on both the placed and the routed
trial. On the routed layout the copy without channel 2's spares still met the reach (14.7 µm,
and 14.4 µm on the reference), because the south strip's clusters reach the few cells in the
channel, so the reach failure is now expected of the copy without the centre region's spares.

Not checked
-----------

Power, static drop, DRC, LVS, equivalence and the scan shift simulation were not run on the
trial. ``make check-clock-gates`` and ``make floorplan-check`` passed on its placed design, with
the chains balanced at 1,222 to 1,223 flops. No ECO was laid on the new spares, so the estimate
that they are worth about 40 ps to the release 1.2 change (plan, section "Spare cells") is still
unchecked.
