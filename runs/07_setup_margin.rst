Setup margin, scan enable timing and the outline goal
=====================================================

Setup slack in the functional mode at SS fell from +0.148 ns (runs/04) to +0.071 ns
(runs/05), and run 05 named three possible causes without telling them apart: the RTL change
of review item R13, the paired M9 straps with their via stacks on M5 to M7, and the move of
the last hold repair from the routing stage into the ECO stage. This run record gives the
controlled comparison that settles it, the fix, and the whole sign-off that followed. The same
sign-off is the first with the frozen outline among the locked limits (a goal of at most
49,146 um2 of die) and with ``scan_en`` timed in the shift mode.

Comparison
----------

Each layout below was built from a clean checkout at eight threads and timed by
``signoff run --only slack`` (functional mode at SS for setup, at FF for hold). Layouts built
twice from the same commit at the same thread count came out identical, and the run-04 commit
gave exactly the figures of run 04, so the differences below are those of the inputs alone.

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - power grid
     - last hold repair
     - setup, func SS
     - hold, FF
     - SLVT share
   * - fcdba6f (as run 04)
     - before R13
     - run 04
     - routing stage
     - +0.1476 ns
     - +0.0065 ns
     - 13.5%
   * - fcdba6f with the R13 RTL
     - R13
     - run 04
     - routing stage
     - +0.0778 ns
     - +0.0073 ns
     - 2.0%
   * - 671d60c with the run-04 grid
     - R13
     - run 04
     - ECO stage
     - +0.0778 ns
     - +0.0073 ns
     - 2.0%
   * - 671d60c (as run 05)
     - R13
     - paired M9 straps
     - ECO stage
     - +0.071 ns
     - +0.0074 ns
     - 1.4%
   * - 671d60c with 100 ps kept in repair
     - R13
     - paired M9 straps
     - ECO stage
     - +0.167 ns
     - +0.0086 ns
     - 3.2%

The second and third layouts agree to the last digit (and in their cell counts, 58,481 each),
so moving the hold repair into the ECO
stage changed nothing. The grid cost 7 ps. The RTL change cost 70 ps, although the worst
paths lie in the engine's syndrome loop, which R13 does not touch.

Cause
-----

The repair tables of the routing stage show how. After the clock tree, the global route's
estimate of the run-04 design started with no endpoint short of the setup target, and one
round of sizing took it to +105 ps, where the repair stopped. The R13 design, placed a little
differently, started with 150 endpoints short by up to 25.6 ps. Sizing took it to +43 ps, and
the rounds of buffering and logic rebuilding that followed, which also recover area and
leakage, gave slack back down to +17 ps before the repair ended at +31 ps:

::

    fcdba6f:
            0 |  0 |     0 |   0 | ... |   12.591 |     0.0 |   0 | u_engine.d_write_data\[72\]$_DFFE_PP_/D
           1s |  0 |  7409 |   0 | ... |  105.379 |     0.0 |   0 | u_engine.u_figures.u_flip_count.group_count\[8\]$_DFF_P_/D
    with R13:
            0 |  0 |     0 |   0 | ... |  -25.623 | -1330.2 | 150 | u_engine.d_write_data\[137\]$_DFFE_PP_/D
           1s |  0 |  7355 |   0 | ... |   43.233 |     0.0 |   0 | u_engine.u_figures.stats_corrections\[15\]$_DFFE_PP_/D
           5r | 114 | 18864 | 115 | ... |  17.001 |     0.0 |   0 | u_engine.g_vote\[0\].u_vote.flips\[100\]$_DFF_P_/D
          30f | 124 | 22994 | 121 | ... |  31.341 |     0.0 |   0 | u_engine.d_write_data\[6\]$_DFFE_PP_/D

The repair aims at the setup margin that it is given, which was zero, and spends whatever lies
above it on area and leakage, mostly by changing cells to a higher threshold voltage. That is
also why the SLVT share fell from 13.5% to under 2%. Whether a run ended near 150 ps or near
70 ps therefore depended on whether the global route's first estimate after the tree showed a
violation, and that is an accident of placement.

Wires play little part. On the 200 worst endpoints of the run-05 layout, with extracted wires,
the cells take 472 ps of a path on average and the wires 11 ps. The worst path runs through
eight AO32 stages of the circulant rotator, two full adders and the vote logic. The via stacks
of the paired straps, which take M5 to M7 tracks in the straps' columns, account for the 7 ps
between the two grids. We keep the grid, since it holds the static drop at 1.03% (VDD) and
0.77% (VSS) of the specification's 2%.

Fix
---

Every repair step (placement, clock tree, routing and ECO) now keeps 100 ps of setup slack in
hand (``setup_margin`` in the placement settings), 8.5% of the core period. On the run-05
inputs the ECO stage's extracted slack rose from +46.9 to +152.7 ps and the sign-off slack
from +0.071 to +0.167 ns, at 3.2% SLVT and the same utilization (47.69% after the ECO against
47.68%).

Scan enable
-----------

The shift mode held ``scan_en`` at 1 by case analysis, so no sign-off run timed its tree. It is
now an input on ``clk_core`` in the shift mode, with 2 ns of the 10 ns period outside the block
and a minimum of 0, the same constraint that the layout flow has always repaired against at
the functional period. Its paths to the lane and ring flops are crossings under the bound of
one core period of the mode. Timing it on all three clocks was tried in the flow first and
dropped: at the functional periods the lane budget and the lane clock's latency counted into
the crossing bound into the core flops, lane and ring had no common period, and hold repair
put delay cells on the tree's trunk, which left 2 ps of setup on the enable's paths.

On the layout with 100 ps kept in repair, ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions`` passed (35 minutes), with the enable's
worst setup slack in the shift mode at +7.39 ns (SS) and the functional setup slack at
+0.167 ns.

Memory clock buffers
--------------------

The first whole sign-off of these changes (commit 73a6e0e) failed the project's skew check:

::

    clk_core     ss   7151 sinks (10 memories)  arrival   225.0 to   314.7 ps  skew  89.7 ps
      latest   u_frame_stores.g_macro[1].u_sram.u_macro/clk
      memories   236.2 to   314.7 ps, flip-flops   225.0 to   253.8 ps
    Error: check_skew.tcl, 87 clk_core skew 89.7 ps over 80 ps at ss

Each memory's clock pin hangs on a buffer of its own beside the nearest leaf of the register
tree, and that buffer took the leaf's size. The new margin changed the placement, the two
memories of frame store 0 got BUFx4 leaves, and their clock came 61 ps after the
latest flop. Making the tree's cells untouchable by repair was tried first and changed nothing,
since no repair had resized them. The memory clock buffers are now always BUFx12f, the largest
of the tree's leaf sizes. On the same inputs the spread fell to 66.1 ps at SS and 59.4 ps at
FF, with the ECO stage's extracted setup slack at +145.3 ps and hold at +9.4 ps.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ff927f9 at eight threads:
every stage to GDS, the views, the project's own checks and the whole sign-off, in 60 minutes
(the first whole sign-off below shared the machine for part of it). Stage times:
synthesis 23 s, floorplan 4 s, rules and power grid 6 s, scan swap 1 s, global placement 49 s,
placement 41 s, clock trees 137 s, routing 170 s, ECO 85 s, finish 60 s, views 162 s; the
sign-off command took 45 minutes. It wrote ``runs/signoff.csv``.

::

    PASS views (168 s)
    PASS scan_shift (12 s)
    PASS four_state (0 s)
    PASS rule_reports (13 s)             reserved tracks 0, clock trunks 0, padding 0
    PASS utilization_routed (3 s)        47.61 % (target 48.0 %), SLVT 3.36 % of 58718 cells
    PASS utilization_by_stage (10 s)
    PASS clock_skew (38 s)               clk_core 66.1 ps, clk_lane 7.8 ps, clk_ring 1.4 ps at SS
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  mutants      2 of 2 items passed, 2069 s
            note: survivor 102 (control): rtl/ring_core_handshake.sv:72: ...
            note: survivor 108 (control): rtl/bch_decoder.sv:83: 'state == PASS2' stuck at 1, ...
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS baskunchak_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole sign-off, of commit 73a6e0e, gave ``SIGNOFF PASS`` from the sign-off command
with the same figures as the comparison layout above (setup +0.167 ns, hold +0.0086 ns), but
failed the own skew check (89.7 ps), so it did not sign the block off. The goal on the die
area passed in both (49,145 um2 against at most 49,146).

Utilization and SLVT share after each stage, as the check prints them:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - SLVT share
     - cells
   * - global placement
     - 46.88%
     - 1.38%
     - 54,903
   * - placement (repaired, before the tree)
     - 47.00%
     - 2.10%
     - 55,103
   * - clock trees and hold repair
     - 47.52%
     - 1.45%
     - 57,830
   * - routing
     - 47.60%
     - 3.37%
     - 58,585
   * - ECO (the routed block)
     - 47.61%
     - 3.36%
     - 58,718

The routed block lies within the utilization window (48% within one point). Run 05's
README gave its global placement figure, 46.9%, as the routed one; its routed block measured
47.68%.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/05 (1e885b0)
     - this run (ff927f9)
   * - setup slack, func SS / TT / FF
     - +0.071 ns / \- / \-
     - +0.160 / +0.353 / +0.395 ns
   * - hold slack, FF / SS
     - +0.0074 / +0.029 ns
     - +0.0092 / +0.030 ns
   * - setup slack, shift SS
     - +0.735 ns
     - +0.804 ns
   * - ``scan_en`` to its enables, SS / FF (views)
     - not timed
     - 113.6 to 501.0 / 70.1 to 288.0 ps
   * - IR drop, VDD / VSS
     - 1.03% / 0.77%
     - 1.034% / 0.766% (7.24 / 5.36 mV)
   * - clock skew, core (own check, SS / FF)
     - 64.7 ps / \-
     - 66.1 / 59.4 ps
   * - clock slew at TT
     - 28.5 ps
     - 28.6 ps
   * - synthesized cells, routed cells, cell area
     - 50,334, 59,081, 8,269 um2
     - 50,334, 58,718, 8,238 um2
   * - utilization (routed), SLVT share
     - 47.68%, 1.4%
     - 47.61%, 3.4%
   * - power at the workload
     - 58.3 mW
     - 58.3 mW (48.1 mW in the memories)
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%

The static drop leaves 0.97 points of the 2% on VDD and 1.23 points on VSS for the chip's
grid. The two control mutants of run 05 still survive the sign-off's check, which runs only
the bench that it allows. Mutant 108 is caught by the drain read check in CI, and no output
of its module can show mutant 102 (runs/06). DRC ran on 103 of the die's 513 windows, as the
sign-off draws them, and the router ended with no violation.
