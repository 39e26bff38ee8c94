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

DRC windows of the grade
------------------------

The sign-off's DRC judges 108 of the grade's 540 windows (27 columns by 20 rows) in a run. On
run 11's build, ``signoff run signoff/baskunchak_fec_l18.toml --only drc --seed N -j 4`` ran for
seeds 1 and 2, one at a time beside the clean-checkout sign-off, in 64 and 50 minutes. With the
default draw of run 11, ``scripts/drc_windows.py --level baskunchak_fec_l18`` counts:

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - markers in rules not judged
     - new windows
     - windows judged so far
   * - default (run 11)
     - 0
     - 107,360
     - 108
     - 108
   * - seed 1
     - 0
     - 106,106
     - 56
     - 164
   * - seed 2
     - 0
     - 107,106
     - 33
     - 197

Together they judged 197 of the 540 windows (36.5%), with no judged marker. The other 343 were
judged by none; most lie over the frame-store banks, the record FIFO and the histogram, and along
the edges. Seed 3 was stopped unfinished to give the release runs the machine. Release 1.1's
block was judged in 324 of its 513 windows over 23 draws (run 10).

Release run
-----------

With the clone's checkout moved to the release commit 3ea4ba8, where no stage input differs
from 6133021, ``SIGNOFF_ARGS="--release -j 7" bash scripts/signoff.sh`` ran once for each level
(``DESIGN=design.json`` and ``DESIGN=design_l18.json``), side by side on the build of the
clean-checkout sign-off, with seven cores each. Both passed, every own check included, and each
compared its figures with its rows of ``runs/signoff.csv``, in 78 and 79 minutes:

::

    SIGNOFF PASS baskunchak_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS baskunchak_fec_l18: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

Not run
-------

- DRC beyond the three draws of the grade above.
- The memories have typical views only, so timing and power through them are estimates.
- The tags of releases 1.0 and 1.1 still rebuild their blocks, but their own lock check now
  fails, because the locked limits gained the grade's file after them.
