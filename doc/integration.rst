Integration notes
=================

Baskunchak-FEC is delivered as one hardened block, ``baskunchak_fec``, laid out flat on ASAP7
with its signals on M1 to M7 and its supply straps on M8 and M9. The chip places sixteen
copies, one for each OTU2e lane. These notes give what the chip needs to place, connect, time
and test the copies. The ports and registers are specified in :doc:`interface`, and the
floorplan, power grid and clock trees of the block in :doc:`plan_floorplan`.

These notes describe the block of release 1.1. It signed off in run 10, the whole sign-off of
commit 14a5c06 from a clean checkout that gave ``SIGNOFF PASS`` (run record "Release 1.1:
memory clock gates"). Every figure below names the run that made it. The release commit of
release 1.1 and its release run are given in the README's Release 1.1 section.

Release 1.1 adds a clock gate in front of each of the eight frame-store macros and the record
FIFO macro, inside the block, so that each of them is clocked only in the cycles that it is
enabled in. For the chip this lowers the block's power at the workload from 58.3 to 39.3 mW
(see `Power`_), and the timing models give new clock latencies (see `Clocks`_). The function,
the ports and their budgets are unchanged. The floorplan, the pins and the abstract are those
of release 1.0, and ``make check-abstract`` found run 10's abstract equal to release 1.0's.

Release 1.0 is commit 91b4809 (tag ``release-1.0``).

Release 1.4 lays both levels out again, with the BCH decoder failing a word whose syndromes
give ``D = 0`` and ``S5 != S1^5`` (:doc:`plan`, BCH decoder and payload). Every mask is new, so
the chip takes all views again. The die, pins and abstract stay release 1.3's, and its figures
are in run record "Release 1.4: the BCH rule for D = 0, both levels laid out again". The
figures below name the runs that made them.

Hand-off views
--------------

``make views`` builds the routed block where it is out of date and writes the views into
``build/handoff`` (``$(BUILD)/handoff`` when ``BUILD`` is given on the command line). Logs,
the copies of the constraints used for the timing models and the reports of the checks go to
``build/handoff_run``. ``make signoff`` builds the views too. None of the view files is
committed. In run 10 the whole ``make signoff`` took 57 minutes 25 seconds of wall clock at
eight threads, of which the views and their checks took 107 s. The rule script that derives
the manufacturability rules is ``flow/rules.tcl`` with its settings in
``flow/settings/rules.tcl``, and ``flow/rule_reports.tcl`` writes its three reports.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made by
     - the check of ``make views`` compares it with
     - size, run 10
   * - layout
     - ``baskunchak_fec.gds``
     - ``make gds`` (KLayout merge of the routed DEF), copied by ``make views``
     - the routed DEF, with one top cell ``baskunchak_fec`` whose extent is the die and no
       cell without shapes but the three memories
     - 149 MB
   * - abstract
     - ``baskunchak_fec.lef``
     - ``flow/views_abstract.tcl``
     - the routed DEF's die, the port table of :doc:`interface` (every port bit and its
       edge), the reserved tracks of the rules stage (each open), M9 supply pins, and M1 to
       M5 closed but for the pins
     - 1.3 MB
   * - abstract, against release 1.0
     - ``baskunchak_fec.lef``
     - ``flow/views_abstract.tcl``, checked by ``make check-abstract`` after ``make views``
     - release 1.0's abstract (commit 91b4809) in its summary ``scripts/abstract_release_1.0.txt``,
       which holds the die, every pin's direction, use, layers and rectangles, and the openings
       of M6 and M7 at the reserved tracks. Other obstructions are not compared.
     - summary 104 kB
   * - timing models, SS, TT and FF
     - ``lib/baskunchak_fec_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/views_timing.tcl``, one corner a session
     - the port table of :doc:`interface` (pins, directions and the clock of each output), the
       functional periods (clock-to-output below them, a setup arc on every clocked input but
       ``scan_en``), and each other (clock-to-output and clock latency faster at FF than at
       TT, and at TT than at SS)
     - 1.1 MB each
   * - logical netlist
     - ``baskunchak_fec.v``
     - ``flow/views_netlist.tcl``
     - the routed database's instance and port counts less taps, fill and decap, linked
       against the kit's cells and the memories
     - 10.4 MB, 57,070 instances
   * - physical netlist, with supply connections
     - ``baskunchak_fec_physical.v``
     - ``flow/views_netlist.tcl``
     - the routed database's instance and port counts, linked in the same way
     - 21.9 MB, 205,363 instances
   * - parasitics, SS, TT and FF
     - ``spef/baskunchak_fec_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``flow/views_timing.tcl``
     - the logical netlist, with every net that has a load annotated and none in part
     - 115 MB each
   * - constraints, functional and shift mode
     - ``sdc/baskunchak_fec_func.sdc``, ``_shift.sdc``
     - ``flow/views_sdc.tcl``
     - the logical netlist (every object found), the committed mode's three clock periods,
       and :doc:`interface` (``scan_en`` held at 0 in the functional mode)
     - 171 kB each
   * - rule reports
     - ``rules/rule_reserved_tracks.rpt``, ``rule_clock_trunks.rpt``, ``rule_padding.rpt``
     - ``make rule-reports`` on the ECO stage's database, copied by ``make views``
     - zero violations in each
     - under 1 kB
   * - reserved tracks
     - ``rules/reserved_tracks.txt``
     - ``flow/rules.tcl`` in the rules stage
     - none, since it is the reference of the abstract check and of the reserved track report
     - 18 kB

The views are made as follows:

- The abstract starts from the router's abstract of the routed database, which obstructs
  M1 to M5 only where the block has metal and M6 and M7 over the whole block. We write M1 to
  M5 again as the whole die less a hole of the layer's spacing around each pin, and M6 and M7
  as the die less a band around every reserved track (see `Reserved tracks`_). The chip can
  therefore reach every pin from outside the block and cross the block only where these
  notes allow.
- Each timing model is written in a session of its own, with only that corner's libraries
  and that corner's extracted wires loaded. With several corners loaded, every model would get
  the slow clock-to-output. The constraints are a copy of the functional mode without its
  ``set_driving_cell`` lines, so the driver of the clock port is not counted into every arc.
- The models carry the block's derates (5% on cells and nets, 10% on the memories, which
  have a typical view only). The chip should not derate the block's instances again.
- In the functional mode ``scan_en`` is held at 0, so it has no arc in the models. The
  ``scan_in`` ports keep their setup and hold checks against their chain's clock.
- The kit has one set of extraction rules, so the three SPEF files hold the same extraction.
  They are named by corner so that a script can read one for each corner.
- The constraints of each mode are the committed ones, read on the routed block at SS with its
  extracted wires and its clock trees, as the sign-off reads them, and written out as one file
  that stands alone. Port delays refer to the register clock pin nearest the mean clock arrival
  of their clock (``-reference_pin``). Times are in ps and capacitances in fF.
- The memories are the kit's abstract macros and have no layout, so the merged GDS has none
  for them either. The chip's own merge must allow for that, as the block's does.
- The rule reports are those of the ECO stage's database, before fill and decap cells are
  added. In run 10 they read zero, and on its filled database (``RULES_STAGE=final``, run on
  a build of the same commit whose routed DEF is byte for byte run 10's) they read zero too.

``make views`` stops at the first check that fails. The checks of the views were seen to fail
on copies of the views from ``make views`` on a clean checkout of commit 6d46036 (not a
recorded run), each with one fault planted:

- the GDS with its top cell renamed (``make views`` itself stopped), and with the shapes of
  one cell removed
- the abstract with one reserved M7 track covered, with one pin moved off its edge, and the
  router's abstract in place of the written one (M1 to M5 open, pins under obstructions)
- the SS timing model in place of the FF one
- the SS parasitics with one net left out
- the functional constraints with another clock period, without the hold on ``scan_en``,
  and with a reference pin that does not exist
- the physical netlist with an unknown cell
- ``scan_en`` cut from its buffer tree, which stops the timing model's session (see `Scan`_)

Size and pins
-------------

The block's outline is 261.522 by 187.920 um, with the origin at its lower left corner, and
the core inside it is 257.526 by 184.140 um. Both are frozen with the RTL (:doc:`plan`, RTL
freeze). Sixteen copies take 0.786 mm2 of the die before the space between them. Every pin is
a 24 by 84 nm shape on the outline, on M4 on the west and east edges and on M5 on the north
and south edges. ``make check-abstract`` checks the outline and every pin of the abstract
against release 1.0's abstract. In run 10 it passed, so the pins below are release 1.0's.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - bits
     - stretch of the edge, run 10 and release 1.0
   * - lane input, ``clk_lane``, ``rst_lane_n``
     - west
     - M4
     - 68
     - y = 54.636 to 85.836 um, between the two memory banks
   * - payload and records
     - east
     - M4
     - 198
     - y = 37.068 to 55.980 um, below the histogram memory
   * - register ring, ``clk_ring``, ``rst_ring_n``
     - north
     - M5
     - 100
     - x = 221.868 to 231.948 um, between the north memory bank and the record FIFO
   * - ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 34
     - x = 189.036 to 255.468 um, east of the south memory bank
   * - ``clk_core``
     - south
     - M5
     - 1
     - x = 130.764 um, the middle of the edge

Placing sixteen copies
~~~~~~~~~~~~~~~~~~~~~~

Every copy is placed in R0, with its origin on a multiple of 64 nm in x and y, so that its
reserved tracks fall on the chip's M6 and M7 tracks (see `Reserved tracks`_). The bump pattern
that the drop was judged with repeats every 40 um in x and y from the block's origin (see
`Power`_). A copy keeps its signed-off drop when the chip's bumps lie at those positions
relative to its origin, and copies whose origins are a multiple of 40 um apart see the same
bumps. 40 um is a multiple of 64 nm, so both conditions hold together. The smallest pitch
that keeps them is 280 um in x and 200 um in y, which leaves 18.478 um and 12.080 um between
neighbouring copies for the chip's wires to the pins.

Power
-----

The block has one supply, VDD and VSS, with no ring of its own. Its straps are 1.6 um wide,
horizontal on M8 and vertical on M9, and run to the outline. On M8 the two nets alternate
every 5 um. On M9 each net has a pair of straps 5 um apart in every 20 um.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps (pins), centre x
     - M8 straps, centre y
   * - VSS
     - 6.998 + 20 k and 11.998 + 20 k um, k = 0 to 12
     - 4.390 + 10 k um, k = 0 to 18
   * - VDD
     - 16.998 + 20 k um (k = 0 to 12) and 21.998 + 20 k um (k = 0 to 11)
     - 9.390 + 10 k um, k = 0 to 17

The M9 straps are the block's supply pins, at full height. In run 10 they are release 1.0's,
since ``make check-abstract`` compares the supply pins too. The abstract also lists the ends of
the M8 straps at the west and east edges as pin shapes, which the chip need not use. The chip
must connect VDD and VSS to the M9 straps of every copy from its bumps above the block, since
the block draws all of its current through them.

The sign-off judged the static drop inside the block with bumps on a 40 um checkerboard
(:doc:`plan`, Power feed), each feeding its strap at three points 6 um apart:

.. list-table::
   :header-rows: 1

   * - net
     - bumps on the M9 straps at x
     - rows at y
     - bumps
   * - VDD
     - 36.998 + 40 k um, k = 0 to 5
     - 20, 60, 100, 140 and 180 um
     - 30
   * - VSS
     - 26.998 + 40 k um, k = 0 to 5
     - 40, 80, 120 and 160 um
     - 24

A bump map no coarser than this, with each bump on the first strap of a pair, keeps the block's
own drop as signed off. The specification's limit of 2% per rail is shared between the block
and the chip's grid, since their drops add. The chip's grid may take what the block leaves,
measured at the bumps over each copy:

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop, run 10
     - left for the chip's grid
   * - VDD
     - 0.68%
     - 1.32%
   * - VSS
     - 0.54%
     - 1.46%

The drop was computed with the sign-off's power at the workload, the bench's workload run on
the routed netlist with its extracted parasitics at the typical corner:

.. list-table::
   :header-rows: 1

   * - power at the workload
     - release 1.0, run 07
     - release 1.1, run 10
   * - block
     - 58.3 mW
     - 39.3 mW
   * - memories
     - 48.1 mW
     - 29.3 mW
   * - sixteen copies
     - 0.93 W
     - 0.63 W

In release 1.1 every memory is clocked only in the cycles that it is enabled in, the eight
frame-store macros and the record FIFO through clock gates of their own and the histogram
through the analyzer's clock gate. A frame-store macro is enabled in 9.3 to 9.7% of the core
cycles at the workload (run 10). The memories' figure adds the specification's stated power
(3 mW for each frame-store macro and 1 mW for each of the other two, 26 mW in all) to the
3.3 mW that their typical-only views give, so it and the block's power are estimates, and so
is the drop (see `Memories`_). The specification allows the block 48 mW from release 1.1
(:doc:`plan`, Power).

Reserved tracks
---------------

Every fourth M6 and M7 track is reserved for the chip's lane buses crossing the block. The flow
takes the tracks from the block's own track grid, which follows the platform's. M6 is
horizontal and M7 vertical, both at a 64 nm pitch from 16 nm off the origin. Counting from the first
track, every fourth one is reserved.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - reserved tracks, from the block's origin
     - pitch
     - count
   * - M6
     - horizontal
     - y = 0.016 + 0.256 k um
     - 256 nm
     - 734
   * - M7
     - vertical
     - x = 0.016 + 0.256 k um
     - 256 nm
     - 1,022

The block keeps every shape of its own, supply included, at least the layer's spacing (32 nm)
from a reserved wire of 32 nm, and the routed block's rule report counts zero shapes there
(run 10). The abstract leaves a band of 96 nm open around each reserved track and obstructs
the rest of M6 and M7. A chip wire on a reserved track then keeps the
layer's spacing from the obstruction.

Over the block the chip may route only on the reserved M6 and M7 tracks and on M8 and M9
between the block's straps, where the abstract leaves the layers open. M1 to M5 are closed
over the whole block but for the pins.

The reserved tracks meet the chip's tracks only if the copy's origin lies on the chip's grid.
With the platform's grid at the chip, a copy in R0 must have its origin on a multiple of 64 nm
in x and in y. The block is not a whole number of tracks wide or high (261.522 and 187.920 um
are 4,086.3 and 2,936.3 pitches), so a mirrored copy puts its reserved tracks at other
offsets. We therefore place every copy in R0.

Clocks
------

Each clock has its own tree inside the block, and its pin is the tree's only entry. The three
clocks are asynchronous to each other, and the chip may run them with any phase in the
functional mode.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - latency in the models, SS
     - TT
     - FF
   * - ``clk_core``
     - 1.176 ns
     - M5, south edge, x = 130.764 um
     - 221.4 to 259.6 ps
     - 169.7 to 198.3 ps
     - 140.7 to 164.7 ps
   * - ``clk_lane``
     - 5.767 ns
     - M4, west edge, y = 72.204 um
     - 133.2 to 147.4 ps
     - 103.0 to 112.8 ps
     - 85.9 to 93.2 ps
   * - ``clk_ring``
     - 10.0 ns
     - M5, north edge, x = 230.412 um
     - 51.0 to 56.4 ps
     - 39.1 to 43.5 ps
     - 32.6 to 36.5 ps

The pin positions are release 1.0's, unchanged in run 10, and the latencies are from run 10.
The latencies are the models' minimum and maximum clock tree paths for a rising edge with no
slew at the pin, which include the block's derates. The chip's tree should deliver each clock
to the block's pin that much ahead of its own registers on the paths to and from the block.

In release 1.1 the clock pins of the eight frame-store macros and the record FIFO are behind
clock gates of their own inside the block, and the core clock's tree balances these gates with
the flops (:doc:`plan_floorplan`, Clocking). The chip still sees only the three clock pins, and
no pin has changed. The spread of the ``clk_core`` latency at SS is 38.2 ps in run 10,
against 75.0 ps in run 07.

Port budgets
------------

Every budget is the share of the clock period that the chip may use outside the block,
counted from the mean clock arrival at the block's registers of that clock. The sign-off times
the block's side at SS and FF with the specification's driver (``BUFx2_ASAP7_75t_R``) on every
input and 4 fF on every output. Every output comes from a flop, and every input goes to a flop,
except ``rec_ready``, which is the load enable of the record output register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - clock-to-output in the models, SS, run 10
   * - ``lane_valid``, ``lane_sof``, ``lane_data``
     - ``clk_lane``
     - 2.9 ns
     - \-
     - \-
   * - ``pay_valid``, ``pay_sof``, ``pay_eof``, ``pay_fail``, ``pay_data``
     - ``clk_core``
     - \-
     - 0.47 ns
     - 393.0 to 536.1 ps (with the record outputs)
   * - ``rec_valid``, ``rec_data``
     - ``clk_core``
     - \-
     - 0.59 ns
     - 393.0 to 536.1 ps (with the payload outputs)
   * - ``rec_ready``
     - ``clk_core``
     - 0.59 ns
     - \-
     - \-
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - 5.5 ns
     - \-
     - \-
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     - \-
     - 5.5 ns
     - 204.4 to 236.9 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 20% of the period
     - 20% of the period
     - 510.1 to 665.7 ps (core chains), 416.3 to 419.7 ps (lane), 320.4 ps (ring)
   * - ``scan_en``
     - ``clk_core``, in the shift mode
     - 20% of the period
     - \-
     - \-
   * - ``rst_core_n``, ``rst_lane_n``, ``rst_ring_n``
     - asynchronous
     - one period of the domain
     - \-
     - \-

The minimum input and output delay is 0 on every clocked port, so the chip may change an input
right at the clock edge as the block's registers see it. In the shift mode every clock runs at
10 ns and the same budgets hold, with 2 ns for the scan ports and ``scan_en``. The models'
clock-to-output counts from the clock pin at 4 fF and no clock slew.

Hold
~~~~

Hold inside the block at FF was +8.0 ps in run 10, judged with the specification's 10 ps of
hold uncertainty and the block's derates (+30.3 ps at SS). Flat timing at the chip reads hold
inside a block a few picoseconds worse than the block alone, and the 8.0 ps are all the margin
that the block leaves for that difference. The chip's flat timing at FF should read each copy
with the block's logical netlist and its FF parasitics, one corner a session.

Resets
------

Each domain has its own active-low reset, and the three are independent. The chip may assert
and release them in any order and at any time. Each reset enters one two-flop synchronizer and
is otherwise synchronous, so its clock must run while it is asserted. While a domain is in
reset, every transfer on its ports is ignored (:doc:`interface`).

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - shortest assertion
     - what the reset alone does at the ports
   * - ``rst_core_n``
     - south edge
     - 4 ``clk_core`` cycles (4.7 ns)
     - ``pay_valid`` and ``rec_valid`` go low, with every other payload output at 0, and the
       records waiting in the record FIFO are lost. Lane words are dropped until about four
       lane cycles after the release, and the next codeword starts at the first ``lane_sof``
       after that. The registers return to their reset values. The node forwards ring words
       as usual, and requests to this node get an error response in their own slot until
       about 30 ns plus two ring cycles after the synchronized release. The histogram is then
       cleared in 256 core cycles, and its accesses get an error response until the sweep is
       done.
   * - ``rst_lane_n``
     - west edge
     - 4 ``clk_lane`` cycles (23.1 ns)
     - Lane words are dropped with the partial codeword, and the next codeword starts at the
       first ``lane_sof`` after the release. Decodes, payload, records and the ring carry on.
   * - ``rst_ring_n``
     - north edge
     - 4 ``clk_ring`` cycles (40 ns)
     - ``ring_out_valid`` stays low and words arriving at ``ring_in`` are lost, so the ring is
       broken at this node for the length of the reset. A request in progress is abandoned
       without a response. The registers keep their values, and decoding, payload and
       records carry on.

At power-up the three resets must be asserted together, with every clock running, for at
least the longest of these times. The reset handshake of the lane FIFO takes its known start
from that (see :doc:`plan_datapath`).

Register ring
-------------

The block holds one node of the chip's daisy-chained register ring, on ``clk_ring``. A ring
word is 48 bits, ``{type[1:0], hop[5:0], address[7:0], data[31:0]}``, qualified by
``ring_in_valid`` and ``ring_out_valid``. The register map and the response rules are in
:doc:`interface`.

- Addressing. A node claims a request that arrives with ``hop`` zero and forwards every other
  request with ``hop`` less one, so ``hop`` counts the nodes between the ring's master and the
  addressed node. With the sixteen copies chained one after another, the k-th copy after the
  master (counting from 0) is reached with ``hop`` = k plus the number of other nodes ahead of
  it. Responses pass every node unchanged. ``hop`` has six bits, so a ring holds at most 64
  nodes that can be addressed.
- Forwarding. Every word leaves a node exactly two ``clk_ring`` cycles (20 ns) after it
  arrives, so sixteen copies in a row add 32 ring cycles to a lap of the ring.
- Access. A claimed request leaves its slot empty. The request crosses into the core domain
  and the response back through two-flop synchronizers in each direction, and the response
  leaves in the first empty slot after the access completes, so the master must leave empty
  slots behind its requests.
- One request at a time. A request that finds the node busy with an earlier one, or the core
  domain in reset, gets an error response in its own slot. The master must therefore wait for
  the response of a node before it sends that node another request. Requests to different
  nodes may follow each other in consecutive slots.

The ring ports are timed with 5.5 ns of the 10 ns period outside the block on each side (see
`Port budgets`_).

Scan
----

Every flop of the block is a scan flop, stitched into 16 chains by location after placement.
Each chain lies within one clock domain and shifts on that domain's clock. The scan flops have
only an inverting output, so every stage inverts, and a chain of odd length delivers its
pattern inverted. Each ``scan_out`` is driven by a buffer from the last flop of its chain.
The memories are not on the chains, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in[i]``, ``scan_out[i]``)
     - clock
     - length
     - inverted
   * - 0, 1, 2, 4, 5, 7, 8, 10, 11
     - ``clk_core``
     - 549
     - yes
   * - 3, 6, 9, 12
     - ``clk_core``
     - 550
     - no
   * - 13
     - ``clk_lane``
     - 560
     - no
   * - 14
     - ``clk_lane``
     - 561
     - yes
   * - 15
     - ``clk_ring``
     - 182
     - no

The lengths are from run 10, where the scan shift check traced each chain in the routed
netlist from its ``scan_in`` through the flops' scan inputs to ``scan_out`` and shifted a
pattern through it. They hold 8,444 scan flops and equal those of run 07.

``scan_en`` drives the scan enables of the flops and the test enables of the 13 clock gates
through its own buffer tree. It must be held at 0 in functional operation. Four of the gates
belong to the engine, the BCH decoder and the analyzer, and nine to the frame-store macros and
the record FIFO. While ``scan_en`` is high every gate is held open, so every memory clock runs
in the shift mode, as in release 1.0. In that mode every clock runs at 10 ns, and ``scan_en``
is timed as an input on ``clk_core``, with 20% of the period (2 ns) outside the block and a
minimum input delay of 0, counted from the mean ``clk_core`` arrival at the core registers. A
change of ``scan_en`` must therefore reach the pin no earlier than a ``clk_core`` edge as those
registers see it, and no later than 2 ns after it. Its paths to the lane and ring flops are
timed as crossings, within 10 ns and with no hold check, so the tester must change ``scan_en``
while ``clk_lane`` and ``clk_ring`` are stopped, or at least 1 ns away from their edges, which
covers the spread of the arrivals below with the flops' setup and hold. Inside the block a
change takes the times below from the pin to the enables.

.. list-table::
   :header-rows: 1

   * - corner
     - scan flops (8,444)
     - clock gates (13)
     - source
   * - SS
     - 114.7 to 503.5 ps
     - 180.4 to 405.0 ps
     - run 10
   * - TT
     - 86.1 to 362.4 ps
     - 135.5 to 310.5 ps
     - run 10
   * - FF
     - 70.6 to 285.8 ps
     - 109.1 to 258.9 ps
     - run 10

Each entry is the earliest and latest arrival at the enables, measured on the routed block
with its extracted wires and the block's derates, from the pin with no input slew. ``make
views`` writes them for each corner to ``build/handoff_run/scan_enable_ss.rpt`` (and ``_tt``,
``_ff``), so every run gives its own.

Memories
--------

The kit gives the memories (``fakeram7_64x256``, ``fakeram_256x128`` and ``fakeram7_256x32``)
a typical Liberty view only, and an abstract with no layout. The following rest on the
typical views, derated by 10% at SS and FF, and are estimates there:

- setup and hold of every path to and from a memory in the sign-off, and the 50 ps of hold
  that each memory input needs at every corner
- the memories' power, and with it the block's power and its static drop

The models' port arcs start and end at flops and pass through no memory. The merged GDS has no
layout for the memories (see `Hand-off views`_).

Spare cells
-----------

From release 1.3 the base layers of both levels carry spare cells, so that a logic fix after
tape-out is a change of the metal and via masks only. Their mix, connection and placement are
in :doc:`plan_floorplan`, Spare cells. Every input of a spare is tied low and every output is
open. The spares change no port, pin or timing arc. The routed block's netlist includes them,
so the chip's netlist checks should expect cells with open outputs by the names below.

.. list-table::
   :header-rows: 1

   * - cells
     - ``baskunchak_fec``
     - ``baskunchak_fec_l18``
   * - clusters
     - 110, of which 98 on a 19 um grid
     - 120, of which 108 on the grid
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 220 each
     - 240 each
   * - ``BUFx2``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``XNOR2x1``, ``DFFHQNx1``
     - 110 each
     - 120 each
   * - ``TIELOx1``, holding the inputs
     - 550
     - 600

The other 12 clusters of each level stand in pairs at the register file, the ring node, the
engine control, the store control, the analyzer and the BCH solver. On the routed blocks of the
release 1.3 base build, 95% of the logic cells lie within 11.43 um of a spare of each kind
(11.20 um at the grade). The largest distance is 21.15 um (18.11 um at the grade), for a few
port buffers and clock gates at the core's edge and beside the memories.

- A spare is named ``spare_NNN_KIND_I``, with ``NNN`` its cluster, ``KIND`` its cell without the
  threshold suffix and ``I`` its index in the cluster (``spare_012_NAND2x1_1``).
- A tie cell is named ``spare_NNN_tie_I``, and the net that it drives ``spare_NNN_tie_I_low``.
  A Verilog netlist holds cells and nets in one scope, so the two names must differ.
- The grid's clusters are numbered first, in columns from west to east and from south to north
  within a column (000 to 097, and 000 to 107 at the grade). The pairs at the control units
  follow in the order above.

A later metal-only change uses the spares as follows:

- The changed logic is mapped onto spares near it. No instance is added, removed, moved,
  resized or flipped.
- Each input of a spare that the change uses is taken off its tie net and joined to the
  patch's net. Its output drives a new net.
- Only the patch's nets are routed again, on M2 to M7 and off the reserved tracks. Every other
  net keeps its wires exactly. The M1 mask (the cells' M1 and the rails), M8 and M9 do not
  change; since every pin of the kit's cells is on M1, each spare pin that the change uses gains
  a V1 cut, whose enclosure lies on the pin's M1.
- A change that uses a spare flop must join its clock pin to a leaf net of a clock tree, which
  makes that net a patch net.

The first metal-only change on this base is the ``ID`` change of release 1.3 (layout revision
2). ``ID`` reads 0xbfec0102 at ``baskunchak_fec`` and 0xbfec0202 at the grade, against
0xbfec0001 on the base of both (doc/interface.rst, ID fields). It takes 13 spares beside the
register file at each level, and 35 nets change their connections and wires:

.. list-table::
   :header-rows: 1

   * - logic
     - spares
   * - address zero detect, from the complements of the eight address flops
     - 4 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``
   * - a response without refusal (``access`` is RESPOND, ``refused`` is low)
     - 1 ``NAND2x1``, 1 ``NOR2x1``
   * - read of ``ID``
     - 1 ``AND2x2``
   * - changed read data bits: 0, 1 and 8 (9 at the grade), each D input through an XOR
     - 3 ``XOR2x1``

The 35 nets are the 13 spares' outputs, the eight address nets, the access and refusal nets
and the three former D nets that gain a spare input, and the tie nets that give the used
inputs up (eight at ``baskunchak_fec``). Their list and the cells' places are in
``build/id_eco/patch_nets.txt`` and ``patch_cells.rpt``, written by the stage. No cell moved
and every other net keeps its wires, so the clock trees, the port timing and the abstract are
those of the base. The changed block's views come from ``make views`` with the change's
folders (``ID_BLOCK`` in the Makefile), which ``make signoff`` builds.

Masks of the change
~~~~~~~~~~~~~~~~~~~

``scripts/mask_report.py`` compares every layer and datatype of the base's GDS with the changed
block's, flattened, and lists each layer that differs; ``make signoff`` runs it as the step
``mask_list`` of the changed block. These are the masks that the ``ID`` change re-cuts, and
that a later metal-only change of this kind (spares wired on M2 to M7) re-cuts too. The figures
are from the step ``mask_list`` of run 15 (runs/15_release_1_3_1.rst), on the changed
blocks rebuilt from a clean checkout:

.. list-table::
   :header-rows: 1

   * - mask (GDS layer)
     - ``baskunchak_fec``: XOR shapes, area
     - ``baskunchak_fec_l18``: XOR shapes, area
   * - V1 (21/0)
     - 141, 0.046 um2
     - 145, 0.047 um2
   * - M2 (20/0)
     - 175, 0.859 um2
     - 148, 0.876 um2
   * - V2 (25/0)
     - 227, 0.074 um2
     - 188, 0.061 um2
   * - M3 (30/0)
     - 160, 1.171 um2
     - 163, 1.467 um2
   * - V3 (35/0)
     - 141, 0.061 um2
     - 149, 0.064 um2
   * - M4 (40/0)
     - 138, 4.273 um2
     - 144, 3.208 um2
   * - V4 (45/0)
     - 150, 0.086 um2
     - 151, 0.087 um2
   * - M5 (50/0)
     - 97, 5.234 um2
     - 92, 9.061 um2
   * - V5 (55/0)
     - 48, 0.037 um2
     - 44, 0.034 um2
   * - M6 (60/0)
     - 25, 2.418 um2
     - 36, 0.746 um2
   * - V6 (65/0)
     - 4, 0.004 um2
     - 28, 0.029 um2
   * - M7 (70/0)
     - 2, 0.683 um2
     - 14, 2.097 um2

Every other layer of the two files, 32 of 44 at each level, is equal: the base layers, M1 (its
drawing and pin texts, which ``held_m1`` also holds), V7, M8, V8 and M9, and the boundary.

18-iteration grade
------------------

The 18-iteration grade, ``baskunchak_fec_l18``, is handed over in the same way, built with
``make views DESIGN=design_l18.json`` into ``build/l18/handoff``. Its ports, registers, port
budgets, clocks, modes, memories, power feed pattern and reserved-track rules are those of
``baskunchak_fec`` above, and the two blocks never share a die. The figures below are from its
whole sign-off in run 11 (run record "18-iteration grade: first full pass"), which gave
``SIGNOFF PASS``.

Size and pins
~~~~~~~~~~~~~

The outline is 268.704 by 193.050 um (51,873 um2), with a core of 264.708 by 189.270 um, frozen
after the grade's first full pass. Sixteen copies take 0.830 mm2 before the space between them.
Each pin keeps its edge, layer and place in the order along its edge from release 1.1, spread
over the longer edges, and ``scripts/check_pin_order.py`` holds the abstract to that order.
``make check-abstract DESIGN=design_l18.json`` holds the abstract to the grade's own summary,
``scripts/abstract_l18.txt``.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - bits
     - stretch of the edge
   * - lane input, ``clk_lane``, ``rst_lane_n``
     - west
     - M4
     - 68
     - y = 56.124 to 88.188 um
   * - payload and records
     - east
     - M4
     - 198
     - y = 38.076 to 57.516 um
   * - register ring, ``clk_ring``, ``rst_ring_n``
     - north
     - M5
     - 100
     - x = 227.964 to 238.332 um
   * - ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 34
     - x = 194.220 to 262.476 um
   * - ``clk_core``
     - south
     - M5
     - 1
     - x = 134.364 um

Every copy is placed in R0 with its origin on a multiple of 64 nm, as for ``baskunchak_fec``.
The abstract opens 754 reserved M6 tracks and 1,050 reserved M7 tracks (y and x = 0.016 +
0.256 k um from the origin), and over the block the chip may route only on those tracks and on
M8 and M9 between the block's straps. The smallest pitch of copies that keeps both the track
grid and the 40 um bump pattern is again 280 by 200 um, which leaves 11.296 um and 6.950 um
between neighbouring copies.

Power and clocks
~~~~~~~~~~~~~~~~

At the workload the grade draws 38.9 mW (0.622 W for sixteen copies), 29.2 mW of it in the
memories, whose figures rest on their typical views and the specification's stated power. With
the bumps on the same 40 um checkerboard from the block's origin (VDD columns at x = 36.998 to
236.998 um and VSS columns at x = 26.998 to 226.998 um), the static drop is 0.90% on VDD and
1.08% on VSS, the latter at the east edge beyond the last VSS column.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - latency in the models, SS
     - TT
     - FF
   * - ``clk_core``
     - M5, south edge, x = 134.364 um
     - 215.8 to 258.5 ps
     - 166.5 to 197.3 ps
     - 137.8 to 162.9 ps
   * - ``clk_lane``
     - M4, west edge, y = 74.172 um
     - 80.7 to 90.6 ps
     - 62.0 to 69.5 ps
     - 51.4 to 57.9 ps
   * - ``clk_ring``
     - M5, north edge, x = 236.748 um
     - 56.2 to 60.8 ps
     - 43.1 to 46.8 ps
     - 35.9 to 39.0 ps

The grade's worst hold slack at FF is 6.5 ps, on the ring input ``ring_in_data[39]`` (8.0 ps
on ``ring_in_data[5]`` in release 1.1), so the ring inputs' hold budget is as thin as there.
