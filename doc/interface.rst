Baskunchak-FEC interface
========================

This note gives what is seen at the block's ports and registers. The behaviour behind it is
in :doc:`plan`. The 18-iteration grade (``baskunchak_fec_l18``) has the same ports, register
map and record layout as ``baskunchak_fec``. Where a value differs between the two, both are
given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     - \-
     - south
     - core clock, 1.176 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - south
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - per chain
     - south
     - scan chain outputs
   * - ``clk_lane``
     - in
     - 1
     - \-
     - west
     - lane clock, 5.767 ns
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - west
     - lane reset, active low
   * - ``lane_valid``
     - in
     - 1
     - clk_lane
     - west
     - ``lane_data`` holds a word
   * - ``lane_sof``
     - in
     - 1
     - clk_lane
     - west
     - the word is the first of a codeword
   * - ``lane_data``
     - in
     - 64
     - clk_lane
     - west
     - hard decisions, bit ``b`` of word ``w`` is codeword bit ``64w + b``
   * - ``pay_valid``
     - out
     - 1
     - clk_core
     - east
     - ``pay_data`` holds a corrected payload word
   * - ``pay_sof``
     - out
     - 1
     - clk_core
     - east
     - first payload word of a codeword
   * - ``pay_eof``
     - out
     - 1
     - clk_core
     - east
     - last (478th) payload word of a codeword
   * - ``pay_fail``
     - out
     - 1
     - clk_core
     - east
     - with ``pay_eof``: a BCH word of this codeword was uncorrectable
   * - ``pay_data``
     - out
     - 64
     - clk_core
     - east
     - information bits ``64w`` to ``64w + 63`` after correction
   * - ``rec_valid``
     - out
     - 1
     - clk_core
     - east
     - ``rec_data`` holds a record
   * - ``rec_ready``
     - in
     - 1
     - clk_core
     - east
     - the receiver takes the record in this cycle
   * - ``rec_data``
     - out
     - 128
     - clk_core
     - east
     - record, layout below
   * - ``clk_ring``
     - in
     - 1
     - \-
     - north
     - register ring clock, 10 ns
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring node reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - north
     - ``ring_in_data`` holds a ring word
   * - ``ring_in_data``
     - in
     - 48
     - clk_ring
     - north
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - north
     - ``ring_out_data`` holds a ring word
   * - ``ring_out_data``
     - out
     - 48
     - clk_ring
     - north
     - ring word to the next node

Every output comes from a flop. Every input goes to a flop, except ``rec_ready``, which is the
load enable of the record output register. A transfer on a port is ignored while the
domain behind it is in reset.

Lane input
----------

A word is transferred in each ``clk_lane`` cycle with ``lane_valid`` high. A codeword is the word
with ``lane_sof`` and the 509 words after it.

A lane period shorter than the one given under `Ports`_ is outside the specification. Down
to 4.8 ns with ``CHIEN_WIDTH = 64``, or 5.4 ns with 32, codewords that find no free frame
store are dropped as in the table below, and each record carries the figures of its
codeword. A faster lane is not supported.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``lane_sof`` before 510 words of the current codeword
     - the partial codeword is discarded, one framing error is counted, and a new codeword starts
   * - words without ``lane_sof`` after a complete codeword
     - they are discarded, and each run of them counts one framing error
   * - words before the first ``lane_sof`` after a reset
     - discarded, not counted
   * - a codeword completes while no frame store was free at its ``lane_sof``
     - dropped and counted; it takes a sequence number
   * - a word in the cycle in which ``rst_lane_n`` or ``rst_core_n`` is asserted or released
     - discarded with the partial codeword, which counts no framing error. Words of the first few lane cycles after the release of ``rst_core_n``, or of ``rst_lane_n`` when it is released after ``rst_core_n``, may be discarded too (:doc:`plan_datapath` gives the bound). The next codeword starts at a ``lane_sof`` taken after both resets are released

Payload
-------

Each decoded codeword gives 478 words with ``pay_valid`` high, with ``CHIEN_WIDTH = 64``
in consecutive cycles and with 32 in every other cycle. ``pay_sof`` marks the first and ``pay_eof``
the last; ``pay_fail`` is valid with ``pay_eof``. A BCH word that fails is output as the LDPC
decoder left it, with no bit inverted. Codewords come out in the order they were
committed. When ``pay_valid`` is low, the other payload outputs are zero.

Records
-------

A record is transferred in a cycle with ``rec_valid`` and ``rec_ready`` both high. ``rec_valid`` stays
high, with ``rec_data`` unchanged, until the record is taken. The record FIFO holds 256
records in its macro, one in the prefetch register and one in the output register, 258 in
all. The histogram counts every codeword whose record was built, including a record
dropped at a full FIFO.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - sequence
     - codeword number since the core reset, from 0, counting dropped codewords
   * - 20:16
     - iterations
     - LDPC iterations run
   * - 21
     - converged
     - the LDPC syndrome was zero at the end
   * - 41:22
     - flips
     - bits flipped over all iterations, saturating at 2^20 - 1
   * - 53:42
     - residual
     - LDPC syndrome weight at the end
   * - 69:54
     - corrections
     - decided bits that differ from the received bits
   * - 71:70
     - bch0 count
     - bits corrected in BCH word 0 (zero when it fails)
   * - 73:72
     - bch1 count
     - bits corrected in BCH word 1 (zero when it fails)
   * - 74
     - bch0 fail
     - BCH word 0 was uncorrectable
   * - 75
     - bch1 fail
     - BCH word 1 was uncorrectable
   * - 76
     - framing
     - a framing error was counted since the previous committed codeword
   * - 77
     - dropped
     - a codeword was dropped since the previous committed codeword
   * - 89:78
     - cycles
     - engine cycles from taking the codeword to releasing it, 277 + 256 i for ``i`` iterations (150 + 128 i in the 18-iteration grade), saturating at 4,095
   * - 127:90
     - \-
     - zero

Register ring
-------------

A ring word is ``{type[1:0], hop[5:0], address[7:0], data[31:0]}``, with ``type`` in bits 47:46.

.. list-table::
   :header-rows: 1

   * - type
     - word
   * - 00
     - read request
   * - 01
     - write request
   * - 10
     - response; ``data`` holds the register value after the access (for ``HIST_READ_CLEAR``, the count before the clear)
   * - 11
     - error response; ``hop`` is zero, ``address`` is the request's and ``data`` is zero

The node forwards every word two ``clk_ring`` cycles after it arrives. A request with ``hop``
not zero is forwarded with ``hop`` less one; responses are forwarded unchanged. A request that
arrives with ``hop`` zero is for this node:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - node idle and core out of reset
     - the request is claimed; its slot leaves empty; the response, with ``hop`` zero and the request's address, leaves in the first empty slot after the access completes
   * - an earlier request still in progress
     - an error response leaves in the request's own slot; the earlier request is unaffected
   * - core domain in reset
     - an error response leaves in the request's own slot
   * - the core domain is reset while the request is in progress
     - an error response leaves in the first empty slot, and the access may or may not have been made, except that a completed access whose response waits for a slot keeps its response
   * - ``rst_ring_n`` asserted while the request is in progress
     - the request is abandoned and no response is sent

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - R
     - \-
     - family, grade and layout revision (`ID fields`_)
   * - 0x01
     - ``CONTROL``
     - RW
     - 8 (18)
     - bits 4:0 iteration limit, 0 is taken as 1 and values above the maximum (8, or 18 in the 18-iteration grade) as the maximum; other bits read zero
   * - 0x02
     - ``WEIGHT0``
     - RW
     - 0x12345678 (0x56667788)
     - channel weights ``w(1)`` in bits 3:0 to ``w(8)`` in bits 31:28
   * - 0x03
     - ``WEIGHT1``
     - RW
     - 0 (0x22333445)
     - ``w(9)`` to ``w(16)``
   * - 0x04
     - ``WEIGHT2``
     - RW
     - 0 (0x00000011)
     - ``w(17)`` in bits 3:0 and ``w(18)`` in bits 7:4; other bits read zero
   * - 0x05
     - ``STATUS``
     - R
     - \-
     - bit 0 histogram sweep done; bits 16:8 records waiting in the record FIFO macro
   * - 0x08
     - ``CODEWORDS``
     - R
     - 0
     - codewords decoded
   * - 0x09
     - ``UNCONVERGED``
     - R
     - 0
     - codewords whose LDPC syndrome was not zero at the end
   * - 0x0a
     - ``FRAMING_ERRORS``
     - R
     - 0
     - framing errors
   * - 0x0b
     - ``DROPPED_CODEWORDS``
     - R
     - 0
     - codewords dropped for want of a free frame store
   * - 0x0c
     - ``DROPPED_RECORDS``
     - R
     - 0
     - records dropped at a full record FIFO
   * - 0x0d
     - ``BCH_FAILURES``
     - R
     - 0
     - uncorrectable BCH words
   * - 0x10
     - ``HIST_INDEX``
     - RW
     - 0
     - bits 7:0 histogram bin for ``HIST_READ_CLEAR``
   * - 0x11
     - ``HIST_READ_CLEAR``
     - R
     - \-
     - reading returns the count of bin ``HIST_INDEX`` and clears it

Reset values in parentheses are those of the 18-iteration grade (``COLS_PER_CYCLE = 2``), and
the others those of ``baskunchak_fec`` (``COLS_PER_CYCLE = 1``). ``HIST_INDEX`` can be written while the histogram sweep runs. Counters are 32 bits and wrap.
A write to a read-only register, an access to an unlisted address, and a histogram access
before the sweep is done get an error response and change nothing. A write response returns
the value that the register holds after the write.

ID fields
~~~~~~~~~

``ID`` is a constant that tells software which block and which layout it is talking to. The
layout revision is raised by every metal-only change.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - family
     - 0xbfec
   * - 15:8
     - grade
     - 0x00 not marked, 0x01 ``baskunchak_fec``, 0x02 ``baskunchak_fec_l18``
   * - 7:0
     - layout revision
     - 1 for the base layout

.. list-table::
   :header-rows: 1

   * - layout revision
     - change
     - ``baskunchak_fec``
     - ``baskunchak_fec_l18``
   * - 1
     - a base layout without the ``ID`` change (releases 1.0 to 1.2, and the bases of 1.3 and 1.4)
     - 0xbfec0001
     - 0xbfec0001
   * - 2
     - ``ID`` change, metal only (releases 1.3, 1.3.1 and 1.4)
     - 0xbfec0102
     - 0xbfec0202

At layout revision 1 the grade is not marked, so software tells the levels apart only by the
reset value of ``CONTROL`` (8 or 18), before it writes ``CONTROL``. ``ID`` does not tell
release 1.4, whose BCH decoder fails a word with ``D = 0`` and ``S5 != S1^5``, from releases
1.3 and 1.3.1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter read in the cycle in which the counter increments
     - the response holds the value before the increment; the increment is kept
   * - ring write to ``CONTROL`` or ``WEIGHT*`` during a decode
     - the decode in progress keeps the values it sampled at its start
   * - ``HIST_READ_CLEAR`` and a codeword's histogram update on the same bin
     - they are performed one after the other; the update is counted exactly once, in the value returned or in the bin after the clear
   * - a record arrives at a full record FIFO
     - the record is dropped and ``DROPPED_RECORDS`` increments; the records in the FIFO are unchanged
   * - ``rec_ready`` high in the cycle in which a record becomes valid
     - the record is taken in that cycle
   * - back-to-back requests to this node
     - the second gets an error response in its own slot
