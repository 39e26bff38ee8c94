First routed block and first whole sign-off
===========================================

The flow took the full design at the chosen sizing (one column a cycle, 64 Chien
positions) from synthesis to GDS in about five minutes on eight threads, and we ran the
whole sign-off once on that layout (RTL and scripts of commit 93ffe62, sign-off
configuration of that commit). The run took 33 minutes.

Verdict and figures
-------------------

::

    FAIL  crossings    1 of 2 items passed, 404 s
            fail unlisted/func: 1160 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset.meta (clk_core), ...
    FAIL  electrical   11 of 13 items passed, 711 s
            fail slew/func/SS: 43 pins over; worst hold7945/Y 0.3302 ns (at most 0.32), hold7698/Y 0.329 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 723 s
    FAIL  clocks       20 of 22 items passed, 1734 s
            fail slew/func/TT: 84.111 ps (at most 60), u_analyzer.u_record_fifo.read_pointer[6]$_SDFFE_PP0P_/CLK; 73 of 8437 pins over
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  ir           2 of 2 items passed, 1997 s
            note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 39 pin shapes on M9
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL baskunchak_fec (not signed off): 25 passed; failed: crossings, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of modes and corners
     - +0.131 ns (func, SS)
   * - hold slack, worst
     - +0.004 ns (FF)
   * - clock skew, worst domain
     - 35 ps
   * - clock slew at TT
     - 84 ps on 73 of 8,437 clock pins (limit 60)
   * - synthesized cells / placed cells
     - 50,329 / 58,897
   * - cell area, without taps and fill
     - 8,268 um2
   * - core
     - 257.5 x 184.1 um, 47,421 um2
   * - power at the workload
     - 58.9 mW, of which 48.3 mW in the memories
   * - static IR drop
     - 1.46% (fed over all M9 straps, not yet at bump positions)
   * - router violations, DRC markers judged
     - 0, 0
   * - line and branch coverage
     - 99.0%, 97.7%
   * - mutants caught
     - 93% of 30, 75% of 20 in control logic

Diagnosis and fixes
-------------------

- Crossings: the configuration listed no crossing yet. The entries for the lane FIFO's Gray
  pointer and reset handshake, the ring handshake with its held fields, and the three raw
  resets were added from the netlist's names, with their reasons.
- Electrical: 43 hold buffers inserted at the memory inputs drive their loads with a slew of
  up to 330 ps against the 320 ps limit of the slow Liberty. The flow's last repair runs
  before the hold buffers; a slew repair after hold repair is the next change.
- Clocks: the clock pins of a few leaf groups see 84 ps at TT against the 60 ps limit. The
  tree builder's leaf buffers drive too many sinks; a tighter slew target for the clock
  nets is the next change.
- Record: the project had no ``runs/signoff.csv`` yet; it is written by the next whole run
  with ``--record``.
- IR drop was judged with the grid fed over all of its M9 pin shapes. The bump positions are
  still to be given as ``power.sources``.

Not run in this pass: the scan shift simulation and the rule reports' planted failures,
which are separate scripts of the project.
