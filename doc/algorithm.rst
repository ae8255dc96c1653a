Decoding algorithm
==================

This chapter defines the decoder's arithmetic bit for bit. The Python model in
``model/`` implements it, and the RTL must produce the same posteriors, check
words and output beats for every input and every code table.

Code
----

The field is GF(16) with the polynomial x^4 + x + 1. A field element is a
4-bit value whose bit k is the coefficient of x^k, so the value 2 is x and
2 x 8 = 3.

The parity-check matrix has 3 block rows (layers) and 32 column blocks. Every
circulant is populated. Circulant (b, c) has a shift s(b, c) in 0 to 63 and a
nonzero coefficient h(b, c). Row i of layer b (0 <= i < 64) has one edge in
every column block c, to symbol

    v = 64 c + ((i + s(b, c)) mod 64)

with coefficient h(b, c). The edges of a row are numbered by their column
block, so edge j is in column block j. A row is satisfied when the sum over
its 32 edges of h x (the symbol's value) is zero.

The code table has 96 entries. Entry 32 b + c holds s(b, c) in bits 5:0 and
h(b, c) in bits 9:6.

Symbol lists and costs
----------------------

A posterior is a list of five (value, cost) pairs. The cost is a 6-bit
unsigned reliability in which 0 is the likeliest. The cost of a value that is
not in the list is the cost of entry 4 plus one. When a value appears more
than once, its first entry counts. The full cost of symbol v is therefore a
function P(a) over the 16 values a, with a range of 0 to 64.

The posterior hard decision of a symbol is the value of its entry 0. Input
lists are expected to carry their likeliest value first and need not be
sorted otherwise. Lists written by the decoder are always sorted.

Each symbol also stores three edge hard decisions e(0), e(1), e(2), one per
layer, in the domain of that layer's coefficient. The loader writes them as
zero.

Messages
--------

Messages are 5-bit unsigned costs (0 to 31). In the delta domain a message
is given by its hard decision z and the costs dM(d) of the 15 nonzero
deviations d, with dM(0) = 0. The message's cost of the value y is
dM(y xor z).

A check-sum word holds one row's result of its last update:

=============  =========================================================
bits           content
=============  =========================================================
15k+4:15k      cost Q of deviation delta = k + 1 (k = 0 to 14)
15k+9:15k+5    edge A of that path
15k+14:15k+10  edge B of that path (equal to A for one deviation)
228:225        row syndrome beta
255:229        zero
=============  =========================================================

Check message of an edge
------------------------

The check message that edge j of a row receives from the row's check-sum word
is defined in the delta domain around the edge's own hard decision. For each
deviation eta (0 to 15), let delta = beta xor eta. Then

* if delta is 0, the cost is 0;
* otherwise, if j is neither edge A nor edge B of delta, the cost is Q(delta);
* otherwise the cost is min(31, Q(delta) + 1).

In the value domain of the coefficient, the message's cost of y is the cost
at eta = y xor z(j), where z(j) is the hard decision that the edge's own
variable-to-check message had when the word was made. That hard decision is
the edge hard decision e(b) stored in the posterior word.

Forward sweep
-------------

The forward sweep takes the 32 edges of a row in order j = 0 to 31. For edge j
in column block j, with coefficient h and stored edge hard decision z_old =
e(b) of its posterior word:

1. Old check message. In the first iteration of a codeword the old message is
   zero for every value. Otherwise it is the check message of edge j built
   from the row's stored check-sum word and z_old, as above. Call its cost of
   the coefficient-domain value y V(y).
2. Subtraction. For every value a, D(a) = P(a) - V(h x a). D is signed, with
   a range of -31 to 64, so it takes 8 bits.
3. Normalization. m = min over a of D(a). The message cost is
   U(a) = min(31, D(a) - m), and the extrinsic cost kept for the posterior
   update is W(a) = min(63, D(a) - m).
4. Permutation. The coefficient-domain message is Uc(y) = U(a) and
   Wc(y) = W(a), where y = h x a.
5. Hard decision. z is the smallest y with Uc(y) = 0.
6. Delta domain. dU(d) = Uc(z xor d) and dW(d) = Wc(z xor d) for d = 1 to
   15.
7. Running minima, for each deviation d = 1 to 15 (strict comparisons, so
   the earlier edge wins a tie). The minima start at the sentinel 32 with
   edge 0 before edge 0 of the row.

   * If dU(d) < min1(d): min2 = min1, edge2 = edge1, min1 = dU(d),
     edge1 = j.
   * Otherwise, if dU(d) < min2(d): min2 = dU(d), edge2 = j.

8. Syndromes. beta is the xor of z over the 32 edges. The posterior parity of
   the row is the xor over the edges of h x (entry 0 value of the posterior
   word as read).

After edge 31 every min1 and min2 is a real cost and edge1 differs from
edge2.

The posterior update takes the 6-bit extrinsic cost dW rather than the 5-bit
message cost dU. With dU, a value whose cost was cut to 31 comes back from the
update at most 31 above the best value, and the next layer's subtraction of
its own old message can then push it below the true value. Decoding then
fails at high signal-to-noise ratios on codewords that the first iteration
had already corrected. Because the sum is saturated at 63, dW carries exactly
the information that an unsaturated extrinsic cost would.

Deviation search
----------------

For each delta = 1 to 15 there are eight candidates, taken in this order:

1. One deviation: cost min1(delta) + 1, edges (edge1(delta), edge1(delta)).
2. Seven pairs (d1, d2) with d1 xor d2 = delta and d1 < d2, taken in
   increasing d1. If edge1(d1) differs from edge1(d2), the cost is
   min1(d1) + min1(d2) + 2 with edges (edge1(d1), edge1(d2)). Otherwise the
   cost is the smaller of min1(d1) + min2(d2) + 2 with edges
   (edge1(d1), edge2(d2)) and min2(d1) + min1(d2) + 2 with edges
   (edge2(d1), edge1(d2)), the first on a tie.

The candidates are compared on their unsaturated sums (0 to 64), and the
first candidate with the smallest sum wins. Q(delta) = min(31, sum). The new
check-sum word holds Q, both edges and beta, with zero in bits 255:229.

Backward sweep
--------------

The backward sweep takes the edges again in order j = 0 to 31. For edge j,
with the z and dW of its forward step and the new check-sum word:

1. New check message Vd(eta) for eta = 0 to 15, by the rule above with the
   new word and the edge index j.
2. Posterior in the delta domain: R(eta) = min(63, dW(eta) + Vd(eta)),
   with dW(0) = 0.
3. Undo the coefficient: the value a = h^-1 x (z xor eta) gets cost R(eta).
4. Normalization: subtract the minimum over the 16 values.
5. Five best: sort the 16 (value, cost) pairs by cost, and by value on equal
   cost, and keep the first five.
6. Write the posterior word: the five pairs, e(b) = z for the current layer
   b, and the other two edge hard decisions as read in the forward sweep.

The edge's posterior hard decision has changed when entry 0's value of the
new word differs from entry 0's value of the word read.

Schedule and termination
------------------------

An iteration processes layer 0, then 1, then 2. A layer processes its 64 rows.
Every symbol takes part in exactly one row of each layer, so the order of rows
inside a layer does not change the result, and every row of a layer reads
posteriors that all earlier layers have written.

At the end of an iteration the decoder stops with success when the posterior
parity of all 192 rows was zero and no posterior hard decision changed during
that iteration. Otherwise it stops without success when the number of
iterations run equals the iteration limit, and starts another iteration if
not. The output is the entry 0 value of every symbol's final posterior.

Word formats
------------

A posterior word and an input symbol share one layout:

===========  ===========================================
bits         content
===========  ===========================================
10p+3:10p    value of entry p (p = 0 to 4)
10p+9:10p+4  cost of entry p
53:50        e(0), edge hard decision of layer 0
57:54        e(1)
61:58        e(2)
63:62        zero
===========  ===========================================

On the input stream bits 63:50 of each symbol are ignored.
