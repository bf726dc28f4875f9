Whole sign-off runs
===================

``signoff run signoff/tbm.toml`` ran twice on routed layouts: first on the crossbar, allocator
and ring with the engine still empty (20 minutes), then on the full design at ``259e4d3``.

First run
---------

The layout checks that the flow owns came out as follows. The rest failed on the empty engine
(bench, structure, power, drop) or on entries that the configuration does not have yet
(crossings, the runs record).

===========  ====================================================================================
Check        Result and lines from the report
===========  ====================================================================================
lvs          PASS, 7 of 7
routing      PASS, 6 of 6
grid         PASS, 7 of 7
clocks       PASS, 16 of 16
drc          FAIL: ``rule/V6.S.1-2-3: 16854 of 'Min. spacing between V6 : 45nm'``,
             ``rule/M4.S.2: 66``, ``rule/V1.S.3: 22``
electrical   FAIL: ``port_buffers: 37 ports meet logic with no buffer or pad between``
slack        FAIL: ``removal/shift/FF: -0.005421 ns, rst_n to u_main_reset.stage2$_DFF_PN0_/RESETN``
sdc          FAIL: ``input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns``
===========  ====================================================================================

Causes and fixes:

- The V6 markers sat in the rail stacks, whose M6 to M7 cuts pdngen spaces at 34 nm, the
  technology LEF's rule, where the deck wants 45 nm. Every via array of the grid now uses a
  78 nm cut pitch.
- The M4 markers lay between the pin shapes of the SRAMs' abstracts and their own supply
  pins, 24 nm apart. The GDS merge now leaves the SRAMs empty, as a stock block does.
- Placement now buffers every port, scan_mode included.
- The removal miss is the reset reaching its synchronizer in shift mode, where it counts from
  the mean clock arrival and the synchronizer sits on a later leaf. Two buffers now stand in
  front of each synchronizer's reset pin.
- The scan port item needs a limit entry (see the early sign-off record).

Second run, full design
-----------------------

=============  ==========================================================================
Check          Result and lines from the report
=============  ==========================================================================
electrical     PASS, 13 of 13
lvs            PASS, 7 of 7
routing        PASS, 6 of 6
power          PASS, 4 of 4
bench          PASS, 16 of 16
slack          FAIL: ``setup/func/SS: -0.43459 ns, gen_port[0].u_port.read_pointer ... to
               u_engine.u_pages.zero_next[0]; 265 of 19101 endpoints miss``, and
               ``output_setup/func/SS: -0.19082 ns, rst_n to m_axi_bready; 14 of 882
               endpoints miss``
equiv          FAIL: ``103 of 8723 registers' next states differ from the synthesised
               netlist: u_ring.shift_stage[0] ...``
structure      FAIL: ``44 constant outputs`` (the AXI constants), ``1 unread input``
               (``m_axi_rlast``)
crossings      FAIL: 3,213 crossings with no ``[[crossing]]`` entry
ir             FAIL: ``drop/VDD: 7.804 % (at most 3), 54.6 mV at gen_bank[2]...``,
               ``drop/VSS: 9.4346 %``
gatesim        FAIL, 23 of 24: ``final/test=reset_ring`` on the routed netlist
=============  ==========================================================================

The equivalence and gate-level failures are not the layout's. A ``make`` call without the pinned RTL synthesized
the newer ring (``31a933c``) over the netlist, so that files.synth was newer than the routed
design, and the bench's ring-reset case checks the newer ring's behaviour. The removal miss and the port buffers no longer show. The setup miss is the engine's
ripple (see the full design record). The reset's path to ``m_axi_bready`` runs from the
synchronizer through the reset's whole fan-out tree to the gate at the south edge, with 468 ps
of budget, and repair did not reach it while the engine's path held the worst slack. The hook
now turns on the repair setting that closes such ends as well.

The static drop is recorded on its own (see the drop record). The DRC check of the second run
had not reported when the run was stopped for the next layout.

Both runs were of the sign-off command alone, on layouts that ``make layout`` had built, so the
project's own checks ran with the layout and not with these runs. For the full design they
gave 318.8 ps of insertion and 72.6 ps of skew at the slow corner, an SLVT share of 11.6%, a
grid share of 3.7% of M6 and 17.9% of M7, no shape above M7 in 22.7 million, and all eight
chains flushed (run record "Full design to GDS"). No lines of their logs were kept.
