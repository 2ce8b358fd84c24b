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

Each rule cost about 340 cells, and the value 10 came nearest the estimate
of 24,000 cells (152 over), so it was set first.

Second count
------------

The first placed run changed the synthesis settings (ABC's speed script in
place of its area script, see the lane placement record), and the timing fixes
of stage 2 and stage 3 changed the RTL. At 10 rules the lane then synthesized
to 19,528 cells, 19% under the estimate, so the count was repeated with the
final settings and RTL.

.. list-table::
   :header-rows: 1

   * - ``CLASSIFIER_RULES``
     - Lane cells after synthesis
     - Area (um2)
   * - 10
     - 19,528
     - 7,550
   * - 20
     - 22,177
     - 7,960
   * - 24
     - 23,171
     - 8,120
   * - 28
     - 23,875
     - 8,270

With the speed script a rule costs about 210 cells. The value 28 comes
nearest 24,000 (125 under) and is set in the lane package. The lane outline
was derived again from it (see the plan, section Lane outline).
