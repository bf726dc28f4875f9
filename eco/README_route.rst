Metal-only ECO, physical part
=============================

The ECO starts from the base's final database, filled as it is streamed to GDS, and changes
only metal and vias. Every patch gate is mapped onto a free spare cell, the changed nets are
routed on M2 to M5, and every other net keeps its wiring exactly. No cell is added, removed,
moved or resized.

Running it
----------

The patch file comes from the logic part of the ECO. With the base built, run::

    make eco-layout
    make eco-check-bad
    make eco-signoff-quick ECO_SIGNOFF_OUT=/path/outside/the/build

``ECO_BASE`` names the folder of the base's ``tbm_final.odb`` and ``tbm_final.def`` (those
that ``make base`` builds from the base's own commit), and ``ECO_PATCH`` the patch (``build/eco/patch.json`` by default,
where the logic steps write it). Every step writes into ``build/eco/layout``. The router runs
on ``ECO_THREADS`` threads (four by default) through ``PNR_RUN``, and each step prints its
progress with the prefix ``eco:``.

Two small patches of the project's own in ``tests/cases/eco`` exercise the steps on the base
without the logic part. ``and2_patch.json`` joins two register inputs' nets in an AND gate that
drives one of the registers, which changes the function and serves the layout steps only.
``buffer_patch.json`` puts a buffer before one scan input, on a net with wiring on M6, so that
the net is cut back and extended.

============================  ===========================================================
Target                        Step
============================  ===========================================================
``eco-spares``                ``apply_patch.tcl`` maps the gates and pin moves, checks the
                              placement and writes ``tbm_patched.odb`` and
                              ``changed_nets.txt``
``eco-route``                 ``route_changed.tcl`` routes the changed nets in a scratch
                              design and writes ``changed_wires.tcl``
``eco-splice``                ``splice_wires.tcl`` copies that wiring into the patched
                              design and writes ``tbm_eco_final.odb``, ``.def`` and ``.v``
``eco-gds``                   streams ``tbm_eco_final.gds`` with the flow's merge
``eco-compare``               ``compare_layout.py`` compares every cell, pin, net and layer
                              with the base
``eco-timing``                ``timing.tcl`` times the changed nets on extracted wires at
                              both corners, in the base and in the ECO
``eco-drc``                   ``check_drc.tcl`` checks the design rules of the base and the
                              ECO layout, and fails when the ECO has more violations
``eco-clock-tree``            the flow's clock-tree check on the base and on the ECO layout
``eco-parasitics``            ``extract.tcl`` extracts the ECO layout from its DEF, as the
                              sign-off command does, and ``check_parasitics.py`` checks
                              that every pin of a changed net is joined in the parasitics
``eco-check-bad``             runs the patch, comparison, rule check and splice on faulty
                              inputs, which must fail
============================  ===========================================================

Patch mapping
-------------

A spare is found by its name, ``spare_<region>_<type>_<n>``. It is free while the inputs that
the gate uses sit on its cluster's tie net and its outputs drive nothing. Each gate is placed
at the centroid of the pins it joins. Pins of the gate's ``near`` instances stand for a base
net, so that a wide net does not pull the gate away from its logic, and a new net counts the
pins moved onto it and the spares already chosen for it. Gates and free spares of the same
type are then paired nearest first, in Manhattan distance, over the whole patch. Inputs that
a gate does not name stay tied.

Note that a cluster holds one spare of most types. A patch that needs more of one type in one
place than the clusters around it hold gets spares from farther away, and the step prints each
gate's distance from its centroid so that this shows.

Every net that gains or loses a pin is a changed net, the tie nets included:

=========  ===================================================================================
Action     Nets
=========  ===================================================================================
extend     nets that only gain pins, and nets with wiring above M5 that also gain pins
trim       nets with wiring above M5 that only lose pins
route      every other net that loses pins, and every new net
bare       nets left with fewer than two pins, such as the old net of a moved register input
=========  ===================================================================================

A net with wiring above M5 keeps it, so that the layers above the ECO's stay as they are. The
branches that served only its lost pins are cut back, path by path, to the wiring that still
joins its other pins, and a path that draws above M5, or touches one that does, stays as a
stub. A lone via that keeps wiring on only one of its metal layers goes as well, because its
other enclosure alone breaks the minimum area. On the release 1.2 base the ring net
``_020705_`` kept such a VIA34 under its M4 stub, and the ECO layout failed ``eco-drc`` with one
M3 minimum-area violation until the step dropped it. Other nets that lose pins are routed anew, because their old wire can pass over a lost
pin and shut the pin's new net out of it. The step stops before it saves when any instance
name, master, place, orientation or status differs from the base, fill included, and it warns
when a cleared net had wiring above M5.

Holding the other nets
----------------------

A plain incremental route on the routed base moves neighbours and the clock trunks on M6 and
M7. The route step therefore reads the patched DEF into a scratch session, gives every other
signal net its own shapes as special wiring and marks it special, so that global and detailed
routing see those shapes as fixed and route only the changed nets. The layers are limited to
M2 to M5.

An extended net keeps its old wiring as its own special wiring in the scratch session. The
router does not reach a pin through fixed metal, even the net's own, so the old wire's segment
on M2 to M5 nearest to the new pins is left out of the special wiring and drawn as a block pin
of the net. The old pins leave the net in that session, and the router joins the new pins to
that segment, which the patched design still holds. The router reports a short and a
minimum-area fault wherever the old wiring meets one of the pins cut off this way. Those faults
exist only in the scratch session and are counted apart, and ``eco-drc`` checks the merged
layout.

After the first route, up to three rounds route again every changed net that is in a
remaining violation or has a V1 cut within 30 nm of a rail stack's open cut edge, the corner
rule that the flow's routing ECO repairs. Each such cut gets a V1 blockage that stays for the
later rounds. A cut left after the last round fails the step, and violations left are counted.

Only the changed nets' wiring leaves the scratch session. The splice step rebuilds each wire in
the patched database, after the old wire of an extended net, reads it back and stops if it
differs from the routed one.

An extended net needs care in that copy. The extractor that reads the layout from DEF joins a
path only at a point that a path written before it already has, and it leaves a net open where
two paths repeat each other. The new paths that repeat the old segment, which the router draws
over its pin, are therefore dropped, the old segments are cut where a new path meets them, and
the new paths are written outward from the old wire. Without this, the new pins of four of the
22 extended nets of the first real patch were open in the sign-off parasitics, and sign-off read
a setup slack about 120 ps better than the layout has. It then stops if any routed, extended or cut-back net leaves one
of its pins apart from the others, judged by its wire's boxes and the pins' shapes.

Checks
------

``compare_layout.py`` reads both DEFs and fails on any of these:

* a cell added, removed, moved or changed, fill included
* a change to the outline, rows, pins or blockages
* a net outside the changed ones whose wiring or connections changed
* a shape added or removed on a layer of ``ECO_FROZEN_LAYERS`` (V5, M6, V6 and M7 by default)

It lists every layer whose shapes changed, split into signal, special and fill shapes, and the
extent of each changed net's new wiring, which names the DRC windows to look at. M1 and V1
change with every new pin access, because a VIA12 lands on the pin.

``eco-signoff-quick`` runs the sign-off command's ``frozen``, ``slack`` and ``electrical``
checks on the ECO layout, with the base's ``tbm_final.def`` as the start of the frozen table.
The frozen check builds a netlist from each DEF and stops when an instance and a net share a
name, as a spare tie cell and its output net do when both are called
``spare_<region>_tie_<n>``. The base must then name the tie nets apart from their cells.

``eco-check-bad`` moves one cell and one held M6 wire and checks that the comparison reports
all three failures and that the rule check finds violations. It also feeds the patch step a
patch with an unknown net, and the splice step a routed wire with half of its paths left out.

Limits
------

* An extended net's new pins are joined to one segment of its old wire, the one nearest to
  their centroid. New pins far apart from each other are therefore joined by a new tree of
  their own rather than each to the old wire nearest to it.
* The router sees every held net as fixed. A long changed net in a full bank channel can then
  be left with shorts or end-of-line faults that the repair rounds do not clear, and
  ``eco-drc`` fails. Spares near the logic keep the nets short, so a patch that asks for more
  of one type than the nearby clusters hold is the usual cause.
* A gate that a patch leaves without loads stays in place with its output net bare, because
  no cell is removed.
