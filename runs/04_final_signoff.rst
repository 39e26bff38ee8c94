Whole sign-off from a clean checkout with the frozen outline
============================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit fcdba6f: every stage to
GDS, the hand-off views, the project's own checks and the whole sign-off, in 38 minutes on
eight threads. It wrote ``runs/signoff.csv``. Stage times: synthesis 12 s, floorplan 2 s,
rules and power grid 2 s, scan swap under 1 s, global placement 24 s, placement with repair
19 s, clock trees 74 s, routing 101 s, finish 45 s, GDS merge about 1 minute, views 117 s;
the sign-off command took the remaining 30 minutes. The global route at placement ended with
no overflow, and the router ended with no violation.

::

    PASS views (117 s)
    PASS scan_shift (16 s)
    PASS four_state (1 s)
    PASS rule_reports (11 s)              reserved tracks 0, clock trunks 0, padding 0
    PASS floorplan_placed, floorplan_routed, utilization_placed, utilization_routed
    PASS clock_skew (53 s)                clk_core 67.9 ps, clk_lane 10.0 ps, clk_ring 1.7 ps at SS
    ...
    OPEN  ir           1 of 2 items passed, 1593 s
            fail drop/VDD: 2.4269 % (at most 2), 17 mV at u_frame_stores.g_macro[4].u_sram.u_macro (18.623, 25.224)
    PASS  clocks       22 of 22 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 1764 s
    SIGNOFF OPEN baskunchak_fec (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (runs/02)
     - this run
   * - setup slack, func SS
     - +0.131 ns
     - +0.148 ns
   * - hold slack, FF
     - +0.004 ns
     - +0.0065 ns
   * - clock slew at TT
     - 84 ps (fail)
     - 30 ps
   * - slew misses at SS
     - 43 pins (fail)
     - 0
   * - crossings
     - unlisted (fail)
     - 10 of 10
   * - IR drop, VDD / VSS
     - 1.46%, all M9 straps fed
     - 2.43% / 1.88%, 40 um bump checkerboard
   * - placed cells, cell area
     - 58,897, 8,268 um2
     - 58,014, 8,206 um2
   * - power
     - 58.9 mW
     - 57.5 mW
   * - coverage, lines / branches
     - 99.0% / 97.7%
     - 99.8% / 99.2%
   * - mutants, all / control
     - 93% / 75%
     - 100% / 95%

The drop now rests on stated bump positions instead of the whole M9 grid. Its worst point
is the south-west frame-store macro, whose pins are 18 um from the nearest VDD bump column
(x = 36.998 um); the M9 straps are 1.6 um wide at a 20 um pitch. Not tried yet: wider M9
straps, or a bump column over the first VDD strap (x = 16.998 um). The item stays open in
``signoff/pending``.
