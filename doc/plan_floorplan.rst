Floorplan, power grid, clocking and scan
========================================

The block is laid out flat, with its ten memories placed by script around a central band
of logic. The two banks of frame stores hold the north and south edges, the record FIFO
and the histogram hold the north-east corner, and the data flows west to east between the
banks, from the lane pins to the payload and record pins. Every step below is a Tcl script
of the flow that finds its objects by query (memories by master and instance name, ports
by interface), so that the same scripts serve any synthesis of the RTL.

Outline
-------

The outline is 1.4 times as wide as it is high, and sized so that standard cells, taps and
memories fill 48% of the core once the block is routed. We size it from the synthesized
netlist, before scan and layout add cells:

``core area = ((A_syn + A_scan) (1 + g) + A_tap + A_mem) / 0.48``

- ``A_syn`` is the standard-cell area of the synthesized netlist.
- ``A_scan`` is the growth of the scan swap, counted flop by flop as the area of the scan
  twin less that of the plain flop (0.0729 um2 for each DFFHQNx1 that becomes SDFHx1).
- ``g`` is the growth from the clock trees, timing repair and hold buffers. Similar ASAP7
  blocks grew 8 to 24% from the scan netlist to routing, the more the further timing was
  missed. Since the synthesized netlist meets the clock with margin, we take 10%.
- ``A_tap`` is the tap area, estimated from the rows and the tap distance of 25 um.
- ``A_mem`` is the area of the ten memories.

At the chosen sizing (``COLS_PER_CYCLE`` = 1, ``CHIEN_WIDTH`` = 64) the synthesized
netlist gives:

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - ``A_syn``, 50,329 standard cells
     - 6,904.5 um2
   * - ``A_scan``, 8,437 flops
     - 615.1 um2
   * - ``g``
     - 10%
   * - ``A_tap``
     - 258.5 um2
   * - ``A_mem``, 8 x 33.25 x 46.8 + 16.72 x 84.0 + 8.36 x 42.0
     - 14,204.4 um2
   * - core area
     - 47,421 um2
   * - core, rounded up to whole sites and rows
     - 257.526 x 184.140 um
   * - die, with about 2 um on each side for the pins
     - 261.522 x 187.920 um

In run 07 the utilization script measured 46.88% after global placement, 47.00% after
placement repair, 47.52% after the clock tree and hold repair, 47.60% after routing and 47.61%
on the routed block after the ECO, against the 48% aimed at. The outline is frozen with the
RTL, and the script holds the routed block to 48% within one point.

The cells of the synthesized netlist by unit, at the chosen sizing and, from the first
synthesis of the full design on an earlier revision of the RTL, at two columns a cycle:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1 column, 64 positions
     - flops
     - cells, 2 columns, 64 positions
   * - LDPC engine
     - 24,311
     - 3,271
     - 33,908
   * - BCH decoder
     - 9,417
     - 1,410
     - 9,433
   * - frame stores
     - 6,504
     - 923
     - 6,533
   * - lane input
     - 4,168
     - 1,213
     - 4,164
   * - analyzer
     - 2,428
     - 713
     - 2,428
   * - register file
     - 1,599
     - 320
     - 1,515
   * - framer
     - 1,087
     - 315
     - 1,029
   * - ring node
     - 783
     - 266
     - 755
   * - reset synchronizers and top
     - 32
     - 6
     - 32
   * - total, without the 10 memories
     - 50,329
     - 8,437
     - 59,797

Memories
--------

The frame stores FS0 and FS1 form the north bank and FS2 and FS3 the south bank, each bank
flush with the west edge and with its own edge of the core, so that no narrow row is left
beside a memory, where a row would get no tap. A store's two macros face each other: the
macro pins are all on the left edge on M4, so the west macro of a store is mirrored about
the y axis and its pins face east into a channel of 25 um, where the east macro's pins face
west. The two stores of a bank stand back to back, so that a bank is 183 um wide. The south
bank is also mirrored top to bottom, which brings the read data pins, at the low end of the
macro, to the channel's mouth in both banks.

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - orientation
   * - FS0, FS1 (``g_macro[0]`` to ``g_macro[3]``)
     - north bank, west to east: even half, channel, odd half, then the next store
     - MY, R0
   * - FS2, FS3 (``g_macro[4]`` to ``g_macro[7]``)
     - south bank, in the same order
     - R180, MX
   * - record FIFO (``fakeram_256x128``)
     - north-east corner, flush with the north and east edges
     - R0, pins west
   * - histogram (``fakeram7_256x32``)
     - right below the record FIFO, flush with the east edge
     - R0, pins west

The placement tool puts a macro's pins on the M4 tracks, which can move it up to one track
pitch. A macro that this pushes past the core edge is moved back by one pitch, so that the
banks sit within 48 nm of their edges.

Rows are cut 2 um around every memory (the halo). The channels need no placement blockage:
global placement leaves them nearly empty, and the store multiplexers and the memories'
hold cells sit at the mouths.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - stretch of the edge
   * - lane input, ``clk_lane``, ``rst_lane_n``
     - west
     - M4
     - between the banks, 4 um clear of each
   * - payload, records
     - east
     - M4
     - below the histogram
   * - register ring, ``clk_ring``, ``rst_ring_n``
     - north
     - M5
     - between the north bank and the record FIFO
   * - ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - east of the south bank
   * - ``clk_core``
     - south
     - M5
     - the middle of the edge

Pins use M4 and M5 only, so none lands on a reserved M6 or M7 track.

The pins are frozen at release 1.0, which the chip was given. The pin placer orders the pins
within each stretch by the netlist, and the release 1.1 netlist moved 328 of their 401
rectangles along their edges. The floorplan therefore puts every pin back where release 1.0's
routed block has it, from ``flow/settings/pins.tcl``, which ``scripts/freeze_pins.tcl`` wrote
from that block. ``make check-abstract`` compares the abstract's pins with release 1.0's.

Manufacturability rules
-----------------------

One script of the flow derives the three rules from the installed technology and cell
libraries when the block is built, and writes what it derives into the build folder:

- Reserved tracks. The script reads the block's track grids of M6 (horizontal, 64 nm pitch)
  and M7 (vertical, 64 nm pitch) and takes every fourth track, counted from the first. An
  obstruction of the layer's wire width (32 nm) covers each such track across the whole
  die: 734 of 2,936 M6 tracks and 1,022 of 4,086 M7 tracks in the outline above. The router
  treats an obstruction like metal, so no signal wire, pin or supply shape comes closer than
  the layer's spacing.
- Clock trunks. The global router keeps the clock nets from the root to the last buffer
  before the registers to M5 and M6; the nets at the registers take the signal layers.
- Padding. Every cell with five or more signal pins in its LEF, and every sequential cell
  in its Liberty (flops, latches and clock gates), gets one site of padding on each side in
  detailed placement: 345 of the library's cells.

On the routed block the script's three reports count signal and supply shapes on or beside
a reserved track, trunk wire off M5 and M6 more than 1 um from a pin, and padded cells with
a neighbour closer than one site. Each must read zero.

Power grid
----------

- Rails on M1 and M2 along the rows, 18 nm wide.
- Straps of 1.6 um on M8 (horizontal) and M9 (vertical). They run to the die edge, and the M9
  straps are the block's supply pins. M8 and M9 join with cuts at a 114 nm pitch.
- On M8, VDD and VSS alternate every 5 um, so each net repeats every 10 um.
- On M9, each net has a pair of straps 5 um apart in every 20 um (VSS at x = 6.998 and
  11.998 um, VDD at 16.998 and 21.998 um, and so on). The bumps of the power feed sit on the
  first strap of every other pair.
- Stacked vias from each M9 strap down to every rail and memory supply pin that it crosses.
  The rows' pitch of 270 nm does not follow the reserved M6 tracks, so a stack rises from its
  rail (or the memory's M4 pin) to M5, steps along M5 to the nearest free M6 track, and goes
  on up there. Its column is the free M7 track midway between two reserved ones. Under an
  M8 strap of the other net the step is longer, up to about 1 um, and under one of its own
  net the stack ends on that strap. Every pad of a stack is patched to its layer's least
  area.
- The memories also join the M8 straps that cross them, every 2 um or so, with the two nets
  in alternate columns, because the histogram (8.4 um wide) can fall between two M9 straps
  of one net.

The grid has about 84,000 stacks. The flow checks that all shapes of both nets are joined
at the floorplan, and again with every cell after placement. The static drop is judged by
sign-off, fed at the chip's bumps over the block.

The straps are sized with sign-off's resistances and loads. M8 and M9 have 0.401 ohm per
square, so a 1.6 um strap has 0.25 ohm per um, and the four cuts of a stack from M4 to M8 add
up to about 40 ohm. At the workload, sign-off puts 5.4 mW on each frame-store macro (its
Liberty power and the specification's 3 mW), which is 7.8 mA at 0.7 V. The memories draw
48 mW of the block's 57.5 mW, so the frame stores set the drop.

With each net's straps every 20 um on both layers, the south-west frame store
(``g_macro[4]``) dropped 17 mV on VDD, 2.43% against the specification's 2%. The VDD strap
on M9 nearest to it (x = 17 um) has no bump, since the bumps sit on every other strap. Of the
macro's 7.8 mA, 6.4 mA rose through the stacks under that strap and went 20 um east on the M8
straps at y = 17, 37 and 57 um to the strap with bumps at x = 37 um. The M8 strap at
y = 17 um carried up to 3 mA, the largest current in the grid. We ran sign-off's analysis
of that layout again with the resistance of one layer halved at a time, which split the 17 mV
into about 10 mV on M8, 5 mV on M9, 1.4 mV in the stacks and under 1 mV in the rest. We
changed the grid as follows:

- M8 has twice as many straps. They can't be made much wider, because above 1.805 um the kit
  wants two cuts from below, which the stacks don't have, and 2 um is its widest wire.
- M9 has a second strap of each net 5 um from the first. A grid with 3.2 um M9 straps in
  place of the pairs brought the frame store to 8 mV, but left the rails in the channel
  between the two macros of a frame store (21 um wide) fed by a single VSS strap, 18 um from
  their west end. A clock buffer there dropped 16.5 mV on VSS in the same analysis of that
  grid's layout. The pairs cross every channel with two straps of each net, and feed every
  rail at least every 15 um.

The second strap of each pair doubles the stacks, which take M5 to M7 tracks only in the
straps' columns. On the layout below the block still routed without violations, the three
rule reports read zero, and sign-off's grid, DRC, routing and slack checks passed, with
+97 ps of setup slack at SS (+148 ps before) and +7.7 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - straps every 20 um on M8 and M9 (the last sign-off before the change)
     - 2.43%, 17.0 mV at ``g_macro[4]``
     - 1.88%, 13.2 mV on a channel rail at the south edge
   * - M8 every 10 um, M9 in pairs (IR run on the layout of commit de7cd5b with the grid change)
     - 1.05%, 7.3 mV on a channel rail of FS3 (``g_macro[4]`` 7.2 mV)
     - 0.77%, 5.4 mV at ``g_macro[4]``

The remaining drop leaves room for later changes of the RTL and for the chip's share of the
specification's 2% per rail.

Clocking
--------

Each clock has its own tree of LVT buffers (BUFx4, BUFx8 and BUFx12f, BUFx24 at the root),
sized with M5's wire resistance, since the trunks are routed on M5 and M6. The tree builder
is held to 60 ps of skew, which leaves 20 ps of the 80 ps allowed in each domain for routing.
The core clock enters at the middle of the south edge.

The memories are clocked from the register tree. Their clock pins are taken off before the
tree is built. Each then gets a buffer of its own beside the nearest leaf buffer grown from its
clock net (the core clock port, or the analyzer's clock gate for the histogram), driven from
that leaf's input, so that it is clocked with the flops around it rather than by a tree of its
own. Joined to the leaf itself, the memory's clock pin (25 fF) slowed that leaf's edge past
60 ps at the typical corner. After the tree the SDC is read again, so that the port budgets
count from the mean arrival at the registers.

From release 1.1 the eight frame-store macros and the record FIFO have clock gates of their
own (:doc:`plan`, Power). Such a memory keeps its gate, and the gate is a sink of the core
clock's tree. Before the tree is built the gate is put beside the memory's clock pin, 2.5 um
off the macro's edge, just outside its halo. The tree builder gives each gated net a buffer of
its own beside the gate and balances the gate's latency against the flops', so the memories'
clock arrives within the flops' spread (27.4 ps of skew in the core domain at SS, against
66.1 ps in release 1.0). Joined after the tree beside the nearest leaf buffer, as the
histogram's buffer is, a gate drove up to 120 um of wire to a far memory, and the core skew
came to 83 to 98 ps at SS. The gate's enable is the macro's enable, one level of logic behind
the request and role flops, and its test enable is ``scan_en``, which keeps every memory clock
running in the shift mode as before.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - latency
     - skew of the tree
   * - ``clk_core``
     - 7,134
     - 241 to 252 ps
     - 10.3 ps
   * - ``clk_lane``
     - 1,121
     - 132 to 140 ps
     - 7.7 ps
   * - ``clk_ring``
     - 182
     - 89 to 90 ps
     - 0.9 ps

The memories need 50 ps of hold at every corner on each input. Hold is repaired at the slow
and the fast corner with 5 ps in hand after the tree and after global routing. The routed
block then goes through an ECO stage (``flow/eco.tcl``) on its extracted wires: setup, hold,
slew, capacitance and fanout are repaired, the nets of new, resized and moved cells are routed
again, and the violations before and after are written to ``build/eco``. On the frozen RTL's
layout the ECO found one endpoint 4.7 ps from hold against the 5 ps kept in hand, which the
global route's estimate had met, and left 7.3 ps after 118 delay cells. The delay cells (HB1 to HB4), which are
barred everywhere else with the other sub-unit cells, are allowed in hold repair, and slews
are repaired after it with 10% of the limit kept free, since these cells drive weakly. With
them hold repair after the tree added 2,363 cells; plain buffers had added 7,673 at the
two-column sizing.

Scan
----

All 8,437 flops become scan flops (SDFH, which has only QN, so a chain inverts at every
stage) after the floorplan, with their scan enable on ``scan_en``. After the first global
placement the flow stitches 16 chains by location, each within one clock domain. A
domain's flops are cut into as many vertical stripes of equal count as it has chains, west
to east, and each stripe is walked in bands of 5 um from south to north, alternating
direction. A chain never ends on the first stage of a synchronizer, and its last flop
drives ``scan_out`` through a buffer, in place of the tie that the RTL puts there.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - scan ports
     - length
   * - ``clk_core``
     - 7,134
     - 13
     - 0 to 12
     - 548 or 549
   * - ``clk_lane`` (port capture and FIFO storage)
     - 1,121
     - 2
     - 13, 14
     - 560 or 561
   * - ``clk_ring`` (ring node)
     - 182
     - 1
     - 15
     - 182

Repair buffers ``scan_en`` into a tree to its 8,444 scan and clock gate enables (about 500
buffers in 13 levels). The functional mode holds ``scan_en`` at 0 by case analysis. In the
scan shift mode and in the layout flow it is an input timed on ``clk_core``, with a fifth of
the core period outside the block (2 ns in the shift mode, 235 ps at the functional period in
the flow) and a minimum of 0, so that its tree gets setup and hold repair with the functional
paths and the sign-off times it at the shift clock. Its paths to the lane and ring flops are
crossings, under the bound of one core period of the mode. The tree's latency at SS and FF and
what the tester must allow for are in :doc:`integration`.

Margins
-------

.. list-table::
   :header-rows: 1

   * - margin
     - value
   * - setup uncertainty, 3% of the period
     - 35.3 ps (core), 173.1 ps (lane), 300 ps (ring and every clock in shift mode)
   * - hold uncertainty
     - 10 ps
   * - derates on cells and nets
     - 0.95 early, 1.05 late; 0.90 and 1.10 on the memories, which have a typical view only
   * - setup slack kept in repair, at every stage
     - 100 ps
   * - hold slack kept in repair, at the slow and the fast corner
     - 5 ps
   * - skew bound of the tree builder
     - 60 ps of the 80 ps per domain
   * - crossings
     - one core period of the mode, regardless of clock latency
   * - reset inputs
     - one functional period of the destination, regardless of clock latency
   * - utilization of the routed block
     - 48% within one point

Timing figures from the layout rest on the memories' typical views, derated by 10%, and are
estimates until the memories have views at the slow and fast corners.

18-iteration grade
------------------

The grade (``baskunchak_fec_l18``, :doc:`plan`, 18-iteration grade) is laid out by the same
scripts as ``baskunchak_fec``, with the memories, banks, channels, grid, rules, clock trees
and scan chains placed by the same queries. Only its outline and pins differ, and they are set
in ``flow/settings/baskunchak_fec_l18.tcl``.

Cells
~~~~~

The engine at two columns doubles the vote units and the slots, and the rest of the block is
unchanged. Synthesized cells by unit, without the ten memories:

.. list-table::
   :header-rows: 1

   * - unit
     - ``baskunchak_fec``
     - ``baskunchak_fec_l18``
   * - LDPC engine
     - 24,183
     - 32,466
   * - BCH decoder
     - 9,517
     - 9,477
   * - frame stores
     - 6,532
     - 6,508
   * - lane input
     - 4,169
     - 4,161
   * - analyzer
     - 2,438
     - 2,441
   * - register file
     - 1,578
     - 1,570
   * - framer
     - 1,086
     - 1,020
   * - ring node
     - 784
     - 784
   * - reset synchronizers and top
     - 32
     - 32
   * - total
     - 50,319
     - 58,459

The grade's 58,459 cells lie below the 59,797 of the earlier two-column count above and well
inside the ceiling of 120,000. It has 8,596 flops against 8,444.

Outline
~~~~~~~

The outline is sized by the formula given under Outline above, from the grade's own synthesized
netlist:

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - ``A_syn``, 58,459 standard cells
     - 8,055.7 um2
   * - ``A_scan``, 8,596 flops
     - 626.6 um2
   * - ``g``
     - 10%
   * - ``A_tap``
     - 265.7 um2
   * - ``A_mem``
     - 14,204.4 um2
   * - core, rounded up to whole sites and rows
     - 264.708 x 189.270 um
   * - die
     - 268.704 x 193.050 um (51,873 um2)

Because the engine at two columns had met the clock in synthesis with almost no margin, the
outline was frozen only after the first full pass. In that pass the cell area grew 7.0% from
the scan netlist (8,682.4 um2) to the routed block (9,289.9 um2), below the 10% of the formula,
and the utilization script measured 46.76% after global placement, 46.91% after placement
repair, 47.10% after the clock tree, 47.17% after routing and 47.18% after the ECO. The routed
block lies within one point of 48%, so the outline was frozen as sized. Sized from the measured
7.0% it would have been about 1.2% smaller in area, for another full pass. The die area stands in the
grade's configuration as a goal of at most 51,874 um2 until the locked limits take it.

Pins
~~~~

Every pin keeps its edge, layer and order along the edge from release 1.1, whose pins are
those of release 1.0. ``flow/spread_pins.tcl`` reads ``flow/settings/pins.tcl`` and moves each
pin along its edge by the ratio of the edges' lengths (1.0275 along the north and south edges,
1.0273 along the west and east edges), back onto its layer's pin grid. Pins on the north and
east edges keep their depth from the die's edge. The pins stay in their regions, since the
memories do not grow with the outline. ``scripts/check_pin_order.py`` compares the grade's
abstract with release 1.0's summary edge by edge, and ``scripts/abstract_l18.txt`` holds the
grade's own abstract for a later pin freeze.

Syndrome ring and slots
~~~~~~~~~~~~~~~~~~~~~~~

The ring's 16 positions and the ten slots are placed by the timing-driven global placement in
the central band, as at one column, with no region or fence. The placer forms the ring into a
closed loop of positions in the upper half of the band (positions 0 to 15 in order around it),
with the two vote units below it. ``scripts/ring_placement.py`` reports where each position and
each slot landed, taking a slot's shift registers, which steer its rotator, as its place.

.. image:: ring_l18.png
   :width: 600

The picture is the placed grade of run 11 (``python3 scripts/ring_placement.py
build/l18/place/place.def --picture doc/ring_l18.png``): ring flops coloured by position, each
slot's read (R) and write (W) shift registers, the flip registers of the two vote units (V) and
the memories in green. The write rotators sit beside the positions that they write: for seven of
the ten slots, position ``r - 2`` is the nearest or second nearest of the 16. The read rotators
sit between the ring and the vote units, 27 to 60 um from the position that they read, because
each drives 128 inputs of its vote unit. The loop's two cycles meet the clock with room to spare
in this placement (run 11, Loop timing), so no placement guide was added.
