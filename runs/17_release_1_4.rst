Release 1.4: the BCH rule for D = 0, both levels laid out again
===============================================================

Cause
-----

The BCH solver took ``σ = 1 + S1 x`` whenever ``D = S1^3 + S3`` was zero and never looked at
``S5``. Four errors in one BCH word can give ``D = 0`` with ``S1`` not zero, and the locator
then has one root inside the word for about 15,296 of the 16,383 values of ``S1``, so the word
was declared corrected with a correct bit inverted and no failure. The reference model and the
specification's BCH section had the same rule, and the random workload, which meets such a word
about once in 16,000, never did. A single error gives ``S5 = S1^5``, and two or three errors
make ``D`` nonzero, so a word with ``D = 0`` and ``S5 != S1^5`` has no codeword within distance
three and must fail.

Fix
---

With ``D = 0`` the solver's ``σ2`` register already holds ``S1^2 S3 + S5 = S1^5 + S5``. ``σ1``
now takes ``S1`` only when that register is zero and is cleared otherwise. The locator then has
degree zero and the existing failure rule fails the word, which leaves it unchanged with a
count of zero. The reference model, the specification's BCH section and the BCH unit note
follow the same rule.

The mend gates one input of 14 flops by a 14-bit zero test, about 27 two-input gates at the
solver, where the two spare clusters hold 30 logic gates. We laid both levels out again from
the RTL instead of wiring it from spares, because the stage ``id_eco`` wires the ``ID`` patch
alone and a second metal-only stage would have needed its own trials. The ``ID`` change was
then made on each new base as in release 1.3, so the released blocks are again
``baskunchak_fec-id`` and ``baskunchak_fec_l18-id``.

Test
----

``model/make_cases.py --bch-d-zero`` appends two codewords to the workload: bits 791, 1186,
10664 and 13053 of BCH word 0, then of word 1, inverted before the LDPC parity is computed, with
no channel error (``S1 = 0x2b5c``, ``S3 = S1^3 = 0x306d``, ``S5 = 0x37a2``, ``S1^5 = 0x15b0``).
The sets of release 1.0 under ``tests/cases`` are locked, so each level's testbench runs read
their own folder, ``tests/cases/l8`` (new) and ``tests/cases/l18``, each with 113 codewords.
The model's self-check checks the pattern, and with ``--plant-fault d-zero-single`` (the old
rule) it fails, as CI's step ``model_planted_d_zero`` requires.

The workload run (``+test=workload``) in the simulator, on the RTL before and after the mend:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``CHIEN_WIDTH``
     - ``tests/cases/l8``
     - ``tests/cases/l18`` (``FEC_COLS_PER_CYCLE=2``)
   * - before (commit 975dfe5)
     - 64
     - BENCH FAIL, 8 errors
     - BENCH FAIL, 8 errors
   * - before
     - 32
     - BENCH FAIL, 8 errors
     - BENCH FAIL, 8 errors
   * - after (commit 3db9227)
     - 64
     - BENCH PASS
     - BENCH PASS
   * - after
     - 32
     - BENCH PASS
     - BENCH PASS

The runs at 32 used a copy of ``rtl/`` with the parameter's default set to 32 and
``+chien_width=32``; no run of the sign-off covers that width. The first errors before the mend,
at one column and width 64::

    ERROR ... codeword 111 ... payload word 175: data df367cf2b87997c1 sof 0 eof 0 fail 0, expected df367cf2b87d97c1 0 0 0
    ERROR ... codeword 111 ... payload word 477: data 5242a96180b88575 sof 0 eof 1 fail 0, expected 5242a96180b88575 0 1 1
    ERROR ... codeword 111 ... record 0000000000000040000000000021006f, expected 0000000000000400000000000021006f (cycles masked)
    ERROR ... codeword 112 ... payload word 414: data 34832a3895b1579a ..., expected 34832a3895b5579a 0 0 0
    ERROR ... response 800d00000004 to request 000d00000000, expected data 00000006

After the mend, ``signoff run ... --only design,bench`` passed at both levels (17 of 17 bench
items each).

The layout
----------

``make gds id-eco`` at commit 3db9227's RTL, both levels side by side at eight threads, took
8.9 and 7.8 minutes from synthesis to the changed block's GDS. The die, pins, pin order, power
grid, rules and spare clusters are the frozen ones, and the flow's stages are those of release
1.3. The router left no violation at either level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``baskunchak_fec-id``, run 15
     - run 17
     - ``baskunchak_fec_l18-id``, run 15
     - run 17
   * - setup slack, func, SS (ns)
     - +0.179
     - +0.169
     - +0.164
     - +0.172 (the read of ``ID``)
   * - hold slack, FF (ps)
     - +7.6
     - +6.3
     - +6.9
     - +8.1
   * - cells synthesized (changed RTL)
     - 50,429
     - 50,344
     - 58,424
     - 58,566
   * - cells routed, spares and ties included
     - 58,881
     - 59,170
     - 67,382
     - 68,123
   * - cell area (um2)
     - 8,303
     - 8,344
     - 9,504
     - 9,561
   * - wire length (um)
     - 758,771
     - 757,851
     - 849,938
     - 843,574
   * - core clock skew at SS (ps)
     - 29.5
     - 23.8
     - 20.4
     - 43.0
   * - static IR drop, worst rail
     - 0.64%
     - 0.94%
     - 1.21%
     - 1.19%
   * - power at the workload (mW)
     - 39.21
     - 39.30
     - 38.93
     - 38.77

The routed bases' DEFs are ``45dd40d3...`` and ``08c1ceec...``, the changed blocks' ``e992befa...``
and ``edb4482c...``, and the changed GDS files have the geometry digests ``dd426b47...`` and
``8cfe3586...``. The ``ID`` change took 35 nets at each level again, with no cell added,
removed, moved or resized, and re-cut the same masks as in run 15 (V1, M2 to M7, V2 to V6).

Sign-off
--------

``CHANGE=id SIGNOFF_ARGS="--record -j 12" bash scripts/signoff.sh`` ran for each level in turn
on that build, at commit 3db9227's RTL, bench, cases and constraints; the records are commit acc566c. Lines from the reports::

    PASS  frozen       7 of 7 items passed, 797 s
    PASS  drc          3 of 3 items passed, 2635 s
    PASS  mutants      2 of 2 items passed, 2666 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baskunchak_fec-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 2538 s
    PASS  mutants      2 of 2 items passed, 2575 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baskunchak_fec_l18-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    baskunchak_fec failed: drc_coverage
    baskunchak_fec_l18 failed: drc_coverage

The sign-off command took 2,886 and 2,772 s, and each level's own checks about 15 minutes
before it.

Every own check passed but ``drc_coverage``: no committed DRC record was of the new layouts when
the runs were made. The recorded figures replaced release 1.3.1's in ``runs/signoff.csv``.
Control mutants 102 and 108 survive at both levels, as in run 06.

``signoff run signoff/NAME-id.toml --release -j 14`` then ran for each level in turn on the
same build (own ``--out``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baskunchak_fec-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baskunchak_fec_l18-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks beside the sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - ``baskunchak_fec-id``
     - ``baskunchak_fec_l18-id``
   * - ``endpoint_slack``: outside the patch's paths
     - worst setup and hold moved by 0.00 ps, no hold moved by 1 ps
     - the same
   * - ``clock_skew`` at SS (core, lane, ring)
     - 23.8, 8.7, 2.3 ps
     - 43.0, 5.7, 1.8 ps
   * - ``utilization_routed``, SLVT share
     - 47.84%, 1.89%
     - 47.72%, 1.32%
   * - ``equivalence`` of the changed block with the patched RTL
     - equivalent (exit 0)
     - equivalent
   * - ``held_m1``, ``scan_shift``, ``four_state``, ``drain_reads``, ``rule_reports``
     - pass
     - pass
   * - spare distance report (``scripts/spare_distance.py`` on the routed base), 95th percentile and largest
     - 11.18 to 11.39 um, 21.23 um (fails its 13.5 um bound, as in run 13)
     - 10.97 to 11.22 um, 18.59 um (fails, as in run 13)

The placed utilization is 46.88% and 46.75% (``make check-utilization``).

DRC windows
-----------

The sign-off's DRC judged 103 of the 513 windows of ``baskunchak_fec-id`` and 108 of the
540 of ``baskunchak_fec_l18-id``, with no judged marker. Their records, and those of the further
draws below, are in ``runs/drc_windows/release_1.4``; the records of release 1.3.1's layouts
stay in ``runs/drc_windows`` and count for those layouts alone.

Three more draws (``signoff run signoff/NAME-id.toml --only drc --seed N -j 4``, own
``--out``) followed the plan of ``scripts/drc_windows.py --plan`` on release 1.3.1's seed
lists. Seed 30 at ``baskunchak_fec-id`` ran at three threads beside the grade's sign-off (54
minutes), and seeds 69, 38 and 92 side by side with nothing else beside them (44 to 48 minutes
each).

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows judged
     - windows that the ``ID`` change's nets cross
     - judged markers
   * - ``baskunchak_fec-id``
     - default, 30, 69
     - 195 of 513
     - 8 of 8
     - 0
   * - ``baskunchak_fec_l18-id``
     - default, 38, 92
     - 211 of 540
     - 12 of 12
     - 0

The step ``drc_coverage`` (``scripts/drc_windows.py --patch DEF NETS --gds GDS --all --records
runs/drc_windows/release_1.4/NAME-id/seed-*.txt``) passes on the patch windows and fails on
the 318 and 329 windows not judged.

What was not run
----------------

- Neither level was rebuilt from a clean checkout.
- The spare share of the cell area was not measured again; the spares are release 1.3's cells
  (1,760 and 1,920) and the distance report of each new base is in the table above.
- ``drc_coverage`` fails at both levels (DRC windows above).
- At both levels the router's last pass reported one spacing marker on M4 among cells or
  supplies, which it does not count as a routing violation; it was not looked into. The
  sign-off's DRC judged no marker in its windows, and its routing check passed.
