Placement at the chosen sizing, the syndrome loop and the store channels
=========================================================================

The flow's run on the RTL of commit 5787cee (one column a cycle, 64 Chien positions) with
scan flops, clock gates, 5% derates, the 10% memory derate and the specification's
uncertainty in. Timing at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed, ideal clocks, placement parasitics
     - WNS +73 ps, TNS 0
   * - same placement, global-route parasitics
     - WNS +33 ps, TNS 0
   * - read loop (ring, read rotator, vote, flip flops), placed
     - +113 ps
   * - write loop (flip flops, write rotator, ring), placed
     - +215 ps
   * - read and write loop, routed and extracted
     - +235 ps, +196 ps
   * - global-route overflow
     - 0 on every layer; tightest gcell 117% just above FS2's east macro, 3.2% of the die above 100%
   * - nets across each store channel's mouth, share of its M3, M5 and M7 tracks (M7 at three quarters)
     - FS0 39%, FS1 65%, FS2 41%, FS3 50%
   * - clock skew after the tree, core / lane / ring
     - 10.3 / 7.7 / 0.9 ps
   * - routed utilization, SLVT share
     - 47.5%, 13.5%

The syndrome loop, split as review item R4 asks, meets with over 100 ps in both cycles, and
the read side is the tighter: it ends in the full-adder vote behind the read rotator. The
channel mouths stay under two thirds of their tracks (review item R5 feared 117% at a 10 um
channel); FS1's is higher than the others because the engine's slots sit nearest it, which
was not looked into further.

Changes that this run led to, each in the flow's commits: hold repair with delay cells at
the memory inputs (7,673 buffers fell to about 2,400), slew repair after every hold repair
(72 delay-cell outputs had broken the slew limit), a clock buffer of its own for each
memory beside its leaf (73 register clock pins had 84 ps of slew at TT behind the loaded
leaves), and clock trunks into the clock gates held to M5 and M6.
