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

The second try's route left 228 markers by its own count. 203 of them lie
on kept clock wiring at clock-buffer pins (the clock nets' non-default rule
of double spacing against the supply rails and neighbours, on M1 and M2),
which the flow's own route had left with none; the rest lie beside the new
hold delay cells at the west edge's ``desc_data`` inputs. The cause was not
found. The second try's layout was then judged by ``signoff run
signoff/sav_top.toml --only routing,slack,electrical`` (signoff 1.6d,
14 min)::

   PASS  routing      6 of 6 items passed, 844 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  electrical   7 of 13 items passed, 189 s
           fail slew/func/SS: 19 pins over; worst evt_data[70] 0.7369 ns (at most 0.32), evt_data[92] 0.7203 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 189 s
   figures: setup_slack_ns=0.020893 hold_slack_ns=0.011211

So sign-off's own router check finds no violation on that layout, and
setup (+20.9 ps at SS) and hold (+11.2 ps) pass in both modes at every
corner. Slew fails on 19 pins: 16 ``evt_data`` outputs, whose last driver
stands in the spine, up to 231.6 um above its pin at the die's south edge,
with no repeater between; two loads of the buffers ``place31979`` and
``place31994`` (386.1 ps after their slew twins); and a hold delay cell's
load. The resizer of the repair stage had read no wire (EST-0027, no
placement estimate in its session), and the slew step's twins read only
cell pins, never ports, so neither saw them.

Third try
~~~~~~~~~

The repair stage now puts repeaters (``BUFx4f``, every 60 um along an L
path) on each net with a pin or port over 90% of the slew limit at SS on the
timing stage's extraction, where its farthest load lies more than 40 um
from the driver and the loads lie within 30 um of one another. On top run
14 that found 68 nets and added 89 repeaters on 50 of them (the 16
``evt_data`` outputs among them, and 23 hold delay cells' nets), left 19
(loads spread over 36 to 182 um, or a load 30.5 um away), and one hold
delay cell more was needed. Its route stopped again with DRT-1231 at the
same scan input after 1,252 and 224 markers; the second attempt in the same
session read 1,484, 442 and 435 markers and then stopped with
``DRT-0206 checkConnectivity error`` at the hold delay cell
``hold63564`` on the input ``desc_data[728]``. The stage wrote no
database, and ``make top-repair`` stops there as committed. The second
try's layout survives only as the sign-off run's copy
(``build/so_quick/layout/final.odb``), from which the README's picture was
drawn.

Not done on top run 14: a whole sign-off run, the project's own checks
(flat timing, clock trees, floorplan and scan, well taps, SLVT, scan
shift), and the ECO top (``sav_top_eco``), which is streamed from the
repair stage's DEF. The ``DRT-1231`` at ``desc_capture_data[1218]`` comes
back at the same pin on each try, so a next try can destroy that net's
wiring before its first route, in a fresh session, as the kit's notes
advise, rather than after a failed route in the same session.
