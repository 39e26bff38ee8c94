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
what the tester must allow for are in :doc:`integration`, Scan.

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that a logic fix found
after tape-out needs new metal and via masks only. The flow adds them in the place stage
(``flow/spares.tcl``, settings in ``flow/settings/spares.tcl``), after the first global
placement and the chain stitching and before the clock tree, so the synthesized netlist and the
chains stay as they are.

Spares come in clusters of 16 cells and their five ties. The mix is chosen for fixes in the
block's control and datapath logic: inverters and NAND, NOR, AOI and OAI gates for a changed
condition or decode, XOR and XNOR for a compare or parity bit, and AND, OR and a buffer for the
rest. All are cells that synthesis and repair already use. The gates and the flop are RVT and
the ties LVT, and none is SLVT.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``BUFx2``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``DFFHQNx1``, without scan
     - 1
   * - ``TIELOx1``, holding the inputs
     - 5

The spare flop has no scan input. The scan checks count every scan flop as a chain member, and
a spare scan flop would stand outside every chain with its scan input tied. The spares are added
after the scan swap, so the swap does not reach it.

- Every input is tied low by a tie cell of its own cluster, with at most eight inputs to a
  tie. Outputs are left open.
- The gates, the ties and the tie nets are ``dont_touch``, so repair, buffering and fill leave
  them.
- The flop is left free, because the tree builder stops on a ``dont_touch`` flop. Its clock
  and data pins are on a tie net, so no clock tree reaches it.
- Spares are in no scan chain and no clock tree.
- The padding rule applies to spares as to any other cell. ``AOI22x1``, ``OAI22x1`` and the flop
  get one site on each side.
- Spares are placed, not fixed. Legalization in the later stages moved 37 spare and tie cells
  along their rows, by at most 0.43 um (47 by at most 0.38 um at the grade).

The clusters are placed as follows:

- On a grid of 19 um, starting 9.5 um in from the core's lower left corner.
- A grid point within 2.5 um of a memory or of the core's edge moves to the nearest point
  clear of both, searched in 1 um steps up to 4 um (a quarter pitch in whole um) in x and y.
  A point deeper inside a memory, with no such point in reach, is dropped. The row of points
  above the south bank moves 2 um north, off the memories' top edge, at both levels.
- Two more at the mean place of the flops of each control unit: the register file, the ring
  node, the engine control, the store control, the analyzer and the BCH solver. They lie 4.75 um
  above and below that place, moved clear of the memories where needed.
- A cluster's cells lie in one row of about 7.7 um from 2.4 um west of its point, each tie
  ahead of the cells that it holds. The flop, XOR and XNOR stand at the row's east end, about
  4.7 um east of the point.

The flow's spare report (``build/place/spares.rpt``) gives the counts and the area. The share is
taken against the standard cells of the place stage when the spares are added, before port
buffers, repair and the tree, so on the routed block it is a little lower.

.. list-table::
   :header-rows: 1

   * -
     - ``baskunchak_fec``
     - ``baskunchak_fec_l18``
   * - grid points kept, of 140
     - 98
     - 108
   * - clusters
     - 110
     - 120
   * - spare cells
     - 1,760
     - 1,920
   * - tie cells
     - 550
     - 600
   * - area of spares and ties
     - 227.0 um2
     - 248.0 um2
   * - share of the standard-cell area
     - 2.84% of 8,024.6 um2
     - 2.69% of 9,224.1 um2

At ``baskunchak_fec`` the north bank starts at y = 139.2 um, so the grid row at 144.4 um lies
5.2 um inside it and is dropped outside the channels. At the grade the bank starts at 144.3 um,
and the same points move about 3 um off its edge.

``scripts/spare_distance.py`` reads the components of a placed or routed DEF. For each spare
kind it takes the Euclidean distance from the centre of every logic cell (every standard cell
but spares, their ties, fill, decap and taps) to the centre of the nearest spare of that kind.
It fails when any kind's largest distance exceeds its bound, 13.5 um by default, since no point
is more than 19/√2 = 13.4 um from a point of a 19 um grid. The figures below are from the placed
and the final routed DEF of each level in the release 1.3 base build, in um, each the range over
the 13 kinds. On every DEF the largest distance and the most cells beyond 13.5 um are those to
a spare flop.

.. list-table::
   :header-rows: 1

   * - DEF
     - logic cells
     - largest
     - 95th percentile
     - cells beyond 13.5 um
   * - ``baskunchak_fec``, placed
     - 54,938
     - 15.31 to 21.15
     - 11.19 to 11.44
     - 59 to 263
   * - ``baskunchak_fec``, routed
     - 56,571
     - 15.31 to 21.15
     - 11.18 to 11.43
     - 64 to 279
   * - ``baskunchak_fec_l18``, placed
     - 63,809
     - 14.07 to 17.56
     - 10.90 to 11.20
     - 11 to 81
   * - ``baskunchak_fec_l18``, routed
     - 64,862
     - 14.07 to 18.11
     - 10.92 to 11.20
     - 12 to 82

The script fails at its default bound on all four DEFs. The cells beyond it, at most 0.5% of
the logic cells, lie nearly all beside the memories and along the core's edge. The figures
below are for the spare flop on the routed DEFs:

- At ``baskunchak_fec`` the farthest are port and load buffers at the core's south edge beside
  the east side of ``g_macro[7]`` (x = 187 to 190 um), up to 21.15 um from a spare flop. The
  grid points at x = 182.5 um lie 2.5 um inside that memory and are dropped, so this strip is
  reached from the column at 201.5 um.
- Also at ``baskunchak_fec``, the logic along the south side of the north bank and at the south
  ends of its channels (y = 133 to 142 um) is up to 16.9 um from a spare flop, since the grid
  row there is dropped. Of the 279 cells beyond 13.5 um, 204 lie within 10 um of a memory.
- The clock gates of ``g_macro[4]`` and ``g_macro[0]``, at the core's south and north edges
  beside those memories, are up to 18.55 um from a spare flop (18.11 um at the grade, the
  grade's farthest cell).
- The lane input's port buffers along the west edge (x = 2.2 um, y = 59 to 80 um) are up to
  16.7 um from a spare flop (16.9 um at the grade), since the flops of the column at 11.5 um
  stand 4.7 um east of it. At the grade they are 65 of the 82 cells beyond 13.5 um, and only 9
  of the 82 lie within 10 um of a memory.

The script was seen to fail on a copy of the placed DEF of ``baskunchak_fec`` with four
neighbouring clusters removed (28.81 um against a bound of 22 um, which the unchanged DEF
passes with 21.15 um). It also stops on a copy without spares, on one with a location that
does not parse and on one with an unplaced cell.

Metal-only changes
------------------

A metal-only change is the stage ``id_eco`` of the flow (``flow/id_eco.tcl``,
``flow/id_eco_route.tcl``, ``flow/splice_nets.py`` and ``flow/id_eco_finish.tcl``, settings in
``flow/settings/id_eco.tcl``), with its own folder ``build/id_eco`` beside the base's stages, so
that it never writes a database that a check of the base reads. It starts from the base's routed
block (``build/final``) and takes these steps:

- The patch's gates are wired from the free spares nearest to the read data flops. Each used
  input leaves its tie net and joins the patch's net, each output drives a new net, and each
  changed bit's D input takes the output of its XOR. No cell is added, removed, moved, resized or
  flipped. The nets whose connections change are the patch's nets (``patch_nets.txt``).
- In a scratch session read from the patched DEF, every net outside the patch becomes special
  wiring with exactly its routed shapes, so that the router treats it as fixed metal. The
  router otherwise moves neighbours and clock trunks, which neither FIXED wiring nor
  ``dont_touch`` prevents.
- The patch's nets lose their wires and are routed alone on M2 to M7, with three times the
  layers' spacing from every other shape. At the minimum spacing, a first trial added 0.7 fF of
  coupling to a clock trunk and moved the arrival at its registers by half a picosecond. The
  reserved tracks stay blocked, since the DEF carries their obstructions.
- Only the patch's nets are taken from the scratch session: their entries replace the patched
  DEF's, and the spacing rule is dropped, since their wires are legal under the default rules.
  Every other line of the DEF is the base's.
- The spliced DEF is read back, written as the block's database and netlist and timed at the
  slow and fast corners; the GDS is streamed from it as for the base.

The views, the rule reports, the skew and memory gate checks, the scan shift run and the
sign-off read the changed block through make variables (``ID_BLOCK`` in the Makefile), and the
RTL runs take the patched copy's description. The sign-off's frozen check holds M8 and M9
with the base layers, pins, outline and clock tree. It does not hold M1: its held layer covers
every via shape on that layer, and every pin of the kit's cells is on M1, so each spare pin that
the change uses gains a V1 cut whose enclosure lies on M1. Three checks are the change's own:

- ``scripts/check_layer_xor.py`` holds the M1 mask: the XOR of M1 between the base's GDS and
  the changed one, over every datatype of the layer (drawing and pin texts), must be empty.
- ``scripts/mask_report.py`` lists every layer and datatype whose XOR between the two GDS files
  is not empty: the masks that the change needs. It judges nothing, and fails only when it
  cannot read a file or a layer.
- ``scripts/compare_slack.py`` compares setup and hold at every endpoint of the two blocks,
  both read from their DEF (``scripts/endpoint_slack.tcl``). It sets apart the pins on paths
  through the patch's nets and fails if the worst setup or hold slack moves by more than 1 ps, or
  the hold slack of any other endpoint does, since a metal-only change cannot mend hold.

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
