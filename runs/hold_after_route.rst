Hold after detailed routing
===========================

The first two routes of the crossbar, allocator and ring reported hold misses in the final
stage at the fast corner, -16.7 ps and then -11.6 ps::

    Endpoint: gen_bank[1].u_bank.u_sram.u_macro
       50.0  158.4   library hold time
             -15.4   slack (VIOLATED)
    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: gen_bank[6].u_bank.read_data[64]$_DFF_P_

The failing ends were SRAM address inputs with their 50 ps hold, the first flop of a scan
chain and pixel inputs, all short paths. A first try repaired hold on the routed design and
routed again incrementally, but found nothing to repair.

Cause
-----

Both reports were read on placement estimates. The extraction in the final stage stays in the
extractor until it is written as SPEF and read back, so the timer had estimated the wires
itself. The same holds for a repair after an incremental global route. On the extracted
wires the route had in fact +5.9 ps of hold and +2.6 ps of setup.

Fix
---

The final stage and the clock check write SPEF and read it for both corners before they
report. Global routing repairs hold with a 30 ps margin in place of 10. After detailed
routing, the hook of the tool set repairs setup and hold on extracted wires and routes each
round again, keeping a round only where it gains. On this run the routed design had +2.616 ps
of setup and +5.852 ps of hold on extracted wires, and the one kept round left +2.614 ps of
setup and +18.469 ps of hold, with no pin at or over its slew or capacitance limit. The
repair's own lines are kept in the log excerpts under ``tools/``.

=====================================  ================  ================
Item                                   Before            After
=====================================  ================  ================
Wires in the final report              estimated         extracted (SPEF)
Hold margin at global routing          10 ps             30 ps
Repair after detailed routing          none              one round kept
Worst hold, fast corner                -16.7 ps (est.)   +18.7 ps
Worst setup, slow corner               +30.5 ps (est.)   +2.5 ps
Router violations                      0                 0
=====================================  ================  ================

The SRAM clock arrangement changed between the two runs as well (see the clock tree record),
so the setup figures are not a like-for-like comparison. The sign-off timing run, with its
own extraction, has not been run yet.

Later
-----

On the full design the 30 ps margin at global routing put 11,498 hold buffers in, against
2,866 at the clock tree. Since the repair after detailed routing works on extracted wires, the
margin at global routing went back to 10 ps.
