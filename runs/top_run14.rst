Top run 14: the register port change laid out
=============================================

Top run 14 is top run 13's flow on the RTL of commit 4e9eda7, whose
register port serves an access that starts in a core reset after the clear
and decides the ``reg_clk`` capture on a synchronized copy of the core reset
(RTL freeze record, entry "After top run 13"). It is built on lane run 8
(``runs/lane_run8.rst``), from the lane views that ``make lane-abstract``
wrote with lane run 8's sign-off parasitics, one corner a session. ``make
top-repair`` ran from synthesis on commit 4e9eda7's flow with 12 threads
on a new machine with 15 cores and 47 GB.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 4 min
     - ``event merge placement: 7785 cells, 1199 um2, from x 140.2 to 533.5
       and y 178.4 to 250.3 um into (380.1, 197.1) to (480.0, 227.1) um``
   * - Clock tree and repair
     - 4 min
     - 8,220 registers under 32 taps, 78 buffers, 28 balance buffers (tap
       means 608.3 to 623.0 ps); setup +11.4 ps after repair; 8,372 hold
       buffers at the 25 ps margin
   * - Global route and repair
     - 9 min
     - no overflow (1.77 m of wire); 232 slew violations, 384 buffers;
       setup -19.0 ps after repair (at the west reset synchronizer's reset
       pin), 131 hold buffers
   * - Detailed route
     - 1 h 02 min (40.5 GB at its peak)
     - 20,372 markers after the first pass, then 4,951, 3,972, 82, 25, 21,
       21 and 0 (8 passes)
   * - Timing ECO (``make top-timing``)
     - 14 min
     - extracted: setup +3.0 ps at SS, hold +11.7 ps at FF; 30 cells
       swapped from RVT to LVT, setup +20.2 ps
   * - Repair, first try
     - 32 min
     - stopped in its route's third pass with ``DRT-1231: Pin
       desc_capture_data[1218]$_DFF_P_/SI does not have access point``, a
       flop whose net the stage had not touched
   * - Repair, second try
     - 77 min
     - 22 hold delay cells, 1 slew buffer, 22 delay cells resized; the
       route stopped again with DRT-1231 at the same pin, the stage
       destroyed that net's wiring and routed again: 451, 449, then 228
       markers for 18 passes
