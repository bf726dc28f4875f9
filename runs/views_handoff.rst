Hand-off netlist and abstract checks
====================================

Until this run the hand-off netlist ``tbm.v`` and the abstract ``tbm.lef`` were checked only
for being written, and the abstract for its size and layers. ``make views-equiv`` and
``make views-abstract`` now prove the netlist equal to the RTL and hold the abstract to the
routed database. Both ran on commit ``16fe9d5`` in a build folder of their own. That folder
was copied from an earlier build whose synthesis inputs differed from the checkout's, so make
rebuilt it from synthesis to the views first (11 minutes). The routed database is therefore
the one that the checkout builds.

===========  ================================  ==============================================
View         Before                            After
===========  ================================  ==============================================
``tbm.v``    written, not compared             proven equal to the RTL in 40 s
``tbm.lef``  size and layers                   1,853 pins, 1,942 rectangles and the
                                               obstructions equal to the routed database
                                               within 1 nm
===========  ================================  ==============================================

Netlist
-------

The hand-off netlist holds 64,779 instances, against 56,984 in the placed netlist without its
tap cells. The difference is the clock tree, to which the tree builder added 560 buffers,
8,155 hold buffers and the router's repairs. The eight chains hold 8,907 scan flops, as the
stitch report lists them. The job that proves the placed
netlist took this one unchanged: the same reference without ``scan_out``, the same copy of the
netlist without that port, ``scan_en`` held at 0, both clocks listed and a wall budget of
1,200 s. Clock buffers and inverters, hold buffers and scan flops are plain cells to the
checker, and the netlist has no tap or fill cells left to drop.

The check proved the two equal with exit status 0 in 40 s, or 49 s for the whole target with
the reference. It compared 918 outputs and the 1,642 pins of the ten SRAM macros, with 8,946
registers of the netlist matched freely against 9,045 of the RTL, and dropped no instance.

To see it fail, two copies of the netlist were changed outside the repository:

=================================================  ===============================  ========
Change                                             Result                           Time
=================================================  ===============================  ========
``OR3x1`` in front of ``px0_req_ready`` made an    different at ``px0_req_ready``,  3.7 min
``AND3x1`` (``_061932_``)                          exit 1, FAIL
one ``AND2x2`` deep in the datapath made an        no answer within the budget,     18.5 min
``OR2x2`` (``_060675_``)                           exit 2, FAIL
=================================================  ===============================  ========

The second run shows that a check that ends undecided fails the target, as it must. It also
shows that a fault far from the outputs can take the whole budget to surface.

Abstract
--------

``check_abstract.tcl`` reads ``tbm.lef`` as a library in a layout session on four threads,
beside the routed database, and compares them within 1 nm. It took 15 s.

=========================================  ===============================================
Item                                       Result
=========================================  ===============================================
Pins                                       1,853 on both sides (1,851 signal, VDD, VSS),
                                           none missing or extra, use and direction equal
Pin rectangles                             1,942 paired (91 on the M7 straps of VDD and
                                           VSS), largest difference 0 nm
Size                                       301.320 by 152.820 um, the die's
Obstructions                               one rectangle over the outline on each of M1 to
                                           M7, nothing left open
Layers in the text                         M1 to M7, 1,949 rectangles, all of them read
=========================================  ===============================================

The check failed once on a copy of ``tbm.lef`` with the ``clk`` pin moved 48 nm up::

    check_abstract: FAIL pin clk: routed shape {M4 0 4128 84 4152} has no match within 1 nm in the abstract (nearest M4 0 4176 84 4200)
    check_abstract: FAIL pin clk: abstract shape {M4 0 4176 84 4200} is not in the routed design
    check_abstract: FAIL, 2 faults

Further copies gave the results that follow. Moving ``clk`` by 1 nm passed and by 2 nm failed.
An M8 obstruction over the outline failed on its layer, on the reader's warning and on the
count of rectangles read. An M3 obstruction cut 2.82 um short at the north edge failed on
849.7 um2 left open. A dropped pin and a renamed one failed as missing and extra, and
``desc_valid`` turned into an output failed on its direction. A copy with the M4 obstruction
cut out exactly around the ``clk`` pin passed with 0.002 um2 unblocked, all of it under the
pin. The check accepts such a cut-out because the top connects there.

Not checked
-----------

``make signoff`` was not run for this record. The two targets ran alone on the build copy.
The netlist is proven with ``scan_en`` held at 0, so its shift path is covered only by the scan
shift simulation of the flow's routed netlist. The abstract is compared with the database that
wrote it, not with the GDS, and no top has been routed against it. It holds no antenna figures
for its pins.

Release 1.1: the netlist proof in two steps
-------------------------------------------

The layout of release 1.1 copies each wide clock gate beside its groups of registers (plan, "Clock tree"). On a routed netlist of the release 1.1 flow, the job of release 1.0 ended undecided at its 20-minute budget (exit 2) with about 1,800 registers without a partner, with ``cloned_gates: allow`` added, and also with ``clock_gates: as_enables`` added. The candidate held about 320 more storage elements than the reference, the latches of the gate copies.

``make views-equiv`` now proves the netlist in two steps. The first is the release 1.0 job on the placed netlist, which has no copies. The second proves the hand-off netlist against the placed netlist register by register, with ``cloned_gates: allow``, ``scan_en`` held at 0 and ``scan_out`` taken off both. On the same routed netlist both steps passed (EQUIVALENT, exit 0), the second in about four minutes. On a copy with one ``AND2`` of the logic turned into an ``OR2`` (instance ``_051077_``), the second step ended undecided (exit 2, registers without a partner behind the copied gates) and the target failed, as only exit 0 passes.

Not checked: whether the second step names a difference when the change lies away from the gates' enables, and whether the copies' enables stay equal under ``scan_en`` at 1, which only the scan shift simulation covers.
