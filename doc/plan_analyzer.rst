Analyzer, registers and ring node
=================================

These units close the data path and give the ring its view of the block. The analyzer turns
the engine figures and BCH results of each codeword into a record and a histogram count, the
register file holds the settings and counters, and the ring node carries register accesses
between ``clk_ring`` and ``clk_core``.

Analyzer
--------

Records
~~~~~~~

The engine figures of a codeword arrive with ``stats_valid`` and wait in a two-entry queue,
because a decode can finish while the previous codeword still drains. ``bch_valid`` takes the BCH
result and ``drain_tag`` into a holding register, and in the next cycle the oldest figures are
joined with it into the record. A BCH result that arrives before its figures waits in the
holding register. ``bch_corrections`` bits 1:0 count word 0 and bits 3:2 word 1, and
``bch_fail`` bit 0 is word 0, as in the record layout.

The record is written into the record FIFO one cycle after the join. The FIFO is a
``fakeram_256x128`` macro used as a circular buffer with a write pointer, a read pointer and a
9-bit level. The macro has one port, and a write always wins over a read in the same cycle.
A record that finds 256 records in the macro is not written, and ``record_dropped`` pulses.

Records leave through two registers on the free clock:

- The prefetch register takes the macro's read data. A read is issued only while the prefetch
  register is empty and no read is in flight, so the data always has a place to land.
- The output register drives ``rec_valid`` and ``rec_data``. It loads from the prefetch register
  whenever it is empty or ``rec_ready`` is high, so ``rec_ready`` is its load enable with no flop
  in between (review item R3).

The FIFO therefore holds up to 258 records, 256 in the macro and one in each register. While
``rec_ready`` is high it drains one record every three cycles, and a record written in the
cycle in which a read would be issued delays that read by one cycle. ``STATUS`` bits 16:8 show
the level of the macro alone.

Histogram
~~~~~~~~~

The histogram lives in a ``fakeram7_256x32`` macro. Every joined codeword adds one to bin
``min(corrections + bch0 count + bch1 count, 255)``, also when its record is dropped at a full
FIFO. Counts saturate at 2^32 - 1.

The macro inputs come from flops. An update or a read-and-clear is one read-modify-write that
holds the macro for five cycles, and the two are serialized. One update and one
read-and-clear can wait at a time; when both wait, the update goes first. Either way an update
is counted once, in the value returned or in the bin after the clear. Records come at most
once per codeword slot, so one waiting update is enough.

After a core reset the histogram writes zero into bins 0 to 255, one a cycle, and then raises
``sweep_done``. A ``hist_request`` during the sweep is answered at once with ``hist_error``.

Clock gating
~~~~~~~~~~~~

The figure queue, the join, the histogram and its macro run on a clock from
``rtl/clock_gate.sv``. The gate is open in every cycle with reset, ``stats_valid``,
``bch_valid`` or ``hist_request`` high, and while a BCH result, a record, a histogram operation,
the sweep or a histogram response is pending. It is therefore open for the whole reset, so the
gated flops are reset as well (review item R6), and it never closes on a flop that must clear
in the next cycle. The record FIFO control and the two output registers run on the free clock.

Analyzer ports added for ``STATUS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sweep_done``
     - out
     - 1
     - the histogram sweep after the last core reset has finished
   * - ``record_level``
     - out
     - 9
     - records in the record FIFO macro, 0 to 256

Both go from the analyzer to the register file, and both come from flops.

Register file
-------------

An access starts with ``reg_valid``. The register file writes a writable register in that
cycle, builds the response from the register contents in the next cycle and pulses
``reg_done`` in the one after, so a write returns the value after the write and a counter is
read as it stands in the cycle after ``reg_valid``. A read of ``HIST_READ_CLEAR`` instead sends
``hist_request`` with ``HIST_INDEX`` and answers when ``hist_done`` returns.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read of a listed register
     - its value, with unused bits zero
   * - write to ``CONTROL``, ``WEIGHT0`` to ``WEIGHT2`` or ``HIST_INDEX``
     - the value held after the write
   * - read of ``HIST_READ_CLEAR`` after the sweep
     - the bin count before the clear
   * - read of ``HIST_READ_CLEAR`` during the sweep
     - error
   * - write to a read-only register, or any access to an unlisted address
     - error, nothing changes

``HIST_INDEX`` is a plain register and can be written during the sweep. ``CONTROL`` keeps the
five bits written, and ``iteration_limit`` is the clamped value, registered: 0 gives 1, and
values above 18 (8 with ``COLS_PER_CYCLE = 1``) give the maximum. ``weight_table`` is
``{WEIGHT2[7:0], WEIGHT1, WEIGHT0}``, so ``w(i)`` sits in bits ``4(i-1)+3`` to ``4(i-1)``.

The counters are 32 bits and wrap. ``CODEWORDS`` counts ``stats_valid``, ``UNCONVERGED`` counts
``stats_valid`` without ``stats_converged``, and ``BCH_FAILURES`` adds the number of bits set in
``bch_fail`` at ``bch_valid``. The other three count their pulses.

Ring node
---------

Forwarding
~~~~~~~~~~

A ring word is captured in an input register and leaves from an output register in the next
cycle, so every word is forwarded two ``clk_ring`` cycles after it arrives. A request has its
``hop`` decreased on the way, and responses pass unchanged. A request that arrives with ``hop``
zero is for this node:

- If the node is idle and sees the core side ready, the request is claimed and its slot leaves
  empty.
- Otherwise the node puts an error response in the request's own slot.

The node is busy from the claim until the response has left and the acknowledge of the
handshake has returned low. The response, with ``hop`` zero and the request's address, takes
the first empty slot after the access completes. Nothing in the ring domain is clock gated.

Handshake
~~~~~~~~~

A claimed request raises a request line into the core domain. Its type, address and data stay
in ring-domain flops, unchanged until the acknowledge returns (review item R8). The core side
sees the request line through a two-flop synchronizer, copies the fields into its own flops,
pulses ``reg_valid`` and waits for ``reg_done``. It then holds the response in flops and raises
the acknowledge, which the ring side sees through a synchronizer. The ring side takes the
response and drops the request line, and the core side drops the acknowledge once it sees the
request line low.

Resets
~~~~~~

The core side has a ready flag that the ring side sees through a synchronizer. It stands for
the core reset in the ring domain:

- The core reset clears it. It rises again only once the request line has been low for 24 core
  cycles.
- While the ring side sees it low, requests for this node get an error in their own slot.
- If the flag drops while a claimed request waits for its acknowledge, the request gets an
  error response in the first empty slot, and the request line falls. This happens within about
  three ring cycles of the reset, while the core may still be in reset.

The ring side can still claim on the old ready level for up to two ring cycles (20 ns) after
the flag falls, and the core side sees the request line two core cycles later. The shortest
core reset (four core cycles) plus 24 quiet cycles is about 33 ns, so such a request is seen
by the core side while it is not ready. It is never performed, the line stays high, and ready
waits until the ring side has given up the request. After an idle core reset the ring side
sees the node ready about 30 ns after the synchronized reset ends, plus two ring cycles.

A ring reset clears the ring side, drops the request line and abandons the request, with no
response. The core side finishes an access that it has already started, raises the
acknowledge and drops it again on seeing the request line low. This takes a few tens of core
cycles, well inside the four ring cycles of the shortest ring reset, so the next claim never
sees an acknowledge of the abandoned request. The registers keep their values.
