18-iteration grade: first full pass
===================================

The 18-iteration grade (``baskunchak_fec_l18``) is the RTL of release 1.1 at two columns a
cycle, selected by its design description ``design_l18.json``. This record gives its first
synthesis, its trial layout, the freeze of its outline and its first whole sign-off, which gave
``SIGNOFF PASS`` with every own check passing. Release 1.1's synthesized netlist and routed DEF
were rebuilt from the same commits byte for byte (DEF SHA-256 ``a16f4079...0ce541fc1a``, as in
run 10), so ``baskunchak_fec`` was not signed off again in this run.

Function at two columns
-----------------------

``signoff run signoff/baskunchak_fec_l18.toml --only lock,design,bench,coverage,mutants`` on
commit 586789f passed in 7 minutes 42 seconds: all twelve bench runs on ``tests/cases/l18``
(17 of 17 items), 99.8% of lines and 98.7% of branches, and 29 of 30 mutants over all modules
(96.7%) and 18 of 20 in control logic (90%). The longest decode of the bench is 2,454 cycles,
inside the locked window of 2,304 to 2,500. The four-state run passed, and the drain read check
passed on all twelve runs (543 drains checked, 4 left out at core resets).

Three mutants survive:

::

    note: survivor 13 (all): rtl/engine_figures.sv:78: u_engine.u_figures.stats_flips[12] inverted (Yosys's $dff, pin Q, bit 12 of 20)
    note: survivor 102 (control): rtl/ring_core_handshake.sv:72: bit 1 of a constant inverted in 'if (reset) begin', ...
    note: survivor 108 (control): rtl/bch_decoder.sv:83: 'state == PASS2' stuck at 1, in the logic of u_bch.chien_pass

102 and 108 are those of ``baskunchak_fec`` (run 06). In the mutated netlist of the check,
mutant 13 inverts bit 12 of the flip sum wherever it is read, in the adder, in the hold path and
at the figure output. While the sum stays below 4,096 the stored bit then toggles in every
cycle, and the record takes the sum at a fixed number of cycles after ``decode_start``
(150 + 128 i at two columns, always even), where by this reading the inversions cancel,
which agrees with every run passing with the mutant on. Only a decode whose flip
sum passes a multiple of 4,096 can show the mutant. The reference model flipped at most about
660 bits in any codeword that we tried at the limit of 18 iterations (random words and up to
16,320 channel errors, with the limit set's settings and with all weights 0, 1 or 2), so no case
that the model can make reaches it. It stays listed as a survivor.

Synthesis
---------

At two columns synthesis gave 58,459 cells (58,449 without the memories), against 50,319 for
``baskunchak_fec`` and the ceiling of 120,000. The engine grew from 24,183 to 32,466 cells and
the rest is unchanged (Floorplan, power grid, clocking and scan, section 18-iteration grade). The grade has
8,596 flops against 8,444.

Trial layout and outline
------------------------

The flow sized the core from this netlist with the formula's 10% growth: 264.708 by 189.270 um,
die 268.704 by 193.050 um. The layout used release 1.1's scripts unchanged, with the pins spread
from release 1.1's (``flow/spread_pins.tcl``). It was run to GDS first at six threads and then,
with the outline frozen, at eight; both gave the same figures at every stage below.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (flow's estimate, SS)
     - loop, ring to flips
     - loop, flips to ring
     - utilization
   * - global placement
     - +0.033 ns
     - \-
     - \-
     - 46.76%
   * - placement repair
     - +0.165 ns
     - +0.243 ns
     - +0.268 ns
     - 46.91%
   * - global route (0 overflow)
     - +0.142 ns
     - \-
     - \-
     - \-
   * - clock tree
     - +0.143 ns
     - \-
     - \-
     - 47.10%
   * - routing
     - +0.117 ns
     - \-
     - \-
     - 47.17%
   * - ECO and extraction
     - +0.152 ns
     - +0.192 ns
     - +0.228 ns
     - 47.18%

Global routing ended with no overflow over the ring or anywhere else. The cell area grew 7.0%
from the scan netlist (8,682.4 um2) to the routed block (9,289.9 um2), so the 10% of the
formula was enough, and the routed block came to 47.18%, within one point of 48%. The outline
was frozen as sized (commit a991c7f) and its die area, 51,873 um2, joined the grade's
configuration as a goal of at most 51,874 um2.

Loop timing
-----------

The loop's first cycle, from a ring position through the read rotator and the vote to the flip
and decision registers, is the block's worst setup path at sign-off:

::

    setup/func/SS pass 0.16557 ns (at least 0), u_engine.u_ring.g_position[10].row[82]$_DFF_P_/QN to u_engine.d_write_data[114]$_DFF_P_/D

The second cycle, from the flip registers through the write rotator to the ring, had +0.228 ns
in the flow's routed timing. The placement of the ring and the slots is given in the floorplan notes
(Floorplan, power grid, clocking and scan, section 18-iteration grade).

Whole sign-off
--------------

``DESIGN=design_l18.json SIGNOFF_ARGS=--record bash scripts/signoff.sh`` ran the views, the own
checks and ``signoff run signoff/baskunchak_fec_l18.toml --record`` on the eight-thread build
at commit c2f9bb5, in 63 minutes (51 of them in the sign-off command). The routed DEF has the
SHA-256 ``2389aa0db045ccf585664a16dd16c2b2f2ac9c2eba102fd2fddf2b209a156a83``.

::

    PASS  signoff (3079 s)
    baskunchak_fec_l18 passed: views abstract pin_order scan_shift four_state rule_reports floorplan_placed floorplan_routed utilization_placed utilization_routed utilization_by_stage clock_skew memory_gates signoff
    baskunchak_fec_l18 failed: none

    figures: bench_decode_cycles=2454 synth_cells=58449 die_area_um2=51873 core_area_um2=50101 cell_area_um2=9289.9 wire_length_um=8.488e+05 power_mw=38.884 period_ns=1.176 setup_slack_ns=0.16557 hold_slack_ns=0.006498 timed_endpoints=48127 exceptions=11 excepted_endpoints=3218 max_delays_ns=16.943
    SIGNOFF PASS baskunchak_fec_l18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's DRC judged 108 of the die's 540 windows, with no judged marker. Its equivalence
check notes that 2,061 of 28,436 compare points rest on 20,000 random cycles; the flow's own
equivalence check of the placed netlist, in CI, ended EQUIVALENT.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - grade, run 11
   * - setup slack at SS, func / shift
     - +0.150 / +0.796 ns
     - +0.166 / +0.766 ns
   * - hold slack at FF / SS
     - +0.0080 / +0.030 ns
     - +0.0065 / +0.021 ns
   * - worst hold path at FF
     - ``ring_in_data[5]``
     - ``ring_in_data[39]`` to ``u_ring_node.in_data[39]``
   * - clock skew at SS, memories counted (own check): core, lane, ring
     - 27.4, 6.5, 1.5 ps
     - 32.9, 3.1, 1.2 ps
   * - clock slew at TT
     - 27.1 ps
     - 28.4 ps
   * - memory gates' gating check, SS (setup / hold)
     - +337 / +293 ps or more
     - +267 / +259 ps or more
   * - utilization, routed
     - 47.36%
     - 47.18%
   * - SLVT share
     - 2.7%
     - 1.8%
   * - cells, synthesized / routed
     - 50,309 / 57,060
     - 58,449 / 65,168
   * - die
     - 261.522 x 187.920 um (49,145 um2)
     - 268.704 x 193.050 um (51,873 um2)
   * - static IR drop, VDD / VSS
     - 0.68% / 0.54%
     - 0.90% / 1.08%
   * - power at the workload (sixteen copies)
     - 39.3 mW (0.63 W)
     - 38.9 mW (0.62 W)
   * - longest decode of the bench
     - 2,325 cycles
     - 2,454 cycles
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.7%
   * - mutants, all / control
     - 100% / 90%
     - 96.7% / 90%
   * - rule reports, DRC judged markers, LVS, routing
     - 0/0/0, 0, pass, pass
     - 0/0/0, 0, pass, pass

The power is a little lower than release 1.1's although the engine is larger. Most codewords of
the workload converge in their first iteration, whose decode takes 278 cycles at two columns
against 533 at one, so the engine runs for fewer cycles; we did not diagnose the difference
further. Of the 38.9 mW, 29.2 mW are the memories (26.0 mW of the specification's
stated power and 3.2 mW in their timing views), 4.6 mW the registers, 3.1 mW the logic and
2.0 mW the clock trees (``scripts/power_groups.py``). The VSS drop peaks at the east edge
(264.7, 59.7 um), beyond the last VSS bump column at x = 226.998 um, since the checkerboard
keeps a column only while 20 um east of it lie on the die.

Not run
-------

- No ``--release`` run of the grade in this record; that is part of release 1.2.
- DRC beyond the default draw of 108 windows.
- The memories have typical views only, so timing and power through them are estimates.
