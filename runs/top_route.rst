Top global route
================

The first global route of the real top ran on the database after its clock
tree (setup -96.0 ps, hold met with 9,854 buffers), with the lanes' views
from the lane's clock tree stage, signals on M2 to M7 and the platform's
layer adjustment of 0.25. The router's first pass left overflow, and its
extra passes made it worse::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 14/30

The run was stopped at the fourteenth extra pass. The router's congestion
reports, sorted by where the overflowing cells lie:

.. list-table::
   :header-rows: 1

   * - Report
     - Cells
     - Overflow
     - Over lanes
     - Channels
     - Spine
     - Strips
   * - After 5 extra passes
     - 12,696
     - 23,820
     - 19,330
     - 4,313
     - 112
     - 65
   * - After 10 extra passes
     - 17,856
     - 30,391
     - 23,229
     - 7,004
     - 123
     - 35

Over a lane the top has only M7, which is vertical, so every cell there has
no horizontal capacity, and the overflow there is routes that the router
pushed across a lane for want of room elsewhere. The spine, which the plan
sized for the descriptor buses (review row B2), holds with 123 cells over.
The channels between lanes (11.664 um) carry the rest: every net between a
cell in a channel or in the north or south strip and one in the spine must
pass through a channel, and a net between two channels must cross a lane or
go round through the spine. The placement puts top cells (relay registers,
hold buffers and their repairs) in the channels and strips as well as in the
spine.

Not run: detailed routing, fill and GDS of the top, and with them the top's
whole sign-off run. The next run keeps the top's cells out of the channels
and strips except where a lane's own pins need them, and is judged at
global route.
