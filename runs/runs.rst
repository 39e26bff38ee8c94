Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in the
functional mode with 5% derates and the specification's uncertainty; WNS and TNS are
setup, hold is the worst hold slack, overflow is global-route overflow in tracks, and area
is standard-cell area without macros. A dash means that the stage was not reached or the
figure was not measured. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
