DRC draws of the changed blocks: seeds listed to 100
=====================================================

Release 1.3.1 signed off both changed blocks, ``baskunchak_fec-id`` and
``baskunchak_fec_l18-id``, but the project's step ``drc_coverage`` fails on them while any 10 um
window of the die is unjudged by the command's DRC draws (run 15). This run lists the windows of
every seed from 1 to 100 at both levels and makes 20 more draws, chosen greedily against the
windows still unjudged. No RTL, bench, flow stage, base, configuration or layout changed, and no
whole sign-off ran. The draws judged the GDS of run 15's clean-checkout build, whose geometry
digests (``6f3f29ca...`` and ``655629e3...``) are run 14's; ``scripts/drc_windows.py --gds``
counts every record below for that build.

Listing seeds 52 to 100 and 49 to 100
-------------------------------------

As in run 15, a draw was started with ``--seed N -j 1`` and its own ``--out``, stopped once it
had written its window layouts (before its deck ran, so it judged nothing), and
``scripts/drc_windows.py --listed`` placed them on the die; ``runs/drc_windows/NAME-id/listed.txt``
gained one line a seed. The 101 listing runs took 116 minutes together, up to six at once
(three in the first quarter of an hour) beside two or three draws. Every seed from 1 to 100 is now listed or drawn at both levels (97 and 98 listed;
seeds 1, 5 and 6 at ``baskunchak_fec`` and 4 and 8 at the grade were drawn before any listing).

For each draw of this run, the windows that its listing gave are exactly the windows that its
record judges.

Windows that no seed from 1 to 100 takes (``--plan``, last line):

.. list-table::
   :header-rows: 1

   * - block
     - windows
     - on the die's edge
     - next to the edge
     - elsewhere
   * - ``baskunchak_fec-id``
     - 35: 0.1 0.2 0.15 0.18 1.0 1.2 1.11 1.13 1.14 2.1 2.15 3.1 4.0 7.3 8.18 9.0 11.15 11.18 13.0
       16.1 17.3 17.17 18.0 18.18 19.17 19.18 20.3 20.15 20.17 21.4 22.17 25.0 25.2 25.13 26.7
     - 15
     - 13
     - 7: 2.15 7.3 11.15 17.3 20.3 20.15 21.4
   * - ``baskunchak_fec_l18-id``
     - 48: 0.1 0.2 0.15 0.18 0.19 1.0 1.2 1.11 1.13 1.14 2.1 2.11 2.15 2.19 3.1 4.0 4.19 7.3 8.2
       8.18 8.19 9.0 13.0 15.19 16.1 16.2 17.3 17.17 18.0 18.18 18.19 19.2 19.17 19.18 20.3 20.15
       20.17 21.18 22.17 23.8 24.4 24.6 25.0 25.2 25.13 25.15 26.7 26.17
     - 18
     - 14
     - 16: 2.11 2.15 7.3 8.2 16.2 17.3 17.17 19.2 19.17 20.3 20.15 20.17 22.17 23.8 24.4 24.6

A window is named column.row from the die's lower left corner (27 columns; 19 rows, 20 at the
grade). At ``baskunchak_fec`` the seven that lie inside lie in rows 3, 4 and 15, in the bands
of rows 0 to 4 and 14 to 18 that the frame stores' memories share with logic. These windows
stay unjudged and listed with this figure: no draw among the first hundred seeds judges them.

Draws
-----

Each draw is ``signoff run signoff/NAME-id.toml --only drc --seed N -j 4`` with its own ``--out``
under the build link, and each has a generated record in ``runs/drc_windows/NAME-id/seed-N.txt``
(``scripts/drc_windows.py --record``). When a draw ended, the next was the listed seed, of either
level, that judged the most windows not yet judged or being judged. Three ran at a time at four
threads (two while most of the listing runs went), with nothing else beside them but the listing
runs.

.. list-table::
   :header-rows: 1

   * - block
     - seed
     - new windows
     - judged together
     - judged markers
     - time (s)
   * - ``baskunchak_fec-id``
     - 14
     - 15
     - 242
     - 0
     - 2,895
   * - ``baskunchak_fec-id``
     - 7
     - 12
     - 254
     - 0
     - 2,985
   * - ``baskunchak_fec-id``
     - 60
     - 15
     - 269
     - 0
     - 2,437
   * - ``baskunchak_fec-id``
     - 73
     - 11
     - 280
     - 0
     - 2,356
   * - ``baskunchak_fec-id``
     - 62
     - 10
     - 290
     - 0
     - 2,482
   * - ``baskunchak_fec-id``
     - 76
     - 10
     - 300
     - 0
     - 2,194
   * - ``baskunchak_fec-id``
     - 88
     - 9
     - 309
     - 0
     - 2,271
   * - ``baskunchak_fec-id``
     - 92
     - 9
     - 318
     - 0
     - 2,290
   * - ``baskunchak_fec-id``
     - 8
     - 7
     - 325
     - 0
     - 2,244
   * - ``baskunchak_fec-id``
     - 18
     - 7
     - 332
     - 0
     - 2,112
   * - ``baskunchak_fec-id``
     - 68
     - 7
     - 339
     - 0
     - 2,078
   * - ``baskunchak_fec-id``
     - 65
     - 7
     - 346
     - 0
     - 2,108
   * - ``baskunchak_fec_l18-id``
     - 29
     - 10
     - 298
     - 0
     - 3,203
   * - ``baskunchak_fec_l18-id``
     - 65
     - 11
     - 309
     - 0
     - 2,669
   * - ``baskunchak_fec_l18-id``
     - 68
     - 11
     - 320
     - 0
     - 2,577
   * - ``baskunchak_fec_l18-id``
     - 71
     - 10
     - 330
     - 0
     - 2,418
   * - ``baskunchak_fec_l18-id``
     - 90
     - 9
     - 339
     - 0
     - 2,438
   * - ``baskunchak_fec_l18-id``
     - 93
     - 8
     - 347
     - 0
     - 2,389
   * - ``baskunchak_fec_l18-id``
     - 94
     - 8
     - 355
     - 0
     - 2,348
   * - ``baskunchak_fec_l18-id``
     - 81
     - 7
     - 362
     - 0
     - 2,199

"new" counts each draw against the records before it, in the order in which the draws ended.
No draw found a judged marker. A draw took 35 to 53 minutes (2,078 to 3,203 s), the first three beside the listing runs the
longest.

Coverage
--------

``scripts/drc_windows.py --records runs/drc_windows/NAME-id/seed-*.txt``:

::

    seed default: 103 windows (3 new), judged markers 0, 4798 s, covered 346 of 513
    seed default: 108 windows (4 new), judged markers 0, 4812 s, covered 362 of 540

(the last line of the draws' list at each level; 18 and 17 records). ``--plan`` on the
records and listed seeds:

::

    judged by the records: 346 of 513; 97 seeds listed (2 to 100)
    not judged and not listed by any seed: 35: ...
    judged by the records: 362 of 540; 98 seeds listed (1 to 100)
    not judged and not listed by any seed: 48: ...

Of the windows that some seed from 1 to 100 takes (478 and 492), 346 and 362 are judged, with no
judged marker. The plan judges the other 132 and 130 in 47 and 52 more draws, the last 13 and
18 of them adding one window each; at three draws of about 40 minutes at a time, that is about
22 hours of twelve cores.

The command of the step ``drc_coverage`` (``--patch``, ``--gds`` and ``--all``), run on run 15's
build with these records, still fails at both levels, on the unjudged windows only::

    patch windows: 12, judged 12: 22.12 22.13 22.14 22.15 22.16 23.12 23.13 23.14 23.15 23.16 23.17 24.16
    patch windows: pass
    drc_windows: FAIL 167 windows not judged

    patch windows: 14, judged 14: 22.14 22.15 22.16 23.13 23.14 23.15 23.16 23.17 23.18 24.13 24.14 24.15 24.18 24.19
    patch windows: pass
    drc_windows: FAIL 178 windows not judged

Not run
-------

- DRC on the windows that no record judges (figures above); the windows that a listed seed takes
  need the further draws that ``--plan`` lists.
- No whole sign-off, no layout and no rebuild: the build is run 15's. CI was not run in full;
  the commands of its step ``drc_records`` and the lock check were run on the final records and
  passed.
