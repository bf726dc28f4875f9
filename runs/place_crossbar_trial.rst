Trial placement of the crossbar
===============================

This run places the same partial RTL as the bank count record (eight banks, no engine,
allocator or ring logic, no staging SRAMs). At 48% its 2,691 um2 of cells give a core of only
239 um, too narrow for the bank row, so the trial set the starting utilization to 29% in a
scratch copy of the floorplan settings. That gave a 309.96 x 154.98 um core, close to the
planned outline, so that the bank-to-port distances are real. The floorplan check fails on the
utilization as it should, and passes every other item.

Results
-------

=============================  ==========================================================
Item                           Figure
=============================  ==========================================================
Scan flops swapped             4,584 (two reset synchronizer flops have no scan twin)
Worst setup slack              +230.0 ps, TNS 0
Worst hold slack               +17.6 ps, before the clock tree
Grant path                     +277.1 ps, ``gen_port[2].u_port.request_select[3]`` to
                               ``gen_bank[3].u_bank.u_sram.u_macro``
Grant-back loop                +282.0 ps, 603.9 ps of arrival from
                               ``gen_port[2].u_port.request_select[2]`` to
                               ``gen_port[3].u_port.request_word[7]``
Global route                   overflow 0 after 8 extra passes, 9.7% of tracks used,
                               M6 busiest at 16.1%
Tightest area                  (160.7, 107.2) um at 112%, 0.6% of the die above 100%
SLVT share                     382 of 20,224 cells (1.9%), taps left out
Run time                       synthesis 8.5 s, floorplan 2.7 s, scan 1.2 s, placement 22 s
=============================  ==========================================================

The worst path is the translate stage of port 3, from ``gen_port[3].u_port.read_pointer`` to
``gen_port[3].u_port.request_word[6]``, 656 ps of arrival. The read pointer fans out to 22
and then 37 loads through buffers before the word address is formed, so that path is the first
to watch as the page table grows. The tightest routing area is the top of the centre region,
where the four ports' request buses cross towards the engine's column.

Not checked
-----------

No clock tree was built, so the clock is ideal. The engine, its AXI paths and the staging
SRAMs are absent, so the south strip and the centre region are nearly empty, and the figures
above will change when they land. Scan chains are not stitched.
