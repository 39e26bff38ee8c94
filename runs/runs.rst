Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in the
functional mode with 5% derates and the specification's uncertainty; WNS and TNS are
setup, hold is the worst hold slack, overflow is global-route overflow in tracks, and area
is standard-cell area without macros. A dash means that the stage was not reached or the
figure was not measured. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`01_first_synthesis`
     - 2 columns, 64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 59,807
     - \-
   * - :doc:`03_placement_and_loops`
     - 1 column, 64 (5787cee)
     - routed
     - +0.073 placed, +0.140 routed
     - 0
     - +0.007
     - 0
     - 0
     - 50,329
     - 8,268
   * - :doc:`02_first_signoff`
     - 1 column, 64 (93ffe62)
     - whole sign-off
     - +0.131
     - 0
     - +0.004
     - 0
     - 0
     - 50,329
     - 8,268
   * - :doc:`04_final_signoff`
     - 1 column, 64 (fcdba6f)
     - whole sign-off, GDS
     - +0.148
     - 0
     - +0.0065
     - 0
     - 0
     - 50,329
     - 8,206
   * - :doc:`05_review_and_grid`
     - 1 column, 64, BCH root search, paired M9 straps (1e885b0)
     - whole sign-off, GDS, SIGNOFF PASS
     - +0.071
     - 0
     - +0.0074
     - 0
     - 0
     - 50,334
     - 8,269
   * - :doc:`06_surviving_mutants`
     - 1 column, 64, drain read check (152372e)
     - mutants check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`07_setup_margin`
     - fcdba6f rebuilt, as run 04 (comparison)
     - routed, timing only
     - +0.148
     - 0
     - +0.0065
     - \-
     - \-
     - 50,329
     - \-
   * - :doc:`07_setup_margin`
     - fcdba6f with the R13 RTL (comparison)
     - routed, timing only
     - +0.078
     - 0
     - +0.0073
     - \-
     - \-
     - 50,334
     - \-
   * - :doc:`07_setup_margin`
     - 671d60c with the run-04 grid (comparison)
     - routed, timing only
     - +0.078
     - 0
     - +0.0073
     - \-
     - \-
     - 50,334
     - \-
   * - :doc:`07_setup_margin`
     - 671d60c with 100 ps kept in repair
     - routed, timing and constraint checks
     - +0.167
     - 0
     - +0.0086
     - \-
     - \-
     - 50,334
     - 8,274
   * - :doc:`07_setup_margin`
     - 100 ps kept in repair, scan_en timed in shift (73a6e0e)
     - whole sign-off, GDS; own skew check failed (89.7 ps)
     - +0.167
     - 0
     - +0.0086
     - 0
     - 0
     - 50,334
     - 8,274
   * - :doc:`07_setup_margin`
     - memory clock buffers BUFx12f (ff927f9)
     - whole sign-off, GDS, SIGNOFF PASS
     - +0.160
     - 0
     - +0.0092
     - 0
     - 0
     - 50,334
     - 8,238
   * - :doc:`08_release`
     - release 1.0 (91b4809)
     - whole sign-off at the release bars, GDS, views, SIGNOFF PASS
     - +0.160
     - 0
     - +0.0092
     - 0
     - 0
     - 50,334
     - 8,238
   * - :doc:`09_power_diagnosis`
     - release 1.0 (91b4809), power by group
     - power of run 08's workload: 58.3 mW, 18.8 mW of it in memory clock edges of idle cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`10_release_1_1`
     - release 1.1, memory clock gates (14a5c06)
     - whole sign-off, GDS, views, SIGNOFF PASS, 39.3 mW
     - +0.150
     - 0
     - +0.0080
     - 0
     - 0
     - 50,309
     - 8,119
   * - :doc:`10_release_1_1`
     - release 1.1 (69b64c0), release run
     - whole sign-off at the release bars on run 10's build, SIGNOFF PASS
     - +0.150
     - 0
     - +0.0080
     - 0
     - 0
     - 50,309
     - 8,119
   * - :doc:`10_release_1_1`
     - release 1.1 layout rebuilt (c51cb65), DRC seeds
     - 23 DRC draws (default, seeds 1 to 22): 324 of 513 windows judged, 0 judged markers
     - +0.150
     - \-
     - +0.0080
     - \-
     - 0
     - \-
     - \-
   * - :doc:`11_grade_first_pass`
     - 18-iteration grade, 2 columns, trial layout (586789f)
     - placed and routed, outline sized at 10%: 47.18% routed, loop +0.243 / +0.268 placed
     - +0.152
     - 0
     - +0.007
     - 0
     - \-
     - 58,449
     - 9,290
   * - :doc:`11_grade_first_pass`
     - 18-iteration grade, outline frozen (c2f9bb5)
     - whole sign-off, GDS, views, SIGNOFF PASS, 38.9 mW
     - +0.166
     - 0
     - +0.0065
     - 0
     - 0
     - 58,449
     - 9,290
   * - :doc:`12_release_1_2`
     - both levels from a clean checkout (6133021)
     - make signoff: SIGNOFF PASS at both levels, records equal to runs 10 and 11
     - +0.150, +0.166
     - 0
     - +0.0080, +0.0065
     - 0
     - 0
     - 50,309, 58,449
     - 8,119, 9,290
   * - :doc:`12_release_1_2`
     - release 1.2 (3ea4ba8), release runs
     - whole sign-off at the release bars on that build, SIGNOFF PASS at both levels
     - +0.150, +0.166
     - 0
     - +0.0080, +0.0065
     - 0
     - 0
     - 50,309, 58,449
     - 8,119, 9,290
   * - :doc:`12_release_1_2`
     - 18-iteration grade, run 11's build, DRC seeds
     - 3 DRC draws (default, seeds 1 and 2): 197 of 540 windows judged, 0 judged markers
     - +0.166
     - \-
     - +0.0065
     - \-
     - 0
     - \-
     - \-
   * - :doc:`13_spare_base`
     - release 1.3 base with spares, both levels (330ca50)
     - make signoff-level (base) in clean clones: SIGNOFF PASS at both levels
     - +0.179, +0.166
     - 0
     - +0.0076, +0.0069
     - 0
     - 0
     - 50,309, 58,449
     - 8,303, 9,504
   * - :doc:`14_id_change`
     - ID change on the spare base, both levels (5b73df9)
     - make signoff in clean clones: SIGNOFF OPEN at both levels (frozen M1, a pending row; the fault was the plan's, E6), every own check passing
     - +0.179, +0.164
     - 0
     - +0.0076, +0.0069
     - 0
     - 0
     - 50,429, 58,424
     - 8,303, 9,504
   * - :doc:`14_id_change`
     - release 1.3, release runs on run 14's build (1aca61e)
     - whole sign-off at the release bars: SIGNOFF FAIL at both levels, 29 passed, frozen failed on the open M1 item; every own check passing
     - +0.179, +0.164
     - 0
     - +0.0076, +0.0069
     - 0
     - 0
     - 50,429, 58,424
     - 8,303, 9,504
   * - :doc:`15_release_1_3_1`
     - frozen table holds M8 and M9; changed blocks rebuilt in clean clones (d0a8826)
     - make signoff: SIGNOFF PASS at both levels, 29 passed, every own check passing; DEFs as run 14's
     - +0.179, +0.164
     - 0
     - +0.0076, +0.0069
     - 0
     - 0 judged markers; 219 of 513 and 242 of 540 windows judged over 5 draws each
     - 50,429, 58,424
     - 8,303, 9,504
   * - :doc:`15_release_1_3_1`
     - release 1.3.1, release runs on that build (6130421)
     - whole sign-off at the release bars: SIGNOFF PASS at both levels, 30 passed, record compared; own checks passing but drc_coverage
     - +0.179, +0.164
     - 0
     - +0.0076, +0.0069
     - 0
     - 0 judged markers; the same windows
     - 50,429, 58,424
     - 8,303, 9,504
   * - :doc:`16_drc_draws`
     - DRC draws of run 15's changed blocks, seeds listed to 100 (b5843e4)
     - 20 draws of ``--only drc``; no whole sign-off; drc_coverage still fails
     - \-
     - \-
     - \-
     - \-
     - 0 judged markers; 346 of 513 and 362 of 540 windows judged over 18 and 17 draws; 35 and 48 taken by no seed from 1 to 100
     - \-
     - \-
   * - :doc:`17_release_1_4`
     - release 1.4: BCH rule for D = 0; both levels laid out again, ID change on the new bases (3db9227)
     - whole sign-off with --record: SIGNOFF PASS at both levels, 29 passed; own checks passing but drc_coverage
     - +0.169, +0.172
     - 0
     - +0.0063, +0.0081
     - 0
     - 0 judged markers; 195 of 513 and 211 of 540 windows judged over 3 draws each
     - 50,344, 58,566
     - 8,344, 9,561
