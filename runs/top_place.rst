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
