Mends of four interface bugs
============================

Four rules of the interface and the plan were broken by the RTL of ``e3a0b38`` (release 1.4's RTL before these mends). Each bug was mended where it arose, and each has a bench run, or for the ring reset a sign-off check, that fails on ``e3a0b38`` and passes on the mended RTL. The verification plan gives the runs and their results in full. The layout of the mended RTL and its sign-off are in the run record "Closing sign-off of the mended design".

Lowered spill limit
-------------------

A burst presented after a ring update that lowered ``spill_limit`` went out under the new configuration while more bursts than the new limit were outstanding. ``tbm_axi_write`` checked the limit only where a spill slot was taken for its copy, and started the AW of any queued slot. The AW now starts only while the bursts whose address has gone out and whose write response has not come number fewer than the limit in force (commit "Mend the spill limit"). ``+test=limit_lowered`` lowers the limit from 4 to 1, 0, 2 and 3 while pass-end stores wait behind a held write response. On ``e3a0b38`` three of its eight spill rounds fail::

    write burst to 1000040000 taken with 4 outstanding, above the spill limit of 1

Free frames at six and ten banks
--------------------------------

The clock-gated groups of the engine's free-frame map were generated for ``NUM_FRAMES / 32``, so the free bits of frames 32 to 47 (six banks) and 64 to 79 (ten banks) had no driver and no reset, and a frame could be handed out while a page owned it. The group count is now rounded up and the last group sized to the frames left. The eight-bank build has the same two groups as before. The fill flags (groups of 16) and the page table (groups of 4) divide the 160 page entries exactly and do not depend on the bank count. The bench now builds at 6, 8 and 10 banks (``make bench-banks``), with two new runs: ``+test=full_pool`` uses every frame of the pool, and ``+test=pool_pressure`` puts five attachments on it with faults and evictions. On ``e3a0b38`` both hang at six and ten banks (the free bits start at 0 in the simulator, so a released frame never became free again)::

    BENCH ERROR cycle 4740: port 1 read accepted at cycle 1739 has no response

With the mend every bench run passes at 6, 8 and 10 banks.

Stray read beats
----------------

Each read ID kept a 4-bit count of its stray beats, cleared only by ``rst_n``, and the free-ID search skipped an ID while its count was not zero, so one stray beat took the ID out of use for good. The count and its guard are removed, and a stray beat now only sets the stray flag. The interface already counts a beat whose ID has a transfer outstanding as part of that transfer. ``+test=stray_beats`` sends one stray beat on each ID at rest and then stray runs of 16, 5, 20 and 2 beats, and requires 32 refills on all four IDs after each round. On ``e3a0b38``::

    0 read bursts after 3000 cycles, expected 32
    read IDs 0000 issued

The ring reset's crossing
-------------------------

The clk side's view of the ring reset came from a reset synchronizer that the ring reset clears at once, and the load of the main copy used its output in the same cycle. The synchronized ring reset now enters ``clk`` through a plain two-flop synchronizer (``u_ring.u_ring_reset_sync``), so the load depends only on ``clk`` registers and an update is loaded whole or not at all. The ring reset clears the update toggle one ``ring_clk`` edge after the update stages, so its flip reaches ``clk`` after the ``clk`` side has seen the reset. The load latency after an update is unchanged.

A two-state simulation cannot show metastability, so the failing test here is the sign-off ``crossings`` check with its entries narrowed to the synchronizer pins that they are written for. On the layout of ``e3a0b38`` (``signoff run --only crossings``)::

    FAIL  crossings    8 of 12 items passed, 93 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
            u_ring.u_ring_release_sync.stage2 (clk), u_ring_reset.stage2 (ring_clk) to
            u_ring.u_ring_release_sync.stage2 (clk).

On the placed design of the mended RTL::

    PASS  crossings    12 of 12 items passed, 111 s

Note that the check follows a raw reset through one synchronizer's asynchronous clear only, and does not judge reset-domain crossings, so it fails on the old design because the narrowed entries no longer list the old synchronizer, not because it traces the load. ``+test=ring_reset_load`` asserts ``ring_rst_n`` at 22 offsets from 0 to 7 ``clk`` periods after an update and checks that the configuration in force is one word's, whole. It passes on both RTLs (on ``e3a0b38`` 8 offsets kept the old word, on the mended RTL only the offset of 0).

Results
-------

==========================  ==========================================  ==========================
Check                       ``e3a0b38``                                 Mended RTL
==========================  ==========================================  ==========================
``+test=limit_lowered``     fail, 3 of 8 spill rounds                   pass
``+test=full_pool``         hang at 6 and 10 banks, pass at 8           pass at 6, 8 and 10
``+test=pool_pressure``     hang at 6 and 10 banks, pass at 8           pass at 6, 8 and 10
``+test=stray_beats``       fail, no read burst after the stray beats   pass
``crossings``, narrowed     fail, 4 crossings unlisted                  pass, 12 of 12
``+test=ring_reset_load``   pass                                        pass
The other bench runs        pass                                        pass
==========================  ==========================================  ==========================

The mutants of the mended RTL (``make signoff-function``, default draw) passed both bars with three survivors (20, 25 and 107), and the four-state reset check passed.
