Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and
28 ps of setup uncertainty. Slack is in ps at 938 ps, with ideal clocks before the clock tree.
Hold is the worst of the slow and fast corners from the clock tree on, and the final stage
reads extracted wires.
Figures that rest on the SRAMs' typical-only views are estimates.

===========================  =============  =========  =======  =====  ========  ===  ================  ===============  ====================================
Record                       Stage reached  WNS        TNS      Hold   Overflow  DRC  Synth area (um2)  Cell area (um2)  Note
===========================  =============  =========  =======  =====  ========  ===  ================  ===============  ====================================
`platform_stack`_            platform       n/a        n/a      n/a    n/a       n/a                                     check fails on a bad copy as it must
`grid_m6_stacks`_            floorplan      n/a        n/a      n/a    n/a       n/a                                     grid rebuilt after two failed tries
`synth_bank_count`_          synthesis      -70 est.   n/a      n/a    n/a       n/a  13,698                             engine, allocator, ring still empty
`place_crossbar_trial`_      placement      +230       0        +17.6  0         n/a  13,698                             partial RTL, core not at 48%
`floorplan_check`_           placement      n/a        n/a      n/a    n/a       n/a                                     check fails on a bad orientation
`early_signoff`_             placement      n/a        n/a      n/a    n/a       n/a                                     exceptions wait for the ring
`place_region_guides`_       placement      +267       0        +21.7  0         n/a  13,698                             channel fences kept, port guides not
`grid_v6_cuts`_              placement      n/a        n/a      n/a    n/a       0                                       grid markers from 6,440 to 0
`clock_tree_srams`_          clock tree     +10.0      0        +10.0  n/a       n/a  14,212                             SRAMs stay sinks of the tree
`flow_to_gds`_               final          +2.5       0        +18.7  0         0    14,212                             engine still empty
`hold_after_route`_          final          +2.5       0        +18.7  0         0    14,212                             repair on extracted wires
`layout_checks`_             final          n/a        n/a      n/a    n/a       n/a                                     each check fails on a bad copy
`equiv_placed`_              placement      n/a        n/a      n/a    n/a       n/a                                     equivalent, fails on a changed gate
`early_signoff_scan_ports`_  placement      n/a        n/a      n/a    n/a       n/a                                     scan ports lack a func limit
`clock_ndr`_                 final          +30.8      0        +19.2  0         0    14,212                             clock rule stopped the reader
`synth_bank_count_full`_     synthesis      -817 est.  n/a      n/a    n/a       n/a  21,024                             six banks nearest 50,000 cells
`full_design_route`_         final          -446.4     -31,580  +9.9   0 (a)     0    21,024                             engine's next-page ripple
`signoff_runs`_              final          -434.6     n/a      n/a    0         n/a  21,024                             whole sign-off, twice
`ir_drop_banks`_             final          n/a        n/a      n/a    n/a       n/a                                     7.8% and 9.4% at banks 2, 6
`close_reachable`_           final          -504.2     -11,876  +4.6   0 (a)     0    21,017                             ends within reach at -0.1 ps
`reset_output_budget`_       final          +8.4       0        +10.6  0 (a)     0    20,904                             setup met on extracted wires
`grid_bank_band`_            final          n/a        n/a      n/a    n/a       0                                       drop 7.8% and 9.4% to 2.5% and 3.0%
`signoff_close`_             sign-off       +7.3       0        +4.9   0         0    20,858            8,904            V1 corner rule, then ECO
`views_timing`_              hand-off       n/a        n/a      n/a    n/a       n/a                                     8 descriptor holds, then pass
`views_handoff`_             hand-off       n/a        n/a      n/a    n/a       n/a                                     netlist equal, abstract matches
`hold_buffers`_              sign-off       +21.8      0        +12.0  0 (a)     0                      8,466            hold cells 8,942 to 3,070
`drc_second_draws`_          sign-off       +7.3       0        +4.9   0         10                                      M5.W.3 at clipped rail stacks
`signoff_release`_           sign-off       +21.8      0        +12.0  0         0                      8,466            closing run and release 1.0
`clock_structure`_           final          -0.1       n/a      +10.0  0         n/a  20,907                             designed tree, flow figures of K
`signoff_release_1_1`_       sign-off       +14.5      0        +2.7   0         0    20,907            8,624            closing run and release 1.1
`spare_cells_base`_          sign-off       +10.4      0        +8.2   0         0    20,907            8,975            spare trials A to H, base flow
`signoff_base_1_2`_          sign-off       +10.4      0        +8.2   0         0    20,907            8,975            whole run of the base of 1.2
`eco_timing_1_2`_            ECO sign-off   -45.5      -757     +8.2   n/a       0                                       write from a copied decode, short
`signoff_release_1_2`_       sign-off       +18.4      0        +1.0   0         0    20,879            8,820            new layout, closing run and release
`eco_release_1_3`_           ECO sign-off   +19.0      0        +1.1   n/a       0                      8,820            metal-only patch, three attempts
`signoff_release_1_3`_       sign-off       +19.0      0        +1.1   n/a       0                      8,820            ECO closing run and release 1.3
`power_area_1_3`_            sign-off       n/a        n/a      n/a    n/a       n/a                    8,820            16.18 mW of cells split by class
`spare_cells_1_4`_           final          +27.2      0        +8.6             0    20,820            8,676            decode and pair spares, 155 by arbiters
`vt_recovery`_               sign-off       +18.8      0        +9.1   n/a       0                      8,621            SLVT 15.3% to 4.1%, leakage -39%
`hold_cells_spread`_         sign-off       +28.1      0        +2.6   0         0                      8,592            hold cells 2,556 to 773
`power_area_1_4`_            sign-off       +13.6      0        +3.0   0         0    20,820            8,751            integration trials 1.4, 15.73 mW of cells
`grid_feeds_tracks`_         sign-off       +17.7      0        +2.8   0 (a)     0    20,820            8,696            40 um feeds, M6 tracks 29.9 to 24.4%
`interface_mends`_           placement      n/a        n/a      n/a    n/a       n/a                                     four mends, each test fails before
`signoff_mended`_            sign-off       +5.6       0        -2.4   0         0    20,755            8,624.9          whole run, fails removal by 2.4 ps
`signoff_reset_delay`_       sign-off       +10.3      0        +4.1   0         0    20,755            8,591.6          fourth reset delay buffer, SIGNOFF PASS
===========================  =============  =========  =======  =====  ========  ===  ================  ===============  ====================================

.. _platform_stack: platform_stack.rst
.. _grid_m6_stacks: grid_m6_stacks.rst
.. _synth_bank_count: synth_bank_count.rst
.. _place_crossbar_trial: place_crossbar_trial.rst
.. _floorplan_check: floorplan_check.rst
.. _place_region_guides: place_region_guides.rst
.. _early_signoff: early_signoff.rst
.. _grid_v6_cuts: grid_v6_cuts.rst
.. _clock_tree_srams: clock_tree_srams.rst
.. _flow_to_gds: flow_to_gds.rst
.. _hold_after_route: hold_after_route.rst
.. _layout_checks: layout_checks.rst
.. _equiv_placed: equiv_placed.rst
.. _early_signoff_scan_ports: early_signoff_scan_ports.rst
.. _clock_ndr: clock_ndr.rst
.. _synth_bank_count_full: synth_bank_count_full.rst
.. _full_design_route: full_design_route.rst
.. _signoff_runs: signoff_runs.rst
.. _ir_drop_banks: ir_drop_banks.rst
.. _close_reachable: close_reachable.rst
.. _reset_output_budget: reset_output_budget.rst
.. _grid_bank_band: grid_bank_band.rst
.. _signoff_close: signoff_close.rst
.. _views_timing: views_timing.rst
.. _views_handoff: views_handoff.rst
.. _hold_buffers: hold_buffers.rst
.. _drc_second_draws: drc_second_draws.rst
.. _signoff_release: signoff_release.rst
.. _clock_structure: clock_structure.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _spare_cells_base: spare_cells_base.rst
.. _signoff_base_1_2: signoff_base_1_2.rst
.. _signoff_release_1_2: signoff_release_1_2.rst
.. _eco_timing_1_2: eco_timing_1_2.rst
.. _eco_release_1_3: eco_release_1_3.rst
.. _signoff_release_1_3: signoff_release_1_3.rst
.. _power_area_1_3: power_area_1_3.rst
.. _spare_cells_1_4: spare_cells_1_4.rst
.. _vt_recovery: vt_recovery.rst
.. _hold_cells_spread: hold_cells_spread.rst
.. _power_area_1_4: power_area_1_4.rst
.. _grid_feeds_tracks: grid_feeds_tracks.rst
.. _interface_mends: interface_mends.rst
.. _signoff_mended: signoff_mended.rst
.. _signoff_reset_delay: signoff_reset_delay.rst

Synth area is the area that synthesis reports, with the SRAMs. Cell area is the standard-cell
area of the layout, without the SRAMs, as the sign-off run or the hold-cell report gives it. A
field is left empty where the run did not measure that figure.

(a) No overflow against the full track capacity. Against the capacity less the 25% layer
adjustment, 700 to 1,200 gcell edges were over, all with free tracks (see each record).
