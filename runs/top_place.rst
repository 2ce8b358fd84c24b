Top placement runs
==================

These runs took the top level through placement with the eight lanes as
macros from the placed lane's views (LEF, and Liberty written one corner per
OpenROAD session from an SDC without a driving cell). Timing is at the slow
corner with ideal clocks. Each used 4 threads.

First run, on the 10-rule lane
------------------------------

The lane was then 99.036 x 166.32 um, which gave a die of 534.384 x
428.76 um (1.25:1), 9 um taller per row than the plan. Placement ended at
-81.3 ps WNS and -2.6 ns TNS, with no timing repair after placement::

   Startpoint: u_core_reset_sync (rst_out_n)
   Endpoint: desc_ready[7] (output port)
   716 ps arrival against 635 ps required

The core reset synchronizer in the south strip gated all eight
``desc_ready`` pins, which are spread over 400 um of the west edge, in one
cycle. The next paths were ``desc_ready[0]`` (-65 ps) and ``desc_data`` into
the capture registers (-53 to -57 ps). The plain channels measured 12.42 um,
because every lane column was rounded up to the 0.432 um grid.

Fixes for the next run: the pin gates of ``desc_ready`` and ``vrd_valid`` get
their own synchronizers of ``core_rst_n`` at the west and east edges (the gate
only has to fall with the reset pin; the lanes keep ``desc_ready`` low for
the 256 cycles of their clear after the release anyway), the plain channels
are rounded down to 11.664 um, and the placement ends with the flow's timing
repair, as the lane's does.

Second run, on the 28-rule lane
-------------------------------

The lane was then 103.248 x 162 um, and the die came out at 551.232 x
420.12 um (1.31:1), with the monitor gap centred at 184.03 um against a third
of the width at 183.74 um and plain channels of 11.664 um. The project's
floorplan check passed all 23 items on the placed database.

The first try stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire22512
   [INFO DPL-0035]  wire22518
   [INFO DPL-0035]  wire22530
   [ERROR DPL-0036] Detailed placement failed.

The resizer had put three long-wire buffers at x = 82.5 um, y = 309 to
322 um, over lane 0, where the top has no rows, and the legalizer's default
reach (500 sites, 100 rows, about 27 um) found no free site. The top now lets
it move a cell up to about 100 um (``DETAIL_PLACEMENT_ARGS``), and the run was
taken again from the resized database.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - Global placement
     - -86.6
     - -6.8
   * - Detailed placement
     - -83.5
     - -5.5
   * - Post-placement repair
     - +0.1
     - 0

The worst path before the repair ran through the event merge's round-robin
choice into its output buffer::

   Startpoint: u_event_merge.last_lane[0]$_SDFFE_PN1P_
   Endpoint: u_event_merge.u_output.out_data[8]$_DFFE_PP_
   -83.53   slack (VIOLATED)

The repair sized 2 gates and added 6 buffers there, and 231 buffers on the
descriptor capture paths from the west pins (-3.9 ps before). The reset gate
of ``desc_ready``, the worst path of the first run, no longer appears among
the worst paths. The placed top holds 30,522 cells of its own besides
17,990 taps (4,381 um2 by LEF size), and 21,389 after synthesis. The
merge's 8-way choice is the first thing to pipeline if the clock tree takes
the margin away. Global placement took 24 minutes on 4 threads, most of the
run.

Not run: global routing on the real lane (the spine's overflow by region,
design-review row B2), the clock tree and hold with a real clock.
