Layout checks on good and bad inputs
====================================

Each of the project's layout checks ran on the routed crossbar, allocator and ring (engine
still empty) and passed, then on a copy broken on purpose, where it failed with exit status 1.

========================  ======================================  =============================================
Check                     Routed design                           Bad input and result
========================  ======================================  =============================================
``check_top_layers``      12,414,735 shapes, none on V7 to V9     one 1 x 0.1 um box on M8 (80/0): FAIL
``check_grid_share``      M6 3.0%, M7 17.6% of the track length    M6 straps widened to 5 um: M6 32.3%, FAIL
``check_slvt``            498 of 32,421 instances SLVT (1.5%)      every cell renamed SLVT: 100%, FAIL
``check_clock_tree``      skew 32.0 ps slow, 22.4 ps fast          one read register moved onto the clock port's
                                                                  net: skew 152.3 ps at slow, FAIL
``scan_shift_tb``         all eight chains flushed                 SI of flop 300 of chain 3 tied to 0: FAIL
``check_floorplan``       chains balanced, 5,331 flops chained     one flop left out of the stitch report: FAIL
========================  ======================================  =============================================

The scan shift run on the cut chain stopped on its first mismatches::

    ERROR: checks/scan_shift/scan_shift_tb.sv:70: scan_shift: chain 3 cycle 750 gives 0, expects 1

and the clock check on the moved register printed::

    check_clock_tree: clk slow: 5217 pins, insertion 308.3 ps (...), earliest 156.0 ps
    (gen_bank[7].u_bank.read_data[5]$_DFF_P_/CLK), skew 152.3 ps
    check_clock_tree: FAIL clk at slow exceeds 350.0 ps of insertion or 80.0 ps of skew

A missing input file fails every check as well.
