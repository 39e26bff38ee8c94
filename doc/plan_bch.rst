BCH decoder microarchitecture
=============================

The BCH decoder (``bch_decoder``) takes the oldest done store, reads it twice and streams the
478 corrected payload words. Pass 1 computes the syndromes of both BCH words, one payload
word a cycle. A small sequential solver turns each word's syndromes into its error locator.
The root search then runs a Chien search of ``CHIEN_WIDTH`` positions a cycle over both words
without reading the store, and counts each word's roots to decide whether it failed. Pass 2
reads the words again and corrects those that did not fail through the same Chien search.
Only one drain runs at a time.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``bch_decoder``
     - drain sequencer, store reads, word register, clock gate
   * - ``bch_syndrome``
     - ``S1``, ``S3`` and ``S5`` of a BCH word, one payload word a cycle
   * - ``bch_solver``
     - error locator of each word on one multiplier, and the Chien start terms
   * - ``gf_multiply``
     - GF(2^14) multiplier
   * - ``chien_search``
     - locator evaluation at ``CHIEN_WIDTH`` bit positions a cycle, error mask, in the root search
       and in pass 2
   * - ``payload_output``
     - correction, root counts, failure flags and the payload port flops
   * - ``bch_pkg``
     - field polynomial and the constant functions that build every constant matrix

All constant matrices (multiplication by a fixed power of ``α``) are computed at elaboration
by the constant functions of ``bch_pkg``. No generated file is involved.

Drain sequence
~~~~~~~~~~~~~~

Cycle 0 is the cycle with ``drain_start`` high. The figures below were measured in simulation.

.. list-table::
   :header-rows: 1

   * - event
     - ``CHIEN_WIDTH = 64``
     - ``CHIEN_WIDTH = 32``
   * - first read (row 0)
     - 1
     - 1
   * - syndromes of word 0, locator of word 0
     - 244, 273
     - 244, 273
   * - last read of pass 1
     - 478
     - 478
   * - syndromes of word 1, locator of word 1
     - 483, 512
     - 483, 512
   * - first step of the root search
     - 513
     - 513
   * - count and failure flag of word 0
     - 757
     - 996
   * - first read of pass 2
     - 992
     - 1,471
   * - count and failure flag of word 1
     - 996
     - 1,474
   * - ``pay_sof``
     - 997
     - 1,476
   * - last read of pass 2
     - 1,469
     - 2,425
   * - ``pay_eof``, ``bch_valid`` and ``drain_done``
     - 1,474
     - 2,430

The drain therefore holds its store for 1,475 cycles at a width of 64 and 2,431 at 32. With the
two cycles to the next ``drain_start``, a drain every 2,433 cycles still fits the 2,500-cycle slot
at a width of 32. Word 0 is solved while pass 1 still reads word 1, so only word 1's solver time
(29 cycles) lies between pass 1 and the search. Pass 2 starts in the cycle after the last search
step, because word 1's flag is needed only from payload word 239 on.

Store reads
~~~~~~~~~~~

Payload word ``w`` is in row ``w / 4`` at bits ``64 (w mod 4)`` to ``64 (w mod 4) + 63``, so a pass
reads rows 0 to 119. Words 478 and 479 of row 119 are LDPC parity and are ignored.

- We read a row once for each of its words, four times in all, instead of holding a 256-bit
  row in flops. The decoder uses ``q_data`` only in the cycle in which a read returns it.
- Pass 1 reads one word a cycle. Pass 2 reads one word every ``64 / CHIEN_WIDTH`` cycles, in the
  last cycle of the word's search, so that the word and its error mask reach the correction
  stage together.
- The root search makes the steps of pass 2 without the reads. Its steps go down the read
  pipeline with a flag of their own, and the word register keeps its data.
- The selected word is registered (the word register) before any logic uses it.

A drain reads its store in exactly this sequence, with cycle 0 the cycle of ``drain_start`` as
in the drain sequence above, ``K = 64 / CHIEN_WIDTH``, and ``P`` the first read of pass 2 (992
at a width of 64, 1,471 at 32):

.. list-table::
   :header-rows: 1

   * - cycles
     - phase
     - reads
   * - 0
     - start
     - none
   * - 1 to 478
     - pass 1
     - payload word ``c - 1`` in cycle ``c``
   * - 479 to ``P - 1``
     - locators and root search
     - none
   * - ``P`` to ``P + 477 K``
     - pass 2
     - payload word ``w`` in cycle ``P + K w``, none in the cycles between
   * - ``P + 477 K + 1`` to ``P + 477 K + 5``
     - end of the payload
     - none, with ``drain_done`` in the last of these cycles

A read of payload word ``w`` is a read of row ``r = w / 4``, on macro A of the store for an even
row and macro B for an odd one, at address ``r / 2``. Each pass therefore reads rows 0 to 118
four times and row 119 twice, 478 reads, and a drain makes 956 reads of its store and no
write. Outside the two passes ``q_read`` is low.

Syndromes
~~~~~~~~~

Within a BCH word, bit ``b`` of its payload word ``k`` is bit ``n = 64k + b`` and stands for
``x^(15295 - n)``. Horner's rule over the payload words gives, for ``j`` = 1, 3, 5,

``S_j <- S_j α^(64 j) + sum over b of bit_b α^(j (63 - b))``

which is one constant 14 by 14 matrix and one constant 14 by 64 matrix for each syndrome. The
word's contribution is registered first, then added to the product of the accumulator, so
the feedback loop holds only the 14 by 14 matrix and one XOR. The first word of a BCH word
replaces the accumulator instead of adding to it.

Solver
~~~~~~

The solver keeps the roots of the specification's locator and scales it by
``D = S1^3 + S3`` so that no inverse is needed:

- ``D != 0``: ``σ0 = D``, ``σ1 = S1 D``, ``σ2 = S1^2 S3 + S5``, ``σ3 = D^2 + S1 σ2``, which is ``D`` times the
  specification's ``σ``.
- ``D = 0``: ``σ = 1 + S1 x`` or ``σ = 1``, as specified. The register of ``σ2`` then holds
  ``S1^2 S3 + S5 = S1^5 + S5``, and ``σ1`` takes ``S1`` only when that register is zero. All-zero
  syndromes fall in this case with ``σ = 1``.

The degree is that of the specification's locator, since ``D`` is not zero where it scales.
The solver runs ten operations on one ``gf_multiply``, each over three cycles (operands,
product, write): ``S1^2``, ``D``, ``σ2``, ``σ1``, ``D^2``, ``σ3``, the selection of the ``D = 0`` form, and
the three Chien start terms ``T_k = σ_k α^(-15295 k)``. A word takes 29 cycles from its
syndromes. The results of both words (start terms, ``σ0``, degree, nonzero syndromes) stay in
flops until the next drain.

Chien search
~~~~~~~~~~~~

For the chunk of ``CHIEN_WIDTH`` bits that starts at word bit ``n``, the terms
``T_k = σ_k α^(-k (15295 - n))`` are held in flops. Position ``p`` of the chunk is a root when

``σ0 + T1 α^p + T2 α^(2p) + T3 α^(3p) = 0``

and the terms move to the next chunk by ``T_k <- T_k α^(k CHIEN_WIDTH)``. At the first chunk of
each BCH word they are loaded from the solver. The root search and pass 2 run the same steps,
so every word is searched twice.

We split the positions into groups of four, ``p = 4g + i``:

- Stage 1 registers the group terms ``T_k α^(4kg)``, a dense constant matrix each (16 groups at
  a width of 64, 8 at 32).
- Stage 2 multiplies them by the short powers ``α^(ki)`` with ``ki <= 9``, adds the three products
  and ``σ0``, and tests the sum for zero. The result goes into the 64-bit error mask, which a
  width of 32 fills over two cycles, lower half first.

By a count of the matrices' ones, this takes about half the XOR gates of evaluating every
position straight from the terms. It registers 672 bits at a width of 64 (336 at 32), against
896 (448) for a registered sum at every position.

Pipeline of a step (cycle ``c`` is the sequencer's step; the data columns apply to the last chunk
of a word):

.. list-table::
   :header-rows: 1

   * - cycle
     - Chien search
     - root search
     - pass 2
   * - ``c + 1``
     - load or advance strobe in flops
     - step flag
     - ``q_read``
   * - ``c + 2``
     - terms of the chunk
     - \-
     - \-
   * - ``c + 3``
     - group terms
     - \-
     - row on ``q_data``
   * - ``c + 4``
     - error mask
     - step flags in the word register
     - word register
   * - ``c + 5``
     - \-
     - root count
     - corrected word
   * - ``c + 6``
     - \-
     - counts, failure flags
     - payload port

Payload and results
~~~~~~~~~~~~~~~~~~~

The root search counts the ones of each error mask. A BCH word has at most three roots,
because the scaled locator is a nonzero polynomial of degree at most three and the 15,296
positions are distinct field elements. The count is therefore taken as the mask's parity and
a two-or-more flag, and the per-word counts of 2 bits never overflow.

A word fails when its syndromes are not all zero and either its locator has degree zero or
the roots found differ from the degree. The failure flag is set with the word's last search
step, and the count of a failed word is cleared in the same cycle. Pass 2 XORs a payload word
with its error mask only when its BCH word has not failed, so a failed word leaves the decoder
unchanged. The mask is gated after its flops, which keeps the gate out of the search's
zero-test path.

``pay_fail`` is the OR of the two flags on the last payload word. ``bch_valid`` and ``drain_done``
come in the cycle of ``pay_eof``, five cycles after the last read. ``bch_corrections`` and
``bch_fail`` are the count and flag flops. They are cleared by ``drain_start``, are final once the
search has ended and hold their values until the next ``drain_start``. The decoder samples ``drain_ready`` again from the
cycle after ``drain_done``, so the next ``drain_start`` comes two cycles after ``drain_done`` at the
earliest.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Every flop of the decoder except the payload port flops is on the gated clock. The gate is
enabled while ``reset`` or ``drain_ready`` is high or a drain is in progress, so the gated flops
see the reset and the cycle that starts a drain. Every valid flag of the pipeline is low again
before the sequencer returns to idle, so a closed gate never holds one high. The payload port
flops run on the free clock and drive zero while ``pay_valid`` is low.

The sequencer, the pipeline valid flags, ``q_read``, ``q_row``, the root counts and the failure
flags are reset. The datapath flops are not, and every output is known after reset.
