Release 1.1: memory clock gates
===============================

Release 1.1 cuts the block's power at the workload with the function, port timing, outline
and pins of release 1.0. Release 1.0 drew 58.3 mW, and 18.8 mW of it went to clock edges at
memories in cycles where they were idle (runs/09_power_diagnosis.rst). Each frame-store macro
and the record FIFO now sits behind a clock gate of its own, opened by its enable. This record
gives the layout work that the gates needed, the whole sign-off and the release run, and every
figure of release 1.0 beside the new one.

RTL
---

``sram_frame`` and ``sram_record`` put a ``clock_gate`` in front of the macro's clock pin,
with the macro's enable as the gate's enable and ``scan_en`` as its test enable. Nothing else
changed. A disabled macro neither reads nor writes and holds its read data, so the ports and
every register outside the wrappers see the same values in the same cycles. The bench of
release 1.0 passed unchanged (17 of 17 runs in the sign-off's bench check), and so did the
four-state run and the drain read check. The mutant check drew the same survivors as before
(102 and 108, runs/06) and passed at 100% and 90%.

Clock tree
----------

Each attempt below was a layout of the same RTL at eight threads, with the project's skew check
on the routed block (arrival spread of each domain at SS, memories included, limit 80 ps).

.. list-table::
   :header-rows: 1

   * - layout
     - memory gates
     - core skew, SS
     - memories
     - flops
   * - 1
     - beside the nearest leaf after the tree, driven from its input (the memory buffer's
       place), at ICGx8DC
     - 83.3 ps
     - 245.7 to 315.0 ps
     - 231.7 to 275.8 ps
   * - 2
     - as 1, the gate beside the memory's pin
     - 82.2 ps
     - 245.3 to 313.6 ps
     - 231.3 to 292.6 ps
   * - 3
     - as 2, driven from one level further up the tree
     - 82.9 ps
     - 219.6 to 286.9 ps
     - 233.8 to 302.5 ps
   * - 4
     - as 1, the net to the memory held to M5 and M6
     - 81.8 ps
     - 245.2 to 313.8 ps
     - 231.9 to 275.6 ps
   * - 5
     - as 4, the driver of the leaf's input net raised to BUFx12f
     - 69.3 ps
     - 239.4 to 299.2 ps
     - 229.9 to 263.1 ps
   * - 6
     - as 5 without the M5/M6 hold, pins frozen at release 1.0
     - 93.8 ps
     - 228.5 to 316.8 ps
     - 223.0 to 256.4 ps
   * - 7
     - as 6, each gate tried on up to three levels by estimated arrival
     - 97.6 ps
     - 202.6 to 294.8 ps
     - 223.0 to 300.2 ps
   * - 8
     - sinks of the tree, beside the memory's pin before the tree is built, at ICGx8DC
     - 32.9 ps
     - 257.7 to 273.2 ps
     - 239.8 to 273.4 ps
   * - 9
     - as 8, at the synthesized size
     - 27.4 ps
     - 251.8 to 266.9 ps
     - 241.4 to 268.7 ps

In layout 1 the gate took the place of the buffer that release 1.0 gives each memory beside the
nearest leaf of the register tree. The timing path showed where the memory's edge went:

::

    clkbuf_4_0__f_clk_core/Y (BUFx8_ASAP7_75t_L)            35.8 fF  68.0 ps   70.6   246.4
    u_frame_stores.g_macro[4].u_sram.u_clock_gate.u_icg/GCLK  40.0 fF  67.9 ps   35.8   282.3
    u_frame_stores.g_macro[4].u_sram.u_macro/clk                      132.7 ps   56.7   339.0

Four frame-store macros hang on one leaf's input net, whose BUFx8 drove the gates' clock pins
(5.7 fF each, against 2.3 fF for a BUFx12f), and the far macros' pins lie 60 to 120 um from the
nearest leaf, a wire of up to 57 ps. The router had already put that wire on M5 and M6
(layout 4 changed nothing). Moving the wire onto the tree's net, with the gate beside the pin
(layouts 2 and 3), slowed the flops under that net instead. Raising the loaded driver
(layout 5) passed at 69.3 ps, but its first whole sign-off failed the abstract check: the pin
placer orders pins within their stretches by the netlist, and 328 of the 401 pin rectangles
had moved. With the pins frozen (below) the placement changed and the same method gave
93.8 ps, and choosing each gate's level by the placement estimate (layout 7) failed as well,
since the estimate put the far memories 117 ps late where the routed block has 60 ps, and the
gates it moved up loaded the upper nets.

Layouts 8 and 9 leave each gate where the synthesized netlist has it, as a sink of the core
clock's tree, and place it beside the memory's clock pin, 2.5 um off the macro, before the tree
is built. The tree builder gives each gated net a buffer beside the gate and balances the
gate's latency against the flops', as it does for the engine's and the BCH decoder's gates.
The core skew fell below release 1.0's (66.1 ps). Repair sized the gates down to ICGx1 and
ICGx2, since they now drive only the tree's buffer, so layout 9 leaves them at their
synthesized size.

Pins
----

``scripts/freeze_pins.tcl`` wrote ``flow/settings/pins.tcl`` from release 1.0's routed block:
one ``place_pin`` command per pin with its layer, centre and size. The floorplan runs the pin
placer as before and then puts every pin back from that file. ``make check-abstract``, which
compares the abstract's die, pins (names, directions, layers and rectangles) and reserved-track
openings with release 1.0's, failed on layout 5 with 656 differences and passes on layout 9:

::

    abstract: pass, equal to scripts/abstract_release_1.0.txt in 2793 lines: 403 pins with 628 rectangles, openings 734 on M6, 1022 on M7

Clock trunk report
------------------

The rule report on the clock trunks counted 6 pieces of M3 and M4 on layout 1, each at the
clock pin of an ICGx8DC, whose M2 pin is 2.1 um long. The report measured pin access from the
pin's centre with a reach of 1 um, so an access at the end of that pin counted as trunk wire.
It now measures the reach from the pin's shapes. With no reach it counts 1,489 pieces on
layout 9, so it still sees every piece of wire off M5 and M6 near a pin.

Whole sign-off
--------------

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 14a5c06 at
eight threads, from synthesis to GDS, the views, the project's own checks and the whole
sign-off, in 57 minutes 25 seconds. A CI run shared the machine for its first ten minutes and a
DRC run with another seed (below) for the rest. Stage times: synthesis 15 s, floorplan 3 s,
rules and power grid 5 s, scan swap 1 s, global placement 22 s, placement 20 s, clock trees
78 s, routing 132 s, ECO 42 s, finish 31 s, views 107 s. The sign-off command took 47 minutes
and wrote ``runs/signoff.csv``. The layout is byte for byte that of layout 9 (same routed DEF), on whose filled database
(``RULES_STAGE=final``) the three rule reports also read zero.

::

    PASS views (111 s)
    PASS abstract_release (6 s)
    PASS scan_shift (10 s)               16 chains
    PASS rule_reports (13 s)             reserved tracks 0, clock trunks 0, padding 0
    PASS utilization_routed (2 s)        47.36 % (target 48.0 %), SLVT 2.65 % of 57060 cells
    PASS clock_skew (37 s)               clk_core 27.4 ps, clk_lane 6.5 ps, clk_ring 1.5 ps at SS
    PASS memory_gates (36 s)
    PASS  power        5 of 5 items passed, 1197 s
            total: 39.33 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  mutants      2 of 2 items passed, 2150 s
    PASS  goals        3 of 3 items passed, 0 s
            power_mw: 39.329 (at most 48)
    SIGNOFF PASS baskunchak_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Memory gates at SS (``make memory-gates``, run 10): every gate stands 2.6 to 4.1 um from its
memory's clock pin, with one tree buffer between them. The gating check on the enables has
+337 ps of setup and +293 ps of hold or more at SS, and +680 ps and +139 ps or more at FF. The
memories' clock arrives at 251.8 to 266.9 ps at SS, inside the flops' 241.4 to 268.7 ps.

Power
-----

``scripts/power_groups.py`` on the sign-off's power report of run 10 (same workload, corner and
window as runs/09):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0, run 08 (mW)
     - release 1.1, run 10 (mW)
   * - memories, stated power
     - 26.000
     - 26.000
   * - memories, timing views
     - 22.103
     - 3.261
   * - clock tree buffers
     - 2.102
     - 2.076
   * - clock gates
     - 0.005 (4)
     - 0.010 (13)
   * - registers
     - 4.697
     - 4.687
   * - logic and its buffers
     - 3.405
     - 3.294
   * - block
     - 58.312
     - 39.329
   * - internal, switching, leakage
     - 26.631, 4.355, 1.325
     - 7.824, 4.184, 1.321

Each frame-store macro is still enabled in 9.28 to 9.74% of the core cycles and now sees
clock edges in the same share (9.3 to 9.7%); the record FIFO is enabled in 0.08% and clocked in
0.1%, and the histogram is unchanged (0.18% and 0.5%). A frame-store macro's view now draws
0.369 to 0.383 mW instead of 2.44 mW. The rest of the memories' power is the specification's
26 mW and the views' leakage (1.29 mW), which no clock gate moves.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 07 and 08)
     - release 1.1 (run 10)
   * - setup slack, func SS / TT / FF
     - +0.160 / +0.353 / +0.395 ns
     - +0.150 / +0.300 / +0.356 ns
   * - setup slack, shift SS
     - +0.804 ns
     - +0.796 ns
   * - hold slack, FF / SS
     - +0.0092 / +0.030 ns
     - +0.0080 / +0.030 ns
   * - clock skew, core / lane / ring (own check, SS)
     - 66.1 / 7.8 / 1.4 ps
     - 27.4 / 6.5 / 1.5 ps
   * - clock skew, core (own check, FF)
     - 59.4 ps
     - 18.3 ps
   * - clock slew, TT
     - 28.6 ps
     - 27.1 ps
   * - utilization after global placement, placement, tree, routing, ECO
     - 46.88, 47.00, 47.52, 47.60, 47.61%
     - 46.88, 47.01, 47.24, 47.34, 47.36%
   * - SLVT share
     - 3.4%
     - 2.7%
   * - cells, synthesized / routed
     - 50,334 / 58,718
     - 50,309 / 57,060
   * - cell area
     - 8,238 um2
     - 8,119 um2
   * - die
     - 49,145 um2
     - 49,145 um2, same pins and abstract
   * - IR drop, VDD / VSS
     - 1.034% / 0.766%
     - 0.682% / 0.542%
   * - power at the workload
     - 58.3 mW
     - 39.3 mW
   * - rule reports
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - DRC judged markers, LVS, router
     - 0, pass, pass
     - 0, pass, pass
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
   * - scan chains
     - 16, shift clean
     - 16, shift clean
   * - ``scan_en`` to the enables, SS
     - 113.6 to 501.0 ps (4 gates)
     - 114.7 to 503.5 ps (13 gates)

Setup slack fell by 10 ps at SS. The worst path is now in the histogram (its saturation flag to
the command data), and repair keeps 100 ps in hand in every stage as before. Hold at FF fell
by 1.2 ps, on the ring input ``ring_in_data[5]``, whose port budget counts from the ring clock's
mean arrival. The tree without the memories' buffers and with the gated nets balanced by the
tree builder left fewer repair cells, hence the lower cell count and utilization, and the lower
drop follows the power.

DRC windows
-----------

The sign-off's DRC judges 103 of the die's 513 windows (27 columns by 19 rows) in a run, and
another ``--seed`` draws another 103. Run 10's build was no longer on the machine, so
``make gds`` on commit c51cb65 (whose stage inputs are those of 14a5c06) rebuilt the layout in
5 minutes 40 seconds at 8 threads. Its DEF has the SHA-256
``a16f40798160c6f7693c59ae7956788d28a9a4c2bf1ccc928092190ce541fc1a``, and
``signoff run --only slack,electrical`` on it read setup +0.1502 ns and hold +0.0080 ns, as
run 10 did. On that build, ``signoff run --only drc -j 4`` ran 23 times, four at a time, each
with its own ``--out``: the default draw and seeds 1 to 22.
``scripts/drc_windows.py`` places each run's windows on the die by their clipped layouts and
counts the windows covered together (it stops with FAIL on a folder without a DRC report, as
it did when given a missing folder):

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - new
     - covered together
     - judged markers
     - stock markers (not judged)
     - time (s)
   * - none (the default draw)
     - 103
     - 103
     - 103
     - 0
     - 105150
     - 2405
   * - 1
     - 103
     - 52
     - 155
     - 0
     - 103023
     - 2310
   * - 2
     - 103
     - 30
     - 185
     - 0
     - 104535
     - 2372
   * - 3
     - 103
     - 25
     - 210
     - 0
     - 103720
     - 2414
   * - 4
     - 103
     - 10
     - 220
     - 0
     - 108291
     - 2745
   * - 5
     - 103
     - 11
     - 231
     - 0
     - 105021
     - 2695
   * - 6
     - 103
     - 8
     - 239
     - 0
     - 106863
     - 2681
   * - 7
     - 103
     - 7
     - 246
     - 0
     - 102318
     - 2662
   * - 8
     - 103
     - 9
     - 255
     - 0
     - 105246
     - 2472
   * - 9
     - 103
     - 7
     - 262
     - 0
     - 103750
     - 2491
   * - 10
     - 103
     - 8
     - 270
     - 0
     - 101034
     - 2382
   * - 11
     - 103
     - 8
     - 278
     - 0
     - 104569
     - 2341
   * - 12
     - 103
     - 8
     - 286
     - 0
     - 102368
     - 2206
   * - 13
     - 103
     - 5
     - 291
     - 0
     - 106138
     - 2195
   * - 14
     - 103
     - 7
     - 298
     - 0
     - 101852
     - 2123
   * - 15
     - 103
     - 3
     - 301
     - 0
     - 105286
     - 2054
   * - 16
     - 103
     - 4
     - 305
     - 0
     - 101596
     - 2195
   * - 17
     - 103
     - 5
     - 310
     - 0
     - 99750
     - 2202
   * - 18
     - 103
     - 6
     - 316
     - 0
     - 106041
     - 2363
   * - 19
     - 103
     - 2
     - 318
     - 0
     - 104695
     - 2647
   * - 20
     - 103
     - 1
     - 319
     - 0
     - 105043
     - 2558
   * - 21
     - 103
     - 2
     - 321
     - 0
     - 106090
     - 2497
   * - 22
     - 103
     - 3
     - 324
     - 0
     - 107309
     - 2449

Every run passed with 0 judged markers. Each run's note counts 99,750 to 108,291 markers in the
12 or 13 rules that stock blocks break too, which the sign-off does not judge. Together the
23 draws judged **324 of the 513 windows (63.2%)**; the whole die was not covered. The draws
repeat windows: seed 1 added 52 windows, seed 3 25, and seeds 13 to 22 from 1 to 7 each.
Windows judged ('#') and not ('.'), north at the top:

::

  ....#.......#.#.#......##..
  ..#.#.#...#.####..#..#.##..
  ...####.#.#######.#...####.
  .#..###.#.#.###..#....###..
  ...#####.########.###.####.
  #.################.######.#
  ###################.#.####.
  ..################.#.##.##.
  .#####################.#.#.
  ..#####################..##
  #######################..#.
  ...####################..##
  #...##################.#.#.
  .#..#############.##..#.###
  ..#.####....######....##.##
  ..#.#.#......#.##.##.##.###
  ..##.##..#...#.#.#...##.#.#
  .#..#.#.##..##.#...#...##..
  #.#..................#.....

Against the floorplan (:doc:`../doc/plan_floorplan`), most windows never drawn lie over the
frame-store macros along the north and south edges and the two memories on the east side,
whose layouts are black boxes with only their LEF pins, and along the die's edges: 148 of the
189 lie in the five rows at each of the north and south edges, where the frame stores stand,
and 16 more in the four eastern columns between them. No run judged those windows.

Not run
-------

- Timing and power through the memories rest on their typical-only views and are estimates.
- The sign-off's mutant check still lists control mutants 102 and 108 (runs/06).
- DRC judged 324 of the 513 windows over 23 draws (above); 189 windows, mostly over the
  macros and along the die's edges, were judged by no run.

Release run
-----------

Release 1.1 is commit 69b64c0: the design of run 10 (commit 14a5c06) with this record, the
README, the integration notes and run 10's ``runs/signoff.csv``. On run 10's build, with the
checkout moved to 69b64c0 (no stage input changed, so no stage ran again), the sign-off script
ran with ``SIGNOFF_ARGS=--release`` in 49 minutes 34 seconds:

::

    PASS views (4 s)
    PASS abstract_release (7 s)
    PASS memory_gates (42 s)
    PASS signoff (2825 s)
    PASS  record       16 of 16 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS baskunchak_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and the release bars compared the figures with run 10's record
(16 items, all within their bounds). Every figure and note read as in run 10.
