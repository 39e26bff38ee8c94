Power at the workload, release 1.0
==================================

Release 1.0 draws 58.3 mW at the workload. This record breaks that figure down by group,
memory and register unit before any change for release 1.1, and gives what gating each
memory's clock to its enabled cycles would reach.

Source
------

The figures come from the sign-off's power check of release 1.0's release run (commit
91b4809, runs/08_release.rst): the workload run of the bench on the final netlist with its
extracted parasitics, mode func, typical corner, over the whole run of 332,851 ns (283,035
core cycles, 111 codewords). ``python3 scripts/power_groups.py build/signoff/baskunchak_fec``
reads the instance table and the pin activity that the check leaves in its report folder and
prints the tables below. The memories' power adds the specification's stated power per macro
(3 mW for each frame-store macro, 1 mW for each of the other two, 26 mW in all) to what their
timing views give.

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - memories, stated power
     - 10
     - \-
     - \-
     - \-
     - 26.000
   * - memories, timing views
     - 10
     - 20.609
     - 0.205
     - 1.289
     - 22.103
   * - clock tree buffers
     - 329
     - 0.706
     - 1.394
     - 0.001
     - 2.102
   * - clock gates
     - 4
     - 0.004
     - 0.001
     - 0.000
     - 0.005
   * - registers
     - 8,444
     - 4.362
     - 0.332
     - 0.003
     - 4.697
   * - logic and its buffers
     - 49,941
     - 0.951
     - 2.423
     - 0.031
     - 3.405
   * - block
     -
     - 26.631
     - 4.355
     - 1.325
     - 58.312

The sign-off's own groups agree: macros 48.103, clock 2.107, sequential 4.697, combinational
3.405 mW. Leakage is 1.3 mW of the 58.3 mW, and 1.29 mW of it is in the memories' views.

Memories
--------

Each memory view charges 1.345 pJ on every rising and every falling clock edge, enabled or
not: 2.287 mW at 850 MHz. The enabled share is the share of core cycles with ``ce_in`` high on
the netlist's macro pin; the clock column is the share of core edges that reach the macro's
clock pin. "Gated" is the view's power if the clock pin saw edges only in enabled cycles.

.. list-table::
   :header-rows: 1

   * - memory
     - enabled
     - clock
     - view power (mW)
     - gated (mW)
   * - frame store macros 0 to 7
     - 9.28 to 9.74%
     - 100%
     - 2.435 to 2.454 each
     - 0.369 to 0.384 each
   * - record FIFO
     - 0.08%
     - 100%
     - 2.416
     - 0.131
   * - histogram
     - 0.18%
     - 0.5%
     - 0.141
     - 0.133

The histogram's clock already comes from the analyzer's clock gate. The eight frame-store
macros and the record FIFO see every core edge although a frame-store macro is enabled in
fewer than one cycle in ten (a loading store takes one 256-bit row every 20 core cycles, the
working store in decode, the draining store in its passes), and the record FIFO in one cycle
in 1,300. Gating those nine clocks to their enabled cycles takes the views' power from 22.10
to about 3.26 mW, and the block from 58.3 to about 39.5 mW before the gates' own power.

Registers
---------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock in release 1.0
     - power (mW)
     - output changes per cycle
   * - frame-store read registers
     - 792
     - every core edge
     - 0.841
     - 0.043
   * - Chien search
     - 806
     - BCH gate, open 57.9%
     - 0.772
     - 0.151
   * - syndrome ring
     - 2,065
     - engine move gate, open 12.5 to 25%
     - 0.504
     - 0.035
   * - settings registers and counters
     - 320
     - every core edge
     - 0.328
     - below 0.0001
   * - framer
     - 315
     - every core edge
     - 0.325
     - 0.038
   * - record output registers
     - 258
     - every core edge
     - 0.263
     - below 0.0001
   * - engine control
     - 207
     - every core edge
     - 0.221
     - 0.023
   * - store control
     - 131
     - every core edge
     - 0.130
     - 0.0001
   * - ring node, core side
     - 86
     - every core edge
     - 0.089
     - below 0.0001

The units that hold between their tasks are gated already: the engine's datapath gate is open
in 25.0% of the core cycles (decodes), the BCH decoder's in 57.9% (drains), the analyzer's in
0.5% (records and histogram updates). Of the flops on the ungated core clock, those that hold for
long stretches are the settings registers and counters, the record output registers, the store
and ring control, and the read registers of the frame stores, which take a zero in every cycle
with no read returning. Together they draw 1.68 mW, mostly their clock pins.

What follows
------------

The memory clocks carry 18.8 mW that no function uses, against 1.7 mW in the ungated holding
registers. Release 1.1 gates the nine memory clocks (runs/10_release_1_1.rst). The holding
registers stay on the ungated clock. The record output registers drive the ``rec_*`` ports
under a 590 ps output budget and a gate would add its delay there. The settings registers and
counters, the store and ring control load under enables of their own fields, and a gate
opened by their union would save at most 0.5 mW. The read registers would hold their last word
instead of returning zero in idle cycles, a change of what the engine and the BCH decoder read
that this release does not take.
