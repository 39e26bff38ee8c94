Integration notes
=================

Baskunchak-FEC is delivered as one hardened block, ``baskunchak_fec``, laid out flat on ASAP7
with its signals on M1 to M7 and its supply straps on M8 and M9. The chip places sixteen
copies, one for each OTU2e lane. These notes give what the chip needs to place, connect, time
and test a copy. The ports and registers are specified in :doc:`interface`, and the floorplan,
power grid and clock trees of the block in :doc:`plan_floorplan`.

Hand-off views
--------------

``make views`` builds the routed block where it is out of date and writes the views into
``build/handoff`` (``$(BUILD)/handoff`` when ``BUILD`` is given on the command line). Logs,
the copies of the constraints used for the timing models and the reports of the checks go to
``build/handoff_run``. ``make signoff`` builds the views too.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - size
   * - ``baskunchak_fec.gds``
     - merged layout of the routed and filled block
     - 127 MB
   * - ``baskunchak_fec.lef``
     - abstract, ``CLASS BLOCK``, with the reserved M6 and M7 tracks open
     - 1.6 MB
   * - ``baskunchak_fec.v``
     - netlist without taps, fill and decap cells (59,688 instances)
     - 10.6 MB
   * - ``baskunchak_fec_physical.v``
     - netlist of every instance with its supply connections (205,482 instances), for
       layout-versus-schematic
     - 22 MB
   * - ``lib/baskunchak_fec_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - 1.0 MB each
   * - ``spef/baskunchak_fec_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of the routed block
     - 118 MB each
   * - ``sdc/baskunchak_fec_func.sdc``, ``_shift.sdc``
     - constraints of the functional and the scan shift mode
     - 171 kB each

Sizes are those of the latest build. The views are made as follows:

- The abstract is the router's abstract of the routed database. It obstructs M6 and M7 over
  the whole block, so we write those two layers again as the die less a band around every
  reserved track (see `Reserved tracks`_).
- Each timing model is written in a session of its own, with only that corner's libraries
  and that corner's extracted wires loaded. With several corners loaded, every model would get
  the slow clock-to-output. The constraints are a copy of the functional mode without its
  ``set_driving_cell`` lines, so the driver of the clock port is not counted into every arc.
- The models carry the block's derates (5% on cells and nets, 10% on the memories, which
  have a typical view only). The chip should not derate the block's instances again.
  Figures through a memory at SS and FF rest on its typical view and are estimates.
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

``make views`` fails unless its checks pass. They read the views back and compare them with
the routed block and with :doc:`interface`: the size of the abstract against the die, the edge
of every port, the supply pins on M9, every reserved track free of obstruction, every port in
each model with the direction of the interface, a clock-to-output arc on every output from the
clock of its interface and below that clock's period, a setup arc on every clocked input but
``scan_en``, clock-to-output and clock latency faster at FF than at TT and at TT than at SS,
and both netlists linked against the kit with the routed block's instance and port counts.
They were seen to fail on a copy of the views with one pin moved off its edge, one reserved
track covered and the SS model in place of the FF one, and on a netlist with an unknown cell.

Size and pins
-------------

The die is 261.522 by 187.920 um, with the origin at its lower left corner. The core inside it
is 257.526 by 184.140 um. Every pin is a 24 by 84 nm shape on the die edge.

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
     - between the two memory banks
   * - payload and records
     - east
     - M4
     - 198
     - below the histogram memory
   * - register ring, ``clk_ring``, ``rst_ring_n``
     - north
     - M5
     - 100
     - between the north memory bank and the record FIFO
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 35
     - east of the south memory bank; ``clk_core`` at the middle of the edge

Power
-----

The block has one supply, VDD and VSS, with no ring of its own. Its straps are 1.6 um wide,
horizontal on M8 and vertical on M9, and run to the die edge. On M8 the two nets alternate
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

The M9 straps are the block's supply pins, at full height. The abstract also lists the ends of
the M8 straps at the west and east edges as pin shapes, which the chip need not use. The chip
must connect VDD and VSS to the M9 straps of every copy from its bumps above the block, since
the block draws all of its current through them. The sign-off judges the static drop inside the
block with bumps on a 40 um checkerboard (:doc:`plan`, Power feed): VDD on the straps at
x = 36.998 + 40 k um and VSS on those at x = 26.998 + 40 k um. A bump map no coarser than this,
with each bump on the first strap of a pair, keeps the block's own drop as signed off. The
chip's drop from its supply to the bumps adds to the block's, so the two must fit the
specification's 2% per rail together.

Over the block the chip may route only where the abstract leaves a layer open: on the
reserved M6 and M7 tracks, and on M8 and M9 between the straps.

Reserved tracks
---------------

Every fourth M6 and M7 track is reserved for the chip's lane buses crossing the block. The flow
takes the tracks from the block's own track grid, which follows the platform's: M6 horizontal
and M7 vertical, both at a 64 nm pitch from 16 nm off the origin. Counting from the first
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
from a reserved wire of 32 nm, and the routed block's rule report counts zero shapes there.
The abstract leaves a band of 96 nm open around each reserved track and obstructs the rest of
M6 and M7. A chip wire on a reserved track then keeps the layer's spacing from the
obstruction.

The reserved tracks meet the chip's tracks only if the copy's origin lies on the chip's grid.
With the platform's grid at the chip, a copy in R0 must have its origin on a multiple of 64 nm
in x and in y. The block is not a whole number of tracks wide or high (261.522 and 187.920 um
are 4,086.3 and 2,936.3 pitches), so a mirrored copy puts its reserved tracks at other
offsets. We therefore place every copy in R0.

Clocks
------

Each clock has its own tree inside the block, and its pin is the tree's only entry. The three
clocks are asynchronous to each other, and the chip may run them with any phase.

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
     - 198 to 275 ps
     - 152 to 218 ps
     - 126 to 187 ps
   * - ``clk_lane``
     - 5.767 ns
     - M4, west edge, y = 72.588 um
     - 75 to 93 ps
     - 59 to 71 ps
     - 50 to 59 ps
   * - ``clk_ring``
     - 10.0 ns
     - M5, north edge, x = 231.372 um
     - 52 to 57 ps
     - 40 to 44 ps
     - 33 to 37 ps

The latencies are the models' earliest and latest clock arrival at the registers, with the
block's derates and no slew at the pin. The chip's tree should deliver each clock to the
block's pin that much ahead of its own registers on the paths to and from the block.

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
     - clock-to-output in the models, SS
   * - ``lane_valid``, ``lane_sof``, ``lane_data``
     - ``clk_lane``
     - 2.9 ns
     - \-
     - \-
   * - ``pay_valid``, ``pay_sof``, ``pay_eof``, ``pay_fail``, ``pay_data``
     - ``clk_core``
     - \-
     - 0.47 ns
     - 362 to 460 ps
   * - ``rec_valid``, ``rec_data``
     - ``clk_core``
     - \-
     - 0.59 ns
     - 362 to 460 ps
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
     - 186 to 213 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 20% of the period
     - 20% of the period
     - 464 to 636 ps (core chains)
   * - ``rst_core_n``, ``rst_lane_n``, ``rst_ring_n``
     - asynchronous
     - one period of the domain
     - \-
     - \-

The minimum input and output delay is 0 on every clocked port, so the chip may change an input
right at the clock edge as the block's registers see it. In the shift mode every clock runs at
10 ns and the same budgets hold, with 2 ns for the scan ports. The models' clock-to-output
counts from the clock pin at 4 fF and no clock slew.

Resets
------

Each domain has its own active-low reset, and the three are independent. The chip may assert
and release them in any order and at any time, and a reset of one domain resets only that
domain (see :doc:`interface`). Each reset enters one two-flop synchronizer and is otherwise
synchronous, so its clock must run while it is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - shortest assertion
     - after release
   * - ``rst_core_n``
     - south edge
     - 4 ``clk_core`` cycles (4.7 ns)
     - The histogram is cleared in 256 core cycles. Ring requests to the node get an error
       response until about 30 ns plus two ring cycles after the synchronized release. Lane
       words are dropped until about four lane cycles after the release.
   * - ``rst_lane_n``
     - west edge
     - 4 ``clk_lane`` cycles (23.1 ns)
     - The next codeword starts at the first ``lane_sof`` after the release.
   * - ``rst_ring_n``
     - north edge
     - 4 ``clk_ring`` cycles (40 ns)
     - The node forwards ring words again. The registers keep their values.

At power-up the three resets must be asserted together, with every clock running, for at
least the longest of these times. The reset handshake of the lane FIFO takes its known start
from that (see :doc:`plan_datapath`).

Scan
----

Every flop of the block is a scan flop, stitched into 16 chains by location after placement.
Each chain lies within one clock domain and shifts on that domain's clock. In the shift mode
``scan_en`` is 1 and every clock runs at 10 ns. The scan flops have only an inverting output,
so every stage inverts, and a chain of odd length delivers its pattern inverted. Each
``scan_out`` is driven by a buffer from the last flop of its chain.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in[i]``, ``scan_out[i]``)
     - clock
     - length
     - inverted
   * - 0, 4, 8
     - ``clk_core``
     - 548
     - no
   * - 1, 2, 3, 5, 6, 7, 9, 10, 11, 12
     - ``clk_core``
     - 549
     - yes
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

The lengths are those of the latest routed netlist, traced from ``scan_in`` through each flop's
scan input to ``scan_out``. ``scan_en`` drives the scan enables of the flops and the test
enables of the clock gates through its own buffer tree, and must be held at 0 in functional
operation. No chain ends on the first stage of a synchronizer. The memories are not on the
chains.

Open items
----------

The block is not yet signed off. The status table of the README gives the targets against
the measured results, and ``signoff/pending`` lists every sign-off item that is still open with
its figure and cause. The views come from the latest routed block in either case.
