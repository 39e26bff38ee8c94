Release 1.2: both levels from one checkout
==========================================

Release 1.2 hands over two blocks from one repository: ``baskunchak_fec`` as released in 1.1,
and its 18-iteration grade ``baskunchak_fec_l18`` (run 11). This record gives the whole
sign-off of both levels from a clean checkout and the release run on the same build.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 6133021, whose stage
inputs are those of runs 10 and 11 for the two levels. The target rebuilds every stage of one
level, builds its views, runs the project's own checks and the sign-off command, and then does
the same for the other level. Both builds ran at eight threads, while CI and DRC draws of the
grade ran beside them on the same machine.

.. list-table::
   :header-rows: 1

   * - level
     - own checks
     - sign-off
     - routed DEF, SHA-256
     - time
   * - ``baskunchak_fec``
     - 12 of 12 pass
     - ``SIGNOFF PASS``, 28 passed (57 min)
     - ``a16f4079...0ce541fc1a``, as runs 10 and the rebuild of release 1.1
     - 75 min
   * - ``baskunchak_fec_l18``
     - 13 of 13 pass
     - ``SIGNOFF PASS``, 28 passed (54 min)
     - ``2389aa0d...2b209a156a83``, as run 11
     - 67 min

The whole target took 142 minutes. Each level's record came out equal to its earlier one
(run 10 and run 11) in all 14 figures, so ``runs/signoff.csv`` did not change:

::

    figures: bench_decode_cycles=2325 synth_cells=50309 die_area_um2=49145 core_area_um2=47421 cell_area_um2=8118.6 wire_length_um=7.5833e+05 power_mw=39.329 period_ns=1.176 setup_slack_ns=0.1502 hold_slack_ns=0.008006 timed_endpoints=47365 exceptions=11 excepted_endpoints=3218 max_delays_ns=16.943
    SIGNOFF PASS baskunchak_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_decode_cycles=2454 synth_cells=58449 die_area_um2=51873 core_area_um2=50101 cell_area_um2=9289.9 wire_length_um=8.488e+05 power_mw=38.884 period_ns=1.176 setup_slack_ns=0.16557 hold_slack_ns=0.006498 timed_endpoints=48127 exceptions=11 excepted_endpoints=3218 max_delays_ns=16.943
    SIGNOFF PASS baskunchak_fec_l18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the grade are those of ``baskunchak_fec`` and the pin order check against
release 1.0's abstract (release 1.1 has the same pins).
