LDPC engine microarchitecture
=============================

The LDPC engine (``ldpc_engine``) runs one decode at a time on the schedule of the
specification. It reads the received store and the working store two cycles ahead of need,
votes on ``128 * COLS_PER_CYCLE`` bits a cycle and writes the new decisions back at a fixed odd
distance from its reads. The syndrome ring, the slots and the flip registers run on gated
clocks that are open during a decode, during reset and for the ring sweep after reset.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``ldpc_engine``
     - slot wiring to fixed ring positions, decision operands, write-back data, clock gate
   * - ``engine_control``
     - start, store requests, pass and step counters, vote rules, zero test, finish, cycles
   * - ``shift_table``
     - constant shift table of the slots, read and write shift registers
   * - ``syndrome_ring``
     - 16 positions of 128 checks, hold multiplexers, sweep clear, zero test, residual row
   * - ``circulant_rotator``
     - barrel rotation of a 128-bit column by a registered shift
   * - ``flip_vote``
     - unsatisfied count and vote of one column, flip and gain registers
   * - ``popcount``
     - pipelined count of ones (flips, gains and residual rows)
   * - ``engine_figures``
     - flips, corrections and residual weight

The offsets and shifts come from ``ldpc_code_pkg``. The even slots read ring positions ``a[k]``
and the odd slots ``b[k]`` as constant wiring. The shift of every slot and column is a
constant table that synthesis turns into logic. It is addressed by the step one cycle ahead,
so it lies outside the loop.

Pipeline
~~~~~~~~

A column is handled in four stages. ``T`` is the cycle in which the column votes.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - ``T - 2``
     - issue
     - ``y_read`` and ``d_read`` with the column's row
   * - ``T - 1``
     - table
     - shift lookup, vote rules from ``w(i)``, operand selects
   * - ``T``
     - vote
     - ring read, read rotator, count, vote, flips and gains into flops
   * - ``T + 1``
     - update
     - write rotator, XOR into the ring; the new decisions are written back

The loop of the specification is the vote and update stages. Its first cycle goes from the
ring flops through the read rotator and the vote into the flip flops. Its second goes from
the flip flops through the write rotator and one XOR into the ring flops. The shifts, the vote
rules and the operand selects arrive from flops, and nothing else enters these two cycles.

The flips of a column voted in cycle ``T`` are XORed in cycle ``T + 1`` into the position that
the block row holds in the ring state of ``T + 2``. With two columns per cycle the ring moves
every cycle, so a slot that reads position ``r`` writes position ``r - 2`` (mod 16). With one
column per cycle the ring moves at the end of the second cycle of a step, so the even column's
flips go into ``a[k] - 1`` as the ring moves and the odd column's into ``b[k] - 1`` while it
holds. The ten target positions are all different, so every ring position has at most one
XOR input.

With one column per cycle only the five positions ``b[k] - 1`` change while the ring holds.
They have a hold multiplexer and run on the datapath clock. The other eleven positions only
move, so they run on a second gate that is open in the second cycle of each step and need no
multiplexer. The phase of the step is held in seven copies (the ring, each slot's position
multiplexer and the operands), because each copy drives at least 128 selects.

The read rotator gives bit ``i`` the check ``(i + s) mod 128`` of its block row. The write
rotator rotates by ``(128 - s) mod 128`` in the same direction, which puts flip ``i`` on check
``(i + s) mod 128``. The shift table holds ``s``; the write shift register holds its negation.

Vote
~~~~

For each bit, the vote stage adds the five unsatisfied checks with two bitwise full adders and
compares the count ``u`` with one of two thresholds. The thresholds follow from the vote of the
specification and are set per iteration from ``w(i)``.

.. list-table::
   :header-rows: 1

   * - ``w(i)``
     - ``d == y``: flip when
     - ``d != y``: flip when
   * - 0 to 4
     - ``u >= 4``
     - ``u >= 3``
   * - 5 to 9
     - ``u = 5``
     - ``u >= 2``
   * - 10 to 15
     - never
     - ``u >= 1``

In the initialization pass ``d`` is forced to zero and every bit with ``d != y`` flips, so the
flips are ``y``. In iteration 1 ``d`` is taken from the received store, and in later iterations
from the working store. The second column of step 127 (column 255) never votes. A gain is a
flip of a bit with ``d == y``; the corrections change by the gains minus the other flips.

Store accesses
~~~~~~~~~~~~~~

With two columns per cycle a pass reads row ``j`` of both stores in cycle ``T - 2`` and writes it
back in cycle ``T + 1``, three cycles after its read. The write data register takes the new
decisions straight from the vote.

With one column per cycle the received store is read in both cycles of a step, so ``y_data``
serves each column in its own vote cycle. The working store is read once per step, in the
second cycle of the step before it, and the row is held in a 256-bit register. Each half of
the write data register is loaded after its column's vote, and the row is written back one
cycle after the odd column's vote. Working-store reads then fall in even cycles from the start
and writes in odd cycles, so they never meet.

Decode sequence
~~~~~~~~~~~~~~~

Cycle 0 is the cycle with ``decode_start`` high. The iteration limit and the weights are sampled
in cycle 0. The figures below were measured in simulation, with ``i`` the number of iterations
run.

.. list-table::
   :header-rows: 1

   * - event
     - ``COLS_PER_CYCLE = 2``
     - ``COLS_PER_CYCLE = 1``
   * - first read (row 0 of the received store)
     - 1
     - 1
   * - first vote of the initialization pass
     - 3
     - 3
   * - vote of pass ``p`` (0 is the initialization), step ``j``, column ``h``
     - ``3 + 128 p + j``
     - ``3 + 256 p + 2 j + h``
   * - ring state complete for pass ``p`` (``Z``)
     - ``132 + 128 p``
     - ``259 + 256 p``
   * - zero test of that state seen by the control
     - ``Z + 2``
     - ``Z + 2``
   * - residual window (last allowed iteration only)
     - ``Z`` to ``Z + 15``
     - ``Z`` to ``Z + 15``
   * - ``decode_done`` and ``stats_valid``
     - ``150 + 128 i``
     - ``277 + 256 i``
   * - longest decode (``L = 18``, ``L = 8``)
     - 2,454
     - 2,325

A decode at the limit of 18 takes 2,454 cycles: 2,432 vote cycles of 19 passes, three cycles
before the first vote and 19 between the last vote and ``decode_done``. Of these, one lands the
last flips, 16 are the residual window and two finish the count pipeline. The overhead over 19
passes is therefore 22 cycles, and 21 over 9 passes with one column per cycle.

When the zero test of iteration ``i`` finds the syndrome at zero, the engine has already
issued the first steps of iteration ``i + 1`` (six steps with two columns per cycle). They make
no flips, because a zero syndrome leaves every ``u`` at zero, and they write back unchanged
decisions. The last of these writes is at ``Z + 5`` (two columns) or ``Z + 6`` (one column), well
before ``decode_done``. With one column per cycle a stop takes effect at a step boundary, so a
row is never half written.

The engine pulses ``decode_start`` in the cycle after it sees ``decode_ready`` while idle, so the
next decode can start two cycles after ``decode_done``.

Zero test, residual and ring clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The zero test is two registered stages, a 128-input OR per position and a 16-input OR. The
control samples it two cycles after the state it tests.

A decode that stops on a zero syndrome has a residual weight of zero. At the limit, the residual
is counted over the 16 cycles from ``Z``, one ring position a cycle (positions 0 and 8 in turn
with one column per cycle). No flips land in these cycles, so the residual rows share the flip
popcount. In the same cycles each counted row is zeroed as it moves on (the sweep), so every
decode leaves the ring at zero and the next one starts from a cleared ring. This saves a clear
gate on each of the 2,048 ring flops. After reset the ring is swept for 16 cycles before the
first start.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - source
   * - ``stats_iterations``, ``stats_converged``
     - set by the zero test of the last iteration
   * - ``stats_flips``
     - sum of the flip counts of iterations 1 to ``i``
   * - ``stats_corrections``
     - running sum of gains minus other flips, two cycles behind the flips
   * - ``stats_residual``
     - zero at start, sum of the 16 residual rows at the limit
   * - ``stats_cycles``
     - one at cycle 1, one more each cycle, held at ``decode_done`` (so it equals the done cycle)

All figures are valid in the cycle of ``stats_valid``, which is the cycle of ``decode_done``, and
hold until the next ``decode_start``. The popcounts take two cycles and the sums one more, all
before ``decode_done``. The saturation of the specification is never reached, so there is no
saturation logic: a decode flips at most 18 x 32,640 = 587,520 bits (20 bits hold 1,048,575)
and lasts at most 2,454 cycles (12 bits hold 4,095). The figures are not reset, because they
are cleared at ``decode_start`` and read only at ``stats_valid``.

The iteration limit arrives from the register file already taken into 1 to the maximum, and
the engine samples it as it is (an assertion checks the range at every start).

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

The gate of the datapath is enabled while the engine is busy, while reset is asserted and
during the sweep after reset (review item R6). The gate of the moving ring positions has the
same enable, narrowed to the second cycle of each step with one column per cycle, and it is
also enabled while reset is asserted. The control registers and the figures run on
the free clock. The flip registers follow the vote rules, which are cleared in reset, so the
flips are zero two cycles into a reset and stay zero whenever the gate closes. A reset in the
middle of a decode ends it without ``decode_done``; the next decode starts after the sweep.

Size
~~~~

Synthesis of the engine alone for the slow corner (LVT first, before repair) gives:

.. list-table::
   :header-rows: 1

   * - ``COLS_PER_CYCLE``
     - cells
     - registers
     - area (um2)
   * - 2
     - 32,810
     - 3,423
     - 4,287
   * - 1
     - 23,958
     - 3,271
     - 3,142

With two columns per cycle the 20 rotators take about half of the cells and the ring flops
most of the registers. With one column per cycle the rotators halve, while the shift table
doubles in entries and the operands need a holding register. The synthesis estimate of the
layout meets the 1,176 ps clock with 1 ps to spare at two columns and 7 ps at one. The
latest paths start at the shift registers (two columns) or at a slot's phase copy (one
column), whose selects fan out to 128 rotator or multiplexer bits each, and end at the
write-back data, one XOR beyond the flip flops.
