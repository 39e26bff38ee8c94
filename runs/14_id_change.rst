Release 1.3: the ID change as a metal-only ECO
==============================================

The ``ID`` change of release 1.3 (family, grade and layout revision, eco/id.patch) was made on
the spare base of each level (run 13) as a metal-only change, stage ``id_eco``. This record
gives the trials that shaped the stage, the change at each level and the sign-off of the
changed blocks.

The patch
---------

The stage wires 13 spares beside the register file at each level: four NAND2 and two NOR2 and
an AND2 for the zero detect of the address (from the address flops' complements), a NAND2 and
a NOR2 for a response without refusal, an AND2 for the read of ``ID``, and one XOR2 into the D
input of each changed read data bit (0, 1 and 8, or 9 at the grade). 35 nets change at each
level: the 13 outputs, eight address nets, the two access nets and the refusal net, the three
former D nets and eight tie nets. The stage lists the cells with their places in
``patch_cells.rpt`` and the nets in ``patch_nets.txt``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and what followed
   * - patch routed alone at the default spacing, other nets held as special wiring
     - 0 router violations; frozen check: no cell added, removed, moved or resized, 35 nets
       rerouted, base layers, pins, pin order, outline, clock tree, M8 and M9 unchanged; M1
       fails on 32 VIA12s
     - every pin of the kit's cells is on M1, so each used spare pin gains or loses a V1 cut,
       which the check counts as an M1 change; the XOR of M1 between the two GDS is empty.
       Listed then as a tool row with ``scripts/check_layer_xor.py`` standing in; the fault was
       the plan's, which held M1 in the command's sense (review row E6; run 15 holds M8 and M9)
   * - the same, endpoints compared
     - a clock trunk (``clknet_3_4__f_clk_core``) gained 0.7 fF beside a patch wire, and the
       arrival at its registers moved by 0.5 ps at SS
     - patch wires kept two tracks from every clock shape by obstructions in the scratch
       session: the obstructions met held wires everywhere and the router did not close (2
       violations left)
   * - patch routed at three times the spacing from every shape
     - 0 router violations; worst setup unchanged, worst hold +0.03 ps, no hold slack outside
       the patch's paths moved by 1 ps; 35 VIA12s counted in M1
     - kept
   * - equivalence of the changed block with the patched RTL, hints from the base's synthesis
     - no relation found in eqcheck's 30 minutes (undecided)
     - hints from the patched RTL's own synthesis (stage ``id_synth``): proved in 3 minutes

Sign-off of the changed blocks
------------------------------

``make signoff-level SIGNOFF_ARGS="--record -j 7"`` ran for each level in its own fresh clone
of commit 5b73df9, the two side by side. Each rebuilt the base (the same routed DEFs as run 13,
``e3fd9cb8...`` and ``56675e92...``), made the change (71 s), built the changed block's views
and ran the own checks and the sign-off command on the changed block. Both changed DEFs equal
those of the working build (``6e20f775...`` and ``1dfe6fdb...``).

::

    SIGNOFF OPEN baskunchak_fec-id (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN baskunchak_fec_l18-id (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    fail layer/M1: 35 changes: id_eco_access_refused (VIA12 new at 219.483 163.539), ... [open: tool: ...]

The frozen check's figures are the goals': no cell added, removed, moved or resized, and 35
nets rerouted at each level, which is the patch's own net list. Base layers, pins, pin order,
outline, clock tree, M8 and M9 are unchanged. The only open item is the M1 row of
``signoff/pending``, which called the item a fault of the command; it was the plan's, whose
frozen table held M1 although every spare pin is on M1 (review row E6, closed in run 15). The XOR of M1 between the base's GDS and the changed one is empty at both
levels (``held_m1``). The bench, coverage and mutants ran on the patched copy, the gate-level
runs of the final netlist (gatesim) read the new ``ID`` at both levels, and equiv proves the
changed netlist against the synthesized patched RTL.

Own checks: views with their checks, abstract, pin order (grade), scan shift, rule reports (0,
0, 0), floorplan and utilization on the changed block, clock skew, memory gates, M1 XOR, four-
state run and drain reads on the patched copy, and eqcheck of the changed block against the
patched RTL all pass at both levels. The endpoint comparison failed at the grade in this run:
the read of ``ID`` became the block's worst setup path there, and the check took the worst
setup over every endpoint. The check was corrected to take it outside the patch's paths, as the
timing target asks (commit 1aca61e); on the same build it passes at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 13)
     - changed block
     - grade base
     - grade changed
   * - setup slack, func at SS (sign-off)
     - +0.1793 ns
     - +0.1793 ns
     - +0.1661 ns
     - +0.1643 ns, the read of ``ID``
   * - worst setup outside the patch's paths (flow's timing)
     - +160.34 ps
     - +160.34 ps
     - +148.25 ps
     - +148.25 ps
   * - setup on the patch's paths (flow's timing)
     - \-
     - +220.0 ps
     - \-
     - +145.0 ps
   * - hold slack at FF, at SS (sign-off)
     - +7.592, +30.849 ps
     - +7.592, +30.869 ps
     - +6.931, +26.041 ps
     - +6.940, +26.041 ps
   * - other endpoints whose hold moved by over 1 ps
     - \-
     - 0
     - \-
     - 0
   * - other endpoints whose setup alone moved by over 1 ps
     - \-
     - 24 (1.0 to 2.7 ps, all over 600 ps of slack)
     - \-
     - 20 (all over 500 ps of slack)
   * - clock arrival ``clk_core`` at SS (sign-off)
     - 248.799 ps
     - 248.823 ps
     - 266.576 ps
     - 266.606 ps
   * - power at the workload
     - 39.2052 mW
     - 39.2054 mW
     - 38.9310 mW
     - 38.9315 mW
   * - wire length
     - 758,337 um
     - 758,771 um
     - 849,343 um
     - 849,938 um
   * - utilization, IR drop, DRC judged markers
     - 47.75%, 0.64%, 0
     - 47.75%, 0.64%, 0
     - 47.61%, 1.21%, 0
     - 47.61%, 1.21%, 0

Every other slack of the sign-off, in both modes at SS, TT and FF, moved by at most 0.3 ps, and
the clock arrivals by at most 0.12 ps (the ring clock at ``baskunchak_fec``). The ``ID`` read
path meets the 1.176 ns period at SS with 5% OCV with 0.164 ns to spare at the grade, where its
spares spread over about 20 by 22 um. The own skew check reads the base from the flow's database and the
changed block from its DEF; the two reads place the arrivals about 5 ps apart, while the skew
itself (29.9 against 29.5 ps at SS) and the sign-off's arrivals (0.02 ps) agree.

DRC windows of the patch
------------------------

The patch's nets cross 12 of the die's 10 um windows at ``baskunchak_fec`` and 14 at the grade,
since the address nets run from the ring node to the register file. A draw of the sign-off's DRC
takes about an hour of three or four cores. Seeds were chosen by the windows that a started run
lists before its deck runs; runs stopped at that point judged nothing and are not counted. None of
the ten draws listed at ``baskunchak_fec`` (the default and seeds 1 to 9) takes window 22.15. Over all draws the die was
judged in 198 of 513 windows and 199 of 540 at the grade, with no judged marker.

.. list-table::
   :header-rows: 1

   * - level
     - draws judged
     - patch windows judged
     - judged markers
   * - ``baskunchak_fec``
     - default (sign-off run above), seeds 1, 5 and 6
     - 11 of 12 (not 22.15)
     - 0
   * - ``baskunchak_fec_l18``
     - default (sign-off run above), seeds 4 and 8
     - 10 of 14 (not 22.15, 22.16, 24.18, 24.19)
     - 0

``scripts/drc_windows.py --patch`` fails while any patch window is unjudged, and stands open in
``signoff/pending`` under ``id_patch_windows``.

Release runs
------------

``CHANGE=id SIGNOFF_ARGS="--release -j 7" bash scripts/signoff.sh`` ran for each level on the
build of the run above, in the clones moved to commit 1aca61e (the corrected slack comparison;
no stage input changed). Every own check passed at both levels, the endpoint comparison of the
grade included. Both sign-off runs ended after 633 s without a verdict: eight DRC runs started
beside them to list their windows (above) took the machine's memory, and the kernel stopped a
sign-off process. By then ``baskunchak_fec`` had printed the frozen check's failure, since the
release bars take an open item as a failure:

::

    PASS  design       14 of 14 items passed, 194 s
    FAIL  frozen       7 of 8 items passed, 529 s
            fail layer/M1: 35 changes: ... [open: tool: the frozen check counts every VIA12 ...]

The runs were made again with six threads each and nothing beside them. Every own check passed
again at both levels, and the sign-off gave:

::

    SIGNOFF FAIL baskunchak_fec-id (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL baskunchak_fec_l18-id (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

At the release bars the open M1 item fails the frozen check; every other check passes, the
record among them (16 of 16 figures against the rows of the run above). Release 1.3 therefore
has no release run that passes.

Not run
-------

- A release run that passes: it needs the M1 item closed, which no metal-only change that
  wires a spare can do while the frozen table holds M1 (run 15 holds M8 and M9 only).
- DRC draws beyond those in the table, so some windows of the patch stay unjudged.
- The grade's routed base equivalence ran on the working build (``make equivalence-routed
  DESIGN=design_l18.json``, EQUIVALENT), not in the clone.
