Early sign-off run on the crossbar
==================================

``signoff run signoff/tbm.toml --early`` ran on the crossbar's synthesized netlist and then on
its trial placement DEF. Both gave the same verdict on the constraints::

    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 183 s
    FAIL  exceptions   2 of 3 items passed, 183 s
            fail paths: 10 of 16 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:90, ...
    PASS  sdc          21 of 21 items passed, 184 s

The ten exceptions that match no path are the bound on ``ring_rst_n`` and the four crossing
bounds between ``clk`` and ``ring_clk`` in each mode. The ring is still an empty module, so no
path starts at ``ring_rst_n`` and no path crosses between the clocks. The item must pass once
the ring lands, and this run is to be repeated then. Every exception was accepted as
commented, and the port budgets, derates, drivers and loads passed the limits.
