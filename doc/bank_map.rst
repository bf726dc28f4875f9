Bank maps
=========

The pool has ``n`` banks (``NUM_BANKS``, 6, 8 or 10) of 256 words and ``8n`` frames. A frame holds one page of 32 quads. Quad ``(x, y)`` of attachment ``a`` and sample ``s`` belongs to page ``{s, y[3:1]}``, and within the page it is quad ``{y[0], x[3:0]}``. The port and the engine place every quad with the functions ``bank_of`` and ``word_of`` in ``tbm_pkg``, which take the bank count, the quad's coordinates and its page's frame ``f``.

The skew of the bank by row, sample and attachment spreads the accesses that the blend units make together over different banks:

* the four quads of an aligned 2x2 group,
* a column of four quads, starting at any row,
* the four samples of a quad,
* the five planes of a quad,
* the two quads ``2k`` and ``2k + 1`` of a page, which form one 256-bit staging entry of the engine.

The map is also one-to-one within each frame and over the whole pool, whichever page a frame holds.

Eight banks
-----------

Every frame owns four words in every bank.

==========  ==============================================
Result      Formula
==========  ==============================================
Bank        ``(x + 2y + 2s + a) mod 8``
Word        ``4f + 2 y[0] + x[3]``
==========  ==============================================

All five properties hold for every quad.

Six and ten banks
-----------------

Thirty quads of each page fill whole word rows, and each row holds one quad in every bank. You number the quads of a page so that a run of ``n`` consecutive numbers is one row: position ``j = x`` in the even row of the page (``y[0]`` = 0), and ``j = x + 14`` in the odd row for ``x`` of 2 or more. The two quads left over, ``x`` 0 and 1 of the odd row, are the remainder quads. They are stored in words 240 to 255, where ``n / 2`` frames share a word and each owns two adjacent banks.

=============  ======================================  ==================================
Result         Six banks                               Ten banks
=============  ======================================  ==================================
Bank           ``(x + 2 y[0] + y[1] + s + a) mod 6``   ``(x + 4y + 2s + a) mod 10``
Word           ``5f + j div 6``                        ``3f + j div 10``
Remainder      bank ``2 (f mod 3) + x``,               bank ``2 (f mod 5) + x``,
               word ``240 + f div 3``                  word ``240 + f div 5``
=============  ======================================  ==================================

The row skew differs from the eight-bank map because ``2y`` repeats within four rows at six banks (0, 2, 4, 0), and because the skew between the two rows of a page must equal 14 modulo ``n`` for ``j`` to fill whole rows. The skew ``2 y[0] + y[1]`` gives 0, 2, 1, 3 over any four rows, and ``4y`` gives four different values modulo 10.

Remainder quads
~~~~~~~~~~~~~~~

At six and ten banks the skew properties hold for every quad except the two remainder quads of each page, and the one-to-one and staging-entry properties hold for all quads.

The exception cannot be avoided. A bank skew that depends on the page moves a quad to another bank when its frame holds another page. For the frame's cells to stay the same, which the pool needs to remain one-to-one, a frame must then own the same number of cells in every bank, so ``n`` must divide 32. Six and ten do not, so two quads of every page must go to cells that depend on the frame alone, and the frame can hold any page.

For example, at six banks with page 0 of attachment 0, sample 0, in frame 0, quad (0, 0) is in bank ``(0 + 0 + 0 + 0 + 0) mod 6`` = 0, and the remainder quad (0, 1) is in bank ``2 (0 mod 3) + 0`` = 0. Both belong to one 2x2 group and one column. If page 8 (sample 1) sits in frame 3, quad (0, 1) of sample 1 is also in bank 0, so two samples of that quad collide, and the same happens for two planes.

Test
----

``make bank-map-test`` runs ``tests/bank_map/bank_map_test.sv``, which calls the package functions for 6, 8 and 10 banks. It enumerates every quad of every page in every frame for the range, one-to-one and staging-entry checks, and checks the frame's cells against each page it can hold. For the skew properties it tries every frame residue for each page involved, and fails on any collision that involves no remainder quad. It prints one line for each property and bank count, a counter-case for each property that remainder quads can break, and ends with the count of passed and failed checks.

Every check passes at all three bank counts. The instances that remainder quads can break are these, identical at six and ten banks and absent at eight:

=================  =========  ====================
Property           Instances  With remainder quads
=================  =========  ====================
2x2 group          1280       160
Column of four     4160       520
Four samples       1280       80
Plane pairs        10240      640
=================  =========  ====================

Return chains
-------------

Each return chain is divided at a split bank ``S``. Its west part runs from bank 0 east to bank ``S``, and its east part from bank ``n - 1`` west to bank ``S + 1``. For port ``p``, ``S = (p + 1) n div 4 - 1``, the east edge of the port's quarter of the bank row, which gives ``2p + 1`` at eight banks. The engine's two chains split at the centre, ``S = n / 2 - 1``. The engine has a single input for each half, so the east part of its chains is ORed into the west part inside bank ``S``.

=====  ======  ======  ======  ======  ======
Banks  Port 0  Port 1  Port 2  Port 3  Engine
=====  ======  ======  ======  ======  ======
6      0       2       3       5       2
8      1       3       5       7       3
10     1       4       6       9       4
=====  ======  ======  ======  ======  ======

Port 3 has no east part, because its split is the last bank.
