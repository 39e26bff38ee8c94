BCH change, ECO stage and power grid: first SIGNOFF PASS
========================================================

Three changes went in after the last whole sign-off (runs/04), which had left the VDD drop
open at 2.43%:

- The BCH decoder leaves a failed word unchanged and searches the roots of both words before
  pass 2 (review item R13). A drain now takes 1,475 cycles instead of 997.
- The hold repair on extracted wires moved out of the routing stage into an ECO stage on the
  routed database (``flow/eco.tcl``), which also repairs setup and the electrical limits and
  writes the violations before and after.
- The power grid has M8 straps every 10 um per net and M9 straps in pairs 5 um apart.

The review's directed tests went into the bench at first as six runs of their own. The
sign-off allows twelve runs, and its design check failed at 18, so the new tests now run
chained after the tests of their area with a core reset between them.

Cause of the drop
-----------------

Sign-off's drop map of the runs/04 layout put the worst VDD point at the south-west frame
store (``g_macro[4]``, 17 mV). The M9 VDD strap over it (x = 17 um) had no bump, so most of
the macro's current went 20 um east on the M8 straps to the strap with bumps at x = 37 um.
The analysis repeated with one layer's resistance halved at a time gave about 10 mV on M8,
5 mV on M9 and 1.4 mV in the via stacks. A 3.2 um M9 strap was tried on one layout and
brought that macro to 8 mV, but a rail in the channel between the two macros of FS3, fed
from one end, then read 2.36% on VSS. The derivation and the grid that replaced both are in
the floorplan notes (power grid section).

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1e885b0: every stage to
GDS, the views, the project's own checks and the whole sign-off, in 47 minutes on eight
threads. It wrote ``runs/signoff.csv``. Stage times: synthesis 11 s, floorplan 2 s, rules
and power grid 4 s, scan swap 1 s, global placement 21 s, placement 18 s, clock trees 77 s,
routing 108 s, ECO 44 s, finish 31 s, views 98 s; the sign-off command took 38 minutes.

::

    PASS views (98 s)
    PASS rule_reports (15 s)              reserved tracks 0, clock trunks 0, padding 0
    PASS clock_skew (40 s)                clk_core 64.7 ps, clk_lane 8.7 ps, clk_ring 1.3 ps at SS
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 1751 s
            note: survivor 102 (control): rtl/ring_core_handshake.sv:72: ...
            note: survivor 108 (control): rtl/bch_decoder.sv:83: 'state == PASS2' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 1707 s
    SIGNOFF PASS baskunchak_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage of this run found no endpoint short of setup or hold and one net near its
slew limit. It added 144 delay cells and one buffer, routed 320 nets again, and moved hold
from 5.05 to 8.24 ps on its own extraction, with setup unchanged at +46.9 ps. The router
ended with no violation. The global route at placement showed an overflow of one track on
one edge, which the routing stage's global route no longer had.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/04 (fcdba6f)
     - this run (1e885b0)
   * - setup slack, func SS
     - +0.148 ns
     - +0.071 ns
   * - hold slack, FF / SS
     - +0.0065 / +0.027 ns
     - +0.0074 / +0.029 ns
   * - setup slack, shift SS
     - +0.771 ns
     - +0.735 ns
   * - IR drop, VDD / VSS
     - 2.43% / 1.88% (open)
     - 1.03% / 0.77%
   * - clock skew, core (own check, SS)
     - 67.9 ps
     - 64.7 ps
   * - clock slew at TT
     - 30 ps
     - 28.5 ps
   * - synthesized cells, placed cells, cell area
     - 50,329, 58,014, 8,206 um2
     - 50,334, 54,903, 8,269 um2
   * - utilization, SLVT share
     - 47.5%, 13.5%
     - 46.9%, 1.4%
   * - power at the workload
     - 57.5 mW
     - 58.3 mW
   * - coverage, lines / branches
     - 99.8% / 99.2%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 90%

Setup slack fell by 77 ps. The worst path is still in the syndrome loop (ring position 0 to
the working-store write data). The doubled via stacks take M5 to M7 tracks in the straps'
columns, and the repairs chose far fewer SLVT cells in this run. Neither cause was isolated.

Two control mutants survive and stay listed. Mutant 102 puts the core side of the ring
node's handshake in a state it leaves before any port can show it. By our reading of the
RTL, mutant 108 only adds store reads outside the drain's passes, whose data is not used; no
test was found that tells it apart at the ports. DRC ran on 103 of the die's 513 windows, as
the sign-off draws them.
