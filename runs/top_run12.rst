Top run 12: event merge, channels, grid stacks and a timing ECO
===============================================================

Top run 12 is the top built again on the lane as ``make lane-timing``
builds it (commit 70a1200, signed off), with the fixes that top run 11's
sign-off figures called for:

- The gap between lane columns 0 and 1 keeps its placement rows, and so
  does the south row's channel between lanes 6 and 7, up which the event
  output's 98 wires run to their pins (``flow/top/lane_place.tcl``). Run 11
  had none there: its relay registers left the gap in the detailed
  placement, and the event wires had no repeater (40 pins over the slew
  limit).
- The event merge's registers and the logic between them are gathered
  after global placement into one box above that channel
  (``flow/top/event_merge_place.tcl``). In run 11 the selection spread over
  370 um of the spine and missed setup by 27.4 ps.
- The grid hook keeps a via stack near a lane's edge where taking it out
  would leave over 20 um of rail between stacks (run 11's VDD hot spot,
  3.04%, sat on 30 um of rail between lanes 5 and 6), and keeps the
  stack of a rail segment with no other (run 11's VSS cut-off).
- The clock taps outside the register tree are balanced again after the
  root's buffers (run 11's west reset synchronizer, 70 ps early).
- Hold is repaired to 25 ps, against 15 ps (sign-off read 17 to 19 ps less
  than the flow at FF).
- ``make top-timing``: a timing ECO on the routed top that swaps cells for
  their footprint twins, timed on the routed top's extraction, whose result
  (the flow variant ``timing``) sign-off reads.

The lane views were written by ``make lane-abstract`` from
``build/lane_eco`` with the lane sign-off run's parasitics, one OpenROAD
session a corner. ``make top-final`` ran on commit 85fabb5 with 12 threads;
the flow stages from synthesis to the detailed route are those of that
commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 8 min (6 min of it the grid and its two checks)
     - ``lane_place: rows kept in the 44.06 um gap`` (both rows) and ``in
       the event output's channel at x 424.224``, 1,800 rows cut in the
       other three gaps; the grid hook took out 7,900 cuts and pads and kept
       2,690 (run 11: 10,510 and 80); both supplies pass
       ``check_power_grid``
   * - Placement
     - 11 min
     - ``event merge placement: 7450 cells, 1160 um2, from x 184.7 to 528.4
       and y 180.3 to 248.7 um into (391.4, 189.1) to (468.7, 219.1) um``;
       154 relay registers in each row's half of the gap beside lanes 1
       and 5 and 9 beside lanes 0 and 4, as in run 11; detailed placement
       moved cells 0.8 um on average and 80.6 um at most
   * - Clock tree and repair
     - 15 min
     - 8,220 registers under 33 taps (2 outside the spine's band); 42
       balance buffers (tap means 615.0 to 633.6 ps), 5 at the register
       root, then 29 more (tap means 756.3 to 768.9 ps); setup +10.3 ps
       after repair; hold at the 25 ps margin with 7,705 hold buffers (run
       11: 3,732 at 15 ps)
   * - Global route and repair
     - 22 min
     - no overflow (1.84 m of wire); 305 slew violations, 537 buffers; 267
       setup endpoints repaired to +10.1 ps (run 11: +3.6 ps, four left
       under the margin); hold +24.9 ps
   * - Detailed route
     - 2 h 46 min, stopped
     - 26,099 markers after the first pass, then 9,303, 8,114, 2,237,
       1,564, 1,156, 958 and 923 (top run 11: 22,359, 6,020, 5,044, 284,
       42, 31, and 0 after 19 passes)

The floorplan check on the database after the global route's repair (the
detailed route moves no cell) reads the channels as the plan wants them::

    PASS  channel 162,252        44.06 um wide, y 252.18 to 414.18, 764 cells, 2.2% of 5552 um2 (g_lane\[0\].u_lane | g_lane\[1\].u_lane), holds cells
    PASS  channel 309,252        11.66 um wide, y 252.18 to 414.18, 0 cells, 0.0% of 1890 um2 (g_lane\[1\].u_lane | g_lane\[2\].u_lane), plain
    PASS  channel 424,252        11.66 um wide, y 252.18 to 414.18, 0 cells, 0.0% of 1890 um2 (g_lane\[2\].u_lane | g_lane\[3\].u_lane), plain
    PASS  channel 162,15         44.06 um wide, y 15.12 to 177.12, 849 cells, 2.0% of 7138 um2 (g_lane\[4\].u_lane | g_lane\[5\].u_lane), holds cells
    PASS  channel 309,15         11.66 um wide, y 15.12 to 177.12, 0 cells, 0.0% of 1890 um2 (g_lane\[5\].u_lane | g_lane\[6\].u_lane), plain
    PASS  channel 424,15         11.66 um wide, y 15.12 to 177.12, 224 cells, 2.0% of 1890 um2 (g_lane\[6\].u_lane | g_lane\[7\].u_lane), holds cells
    PASS  scan_chains            9 complete of 9 started (target 9)

so the relay registers stay in the 44 um gap (run 11's final layout had
none there) and the event output's wires have their repeaters in their
channel.

Detailed route
--------------

The router's markers fell more slowly than in run 11. The report that the
flow writes after the fifth pass (``5_route_drc.rpt-5.rpt``, 1,156 markers)
puts 1,121 of them in x 420 to 460 um, y 180 to 200 um: 395 shorts, 468
end-of-line keep-outs, 102 end-of-line spacings, 94 metal spacings and 74
cut spacings. That is the mouth of the event output's channel (x 424.2 to
435.9 um, below y 177.1 um), where the gathered event merge's box (x 391.4
to 468.7, y 189.1 to 219.1 um) meets the relay bands along lanes 6 and 7
(y 177 to 183 um): the box's lower edge stands 12 um above the spine's
edge, at half density, over the 98 event wires and their repeaters. The
cell area in 10 um squares of the database after the global route's
repair shows why: the box's cells stood in stripes at 60 to 95% of the
area at y 180 to 200 um and x 390 to 460 um, with squares at 1 to 5% in
between, because the gathering mapped the placer's spread linearly and so
kept its clusters (one for each lane's buffer, in each row).

The router was stopped at 16:11, after eight passes with 923 markers and
falling by under 4% a pass, so that CI and the late change's sign-off
could have the cores in the session. Run 12 therefore has no routed
layout, GDS, timing ECO result or sign-off run.

For the next run (committed, not yet run), ``flow/top/event_merge_place.tcl``
spreads the cells over the box by their rank along each axis, at 40% of
its area, and puts the box 20 um above the spine's south edge instead of
12 um. On this run's placement (read from the database after global
placement) that mapping gives at most 62% of the area in any 10 um square
inside the box, against 95% in the stripes above.

Timing ECO stage, tried on run 11
---------------------------------

``flow/top/top_timing_eco.tcl`` ran on a copy of run 11's ``6_1_fill.odb``
with the new lane views, reading its own extraction of that layout (the
same rules and via resistances as sign-off). Its timer read the routed top
as sign-off had::

    top_timing_eco: routed top, extracted: setup SS -27.4 ps (45 endpoints), hold FF -3.8 ps (5), hold TT 4.1 ps (0), hold SS 11.7 ps (0)
    top_timing_eco: setup round 0: 74 endpoints under 10.0 ps, 79 cells swapped
    top_timing_eco: setup round 1: 32 endpoints under 10.0 ps, 3 cells swapped
    top_timing_eco: setup round 2: 29 endpoints under 10.0 ps, 0 cells swapped
    top_timing_eco: 82 cells swapped within their footprint (82 for setup, 0 for hold), 82 of them from RVT to LVT
    top_timing_eco: after the swaps, extracted: setup SS -19.5 ps (20 endpoints), hold FF -3.8 ps (5), hold TT 4.1 ps (0), hold SS 11.7 ps (0)

So swaps alone take the event merge's miss from -27.4 to -19.5 ps, which is
why the merge is gathered as well. No hold path could be helped by a swap:
the descriptor inputs' paths to their capture registers run through RVT
buffers only, which is why hold is now repaired to 25 ps in the flow. The
hold miss of -3.8 ps (run 11's sign-off read -2.7 ps with the older lane
views) sits at ``desc_capture_data[2535]``, whose capture register is
clocked 64 ps after the reference register of the port budgets at FF.
The stage's recipe (``make top-timing-run``) was then run whole on a copy
of run 11 in a scratch folder: the final report stopped on run 11's known
VSS cut-off (PSM-0069), and the flow's GDS step on the variant wrote the
GDS. Two faults found on the way were fixed before the run: the worst-slack
reader took a list of path groups as one path (STA-2201), and the hold
swaps read a path after a swap had cleared it (a crash).

Top run 13, placement and clock tree only
-----------------------------------------

With the cores free again, ``make top-place`` and ``make top-cts`` ran on
commit cae5794 (the gathering by rank at 40%, 20 um above the spine's
edge; synthesis and floorplan as in run 12), to see the placement before
the next session routes it::

    [INFO FLW-0941] event merge placement: 7450 cells, 1160 um2, from x 140.0 to 533.5 and y 1.5 to 250.8 um into (381.7, 197.1) to (478.4, 227.1) um

In the detailed placement's database the cell area in 10 um squares stays
at or under 62% inside the box, and the channel's mouth below it (y 180 to
200 um) reads 7 to 29% against run 12's 60 to 95%. After the tree and its
repair, setup is +10.5 ps by the flow's estimate (worst at
``u_reg_core.core_rdata[30]``, no longer the event merge) and hold is at
the 25 ps margin with 8,072 hold buffers. The spread's y range reached
1.5 um because evt_ready's port buffer, whose cone reaches the output
register's enable, had been counted in the merge and moved into the box;
the hook now leaves a port's own buffer by its pin (commit f19d1b3), which
changes the placement stage's input, so the next ``make`` places the top
again. Run 13 was not routed.
