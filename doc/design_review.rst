Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. Each row is a fault shown with a failing case,
the fix now in the specification, and the test or run that covers it. The last column says
what that test or run showed in the current tree. Rows R11 to R14 come from a second reading
of the plan after the first sign-off. Each was first run as a directed test on the design as
it stood, and only R13 failed there. Rows D1 to D5 come from a reading of the plan of the
18-iteration grade (``baskunchak_fec_l18``) against the requirements and the released
specification, flow and testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Codeword n runs to the iteration limit and n+1 converges in one iteration. If a drain
       started whenever a decode ended, drain n+1 would start while drain n still held the
       BCH decoder and the payload port.
     - high
     - A finished working store waits in the done state until the drain is idle; the
       analyzer queues the engine figures of two codewords.
     - bench run ``test=workload`` (limit-bound codeword followed by a clean one)
     - passes (``test=workload``, sign-off bench)
   * - R2
     - Decode n+1 takes the store released as received bits by decode n as its working store.
       Iteration 1 would vote with ``d = y(n)`` against the syndrome of ``y(n+1)``.
     - high
     - Iteration 1 reads ``d`` from the received store and writes its decisions into the working
       store; after a reset the first decode takes the oldest free store.
     - bench, every codeword compared bit for bit with the model, the first after each reset included
     - passes (every bench run)
   * - R3
     - ``rec_ready`` through an input flop takes a record twice, or loses one when ``rec_ready`` drops.
     - high
     - ``rec_ready`` is the load enable of the output register, with a one-record prefetch register.
     - bench run with random ``rec_ready`` and a full record FIFO
     - passes (``test=record_full``)
   * - R4
     - With only the read rotator in the first cycle of the syndrome loop, the second cycle
       missed 1.176 ns at SS once skew was spent.
     - high
     - The pipeline register sits on the flip outputs: cycle 1 is ring read, read rotator and
       vote, cycle 2 is write rotator and XOR.
     - placed timing at SS, loop paths reported in runs/
     - met: read loop +113 ps and write loop +215 ps placed, +235 and +196 ps routed (runs/02)
   * - R5
     - A 10 to 15 um channel between the two macros of a store must carry at least 529 wires
       out of its mouth (117% of usable tracks at 10 um).
     - high
     - Channels of about 25 um; hold buffers and store multiplexers at the channel mouth.
     - global-route overflow and congestion map at placement, in runs/
     - met: no global-route overflow; channel mouths at 39 to 65% of their tracks
   * - R6
     - Clock gates closed while idle, with synchronous reset, leave gated state unreset; gate
       enables are random at power-up.
     - high
     - Every clock gate is enabled while its domain's synchronized reset is asserted; the ring
       node and the port flops run on free clocks.
     - four-state simulation (no control output unknown after reset); bench core reset while idle
     - passes (four-state check, ``test=idle_reset``)
   * - R7
     - In the initialization pass, column 254 writes block rows ``a[k] - 1`` in the cycle in which
       pair 0 of iteration 1 reads ``A ∪ B``; most full-rank offset sets overlap.
     - medium
     - The offset search requires ``(A - 1) ∩ (A ∪ B) = ∅``; the model follows the hardware
       schedule exactly.
     - code-construction check (seen failing on a planted bad table); model against RTL in the bench
     - passes (code check; its self-test rejects the planted tables)
   * - R8
     - A second ring request arriving during the first one's handshake is lost or overwrites the
       held data; a short core reset during a handshake gives an error while the core still
       performs the write.
     - medium
     - The claimed request is held until its acknowledge; a request finding the node busy or
       the core in reset gets an immediate error in its own slot; after a core reset the core
       takes a request only after seeing the request line low.
     - bench runs: back-to-back requests, core reset during a register write, pass-through while the core is in reset
     - passes (``test=ring``, ``test=ring_reset`` and the ring run at another period)
   * - R9
     - A core reset with the FIFO pointers apart restarts only the read side, so stale words are
       read as new; the histogram macro holds random counts after reset.
     - medium
     - Each side holds its pointer at zero while it sees the other in reset, and the core reads
       only after seeing the synchronized write pointer at zero; a 256-cycle sweep clears the
       histogram, with ring accesses refused until it is done.
     - bench runs: each reset alone in mid-traffic, first access after each reset, histogram read after reset
     - passes (``test=lane_reset``, ``test=core_reset`` and their runs at other periods)
   * - R10
     - The cell and area estimate was low (55,000 to 60,000 cells at two columns a cycle), so
       the first outline would sit above 48% utilization.
     - medium
     - The outline is sized from the synthesized count; the sizing parameter and the Chien
       width are set from the first synthesis.
     - first-synthesis cell count by unit in runs/; utilization measured on the placed block
     - met: counts in runs/01; routed utilization 47.5%
   * - R11
     - The node claims a read and raises its request line; ``rst_core_n`` is pulsed for four
       core cycles before the acknowledge. If the core only waited for the request line to fall
       while the node held it until an acknowledge, the read would never be answered and every
       later request would find the node busy until ``rst_ring_n``.
     - high
     - The core side's ready flag falls with a core reset and rises only after the request
       line has been low for 24 core cycles. The node ends a claimed request with an error
       response when it sees ready low, and drops its request line.
     - bench test ``ring_core_reset`` (chained after ``ring``) at 10 and 7.3 ns ring clocks: the reset swept over 44
       offsets around the request, exactly one response each time, the next two reads answered
     - passes (14 and 10 error responses, the rest answered; the slowest error 47.7 ns after
       the reset)
   * - R12
     - A four-cycle core reset falls between two lane edges, so the lane never samples it. If
       the core only waited for the write pointer to reach zero, the lane would fill the FIFO
       and stop there, and lane input would stop for good; the same with the lane clock stopped
       during a core reset.
     - high
     - A core reset raises a hold request that stays up until the lane has zeroed its write
       pointer and acknowledged; the core reads only once the acknowledge has fallen and it
       has seen the write pointer at zero.
     - bench test ``lane_core_reset`` (chained after ``core_reset`` and ``lane_reset``) at 5.767
       and 5.2 ns lane clocks: the reset at seven word positions, and long and short core
       resets with ``clk_lane`` stopped for 3.3 us
     - passes (the next two codewords decode from sequence 0 each time)
   * - R13
     - A BCH word with four errors gets a cubic locator with one root inside the word. Pass 2
       corrected while it streamed, so it inverted a correct bit before the root count showed
       the failure, and sent five errors.
     - high
     - A failed word is left unchanged with a count of zero. The drain searches both words for
       roots before pass 2 and applies a word's corrections only when it does not fail; a
       drain takes 1,475 cycles.
     - reference model self-check (fails with the planted ``correct-failed`` fault); workload
       codewords whose failing BCH words have a root inside the word, payload compared bit for
       bit in the bench
     - failed on the design as it stood (``test=workload``, ``ring`` and ``drops``: one bit of a failed
       word inverted, e.g. payload word 4 of workload codeword 4); passes after the BCH decoder
       change
   * - R14
     - Codeword 7 is decoding, 8 is cut short by an early ``lane_sof`` and 9 is complete. The
       plan does not say whether 8 gets a record, with which sequence number, or in what order.
     - medium
     - Only a committed codeword gets a record, in commit order. A dropped complete codeword
       takes a sequence number, a cut one does not, and each sets its flag in the next record.
     - bench tests ``cut_records`` and ``drop_records`` (chained after ``framing`` and ``drops``)
     - passes
   * - D1
     - The grade is built by make in a folder of its own. With the column count taken from a make
       default of 1, synthesis and the equivalence reference would put a one-column netlist in
       that folder, while sign-off reads the RTL at the description's define of 2. The
       equivalence check would fail, and every gate-level bench run would stop at the bench's
       configuration check, with ``CONTROL`` resetting to 8 against two-column cases. The drain
       read and four-state checks read ``design.json`` by name with no define, so they would
       check ``baskunchak_fec`` only, and a ``+cases=`` folder with a slash would break their log names.
     - high
     - The design description is the one switch. Synthesis, the equivalence check, the flow and
       the project's checks take the top, the files and the defines from the description that
       they are given, and name their logs without the slashes of the case folder.
     - the grade's synthesized netlist (ten slots) proved equal to the RTL at the description's
       define, the sign-off's gate-level bench run at two columns, and the four-state run, drain
       read check and scan shift on both levels
     - passes (run 11): the grade's netlist has the ten slots' shift registers (70 bits), the
       sign-off's gate-level runs pass on it with ``CONTROL`` resetting to 18, its equivalence
       checks pass, and the four-state run, drain read check and scan shift pass on both levels
   * - D2
     - The floorplan text of the grade put both rotators of a slot beside the ring position that
       the slot reads. At two columns a slot that reads position ``r`` XORs its flips into
       ``r - 2``, so its write rotator would sit two positions from the position that it writes.
     - low
     - The read rotator belongs beside ``r`` and the write rotator beside ``r - 2`` (mod 16).
     - the floorplan notes of the grade, and the placed picture of the ring and its ten slots
     - text corrected; in the grade's placement the write shift registers lie beside ``r - 2``
       for seven of ten slots, and the read rotators between the ring and the vote units
       (:doc:`plan_floorplan`, 18-iteration grade)
   * - D3
     - The plan of the grade took a drain as about 1,000 cycles. The drain holds its store for
       1,475 cycles at a Chien width of 64, so a store lives about 8,930 cycles, which still
       fits in the 10,004 cycles before its next load.
     - low
     - The figures of the specification use 1,475 cycles (:doc:`plan`, 18-iteration grade).
     - the drain read check at two columns, which holds the reads of every drain to their cycles
       up to ``drain_done`` in cycle 1,474, and the drain timing of the bench at two columns
     - passes: the drain read check on all twelve runs of the grade (543 drains), and the
       bench's drain timing in its twelve runs
   * - D4
     - The budget of the loop at two columns rested on synthesis alone, which left about 1 ps of
       setup slack (7 ps at one column, which placed at +113 ps). The outline formula's 10% growth
       assumes timing met with margin, and an outline frozen on 10% misses 48% within one point
       once the growth reaches about 16%.
     - medium
     - The loop is judged by the placed and routed timing of the grade, and the outline is
       frozen only after the first full pass, from the growth measured there.
     - placed and routed timing of the loop at SS, and utilization after each stage, with the
       outline frozen after the first full pass
     - passes (run 11): loop +0.243 and +0.268 ns placed, +0.192 and +0.228 ns routed (flow's
       timing at SS), and +0.166 ns at sign-off on its first cycle; 46.76% placed to 47.18%
       routed, a growth of 7.0%, so the outline was frozen as sized
   * - D5
     - The ``drops`` and ``drop_records`` runs send the limit codeword (2,454 cycles) and the
       slowest converging codeword of the workload in turn, and need the engine to fall behind
       a 4.8 ns lane. At two columns that codeword must run at least 13 iterations, or no
       codeword is dropped and both runs fail. Nothing checked that a case set holds one.
     - low
     - ``model/make_cases.py`` checks at generation that both runs make the engine fall behind
       the 4.8 ns lane, and writes no case set that fails the check.
     - the check of the case generator, which must fail on the set built with
       ``--without-heavy``: "the drops run does not fall behind the lane: the limit codeword and
       the slowest converging one (11 iterations) decode in 4012 cycles, within two 4.8 ns lane
       slots (4163 cycles)". With the heavy codeword (14 iterations) the pair takes 4,396 cycles.
     - fails as expected on the set built with ``--without-heavy`` (both runs, 11 iterations,
       4,012 cycles), and passes on the grade's set, which it builds identical to
       ``tests/cases/l18`` (run outside CI)

Release 1.3 review: spare cells and the metal-only change
---------------------------------------------------------

Rows E1 to E5 come from a reading of the release 1.3 plan (spare cells in the base layers,
then the ``ID`` change as a metal-only ECO) against the requirements, the released flow, our
own checks and testbench, and the sign-off command's notes on ECOs, with nothing run. Where
the status says "to be run", the covering run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The scan swap turns every flop of the block into a scan flop, and repair leaves scan cells
       alone. Spare flops taken from the cells that the flow already uses would be scan flops
       outside the chains. The floorplan check would then count N chained flops against N + 94
       scan flops, the chain tracer would stop at a tied scan input, and spares created before
       stitching would stop the stitcher, since they have no clock.
     - high
     - Spare flops are plain non-scan flops. The spares are created after the first global
       placement and the chain stitching, before the clock tree is built.
     - the floorplan check on the base's final database (chained flops equal to scan flops) and
       the scan shift run, at both levels
     - passes at both levels, 8,444 and 8,596 flops in the chains (run 13)
   * - E2
     - The ECO's reroute reaches beyond the patch. The router moves neighbouring nets and clock
       trunks whether or not they are FIXED or ``dont_touch``, and an access-point stop rips up
       untouched nets. Hold at FF has +8.0 ps of slack (+6.5 ps in the grade), so a trunk moved
       by a few picoseconds at one leaf fails hold, and a metal-only change cannot add delay
       cells to repair it. The frozen layers (M1, M8, M9) and the change goals do not bound it.
     - high
     - Every net outside the patch keeps its wires exactly. They are held as special wiring
       while the patch's nets are routed, and spliced back afterwards. A goal holds
       ``nets_rerouted`` to the patch's own net count.
     - the ECO sign-off's ``nets_rerouted`` against the patch's net list, hold at FF within
       1 ps of the base, the clock trunk report at zero and the skew check unchanged
     - ``nets_rerouted`` 35, the patch's count, at both levels; hold at FF +0.009 ps at most;
       no hold outside the patch's paths moved by 1 ps; trunk report 0; skew 29.5 against
       29.9 ps (run 14)
   * - E3
     - An ECO configuration under its own name might not take its level's locked limits, so the
       lock check would fail. The project's own goals (power at most 48 mW), which live only in
       the level configurations, would be lost.
     - low
     - Each ECO configuration includes its level's locked limits and the part of the level
       configuration that carries the project's goals. Their record rows are new.
     - the lock check on both ECO configurations, ``power_mw`` among their goals, and their
       rows written by ``--record``
     - lock and goals pass on both ECO configurations, power 39.2 and 38.9 mW, rows written
       (run 14)
   * - E4
     - The sign-off's DRC judges a fifth of the 10 um windows (103 of 513, 108 of 540 in the
       grade). A patch over four windows beside the register file is judged in full in one run
       with a probability of about 0.2%, and missed entirely with 41%, so a sign-off pass says
       little about the only masks that change.
     - medium
     - Further DRC draws are made until every window that a rerouted net crosses has been
       judged.
     - the window count script, with every window crossed by a rerouted net judged and no
       marker in them
     - closed (run 15): 12 of 12 windows judged at ``baskunchak_fec`` and 14 of 14 at the
       grade, no judged marker; the pending row left
   * - E5
     - The rule reports read the timing-repair stage's database (``build/eco``), the views, skew
       and memory gate checks read ``final``, and the scan shift run reads the final netlist.
       Every check of ours on the ECO'd block would judge the base, the hand-off views would
       carry ``ID`` 0xbfec0001, and a new stage written to ``build/eco`` would overwrite the
       database that the rule reports read.
     - medium
     - The metal-only change is a stage of its own with its own build folder (``id_eco``).
       Every view and check of ours takes its database or netlist as a variable, the hand-off
       comes from the ECO'd block, and the SHA-256 of the rebuilt base DEF is recorded beside
       the ECO's start.
     - the ECO run's logs, which must name only the new stage's files, and a gate-level bench
       run of the hand-off netlist, which must read the new ``ID``
     - the stage writes only ``build/id_eco``; the views, rule reports and checks read it; the
       sign-off's gate-level runs of the changed netlist pass with the new ``ID`` (run 14)

Release 1.3.1 review: the changed blocks signed off whole
---------------------------------------------------------

Rows E6 and E7 come from a reading of release 1.3's sign-off results (run 14) against the plan.
The status names the run that answers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E6
     - The plan held M1 in the frozen check. The check's held layer covers every wire, via and
       fill shape on that layer, and a VIA12 has its bottom enclosure on M1. The change wired
       13 spares whose outputs were open, so it added V1 cuts (35 per level with the inputs),
       and the M1 item failed at both levels, while the project's XOR of M1 between the two GDS
       files was empty. The pending rows called this a fault of the command, which it is not:
       the plan asked for more than a spare-cell change on this kit can give.
     - medium
     - The frozen check holds M8 and M9; the M1 mask is held by the project's XOR, which stays
       and now reads every datatype of M1; a report of every layer's XOR gives the masks that
       the change needs. The M1 rows leave ``signoff/pending``.
     - ``--only frozen`` on the changed blocks with no pending row; the XOR of M1, seen to fail
       on a changed M1; the mask report, which must list V1 and M2 to M7 and nothing below V1
       or above M7
     - closed (run 15): the frozen check holds M8 and M9 and passes at both levels
       (7 of 7 items) in ``--only frozen``, the record runs and the release runs, with no
       pending row; ``held_m1`` reads every datatype of M1, passes, and failed on a planted pin
       text; the mask report lists V1, M2 to M7 and V2 to V6 at both levels, nothing else
   * - E7
     - Release 1.3's sign-off judged 198 of 513 and 199 of 540 windows of the changed blocks for
       DRC, one to four of the patch's windows unjudged. A hand-off whose DRC has not looked at
       three fifths of the die is not DRC clean.
     - medium
     - The command's draws (``--seed``) until every window of each changed block is judged,
       seeds chosen by the windows that a started draw lists. Each finished draw leaves a
       generated record in ``runs/drc_windows``, from which the coverage is recomputed.
     - ``scripts/drc_windows.py --all --records``, which must show 513 of 513 and 540 of 540
       windows judged with no judged marker
     - open (run 16): the step ``drc_coverage`` of the changed block's sign-off fails
       at both levels; the records judge 346 of 513 and 362 of 540 windows (18 and 17
       draws; 219 and 242 at the release runs of run 15), with no judged marker; seeds 1 to
       100 are listed, 35 and 48 windows are taken by none of them, and the other 132 and 130
       need 47 and 52 more draws; ``signoff/pending`` (``id_drc_windows``)
