Release 1.3.1: the changed blocks signed off whole
==================================================

Release 1.3 left both changed blocks, ``baskunchak_fec-id`` and ``baskunchak_fec_l18-id``, at
``SIGNOFF OPEN`` on the frozen check's M1 item, and their DRC had judged 198 of 513 and 199 of
540 windows (run 14). This run changes no RTL, bench, flow stage or base. It changes the frozen
table of the two changed blocks' configurations, adds the project's mask report beside its M1
check, and makes further DRC draws of the changed blocks, then signs them off again from a clean
checkout (plan, Release 1.3.1; review rows E6 and E7).

The rebuilt layout
------------------

``make signoff-level SIGNOFF_ARGS="--record -j 7"`` ran for each level in its own fresh clone of
commit d0a8826, the two side by side with ``build/`` empty. Each rebuilt the base (about 8
minutes to the GDS), made the change (67 and 71 s), ran the own checks and the whole sign-off of the
changed block (below). The routed DEFs are byte for byte those of runs 13 and 14:

.. list-table::
   :header-rows: 1

   * - level
     - base DEF (SHA-256)
     - changed DEF
     - changed GDS
     - changed GDS, geometry digest
   * - ``baskunchak_fec``
     - ``e3fd9cb8...``
     - ``6e20f775...``
     - ``3189473d...`` (run 14: ``c3f10205...``)
     - ``6f3f29ca...``, as run 14's
   * - ``baskunchak_fec_l18``
     - ``56675e92...``
     - ``1dfe6fdb...``
     - ``0ccf846c...`` (run 14: ``33796444...``)
     - ``655629e3...``, as run 14's

The GDS files differ from run 14's, and from those of an earlier rebuild of this run at commit
fb32fec (``ca8f24cb...`` and ``03541866...``), which the machine's shutdown ended before its
sign-off; the GDS of run 14's clean clone differed from the one of the working build too
(``516bd65e...`` at ``baskunchak_fec``). The cause: the stream writes the
time of writing into the library header and into each structure header (BGNLIB and BGNSTR, 229
records at ``baskunchak_fec``), and ``cmp`` finds the 916 differing bytes of the two run-14 files
in those records only. With those time stamps set to zero, the SHA-256 of the file (the geometry
digest of ``scripts/drc_windows.py``) is the same for every build of a level. The GDS is
therefore not byte-reproducible, while its content is; the flow stage that streams it was not
changed in this release. A DRC draw's record counts for a build when its geometry digest is the
build's.

The frozen table
----------------

The frozen check's held layer covers every wire, via and fill shape on the layer, and a VIA12
has its bottom enclosure on M1. Every pin of the kit's cells is on M1 and the spares' outputs
were open, so the change cut V1 on 35 spare pins a level, and the M1 item failed. The pending
rows of release 1.3 called that a fault of the command; it was the plan's, which asked of a
spare-cell change more than it can give (review row E6). Both ``-id`` configurations now hold M8
and M9 only, with the reason in a comment; base layers, pins, pin order, outline and clock tree
stay, and so do the goals on the change's figures. The M1 rows left ``signoff/pending``.

``signoff run signoff/NAME-id.toml --only frozen`` (own ``--out``) on run 14's changed blocks:

::

    PASS  frozen       7 of 7 items passed, 414 s        (baskunchak_fec-id)
    PASS  frozen       7 of 7 items passed, 450 s        (baskunchak_fec_l18-id)

Items base_layers, pins, pin_order, outline, clock_tree, layer/M8 and layer/M9 pass with 0
changes; cells added, removed, resized and moved are 0, nets rerouted 35, at both levels.

Masks
-----

``held_m1`` (``scripts/check_layer_xor.py``) now takes a bare layer number and compares every
datatype of it found in either file, shapes and texts: for M1 the drawing (19/0, 691,914 merged
shapes at ``baskunchak_fec``) and the pin texts (19/251, 636,171 texts). Both are unchanged at
both levels. On a copy of the changed GDS with one pin text added on 19/251 it failed::

    layer 19/251: 0 merged shapes, 636171 texts, XOR 0 shapes, 0.000000 um2, 1 texts differ
      text planted differs at 25.000 25.000
    check_layer_xor: FAIL

CI also runs it on small layouts written by ``scripts/mask_report.py --write-test``: it passes on
a via dropped on a cell's pin and fails on a changed M1 shape and on a changed pin text.

``scripts/mask_report.py`` lists every layer and datatype whose XOR between the base's GDS and
the changed one is not empty, and a layer found in one file only. It compares the cells below
the top cell and the top cell's instances and own shapes to find where the two files can differ,
and computes the flattened XOR inside that area; where a cell below the top differs, or with
``--flat``, it compares every layer flat over the whole block. On run 14's changed block of
``baskunchak_fec`` the flat run (16 minutes, 2.8 GB) and the clipped run (2 minutes) gave the
same twelve layers with the same shape counts and areas. Its self-test compares the two modes
on planted layouts. Both levels need the same masks, V1, M2 to M7 and V2 to V6, and nothing
below V1 or above M7; 32 of the 44 layers of each file are equal:

.. list-table::
   :header-rows: 1

   * - mask (GDS layer)
     - ``baskunchak_fec``: XOR shapes, area
     - ``baskunchak_fec_l18``: XOR shapes, area
   * - V1 (21/0)
     - 141, 0.046 um2
     - 145, 0.047 um2
   * - M2 (20/0)
     - 175, 0.859 um2
     - 148, 0.876 um2
   * - V2 (25/0)
     - 227, 0.074 um2
     - 188, 0.061 um2
   * - M3 (30/0)
     - 160, 1.171 um2
     - 163, 1.467 um2
   * - V3 (35/0)
     - 141, 0.061 um2
     - 149, 0.064 um2
   * - M4 (40/0)
     - 138, 4.273 um2
     - 144, 3.208 um2
   * - V4 (45/0)
     - 150, 0.086 um2
     - 151, 0.087 um2
   * - M5 (50/0)
     - 97, 5.234 um2
     - 92, 9.061 um2
   * - V5 (55/0)
     - 48, 0.037 um2
     - 44, 0.034 um2
   * - M6 (60/0)
     - 25, 2.418 um2
     - 36, 0.746 um2
   * - V6 (65/0)
     - 4, 0.004 um2
     - 28, 0.029 um2
   * - M7 (70/0)
     - 2, 0.683 um2
     - 14, 2.097 um2

The integration notes carry the list (Masks of the change). The report is the step
``mask_list`` of ``make signoff`` for a changed block; it judges nothing.

DRC draws
---------

The sign-off's DRC judges a fifth of the die's 10 um windows in a run (103 of 513, 108 of 540),
and ``--seed`` draws another set. The draws do not fall evenly: the middle of the die is drawn
by most seeds and the edges, the macros' rows and the patch's corner beside the register file
seldom. Seeds were chosen by the windows that a started draw lists: a draw started with
``--seed N -j 1`` and its own ``--out`` writes its window layouts about five minutes in, before
its deck runs, and was stopped there. ``scripts/drc_windows.py --listed`` places them on the die,
and ``runs/drc_windows/NAME-id/listed.txt`` keeps one line a seed (at the release runs, 34 seeds from 2 to 37 at ``baskunchak_fec`` and 32
from 1 to 34 at the grade, the seeds already drawn left out);
``--plan`` orders the listed seeds against the records, patch windows first. Run 14's seeds had
been chosen the same way.

Each finished draw has a generated record in ``runs/drc_windows/NAME-id/seed-*.txt`` (seed, GDS
SHA-256 and geometry digest, inputs, windows judged, markers, time), written by
``scripts/drc_windows.py --record``; ``--records`` recomputes the coverage from them, ``--gds``
counts only records of that file's geometry, and ``--all`` fails while any window is unjudged.
The records of run 14's seven draws reproduce its figures. This run added eight draws, run
three at a time at four threads (the last two, two at a time) with only the listing runs (one to
three at one thread) beside them, and none beside a whole sign-off:

.. list-table::
   :header-rows: 1

   * - block
     - seed
     - run
     - new windows
     - judged together
     - judged markers
     - time (s)
   * - ``baskunchak_fec-id``
     - 1
     - 14
     - 103
     - 103
     - 0
     - 4,842
   * - ``baskunchak_fec-id``
     - 22
     - 15
     - 54
     - 157
     - 0
     - 2,427
   * - ``baskunchak_fec-id``
     - 3
     - 15
     - 29
     - 186
     - 0
     - 2,661
   * - ``baskunchak_fec-id``
     - 5
     - 14
     - 18
     - 204
     - 0
     - 3,240
   * - ``baskunchak_fec-id``
     - 6
     - 14
     - 16
     - 220
     - 0
     - 3,292
   * - ``baskunchak_fec-id``
     - default
     - 14 (sign-off)
     - 7
     - 227
     - 0
     - 4,798
   * - ``baskunchak_fec_l18-id``
     - 1
     - 15
     - 108
     - 108
     - 0
     - 2,790
   * - ``baskunchak_fec_l18-id``
     - 12
     - 15
     - 60
     - 168
     - 0
     - 2,551
   * - ``baskunchak_fec_l18-id``
     - 18
     - 15
     - 32
     - 200
     - 0
     - 2,759
   * - ``baskunchak_fec_l18-id``
     - 22
     - 15
     - 28
     - 228
     - 0
     - 2,761
   * - ``baskunchak_fec_l18-id``
     - 24
     - 15
     - 18
     - 246
     - 0
     - 2,583
   * - ``baskunchak_fec_l18-id``
     - 4
     - 14
     - 10
     - 256
     - 0
     - 3,428
   * - ``baskunchak_fec_l18-id``
     - 7
     - 15
     - 14
     - 270
     - 0
     - 2,784
   * - ``baskunchak_fec_l18-id``
     - 8
     - 14
     - 14
     - 284
     - 0
     - 3,342
   * - ``baskunchak_fec_l18-id``
     - default
     - 14 (sign-off)
     - 4
     - 288
     - 0
     - 4,812

The order is that of ``scripts/drc_windows.py --records runs/drc_windows/NAME-id/seed-*.txt``,
which counts each record's windows against those before it. A draw at four threads took 40 to
47 minutes with two others beside it (this run) and 54 to 81 minutes in run 14, which had more
beside it.

No draw found a judged marker. At the release runs the patch windows still unjudged were 22.15
at ``baskunchak_fec`` and 22.15, 22.16, 24.18 and 24.19 at the grade. Of the listed seeds, 22 and
33 take 22.15 at ``baskunchak_fec``; at the grade only 22 takes 22.15 and only 24 takes 22.16,
while 12, 16, 26, 30 and 32 take 24.18 and 18 and 27 take 24.19. The plan leaves 141 and 162
windows that no listed seed takes: the die's edges and the macros' rows, which the draws seldom
reach.

After the release runs, seed 22 was drawn at ``baskunchak_fec`` and seeds 12 and 24 at the grade
(40 to 43 minutes each, the three side by side). Every patch window of ``baskunchak_fec-id`` is
now judged (12 of 12), and 12 of 14 at the grade (22.15 and 24.19 open); the records judge 227
of 513 and 270 of 540 windows, with no judged marker. With 41 and 39 seeds listed (up to 44 and
41), 120 and 142 windows are listed by none; with seeds listed up to 51 and 48, 99 and 124.
Seeds 22 and 18 at the grade then judged 22.15 and 24.19 (46 minutes each, the two side by
side): every patch window is judged at both levels (12 of 12, 14 of 14), the row
``id_patch_windows`` left ``signoff/pending``, and the grade's records judge 288 of 540
windows over nine draws, with no judged marker.

Sign-off of the changed blocks
------------------------------

The record runs (``make signoff-level SIGNOFF_ARGS="--record -j 7"``, commit d0a8826, clean
clones) passed every own check of the changed block and gave ``SIGNOFF PASS`` at both levels; the
whole sign-off took 4,940 and 4,958 s, side by side at seven jobs each. Their lines from the
report:

::

    PASS  frozen       7 of 7 items passed, 837 s
    PASS  drc          3 of 3 items passed, 4786 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baskunchak_fec-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed, 981 s
    PASS  drc          3 of 3 items passed, 4799 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baskunchak_fec_l18-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    baskunchak_fec passed: views abstract scan_shift rule_reports floorplan_routed utilization_routed clock_skew memory_gates held_m1 mask_list endpoint_slack four_state drain_reads equivalence signoff
    baskunchak_fec_l18 passed: views abstract pin_order scan_shift rule_reports floorplan_routed utilization_routed clock_skew memory_gates held_m1 mask_list endpoint_slack four_state drain_reads equivalence signoff

The 14 recorded figures of each level equal the rows of ``runs/signoff.csv`` that run 14 wrote,
so the file did not change. Every figure of the report equals run 14's: setup slack +0.1793 and
+0.1643 ns (func, SS), hold +7.592 and +6.940 ps (FF), 35 nets rerouted, no cell added,
removed, moved or resized, power 39.2 and 38.9 mW. The mask lists of the step ``mask_list``
are those above, at both levels.

The release runs (``CHANGE=id SIGNOFF_ARGS="--release -j 7" bash scripts/signoff.sh``, with
``DESIGN=design_l18.json`` for the grade) ran on the same builds, with the clones moved to
commit 6130421, which adds the step ``drc_coverage`` (below) and changes nothing that the build
reads.

At ``baskunchak_fec`` the first release run passed every own check but ``drc_coverage``, and
its sign-off command was ended by the kernel's memory limit 912 s in (``Killed``; the two
release runs and two listing runs beside them held about 40 GB). The listing runs were stopped
and the command alone, ``signoff run signoff/baskunchak_fec-id.toml --release -j 6``, was run
again on the same build beside the grade's release run; it took 5,288 s. At the grade the
release run went through in one (4,697 s for the command). Their lines from the report:

::

    PASS  frozen       7 of 7 items passed, 709 s
    PASS  drc          3 of 3 items passed, 5132 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baskunchak_fec-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 855 s
    PASS  drc          3 of 3 items passed, 4565 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baskunchak_fec_l18-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

    baskunchak_fec failed: drc_coverage signoff      (the first attempt; the command passed when run again)
    baskunchak_fec_l18 failed: drc_coverage

Both changed blocks are signed off by the command at the release bars, every figure compared
with the record. Of the project's own checks, all pass but ``drc_coverage``, which fails at both
levels: when the release runs were made, the records judged 219 of 513 and 242 of 540 windows,
and 11 of 12 and 10 of 14 patch windows (draws below).

The step ``drc_coverage`` is new in this run (commit 6130421): ``scripts/drc_windows.py
--patch DEF NETS --gds GDS --all --records runs/drc_windows/NAME-id/seed-*.txt`` on the
changed block, which counts only the records of that GDS's geometry and fails on a patch window
or any window of the die that no record judges, or on a record with a judged marker. It was
seen to fail on the rebuilt ``baskunchak_fec-id`` (patch window 22.15) before it was committed;
``drc_records`` in CI fails on a record with a planted marker.

CI
--

``.ci/run`` in a fresh clone of commit 8c4de55 with an empty ``HOME`` (beside the release run of
``baskunchak_fec`` and one listing run): 22 of 22 steps passed in 885 s.

Not run
-------

- DRC over the whole die: the windows that no committed record judges (figures above) were not
  judged, and the seeds past 37 and 34 were not listed.
- Releases 1.0 to 1.3 were not rebuilt in this run; nothing that their commits build from
  changed.
- No layout was made: the build is release 1.3's (runs 13 and 14).
