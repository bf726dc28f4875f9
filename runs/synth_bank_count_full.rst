Cell count by bank count, full RTL
==================================

Synthesis ran on the full RTL at ``259e4d3``, the first commit with the engine, at six, eight
and ten banks. Counts include the pool and staging SRAMs; cell area leaves them out. The core
is what the floorplan derives at 48% and 2:1.

=========  ======  =========  ===============  =========  ===============  ===============
NUM_BANKS  Cells   Registers  Area with SRAMs  Cell area  Core (um)        Bank row fits
=========  ======  =========  ===============  =========  ===============  ===============
6          50,301  8,404      18,010.4 um2     6,720.0    280 x 140 est.   yes
8          51,641  8,723      21,024.1 um2     6,981.7    298.08 x 149.04  yes, SRAMs turned
10         55,455  9,209      24,326.3 um2     7,532.1    318 x 159 est.   no
=========  ======  =========  ===============  =========  ===============  ===============

At ten banks the five pairs take 257 um of the 318 um core, which leaves 54.8 um for the centre
region even with a west strip of 4 um. The turned staging SRAMs need 60.8 um there, and upright
ones 84.5 um, so ten banks do not fit the 48% outline. At eight banks the centre region is
78.3 um with the full west strip, which takes the turned SRAMs.

Six banks come nearest 50,000 cells (0.6% over), and eight are 3.3% over. Following the plan's
rule, six is the recommendation. It costs a quarter of the pool (24 KB) and raises the chance
that the four ports meet on one bank, which the bench's throughput goal has to confirm before
the change. Eight, the planned value, also fits and stays within 3.3% of the target, so the
flow keeps ``NUM_BANKS ?= 8`` until that is decided.

Timing
------

At every bank count synthesis misses the 938 ps clock by far, so it relaxed the clock
(FLOW-042)::

    Note: [FLOW-040] 51641 cells, 8723 of them registers, area 21024.1; the clock of 938 ps is
    missed by 548 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from gen_port[2].u_port.read_pointer$_SDFFE_PP0P_/QN to
    u_engine.u_pages.zero_next[0]$_SDFF_PP0_/D

The worst paths start at a port's read pointer or request page, which select the pages held in
the skid buffer, and end at the engine's next fill and refill choice. They pass the 160-page
comparison of held pages and the choice of the next page in the same cycle. Its own worst slack
is -817 ps at eight banks. The layout cannot recover that: the choice needs a register stage,
or the held-page flags need to be registered where the ports hand them over.

The counts include about 5% of registers that ``set_keep_registers`` keeps. The RTL also reads
past the ends of several 160-entry and 5-entry vectors in the engine's page unit (SV-276),
which the equivalence job covers with ``golden_x: dont_care``.

Counts at the engine's timing fix
---------------------------------

The engine's page choice was registered and rebuilt as balanced trees (``e08032c``, with the
table indexes kept in range in ``8f47722``). At ``2f65a9f`` every bank count meets the clock by
synthesis's estimate, and the counts move:

=========  ======  =========  ===============  =========  ==============================
NUM_BANKS  Cells   Registers  Area with SRAMs  Cell area  Estimate at 938 ps
=========  ======  =========  ===============  =========  ==============================
6          48,125  8,594      17,858.5 um2     6,568.1    met, 7 ps to spare
8          49,938  8,913      20,903.8 um2     6,861.5    met, 2 ps to spare
10         54,214  9,404      24,230.3 um2     7,436.1    met, 2 ps to spare
=========  ======  =========  ===============  =========  ==============================

Eight banks now come nearest 50,000 cells (0.1% under), six are 3.8% under and ten 8.4% over,
and ten still do not fit the 48% outline. The recommendation is therefore eight banks, the
planned value, which the flow already builds.
