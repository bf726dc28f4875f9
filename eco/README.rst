ECO logic
=========

A functional change to the signed-off base is made in metal only. You synthesize the changed
RTL onto the masters of the spare types, find the logic that differs from the base's routed
netlist, write it as a patch of typed gates and moved pins, and prove the base netlist with the
patch applied equal to the changed RTL. The layout part of the ECO (mapping the patch onto spare
instances, routing the changed nets and the V1 corner repair) takes the patch file from here
and is described in ``README_route.rst``.

Running the steps
-----------------

Each step is a make target, and each one makes the steps before it. ``ECO_BASE`` names the
folder of the base's final results: ``build/base/build/flow/results``, where ``make base`` builds release 1.2 from its own commit as the base of release 1.3, which you run first. The changed RTL is
taken from a copy of ``rtl/`` with ``eco/rtl.patch`` applied when that file exists, from
``rtl/`` otherwise, or from the folder that you give as ``ECO_RTL_DIR``. ``ECO_BUILD`` must lie
inside the build folder.

=======================  ==========================================  =========================
Target                   Result in ``build/eco/``                    Time on the 1.2 base
=======================  ==========================================  =========================
``eco-synth``            ``synth/tbm_synth.v``, the ECO netlist      14 s
``eco-find-patch``       ``patch.json``, with ``find_patch.log``     9 min
                         and the summary ``find_patch.json``
``eco-netlist``          ``tbm_patched.v``                           10 s
``eco-equiv``            proofs in ``equiv_synth/`` and ``equiv/``   22 s
``eco-equiv-layout``     proof in ``equiv_layout/``                  10 s
``eco-find-patch-bad``   logs in ``bad/``                            38 s
``eco-equiv-bad``        proof in ``equiv_wrong/``                   3 min
=======================  ==========================================  =========================

For example, to find and prove the patch on another build of the base::

   make eco-equiv ECO_BASE=/path/to/build/flow/results

The steps run on four threads (``ECO_THREADS``), and the finder on one. The tool behind each
step is listed in ``tools/README.rst``.

ECO synthesis
-------------

The ECO netlist comes from the same synthesis script and settings as the base, with registers
kept under their names, but mapping may use only the LVT masters of the spare types
(``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1``), the flops and the ties. The clock
gates and SRAMs that the RTL instantiates are kept. Every gate that a patch takes from this
netlist therefore has a spare type.

Finding the patch
-----------------

``find_patch.py`` reads both netlists and the Liberty functions of their cells, and simulates
them bit-parallel on 16,384 random patterns. The cut points get the same values in both
netlists by name: input ports, the stored bit of every register and the SRAM outputs.
``scan_en`` is held at 0, and clock pins and scan inputs are not logic. The compare points are
register inputs (``D`` and the asynchronous controls), clock-gate enables, SRAM input pins and
the output ports except ``scan_out``. Registers pair by name without the suffix that records
the flop type and reset value, because a changed reset value changes that suffix. A layout copy
of a clock gate (``u_icg_copyN``) must take the enable of the gate that it copies.

The failing points are fixed one rectification point at a time. The finder starts from the
failing point with the smallest cone, because a point behind several changes passes only once
all of them are made. Each net within ten levels before that point is forced to 0 and to 1,
and the compare points behind it give the value that each pattern needs. Points that the net
alone can fix must then pass on every pattern, and points that other changes also reach
constrain the net only where they agree. The needed function is built from:

1. an existing base net with that function,
2. one or two spare gates over nearby base nets and the nets that the ECO netlist uses for the
   same function, or their complements,
3. the gates of the ECO netlist between a net with that function and nets that the base
   already has, where a base net with the complement function can stand in behind an inverter.

Each way is priced in gates and wire. The finder reads the base DEF and puts every gate on the
nearest free spare of its type to the moved pins. Its wire is the way from that spare to the
moved pins and to the nearest instance on every base net that it taps, and 15 um of wire costs
as much as one gate. A net that carries the same function as another, or its complement, is
tapped where its nearest instance is closest, so that a gate does not reach across the block
for a copy that the layout already has beside it. An ``and2`` can also take an ``ao22`` spare,
a ``nand2`` an ``aoi21`` and an ``inv1`` an ``inv3``, with the unused inputs left on the
cluster's tie-low net. The spares that earlier rounds took are not offered again.

The search and the matching see only the first half of the patterns, and a patch that fails on
the second half is dropped, so a function that only a few patterns happened to need is not
taken. The cost per fixed compare point ranks the points. Between points within 0.05 gates per
fixed point of each other, the one whose latest input passes the fewest logic levels to the
registers wins, because the inputs that a change adds (here the engine's write) are often late.
On the grant path into the pool SRAMs the search also tries an inverter before one gate, so that
the early input (a wait register) takes the inverter and the late one passes one gate. Further
ties go to the point whose spare types the base holds most of, then to one off the grant path,
then to the one with the fewest logic levels after the registers, and then to the widest needed
function. After each round the patched base is simulated again.

When no point fails, every base net that four or more patch gates tap (``--split-taps``) gets
spare drivers of its own, each for at most five of those gates (``--tap-group``) taken from west
to east, because the new pins and their wire would otherwise load a driver on the grant path.
Where the tapped net comes from an inverter, a spare ``inv3`` on the same input drives the
gates, which adds no level, and a spare ``buf4`` on the net otherwise.

The drivers' source is chosen by timing. Before the search, ``eco/arrivals.tcl`` extracts the
base and writes the latest arrival of every cell output at the slow corner
(``base_arrivals.txt``, given as ``--arrivals``). The tap drivers then read whichever of these
arrives first: the tapped net, a base net with the same function (behind ``buf4`` drivers) or
the complement (behind ``inv3`` drivers), or a spare copy of the net's driver gate on that
gate's own inputs, which is charged 35 ps (``--stage-delay``) over its latest input. The copy
is placed at the nearest free spare to the base driver. It adds a gate, but the base driver
keeps its old load and the drivers see a sharp edge, which is what a decoded net that feeds
many SRAM pins lacks. The patch is then checked on a fresh set of patterns. The finder exits 1
while a point fails.

A moved pin keeps its instance, and scan inputs, scan enables and clock pins are never moved.
New nets are named ``eco_net_N`` and gates ``eco_N``. The ``near`` list of a gate names the
base instances on its input nets nearest to the moved pins and the instances that take its
output.

Proof
-----

``apply_patch.py`` adds the gates as new instances of their masters, with the inputs that a
gate leaves unnamed tied low as the spare's tie cell holds them, and moves the pins in a copy of
the base netlist. ``eco-equiv`` then proves this netlist equal to the changed RTL in
two steps. The ECO netlist is proven against the RTL first. The patched netlist is then proven
against the ECO netlist register by register, with the layout's clock-gate copies taken as
copies, because those copies leave a proof straight against the RTL without an answer.
``pair_names.py`` first gives the registers of the ECO netlist the base's names, and
``drop_spares.py`` takes the unused spare flops and clock gates out of a copy of the patched
netlist and closes the scan chains over them, because they have no partner in the ECO netlist.
This is a netlist-level proof, and the proof on the layout is made by the sign-off run.

``eco-equiv-layout`` proves a netlist written by the layout part (``ECO_LAYOUT_NETLIST``, by
default ``layout/tbm_eco_final.v``) against the ECO netlist in the same way, so that the
mapping onto spare instances is checked as well.

Failing checks
--------------

``eco-find-patch-bad`` runs the finder on the patched netlist against the ECO netlist, which
must find no failing point and write an empty patch, and on the base with no round allowed,
which must exit 1 with failing points. ``eco-equiv-bad`` leaves the first moved pin of the
patch on its old net, and the proof must fail and name the point that differs. A check that
cannot run fails either target.

Patch for release 1.3
---------------------

The finder's own search for the release 1.3 change fixed the 40 failing position-register inputs
one at a time and ended at 118 gates, too many for the spares around the arbiters. The patch of
release 1.3 is instead built at chosen points by ``eco/position_patch.py`` (``make
eco-position-patch``), which simulates the base on random register states as the finder does and
finds each net by its function:

* the request term of each arbiter ("any requester asks"), its urgency term in either polarity,
  and the position register's hold and load enables of bits 0 to 3, which take the request term
  on one pin each;
* the output of position bit 4 and its next-state net.

For each arbiter it writes a new request term, the old one with the urgent grants taken out
(``and2`` with the urgency's complement, or ``xor2`` with the urgency where only its true form
exists), moves both enables' request pins onto it, and ANDs bit 4's next state with
``NAND2(hold enable, not bit 4)``. Where synthesis merged another term into a bit's hold (bit 1 of
bank 3), that pin takes the register's output. The patch is 24 gates and 26 moved pins, kept as
``eco/patch_release_1_3.json``; ``make eco-position-patch-check`` compares it with a new run of the
generator, and the finder on the patched base must find no failing point.

``eco/release_1_3_netlist.v.gz`` is release 1.2's hand-off netlist with this patch applied,
written by ``make eco-kept-netlist-update`` with the SHA-256 of its content in
``eco/release_1_3_netlist.sha256``. ``make eco-kept-netlist`` checks it against a rebuild, and
``make eco-equiv-kept``, which continuous integration runs, proves it against the changed RTL in
the two steps above without the base's layout.

Before the layout, ``make eco-tap-slack`` times the base and lists the worst setup slack of every
base net that the patch taps, at any endpoint and at the pool SRAM pins. After it, ``make
eco-tap-cost`` sets each of those against the tap's estimated cost and the slack measured on the
ECO layout.

Patch for release 1.2
---------------------

The change request (limits reset to 2, engine writes win their bank at once) gives 1,880
failing compare points on the release 1.2 base:

=====================================================  ======
Failing compare points                                 Count
=====================================================  ======
Pool SRAM inputs (``addr_in``, ``wd_in``, ``we_in``)    1,096
Engine registers (mover beats, bank words, AXI)           547
Port registers (request, issue and response state)        125
Bank registers (``sram_destination``, arbiter state)       96
Engine clock-gate enables                                   8
Ring registers (``update_stage`` and ``cfg_copy``)          8
=====================================================  ======

Seventeen rectification points fix them all:

=================================================  ===============================  =====
Rectification point                                Gates                            Pins
=================================================  ===============================  =====
``D`` logic of ``update_stage[4,5,7,8]``           ``xor2``, ``xnor2``, ``and2``,   4
                                                   ``or2``
``D`` logic of ``cfg_copy[4,5,7,8]``               ``ao22``, ``and2``, ``xnor2``,   4
                                                   ``or2``
Output of ``engine_wait[2]``, banks 0, 3 and 4     ``inv3`` or ``inv1`` and         18
                                                   ``nor2`` each
Output of ``engine_wait[2]``, banks 1, 5 and 6     ``inv1`` and ``aoi21`` each      9
Inverted ``engine_wait[2]`` of bank 7              ``or2``                          1
Bank 2 (wait output and a grant term)              ``inv3`` and ``nor2``, ``ao22``  3
=================================================  ===============================  =====

In each bank the wait register's output is masked by the engine's write, so that a write looks
like a wait that has run out. The write is taken in its complement from the net of the engine's
``OR2`` (``_052308_``, net ``_012344_``), which drives the inverter ``_052310_`` that the old
patch tapped, so the write passes one gate less. The register side, which arrives about 110 ps
earlier, takes the inverter. The ten bank gates that read the write get two spare ``buf4``
drivers, five gates each. The drivers do not load the ``OR2`` (525.5 ps in the base). They
read a spare ``or2`` copy of it on its own inputs (``_012314_`` at 453.4 ps and ``_007286_`` at
434.0 ps), and no other base net carries the write or its complement.

That is 27 gates (``and2`` 2, ``ao22`` 2, ``aoi21`` 3, ``buf4`` 2, ``inv1`` 4, ``inv3`` 3,
``nor2`` 4, ``or2`` 4, ``xnor2`` 2, ``xor2`` 1) and 39 moved pins. No point fails afterwards,
on the patterns of the search or on a fresh set. The finder took 9.3 minutes. The patched
netlist and the netlist of the ECO layout both passed their proofs.

The arbiters of all eight banks sit near the middle of the block, between x = 150 um and
x = 164 um, and the clusters there hold one or two spares of each type, so the bank gates are
placed on spares 6 um to 28 um from their moved pins. Every tap of a base net lies within
14 um of its spare.

Timing of the release 1.2 patch
-------------------------------

The quick sign-off run (frozen, slack and electrical) on the ECO layout gives:

===========================  ============================  ======================
Check                        Result                        Base
===========================  ============================  ======================
Setup, func SS               -45.5 ps, 74 endpoints,       +10.4 ps
                             -0.757 ns in all
Setup, func FF               +209.8 ps
Hold, worst (func FF)        +8.2 ps                       +8.2 ps
Electrical                   13 of 13 pass
Frozen                       9 of 9 pass (0 cells added,
                             moved or resized)
===========================  ============================  ======================

Every failing endpoint starts at ``u_engine.u_mover.kind[0]``. The worst are ``wd_in`` pins of
the bank 1 SRAM, through ``_052277_``, the ``or2`` copy, a spare ``buf4`` and the bank's
``aoi21``. The bank gate's output must be ready by 596 ps and is ready at 641 ps. The copy sits
on the nearest free ``or2``, 12.8 um west of the ``OR2`` that it copies, because the mover's
own cluster has none, so its net runs about 75 um to the two ``buf4`` spares and takes 63 ps.
Each ``buf4`` takes 70 ps for five gates, and the ``INVx1`` before the copy now takes 44 ps.
None of the spare types is stronger than ``buf4`` and ``inv3``, and the nearest free ``inv3``
lies 21 um from the ``kind`` registers, so this miss cannot be mended with the spares of this
base. The run record "Timing of the release 1.2 metal-only patch" gives the spares that the
next base would need.

The layout's own timing (``eco-timing``) reads the slow corner about 30 ps worse than sign-off:

=====================================================  =====================  ============
Patch                                                  ``eco-timing`` setup   Sign-off
=====================================================  =====================  ============
Base                                                   +6.6 ps                +10.4 ps
Gates by count, one ``and2`` per bank on ``_012346_``                         -137.4 ps (a)
Gates by wire, taps on ``_012346_``                    -127.2 ps
Fewest levels, one ``buf4`` for ten gates              -111.7 ps
Fewest levels, two ``buf4`` for five gates each        -112.6 ps              -82.6 ps
Same, ``buf4`` drivers on an ``or2`` copy of the       -72.4 ps               -45.5 ps
write's decode
=====================================================  =====================  ============

(a) On the previous build of the base.

Known weaknesses
----------------

* The finder works from random patterns. A point with a narrow needed function (the arbiter
  points are needed on about 400 of 16,384 patterns) rests on the held-out half and on the
  proof, which are both required to pass.
* Four ``cfg_copy`` registers of the layout keep names whose suffix records the old reset
  value, because no instance is renamed in a metal-only ECO. Any check that pairs registers by
  their full name must be given the base's names, as ``eco-equiv`` does.
* The finder simulates one net at a time, so a change that needs two points fixed together
  within one cone would be found only as two separate points, or not at all.
* The finder judges timing by wire and logic levels, and by base arrivals only where it chooses
  the source of the tap drivers. The layout places gates on spares by its own nearest-first
  pairing, so a tap driver can end up serving gates other than the five
  that the finder grouped.
