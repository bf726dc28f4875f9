Timing models against the netlist
=================================

``make views-check`` compared the four hand-off timing models (``func`` and ``shift``, each at the slow and the fast corner) with the hand-off netlist and its SPEF, both timed by the layout tool under the same boundary constraints. The views were written at commit c8f66f0 from the signed-off routed database, in a build folder of their own, and the check ran at commit 408b80e, with the same figures as at 67fd393. Every figure is in ps.

The tolerance is 5 ps in the direction where the model is looser than the netlist, as given in `Integration notes <../doc/integration.rst>`_, section Timing models against the netlist. A tighter model is named with its amount but passes.

Resets and crossings
--------------------

The first run failed on every arc into a register from ``rst_n`` and ``ring_rst_n``, and in ``shift`` on the crossings between the clocks:

::

    views-check func_slow: setup ring_rst_n clk (reset): the model is 267.0 ps looser than the block's own bound
    views-check func_slow: setup rst_n clk (reset): the model is 268.4 ps looser than the block's own bound
    views-check func_slow: setup rst_n ring_clk (reset): the model is 95.0 ps looser than the block's own bound
    views-check shift_slow: setup ring_rst_n clk (reset): netlist 5376.70, model 5645.98, model looser by 269.28 ps

The amounts are the clock insertion at the capturing registers. The block bounds these paths with ``set_max_delay -ignore_clock_latency``, so on the netlist the whole delay from the pin to the register must fit the bound. The model's setup arc counts from its clock pin and already has the insertion subtracted (``rst_n`` into ``ring_clk`` at the slow corner is 54.7 ps, where the netlist needs 149.7 ps from the pin), and a bound that ignores latency never adds it back. A Liberty model cannot state such a bound, so the fix is a rule for the top, now in the integration notes. The top takes the model's insertion of the capturing clock off each bound that ignores clock latency into the block (312 ps for ``clk`` and 106 ps for ``ring_clk`` at the slow corner) and keeps the full bound to the outputs. The check applies the same rule in the model session.

=====================================  ======================  ======================
Arc (``func``, slow corner)            Before, model looser    After, model tighter
=====================================  ======================  ======================
``rst_n`` into ``clk``                 268.4                   43.7
``rst_n`` into ``ring_clk``            95.0                    11.5
``ring_rst_n`` into ``clk``            267.0                   45.1
``ring_rst_n`` into ``ring_clk``       96.3                    10.1
=====================================  ======================  ======================

The through arcs from ``rst_n`` to the 14 gated outputs involve no clock and agree within 0.5 ps in every run. The shift models' hold arcs from ``ring_rst_n`` into ``clk`` and from ``rst_n`` into ``ring_clk`` are false at the boundary, as in ``constraints/shift.sdc``, and the check lists them.

Descriptor inputs
-----------------

The first version of the check took setup and hold at the input pin and compared the pin's arrival separately, which showed the model's pins on ``desc_data`` up to 14 ps later than the netlist's. Counting setup and hold from the driving cell's input, as the top sees them, turned that into a hold miss at eight inputs, which remains in every mode and corner:

::

    views-check func_slow: hold desc_data[27] clk: netlist 195.18, model 185.34, model looser by 9.84 ps
    views-check func_slow: hold desc_data[35] clk: netlist 215.79, model 206.25, model looser by 9.54 ps
    views-check func_slow: hold desc_valid clk: netlist 212.97, model 207.81, model looser by 5.16 ps
    views-check func_slow: FAIL 8 figures beyond 5.0 ps or unmatched

These are the eight pins with the most capacitance in the model, 16.5 to 25 fF, nearly all of it wire. ``desc_data[27]`` runs about 110 µm from its pin at the west edge to its first cell, a hold buffer. The model gives the pin one lumped capacitance, while the netlist's timer reduces the RC wire to a smaller effective load and adds the wire delay behind it, so the model sees the data later at the pin. The cure is a buffer beside each of these pins, which is a change to the signed-off layout and was not made. The integration notes ask the top for 10 ps of extra hold margin at these inputs in the meantime.

=============  ==================  ==============================  ============================  ======
Mode, corner   Figures compared    Worst looser                    Worst tighter                 Result
=============  ==================  ==============================  ============================  ======
func slow      4,526               hold ``desc_data[27]`` 9.84     pulse width ``clk`` 28.25     FAIL
func fast      4,526               hold ``desc_data[35]`` 6.36     pulse width ``clk`` 23.10     FAIL
shift slow     4,528               hold ``desc_data[27]`` 9.66     pulse width ``clk`` 28.25     FAIL
shift fast     4,528               hold ``desc_data[35]`` 6.36     pulse width ``clk`` 23.10     FAIL
=============  ==================  ==============================  ============================  ======

Beyond the descriptor inputs, no figure is looser than 0.3 ps. Clock to output agrees within 0.91 ps, insertion within 0.26 ps and the least period exactly.

Input buffers beside the pins
-----------------------------

The flow now places each input's buffer beside its pin and keeps the pin's net from repair, so
the repair can no longer replace the buffer by one near the loads. On a scratch build of the
same checkout with only that change, all four runs passed, with the worst hold of any input
0.03 ps looser than the netlist. The closing build of release 1.0 (``ce9dd66``), which also
carries the row-end and hold changes, gave the same result in its ``make signoff`` run.

=============  ==============================  ==============================  ======
Mode, corner   Worst looser, closing build     Worst tighter, closing build    Result
=============  ==============================  ==============================  ======
func slow      setup ``px3_req_wdata[28]``     pulse width ``clk`` 30.33       PASS
               0.13
func fast      setup ``px3_req_quad[4]`` 0.09  pulse width ``clk`` 43.23       PASS
shift slow     hold ``rst_n`` into ``clk``     pulse width ``clk`` 30.57       PASS
               0.31
shift fast     hold ``rst_n`` into ``clk``     pulse width ``clk`` 43.51       PASS
               0.23
=============  ==============================  ==============================  ======

The layout with this change and the row-end change but without the hold changes had 8,942
hold cells against 8,155, with 3,809 on input paths against 3,199 and 1,014 at the SRAM pins
against 112 (run record "Hold buffers of the routed design"). Which of the two changes moved
the SRAM class was not separated.

Failing on a changed model
--------------------------

A copy of ``tbm_slow.lib``, kept outside the repository, had the late clock-to-output arc of ``px1_rsp_valid`` lowered by 25 ps in both its rise and fall tables. The check named it beside the eight descriptor inputs and failed:

::

    views-check func_slow model: worst output_max             looser   25.70 ps (px1_rsp_valid clk), tighter    0.91 ps (px3_req_ready clk)
    views-check func_slow: output_max px1_rsp_valid clk: netlist 681.38, model 655.69, model looser by 25.70 ps
    views-check func_slow: FAIL 9 figures beyond 5.0 ps or unmatched

A second copy without the hold arc of ``px0_req_valid`` failed with ``hold px0_req_valid clk is timed only on the netlist``.

Run time
--------

``make views`` wrote all ten views in 97 s. ``make views-check`` took 36 s on four threads a session, about 8 s for each netlist session and 2 s for each model session.

Not checked
-----------

Each table was compared at the boundary's one driver and load, and each port at the worse of rise and fall. The pins' capacitance, transition and load limits, the area and the layout tool's own pin attributes were not compared. The SRAM macros have a typical view only, so every figure here is an estimate. No top has timed the models, and the rule for bounds that ignore clock latency has been tried only inside this check.
