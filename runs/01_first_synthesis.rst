First synthesis and the sizing choice
=====================================

We synthesized the full design at the slow corner (LVT first, RVT and SLVT allowed) with
the register policy that keeps every register, once at each candidate setting of
``COLS_PER_CYCLE`` and ``CHIEN_WIDTH``. The counts are standard cells of the synthesized
netlist, before scan, clock trees and repair, without the ten memories.

.. list-table::
   :header-rows: 1

   * - unit
     - 2 columns, 64 positions
     - 2 columns, 32 positions
     - 1 column, 64 positions
   * - LDPC engine
     - 33,908
     - 33,930
     - 25,414
   * - BCH decoder
     - 9,433
     - 6,407
     - 9,380
   * - frame stores
     - 6,541
     - 6,541
     - 6,513
   * - lane input
     - 4,164
     - 4,164
     - 4,180
   * - analyzer
     - 2,430
     - 2,447
     - 2,415
   * - register file
     - 1,515
     - 1,495
     - 1,555
   * - framer
     - 1,029
     - 1,026
     - 1,026
   * - ring node
     - 755
     - 754
     - 759
   * - top and reset synchronizers
     - 32
     - 32
     - 32
   * - total with the memories
     - 59,807
     - 56,796
     - 51,274

One column a cycle with a 64-position Chien search comes nearest the planned 50,000 cells,
so the block is built at that setting. The iteration limit falls from 18 to 8; the
reference model decodes the same workload codewords in fewer iterations at one column,
because the default channel weight falls over 8 iterations instead of 18, and the heavy
codeword that converges has 75 channel errors against 80 at two columns.

Later engine revisions (hold multiplexers only where the ring takes flips while it holds,
a second ring clock gate, write-back halves) brought the engine to 24,244 cells and the
block to 50,216 standard cells at one column, which is the netlist that sizes the outline
(:doc:`../doc/plan_floorplan`).

Not run: a count with one column and 32 Chien positions; it would have been about 48,200
cells by the BCH decoder's difference, further from 50,000 than the chosen setting.
