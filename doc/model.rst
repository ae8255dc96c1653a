Reference model and test vectors
================================

The Python model in ``model/`` is the executable form of the decoding
algorithm chapter. It works in integers only and follows that chapter's tie
rules and saturations literally, so the RTL must match it bit for bit. It needs
Python 3.11 and NumPy, and nothing else.

Files
-----

=======================  ============================================================
file                     contents
=======================  ============================================================
``ezhou_model.py``       GF(16) arithmetic, word packing, ``row_update``, ``decode``
``code_table.py``        the reference code table and the adversarial table
``codewords.py``         random codewords from the null space of the parity-check
                         matrix
``channel.py``           the soft-list channel
``make_cases.py``        writes every vector under ``tests/cases/``
``fer.py``               the frame-error run
``test_model.py``        self-test, with pytest or as a plain script
=======================  ============================================================

Run the self-test and rebuild the vectors from the repository root:

.. code-block:: sh

   python3 model/test_model.py
   python3 model/make_cases.py

The vectors are rebuilt exactly, because every random draw comes from a fixed
seed. ``make_cases.py`` takes case names as arguments when you need only some
of them.

Model
-----

``row_update(words, coefficients, layer, old_check_word, first_iteration)``
updates one row. ``words`` holds the 32 posterior words of the row in edge
order as 64-bit integers, and ``old_check_word`` is the 256-bit check-sum word
(ignored in the first iteration). It returns ``(new_words, new_check_word,
parity_ok, changed)``, where ``changed`` is a list of 32 flags. It runs the
forward sweep, the deviation search and the backward sweep edge by edge, in the
order of the algorithm chapter.

``decode(table, input_words, iteration_limit)`` returns the final posterior
words, the hard decisions, the number of iterations run and the converged
flag. It processes a whole layer at once with NumPy, which is allowed because
the rows of a layer touch disjoint symbols. Its running minima use the first
index of the minimum, which gives the same result as the strict compares of
the chapter. The self-test and ``make_cases.py`` compare it with
``decode_by_rows``, which calls ``row_update`` for every row. A decode takes
about 50 ms an iteration.

The posterior update adds the 6-bit extrinsic cost dW. Two self-tests fail if
it used the 5-bit message cost dU instead: a hand-worked row whose edge keeps
a deviation at 40 + 6 rather than 31 + 6, and a codeword at 8.0 dB that must
converge after two iterations.

The model clears bits 63:50 of every input symbol, as the loader does. An
iteration limit of 0 runs one iteration, as the ``CONTROL`` register does.

Code table
----------

``reference_table()`` draws the 96 entries from seed 3517, and every
coefficient is nonzero. The table must run without a stall for two and for
three check-node units, so the shift residues modulo 8 of each layer meet
both no-stall conditions of the microarchitecture chapter (Bank conflicts and
posted writes). Their intersection leaves these sets:

=============================================  ==================
difference, for every layer b                  allowed values
=============================================  ==================
(s(b, k + 20) - s(b, k)) mod 8, k = 0 to 11    0, 1, 2
(s(b, k) - s(b, k - 12)) mod 8, k = 12 to 31   1, 2
=============================================  ==================

The residues are found by backtracking. The upper three bits of every shift
are then chosen so that, for every pair of layers, the 32 differences
s(b1, c) - s(b2, c) mod 64 are distinct, which is the same as no 4-cycle in
the base graph. The matrix has full rank 192, so the rate is 0.90625.
``conflict_free(shifts, unit_counts)`` checks one layer against the
conditions of any set of unit counts.

``adversarial_table()`` (seed 9137) has every shift a multiple of 8, so a
group's writes fall in the bank that the next groups read. It is used only to
exercise the write queues. Such a table always has 4-cycles, because the 32
differences of two layers can take only 8 values. The upper bits are chosen
so that every value occurs exactly 4 times for each pair of layers, which
gives the fewest possible (48 column pairs for each pair of layers).

Codewords are made from the reduced row echelon form of the 192 x 2048
parity-check matrix over GF(16). Its free symbols are drawn at random and its
pivot symbols follow. The reduced matrix is cached in ``build/model/`` under a
hash of the table.

Channel
-------

Each symbol is sent as its four bits, bit 0 first, in BPSK (bit 0 as +1) over
AWGN with noise deviation sigma = (2 R Eb/N0)^-1/2 and R = 0.90625 for every
table. The receiver forms the bit log-likelihood ratios L = 2 y / sigma^2 and
gives every value a the cost, where the sum runs over the bits k in which a
differs from the bitwise hard decision::

    C(a) = sum over k of |L_k|

The cost is rounded to an integer and limited to 63. The best value therefore
has cost 0. The list holds the five cheapest values, ordered by cost and then
by value. A noiseless codeword uses the costs of Eb/N0 = 6 dB without noise.

Cases
-----

Every case folder holds ``table.hex``, ``input.hex``, ``output.hex``,
``case.hex`` and ``ORIGIN.txt``, in the formats below. Each case is meant to
run right after a core reset, so the sequence numbers start at 0.

===============  ==========================================================  =================
case             contents                                                    iterations
===============  ==========================================================  =================
``workload``     4 codewords at 5.5 dB, limit 16                             2, 3, 2, 3
``partial``      6 codewords at 6.0 dB, each converging after exactly 2      2 each
``early``        1 noiseless codeword                                        1
``limit``        2 codewords at 3.0 dB, limit 3, random bits 63:50           3, 3, not converged
``fifth63``      2 codewords at 6.0 dB, every symbol of value 3 given as     2, 2
                 (3, 0) and four other values at 63 (255 symbols)
``sharedmin``    1 codeword at 8.0 dB with two cheap deviations on two       2
                 symbols of every layer-0 row
``adversarial``  adversarial table, 1 codeword at 7.0 dB                     2
``malformed``    short frame (300 beats), codeword, long frame (1,030        0, 2, 0, 2
                 beats), codeword
``queued``       a table that breaks the no-stall condition at every         4, not converged
                 column for two and three units, 1 codeword at 3.5 dB,
                 limit 4
``deepqueue``    a table whose only two-unit conflicts fill the queues with  4, not converged
                 writes of column blocks 8 to 11, 1 codeword at 3.5 dB,
                 limit 4
``stallgaps``    a table of random residues in runs of four columns, whose   4, not converged
                 conflicts stall the reads in short bursts, 1 codeword at
                 3.5 dB, limit 4
``confident``    a word that is not a codeword, every symbol at cost 0 with  3, not converged
                 four other values at 63, limit 3
``deviations``   4 codewords at 8 dB, one wrong symbol at cost 0 in every    6 each, not
                 row with cheap deviations behind it, limit 6                converged
===============  ==========================================================  =================

The ``workload`` codewords are drawn in order from one seed, and each position
takes the next codeword that decodes correctly in its number of iterations.
With the reference table a decode that converges does so after two or three
iterations. None of 800 codewords drawn at 5.0 to 5.5 dB needed four, so the
workload mixes two and three. In ``partial`` the codewords are drawn in order
and kept when they converge after exactly two iterations, and one draw was
skipped.

In ``sharedmin`` every row of layer 0 has two symbols that hold the sent value
at cost 0 and two deviations d1 and d2 (in the coefficient domain) at low
cost, lower on the first symbol than on the second. Their other values cost 20
or more. Both deviations then have their first minimum on the first symbol,
and the two-deviation path of d1 xor d2 must take a second minimum. The
generator prints the counts of the first iteration. For the kept codeword,
3,003 deviation pairs have their first minima on one edge, and 84 check-sum
paths in 83 of the 192 rows use a second minimum.

=============  ========================================================================
file           format, one ``$readmemh`` line each
=============  ========================================================================
table.hex      96 lines of 3 hex digits, entry 32 b + c
input.hex      one line per input beat, 33 hex digits: ``s_axis_tlast``, then tdata
output.hex     one line per output beat, 17 hex digits: ``m_axis_tlast``, then tdata
case.hex       input beats, output beats, iteration limit, frames
=============  ========================================================================

Row vectors
-----------

``tests/cases/rows/rows.hex`` holds inputs and outputs of ``row_update`` for
320 rows. Every line is 64 hex digits (256 bits). Line 0 is the number of
records, and each record then takes 21 lines:

======  ========================================================================
line    contents
======  ========================================================================
0       layer in bits 1:0, first iteration in bit 4
1       coefficient of edge j in bits 4 j + 3 to 4 j
2       old check-sum word
3-10    input words, line 3 + k holding word 4 k + m in bits 64 m + 63 to 64 m
11-18   output words, in the same order
19      new check-sum word
20      changed flag of edge j in bit j, parity ok in bit 32
======  ========================================================================

The first 139 records are rows captured from decodes at 5.0, 5.5 and 6.0 dB
over up to five iterations. The other 181 are random rows with duplicated
values, unsorted costs, lists of one value at 0 and four at 63, nearly flat
lists that gather minima on one edge, random edge hard decisions and random
old check-sum words. The old word of a random first-iteration row is not zero,
so the unit must ignore it.

Frame-error rate
----------------

The figure below was run with the reference table, an iteration limit of 16
and 1,000 frames a point, in 4 processes, by

.. code-block:: sh

   python3 model/fer.py --ebn0 5.0 5.5 6.0 6.5 7.0 8.0 --frames 1000

The run takes about four minutes.

==========  ======  ============  =====  ===============  ===================
Eb/N0 (dB)  frames  frame errors  FER    mean iterations  input symbol errors
==========  ======  ============  =====  ===============  ===================
5.0         1000    959           0.959  15.44            69.9
5.5         1000    271           0.271  5.91             47.4
6.0         1000    14            0.014  2.21             30.6
6.5         1000    0             0      2.00             18.8
7.0         1000    0             0      2.00             10.8
8.0         1000    0             0      1.95             3.2
==========  ======  ============  =====  ===============  ===================

No frame error was undetected (converged with a wrong hard decision). A
codeword without channel errors can stop after one iteration, which is why the
mean falls below two at 8.0 dB.

An earlier rule added the 5-bit message cost dU in the posterior update. With
it, and the earlier table, the rate rose again above 6.5 dB to 0.585 at
8.0 dB (200 frames), because a value whose cost had been cut to 31 could be
pushed below the true value by the next layer's subtraction. The update
therefore adds the 6-bit extrinsic cost dW, as the algorithm chapter
(Forward sweep) explains.
