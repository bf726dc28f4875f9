Region guides at placement
==========================

Two trials on the crossbar RTL of the trial placement record, with the same 309.96 x 154.98
um core, tested whether the units should be held to their bands. In the flat netlist only
registers keep their unit's name, so a region holds a unit's registers and its logic follows
them by connectivity.

The first trial fenced each bank pair's registers into its channel and guided each port's
registers into the north band above its quarter, the engine into the centre column, the
allocator to the west end and the ring into the west strip. Setup failed badly::

    Startpoint: gen_port[2].u_port.issue_slot[2]$_DFFE_PP_
    Endpoint: gen_bank[1].u_bank.u_sram.u_macro
         2   27.6  363.8  357.9  727.3 ^ _19925_/Y (AO332x1_ASAP7_75t_L)
                             -515.3   slack (VIOLATED)

Port 2's select leaves its quarter and drives the five-way mux of bank 1, about 150 um west,
through weak gates with slews over 300 ps. With the ports pulled apart, each 128-bit request
crosses up to three quarters of the row to its farthest bank inside the grant cycle, and the
repair does not win that back.

The second trial kept only the channel fences. It came out better than the free placement.

==============================  ==============  ================  ==============
Item                            Free            All guides        Channels only
==============================  ==============  ================  ==============
Worst setup slack               +230.0 ps       -515.3 ps         +267.2 ps
Grant path                      +277.1 ps       -515.3 ps         +292.7 ps
Grant-back loop                 +282.0 ps       not read          +311.1 ps
Die above 100% of tracks        0.6%            3.8%              0.5%
Placement run time              22 s            48 s              16 s
==============================  ==============  ================  ==============

The flow now fences the channels and leaves the ports free. The worst path of the channel run
is again the translate stage, ``gen_port[3].u_port.read_pointer`` to
``gen_port[3].u_port.request_word[4]`` (+271.9 ps). The ports then sit near the centre of the
north band rather than above their quarters, which lengthens the wires from the pixel pins.
That is cheap now, because the pixel inputs have 608 ps of the cycle, but it should be looked
at again with the full RTL. Guides for the engine, allocator and ring could not be judged,
because those units are still empty.
