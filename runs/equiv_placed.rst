Equivalence of the placed netlist
=================================

``make equiv`` compared the placed netlist of the crossbar, allocator and ring, with the
scan flops swapped, the chains stitched, the scan enable tree built and placement's repairs
in, against the RTL. The check proved the two equal, with exit status 0, in 13 s in the clean
``ci-flow`` run. Registers were matched freely rather than one to one, ``scan_en`` was held
at 0, and the eight SRAM macros were compared at their pins alone. The checker dropped 4,932
instances of the netlist as having no effect on the outputs and says no more of them. The
tool's own lines are kept in the log excerpts under ``tools/``.

To see it fail, one ``AND2x2`` of a copy of the job's netlist (``_35452_``) was made an
``OR2x2``. The check then found the two different at output ``px0_rsp_rdata[0]`` and ended with exit
status 1 after 81 s.

Three settings let something off, and each has a reason. ``scan_en`` is held at 0, because the
RTL has no scan. ``control_rule`` is off, as two clocks need, so glitches on clocks and
resets and the crossings are left to the crossing check. ``golden_x`` is ``dont_care``,
because the RTL reads past the end of the 160-entry page table and of the allocator's slot
vector (the x findings of the reference), which the netlist fills with any value.

Not checked
-----------

The engine is still empty, so its logic has not been through the check. The synthesized
netlist is not compared separately, since the placed one is built from it.
