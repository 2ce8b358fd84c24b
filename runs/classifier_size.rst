Classifier size from the first synthesis
========================================

The lane's size moves most with ``CLASSIFIER_RULES``. The lane was
synthesized with the flow's settings (Yosys with ABC mapping for delay,
LVT and RVT cells, the slow corner, plain flops before scan replacement) at
five values, and the cell count of the synthesized netlist was read from the
flow's synthesis statistics.

.. list-table::
   :header-rows: 1

   * - ``CLASSIFIER_RULES``
     - Lane cells after synthesis
     - Area (um2)
   * - 8
     - 23,144
     - 7,800
   * - 10
     - 24,152
     - 7,925
   * - 11
     - 24,606
     - 7,990
   * - 16
     - 25,854
     - 8,161
   * - 32
     - 30,376
     - 8,790

Each rule costs about 340 cells. The value 10 comes nearest the estimate of
24,000 cells (152 over) and is set in the lane package. The top's own cells
are counted when the top is synthesized with the lanes as black boxes.

These counts come from the RTL before the timing fixes of the first placed
run, so the lane's final count will differ. The top-level estimate (16,000)
and the lane estimate (24,000) are the specification's, and their locked
ceilings are twice that.
