Release 1.3 base: spare cells at both levels
============================================

Release 1.3 adds spare cells to the base layers of ``baskunchak_fec`` and
``baskunchak_fec_l18``, so that a later logic fix is a change of metal and vias only. The RTL,
the outline, the pins and the constraints are release 1.2's. This record gives the spare
layout, the trials that shaped it and the one whole sign-off of each base.

Spare layout
------------

The place stage creates the spares after the first global placement and the chain stitching
and before the clock tree (floorplan notes, Spare cells). Three trials on the placed block
decided the layout:

.. list-table::
   :header-rows: 1

   * - trial
     - clusters
     - share of placed cell area
     - largest distance to a spare of some kind
     - logic cells beyond 13.5 um
   * - grid points within 4 um of a macro dropped
     - 92
     - 2.37%
     - 22.1 um
     - about 2,000 for each kind
   * - such points moved off the macro, up to half a pitch
     - 120
     - 3.10%
     - 16.7 um
     - 100 to 191
   * - moved up to a quarter pitch, 2.5 um clearance (kept)
     - 110
     - 2.84%
     - 21.2 um
     - 59 to 263

The first layout left whole strips along the south bank and in the frame-store channels
without a cluster, since their grid points fell just inside a macro's clearance. The second
reached them but added ten clusters beside macros for little gain. The kept layout reaches the
strips beside the macros for 0.5% more area than the first. Its farthest cells are port and
load buffers at the core's south edge beside one frame-store macro, and the lane input's port
buffers at the west edge. The grade has 120 clusters (2.69%).

The first full build failed the sign-off's netlist reader: each tie net had the name of its
tie cell, and a Verilog netlist holds both in one scope. The nets were renamed with ``_low``
(commit 330ca50) before the runs below.

Sign-off of each base
---------------------

``make signoff-level SIGNOFF_ARGS="--record -j 7"`` (the base's sign-off, since named
``signoff-base-level``) ran once for each level in its own fresh clone of commit 330ca50, the
two side by side at seven threads each. Each rebuilt every stage, built the views, ran the own
checks and the sign-off command.

.. list-table::
   :header-rows: 1

   * - level
     - own checks
     - sign-off
     - routed DEF, SHA-256
   * - ``baskunchak_fec``
     - 12 of 12 pass
     - ``SIGNOFF PASS``, 28 passed (76 min)
     - ``e3fd9cb8...b3bb6af9bead``
   * - ``baskunchak_fec_l18``
     - 13 of 13 pass
     - ``SIGNOFF PASS``, 28 passed (75 min)
     - ``56675e92...b375df204f2275c0259``

::

    SIGNOFF PASS baskunchak_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS baskunchak_fec_l18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

These routed DEFs are the start of the ID change. The working build, made at four threads,
gave the same two DEFs byte for byte. ``make equivalence-routed`` proves the routed netlist of
``baskunchak_fec`` with its spares equal to the RTL (eqcheck, 3 minutes); it was run on the
working build, not in the clone.

.. list-table::
   :header-rows: 1

   * - figure
     - ``baskunchak_fec`` 1.2
     - base 1.3
     - grade 1.2
     - grade base 1.3
   * - setup slack, func at SS
     - +0.150 ns
     - +0.179 ns
     - +0.166 ns
     - +0.166 ns
   * - hold slack at FF, at SS
     - +8.0, +30.0 ps
     - +7.6, +30.8 ps
     - +6.5, +21.0 ps
     - +6.9, +26.0 ps
   * - core clock skew at SS (own check)
     - 27.4 ps
     - 29.9 ps
     - 32.9 ps
     - 19.5 ps
   * - utilization, routed (own check)
     - 47.36%
     - 47.75%
     - 47.18%
     - 47.61%
   * - cell area (sign-off)
     - 8,118.6 um2
     - 8,303.3 um2
     - 9,289.9 um2
     - 9,503.7 um2
   * - placed cells
     - 57,060
     - 58,881
     - 65,168
     - 67,382
   * - SLVT share
     - 2.7%
     - 3.1%
     - 1.8%
     - 5.1%
   * - power at the workload
     - 39.3 mW
     - 39.2 mW
     - 38.9 mW
     - 38.9 mW
   * - static IR drop, worst rail
     - 0.68%
     - 0.64%
     - 1.08%
     - 1.21%
   * - DRC judged markers, LVS, routing
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The spares are 2,310 cells at ``baskunchak_fec`` (1,760 spares and 550 ties) and 2,520 at the
grade, and add 0.4 points of utilization, close to the plan's 47.7% (47.6% at the grade). The
routed block has 1,821 more cells than release 1.2's (2,214 at the grade), so repair placed
some 500 fewer buffers than before. Power did not rise, since the tied spares do not switch.
Setup and hold moved within the scatter of a new placement. Both records were renewed in
``runs/signoff.csv``. Timing and power through the memories rest on their typical views and are
estimates.

The floorplan check counts chained flops equal to scan flops on both routed blocks (8,444 and
8,596), and the scan shift run passes at both levels: the spare flops, plain ``DFFHQNx1``, are
in no chain (review row E1).

Mutant 13 of the grade
----------------------

Mutant 13 of the grade (bit 12 of the flip sum inverted) survived release 1.2, since no
codeword in the cases flipped 4,096 bits in one decode. The flip rule gives no bound below
4,096: at two columns a step's flips land after the next step's reads, so two columns that
share three block rows can flip together on one syndrome, and flip back and forth over the
iterations. A received word whose syndrome fills whole block rows makes every bit of a column
see the same count, so columns flip whole. Among the 65,536 such syndromes, 488 pass 4,096
flips at the grade's limit-set settings (up to 37,632); at one column the largest is 1,664. The
grade's limit set gained the word that fills block rows 0, 3 to 8 and 10 to 15 (1,152 parity
errors): it flips 10,880 bits in 18 iterations and passes 4,096 and 8,192 at steps of both
parities. Its decode takes 2,454 cycles, so the longest decode is unchanged. The mutant check of
the grade then kills all 30 mutants (was 29), 18 of 20 in control logic as before, with
coverage unchanged (commit a51e932). The base sign-off above ran before that commit, so its
mutant figures are release 1.2's.

Not run
-------

- The equivalence of the grade's routed base with the RTL (only ``baskunchak_fec``'s).
- The spare distance script on the routed blocks is a report; it fails its 13.5 um bound at
  both levels (floorplan notes, Spare cells) and is not a sign-off step.
