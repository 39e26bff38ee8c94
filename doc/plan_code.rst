Code construction and reference model
=====================================

The LDPC code table and every expected result in the testbench come from a Python model in
``model/``. The model uses only the standard library and numpy.

Offsets and shifts
~~~~~~~~~~~~~~~~~~

We use the offsets below. They meet the R7 condition, since ``(A - 1) mod 16`` is
{15, 7, 9, 11, 13} and shares no row with ``A ∪ B``.

.. list-table::
   :header-rows: 1

   * - slot ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``a[k]`` (even columns)
     - 0
     - 8
     - 10
     - 12
     - 14
   * - ``b[k]`` (odd columns)
     - 1
     - 3
     - 4
     - 5
     - 6

The 1,275 shifts are in ``model/code_table.json`` and, packed for the RTL, in
``rtl/ldpc_code_pkg.sv`` (``OFFSETS_EVEN``, ``OFFSETS_ODD`` and ``SHIFTS``, with the shift of
column ``c``, slot ``k`` in bits ``(5c + k) * 7 + 6`` to ``(5c + k) * 7``). Both files are written by
``model/code_search.py`` and must not be edited by hand.

The search is seeded (seed 20261219) and takes about a second. It walks the columns in
order, and for each slot draws a shift uniformly from those that repeat no shift difference
already used by the same pair of block rows. When a slot has no candidate left, the search
starts again with the next draws. The first attempt succeeds, because a pair of block rows
is shared by at most 56 columns against 128 possible differences. The search then checks
the whole table before it writes anything. ``--search-offsets`` draws the offsets as well,
keeping only sets that meet R7 and give a regular parity part.

Note that the rank of the parity part does not depend on the shifts. Over GF(2) the
polynomial ``x^128 + 1`` equals ``(x + 1)^128``, so a block-circulant matrix of circulant
permutations is regular exactly when its 16 by 16 base matrix is regular over GF(2). The
offsets alone therefore decide the rank, and our offsets give a regular base. The check
still eliminates the full 2,048 by 2,048 matrix.

Checks on the code
~~~~~~~~~~~~~~~~~~

``model/check_code.py`` reads a table (by default the committed one) and checks it.

.. list-table::
   :header-rows: 1

   * - check
     - method
     - planted bad table
   * - no four-cycles
     - for every pair of block rows, the shift differences modulo 128 of the columns that contain both are all different
     - ``tests/cases/bad_code_table.json`` (one shift changed)
   * - full-rank parity part
     - Gauss-Jordan elimination of columns 239 to 254 over GF(2) on packed 64-bit words
     - ``tests/cases/bad_rank_table.json`` (offsets with a singular base)
   * - ring offsets
     - ten different offsets in 0 to 15, and the R7 condition
     - ``tests/cases/bad_offsets_table.json``
   * - package
     - ``rtl/ldpc_code_pkg.sv`` holds the same offsets and shifts as the table
     - the four-cycle table against the committed package

The bad tables are written by ``model/make_bad_tables.py``, and each breaks exactly one
property. The check exits non-zero on any failure, and also when a file cannot be read or
parsed. We run it as follows:

.. code-block:: sh

   python3 model/check_code.py
   python3 model/check_code.py --self-test
   python3 model/check_code.py --expect-fail four-cycle tests/cases/bad_code_table.json

The self-test passes only when the committed table passes and each bad table fails its own
check and no other. ``--expect-fail`` returns zero only when the named check fails.

Reference model
~~~~~~~~~~~~~~~

``model/fec_model.py`` holds the field, the BCH code, the LDPC encoder and decoder, and the
record. Its self-check (``python3 model/fec_model.py --self-check``, with ``--cols 1`` for the
one-column schedule) covers the following:

- ``p(x)`` is primitive, and ``g(x) = m1 m3 m5`` has degree 42 with ``α`` to ``α^6`` among its roots.
- An encoded codeword has a zero LDPC syndrome and zero BCH syndromes in both words.
- Codewords with 0, 10 and 40 channel errors decode back to the sent information.
- BCH corrects 1, 2 and 3 errors (20 patterns each, the end positions included), and flags a
  4-error pattern whose locator has a root inside the word, leaving that word unchanged.
- BCH flags the 4-error pattern at bits 791, 1,186, 10,664 and 13,053, whose syndromes give
  ``D = 0`` with ``S5 != S1^5``, and leaves the word unchanged.
- The decoder agrees with a slow cycle-level model that moves an explicit ring and holds the
  flips in a register for one cycle, over three iterations at two settings.

With ``--plant-fault one-cycle`` the decoder makes flips visible to the next step's reads, and
the self-check must then fail; it does, at the setting with channel weight 1. With
``--plant-fault correct-failed`` the BCH decoder inverts the roots of a failed word, and the
self-check fails on the 4-error pattern. With ``--plant-fault d-zero-single`` the decoder takes
``σ = 1 + S1 x`` whenever ``D = 0``, and the self-check fails on the pattern with ``D = 0``.

The decoder keeps the syndrome by block row rather than by ring position. A time slot is one
cycle (a pair with ``COLS_PER_CYCLE = 2``, a column with 1, plus the idle cycle). Every slot
reads the syndrome, then lets the previous slot's flips land, and leaves its own flips
pending. Passes run back to back, so the flips of the last slot of a pass land after the
first slot of the next pass has read. The zero test and the residual weight use the
syndrome with all flips landed. With the R7 offsets, idle cycles between passes would not
change any result.

We took the following decisions where the specification leaves room:

- After iteration ``L`` no further step runs. We added this sentence to the schedule.
- A BCH word whose syndromes are not all zero while ``σ = 1`` fails. This covers
  ``S1 = S3 = 0`` with ``S5 != 0``, and ``D = 0`` with ``S5 != S1^5``.
- The BCH count of a word is the number of bits inverted: the number of roots for a word that
  does not fail, and zero for a word that fails.
- Corrections count the decisions that differ from the received bits over all 32,640 bits,
  parity included.
- Flips count every inverted decision, so a bit that is flipped back counts twice.

Test cases
~~~~~~~~~~

``model/make_cases.py`` writes the codeword libraries of the testbench (``tests/cases/``,
described in its ``README.rst``). It refuses to write them unless the workload holds a
codeword that reaches the limit unconverged, a codeword whose BCH words carry three and two
errors that are corrected, and one whose BCH word 0 fails alone. Each failing BCH word of the
workload is drawn so that its locator has a root inside the word, which a decoder that
corrected failed words would invert.

The workload also carries 96 codewords with three BCH errors in each word, spread so that
every payload bit position is corrected several times, and BCH errors in the first and last
bits of both words. The ``limit`` set is decoded at ``CONTROL`` 28 (taken as the maximum) with
channel weights 0, 10, 0, 9 and then 0, and holds two codewords that run to the limit. The
``noise`` set holds random received words decoded for one iteration at weight 15.

The testbench reads each level's sets from a folder of its own: ``tests/cases/l8`` for
``baskunchak_fec`` and ``tests/cases/l18`` for the grade, both written with ``--bch-d-zero``.
That option appends two codewords to the workload, each with the 4-error pattern of ``D = 0``
above in one BCH word (0, then 1), inverted before the LDPC parity is computed, so that the
LDPC decoder leaves it and the BCH word must fail. The sets directly under ``tests/cases`` are
those of release 1.0, without the option, and no run of the testbench reads them.

With the default channel weights the decoder converges up to about 60 to 80 channel errors
per codeword, which is a raw bit error rate near ``2 x 10^-3``. At two columns a cycle its
channel weight stays at 5 or more for the first nine iterations, so until then only bits with
all five checks unsatisfied flip, and the heavy workload codeword has 80 errors; at the built
setting of one column a cycle it has 75. The model decodes one
codeword in about 0.02 s when it is clean and 0.3 s when it runs 18 iterations.
