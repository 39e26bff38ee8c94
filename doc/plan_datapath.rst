Lane input, framing and frame stores
====================================

These units take lane words into the core domain, cut them into codewords and hold the
codewords in the four frame stores while they are loaded, decoded and drained. This
section describes how the RTL implements the codeword order, the frame store roles and the
resets given in :doc:`plan`.

Lane input
----------

Flops in the lane domain capture ``lane_valid``, ``lane_sof`` and ``lane_data`` on every
``clk_lane`` edge. The next edge writes a valid word, with its sof bit, into a FIFO of
16 entries of 65 bits held in flops (``rtl/lane_fifo.sv``). The write and read pointers are
5 bits wide and cross in Gray code through ``sync_bit``. The core side reads one word in
every core cycle in which the synchronized write pointer differs from its read pointer,
and the word register is loaded only on such a read, so the data is qualified by the
synchronized pointer.

At the specified clocks a word arrives every 4.9 core cycles and is read two to three core
cycles after it is written, so the FIFO never holds more than two words. The write side
therefore has no full check. If the read side stopped for more than 16 lane words, new
words would overwrite unread ones.

Core hold handshake
~~~~~~~~~~~~~~~~~~~

A core reset may last only four core cycles, which is shorter than one lane cycle, so the
lane cannot be relied on to see ``core_reset`` through a synchronizer. If it saw the reset
late, it would zero its write pointer after the core had restarted, and the core would then
read stale entries. The core therefore holds the lane through a four-phase handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``hold_request``
     - core
     - the lane must hold its write pointer at zero and drop words
   * - ``hold_acknowledge``
     - lane
     - the write pointer is at zero and held, set on the edge that zeroes it
   * - ``lane_in_reset``
     - lane
     - the lane reset, seen in the core domain

The core side steps through four states. At a core reset it raises the request, unless an
acknowledge from an earlier handshake is still high, in which case it first waits for that
acknowledge to fall. It keeps the request up until the acknowledge rises and the core is out
of reset, then drops it and waits for the acknowledge to fall. Only then may it read. The
lane keeps dropping words for one lane cycle after its acknowledge falls, so the core still
sees the write pointer at zero when it leaves the handshake. A lane reset holds the
acknowledge low, which gives the handshake a known start after power-up when both resets
are applied together.

The read side holds its read pointer at zero while the core is in reset, while it sees the
lane in reset and during the handshake. After any of these it reads only once it has seen
the synchronized write pointer at zero. With the handshake this is already the case when
the read side starts. If the zero were ever missed, the read side would wait until the
write pointer wraps through zero (32 words), and would never read a stale entry.

Words lost at a reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - words discarded
   * - ``rst_lane_n``
     - the partial codeword, and every word up to the cycle in which it is released
   * - ``rst_core_n``
     - the partial codeword, and every word up to about four ``clk_lane`` cycles after its release
   * - ``rst_core_n`` twice within about 40 core cycles
     - up to about seven ``clk_lane`` cycles after the second release
   * - ``rst_lane_n`` released after ``rst_core_n``
     - up to about five ``clk_lane`` cycles after the lane release

The last three figures come from the synchronizer latency of the handshake in both
directions. A ``lane_sof`` in that window is lost, and its codeword is not counted, since it
comes before the first sof after the reset.

Framer
------

The framer works in the core domain on the words of the lane input. It has four states.

.. list-table::
   :header-rows: 1

   * - state
     - words
   * - search
     - after a core or lane reset, words without sof are dropped and not counted
   * - words
     - inside a codeword, words 0 to 509 are counted and assembled
   * - gap
     - after a complete codeword, a word without sof counts one framing error
   * - surplus
     - further words without sof are dropped silently until the next sof

A sof always starts a new codeword. A sof in the words state ends a short codeword, which
counts one framing error; its rows already written stay in the load store and are written
over by the next codeword. ``lane_in_reset`` returns the framer to search.

The codeword has a load store when ``load_available`` is high at its sof. At the specified
clocks lane words reach the framer at least four core cycles apart, so a sof comes after
``load_available`` has shown the store that follows a commit. An assertion checks that no
sof meets a commit. Word ``4r + q`` is placed in bits ``64q + 63`` to ``64q`` of the row
register, and the first word of a row clears the other three quarters, which leaves the
upper half of row 127 at zero. ``load_write`` is raised after words ``4r + 3`` and after word
509, with ``load_row`` equal to ``r``.

After word 509 the framer raises ``load_commit`` with ``load_tag``, or ``codeword_dropped`` when
the codeword had no store. Both take the next sequence number. The framing and dropped
flags of the tag are set by framing errors and dropped codewords and cleared at each commit.

Frame stores
------------

Roles
~~~~~

``rtl/store_control.sv`` keeps the role of each store as one bit in one of eight four-bit
vectors (free, loading, loaded, received, working, spare, done, draining). The age order is
one bit for each of the six pairs of stores, telling which of the two changed role last. A
store that changes role becomes newer than every store that does not, and stores that change
in the same cycle keep their order. The oldest store of a role is then the one that entered
the role first, which serves the free, loaded and done queues with one order.

Events of one cycle act on the roles as they stand in that cycle. Each role is entered by at
most one store per cycle, so the events never compete for a store, with one exception. When
a decode start takes a free store (only the first decode after a reset has no spare) in the
cycle in which a load store must be assigned, the decode takes the oldest free store and the
load takes the next. ``load_available``, ``decode_ready``, ``drain_ready`` and ``drain_tag`` are
registers loaded from the roles of the next cycle.

Port multiplexing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - store
     - access
   * - ``load_write``, ``load_row``, ``load_data``
     - loading
     - write
   * - ``y_read``, ``y_row``, ``y_data``
     - received
     - read
   * - ``d_read``, ``d_row``, ``d_data``
     - working
     - read
   * - ``d_write``, ``d_write_row``, ``d_write_data``
     - working
     - write
   * - ``q_read``, ``q_row``, ``q_data``
     - draining
     - read

Row ``r`` goes to macro A of the store when ``r`` is even and to macro B when it is odd, at
address ``r / 2``. Each macro's enable, write and address pins are a request flop of the
port gated by a role flop, and the two macros of a store share one write data multiplexer,
which chooses ``d_write_data`` for the working store and ``load_data`` otherwise. A read
requested in cycle ``t`` is sampled by the macro at the end of ``t``; a registered one-hot
select picks the macro's output in ``t + 1`` and the port's data register holds the row in
``t + 2``. The data registers show zero when no read returns.

The iteration 1 decisions come from ``y_data``, so ``d_read`` always addresses the working
store. Assertions in the RTL check that the working store's read and write rows of one cycle
differ in their lowest bit, that no macro takes two accesses in one cycle, and that each
port and event is used only while its store exists.

Wrappers and simulation models
------------------------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``reset_sync``
     - two flops from the raw active-low reset to an active-high synchronous reset
   * - ``sync_bit``
     - two flops (``meta``, ``sync``) per bit, without reset
   * - ``clock_gate``
     - the kit's ``ICGx1_ASAP7_75t_R`` with ``SE`` as the test enable
   * - ``sram_frame``, ``sram_record``, ``sram_histogram``
     - ``fakeram7_64x256``, ``fakeram_256x128`` and ``fakeram7_256x32``

The macro models in ``tb/models/`` replace the word on a write, return the old word on every
enabled cycle (writes included) and leave ``rd_out`` unchanged while ``ce_in`` is low.

The sign-off bench build compiles a model of every kit cell that the RTL instantiates from
the kit's Liberty, so ``clock_gate`` needs no model file. A bench that lists its own module
of that name replaces the generated one, so the bench's file list must not contain one.
