Release 1.0
===========

Release 1.0 is commit 91b4809: the RTL, constraints and flow of run 07 with the integration
notes and run record 07 that describe them. The release run rebuilt the block from a clean
checkout of that commit and judged it at the sign-off's release bars.

Run
---

``make signoff SIGNOFF_ARGS="--release --record"`` built every stage to the GDS, the views and
the project's own checks, which all passed, and then stopped at the sign-off command:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of figures therefore stays the one that run 07 wrote, and the release run compares
its figures with it. On the same build we ran the sign-off script again with
``SIGNOFF_ARGS=--release`` (the views were up to date, so that step took 4 s; it had taken
124 s in the first call). Stage times, at eight threads with a CI run sharing the machine for
the first ten minutes: synthesis 14 s, floorplan 3 s, rules and power grid 5 s, scan swap 1 s,
global placement 33 s, placement 23 s, clock trees 88 s, routing 105 s, ECO 47 s, finish 33 s,
views 119 s. The sign-off command took 41 minutes at a peak of 8.6 GB.

::

    PASS views (124 s, first call)
    PASS scan_shift (10 s)
    PASS four_state (0 s)
    PASS rule_reports (12 s)             reserved tracks 0, clock trunks 0, padding 0
    PASS floorplan_placed (4 s)
    PASS floorplan_routed (6 s)
    PASS utilization_placed (1 s)
    PASS utilization_routed (2 s)        47.61 % (target 48.0 %), SLVT 3.36 % of 58718 cells
    PASS utilization_by_stage (9 s)
    PASS clock_skew (36 s)               clk_core 66.1 ps, clk_lane 7.8 ps, clk_ring 1.4 ps at SS
    PASS  record       16 of 16 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS baskunchak_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beyond the ordinary run, the release bars compared the figures with the record (16 items, all
within their bounds) and refused to write the record. Every other check and note read as in
run 07, DRC on the same 103 of 513 windows. The routed DEF, the abstract, the SS and FF
timing models and the logical netlist are byte for byte those of run 07.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/05 (1e885b0)
     - runs/07 (ff927f9)
     - release (91b4809)
   * - setup slack, func SS
     - +0.071 ns
     - +0.160 ns
     - +0.160 ns
   * - hold slack, FF / SS
     - +0.0074 / +0.029 ns
     - +0.0092 / +0.030 ns
     - +0.0092 / +0.030 ns
   * - setup slack, shift SS
     - +0.735 ns
     - +0.804 ns
     - +0.804 ns
   * - IR drop, VDD / VSS
     - 1.03% / 0.77%
     - 1.034% / 0.766%
     - 1.034% / 0.766%
   * - clock skew, core (own check, SS)
     - 64.7 ps
     - 66.1 ps
     - 66.1 ps
   * - utilization (routed), SLVT share
     - 47.68%, 1.4%
     - 47.61%, 3.4%
     - 47.61%, 3.4%
   * - cells, synthesized / routed
     - 50,334 / 59,081
     - 50,334 / 58,718
     - 50,334 / 58,718
   * - power at the workload
     - 58.3 mW
     - 58.3 mW
     - 58.3 mW
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
     - 100% / 90%

Hand-off views
--------------

The first call's ``make views`` built every view and passed its checks: the merged GDS
(152 MB), the abstract (1.3 MB, every reserved M6 and M7 track open, M1 to M5 closed but for
the pins), Liberty at SS, TT and FF (each written in a session of its own from constraints
without their input drivers), the logical and physical netlists, SPEF for each corner, the SDC
of each mode, and the three rule reports with the reserved track list. None is committed.

Not run
-------

- The sign-off's DRC judges 103 of the die's 513 windows, as it draws them. No other seed was
  run.
- Timing and power through the memories rest on their typical-only views and are estimates.
- The sign-off's mutant check still lists control mutants 102 and 108 (runs/06).
