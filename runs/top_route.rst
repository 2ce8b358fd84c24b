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

A trial session on the same database, with layer adjustments of 0.3 on M2
and 0.05 on M3 to M7 and congestion allowed, ended after its extra passes
at::

    M2             2459502        704458           28.64%             4 /  1 / 52433
    M3             3697347        756175           20.45%             0 /  9 / 9665
    M4             3148050        760427           24.16%             4 /  0 / 10627
    M5             2701654        266900            9.88%             0 /  5 / 1876
    M6             2266942        248102           10.94%             2 /  0 / 499
    M7             1953389         46729            2.39%             0 /  4 / 522
    Total         16226884       2782791           17.15%            10 / 19 / 75622

Its report put 18,144 of the overflow over the lanes, 4,049 in the channels
and 8 in the spine. M5 to M7 carry 2 to 11% of their tracks, so the long
routes have room, and the overflow sits on M2 to M4 in cells over the lanes,
where the top has no track of those layers at all. The nets over the lanes in the stock run's report are 747 in all, and of
the 400 worst, 384 are two-pin nets from the placement's repair buffers,
and only 3 touch a lane. The worst run across a lane from one channel to
the next, for example::

    net25567: desc_capture_data[2353] at (427.9, 131.1)  place25568 (BUFx3) at (314.7, 130.0)
    net24715: desc_capture_data[2011] at (313.5, 120.3)  place24716 (BUFx3) at (202.4, 119.2)

The placer put descriptor capture registers and their buffers in the
channels between the south row's lanes, beside the lanes that they feed,
and the repair then chained them from channel to channel. Such a net has no
horizontal track (the lanes block M2 to M6 and M8 is power), so every one
overflows. The next run keeps the top's cells out of the channels below the
spine edge, so that the descriptor registers and their buffers sit in the
spine and the west strip.

Second run
----------

Soft placement blockages now cover the gaps between neighbouring lanes of
each row (``flow/top/top_pre_gpl.tcl``), over the monitor gap and both plain
channels, and the lane views carry the lane sign-off run's parasitics. The
first try used hard blockages, and the detailed placer's check then failed
on the taps already standing in the gaps::

    [ERROR DPL-0033] detailed placement checks failed.

so the blockages of that run's resized database were made soft by a one-off
session before detailed placement, as the hook now makes them from the
start. Global placement kept the top's cells in the spine, along the lanes'
pin edges, and in the west strip. After the tree (setup -108.6 ps at a
descriptor capture register, TNS -6.2 ns over 313 endpoints, hold met with
9,566 buffers), global routing ended without overflow after 20 extra
passes::

    [INFO GRT-0096] Final congestion report:
    M2             2629258        696591           26.49%             0 /  0 /  0
    M3             2952736        664502           22.50%             0 /  0 /  0
    M4             2560033        704894           27.53%             0 /  0 /  0
    M5             2206007        257712           11.68%             0 /  0 /  0
    M6             1748109        307812           17.61%             0 /  0 /  0
    M7             1492968         32362            2.17%             0 /  0 /  0
    Total         13589111       2663873           19.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1617862 um

.. list-table::
   :header-rows: 1

   * - Run
     - Gaps between lanes
     - Overflow
     - Setup after the tree (ps)
   * - First
     - open to placement
     - 30,391 after ten extra passes, stopped
     - -96.0
   * - Second
     - soft blockages
     - 0 after 20 extra passes; the incremental route after the repair
       failed (GRT-0232)
     - -108.6

The flow's repair after global routing then buffered 26 nets, and the
incremental route of the nets that it and the legalizer had changed
stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first solution had reached zero overflow only in its twentieth extra
pass, so the top routes with almost no margin, and the repair's few changes
were enough to tip it. Detailed routing, fill and GDS of the top were not
run in this pass, so the top has no whole sign-off run yet. The next run
gives global routing more room where the lanes' pins meet the spine, where
M2 to M4 are 26 to 28% used over the die and far more at the pin edges, for
example with the router's layer adjustments on M5 to M7, which carry 2 to
18% of their tracks.

The next run keeps the top's cells out of the channels
and strips except where a lane's own pins need them, and is judged at
global route.

Third run: port registers at their pins
---------------------------------------

Commit 53b07cd. The capture and verdict registers stood at their pins'
height (Top placement runs, Port registers beside their pins), and hold was
repaired with the HB delay cells. After the tree, setup was -43.8 ps at one
endpoint (``desc_ready[6]``, whose reset gate had stayed 150 um east of its
pin) and hold was met with 8,493 cells. No repair ran between global and
detailed routing. Global routing did not converge: the congestion report's
count of overflowing gcells grew from 11,443 at the fifth extra pass to
17,903 at the tenth, and the run was stopped at the fourteenth. The worst
region was vertical, in and beside the channel between lanes 5 and 6 near
the spine (x 275 to 350 um, y 125 to 175 um), and the nets with the most
overflowing gcells were two-pin nets between long-wire buffers of the
placement repair, for example::

    net37375: wire37375/A (BUFx3) at (312.768, 122.58)  wire37376/Y (BUFx3) at (201.636, 113.13)

The repair strings buffers along the straight line from a capture register
in the west strip to its relay register beside a lane. The detailed placer
put each buffer in the nearest free row, which was often in a gap between
two lanes at the height where the line crossed them, so that the net
between two such buffers had to cross a lane, where the top has no
horizontal layer.

Fourth run: no rows in the gaps
-------------------------------

The floorplan now cuts every row in the six gaps between neighbouring lanes
(``flow/top/lane_place.tcl``; 3,466 rows), so that no cell of the top can
stand there. The placement repair then inserted 17,022 buffers, many of
them over the lanes, and the detailed placer was still moving them into
the spine and strips after more than 20 minutes (against 3 minutes before),
when the run was stopped.

Fifth run: the west registers at the spine's west end
-----------------------------------------------------

The 2,576 west registers (capture, valid and ready-return) now stand in a
block at the west end of the spine (x 1.4 to 56.8 um, y 179.1 to 250.2 um),
in their pins' order from north to south. A register's wire from its pin
runs along the west strip, and its wire to the lane along the spine, which
is the plan's route for the descriptor buses; the reset gates of
``desc_ready`` stand at their pins.

After the tree (run of commit d495efd, the flow's two-corner session),
setup was -239.4 ps at 10 endpoints (TNS -1.1 ns) and hold was met with
4,014 delay cells, against 8,493 in the third run, since each input's wire
from its pin to the block now adds delay. A session on ``4_cts.odb`` with
the slow corner alone gave -289.9 ps, and these misses::

    -289.9  g_lane[0].u_station.desc_out_data[302]  to  g_lane[0].u_lane/desc_data[302]
    -161.7  desc_capture_data[2491]                 to  g_lane[7].u_station.desc_out_data[251]
    -141.6  u_east_reset_sync.rst_out_n              to  evt_valid
    -129.1  u_east_reset_sync.rst_out_n              to  desc_ready[7]
     (seven more desc_ready ports from -111.5 to -51.3)
     -35.4  desc_capture_data[2490]                 to  g_lane[7].u_station.desc_out_data[250]

Three causes, none fixed in this run:

- The RTL has a west and an east copy of the core reset synchronizer, so
  that ``desc_ready`` is gated in the west and ``vrd_valid`` and
  ``evt_valid`` in the east. Synthesis merged the two equal copies: the
  netlist has ``u_east_reset_sync`` only, and it gates ``desc_ready`` at
  the west edge across the die. The synchronizer's process now carries a
  keep attribute (RTL freeze), which a synthesis of the top showed to keep
  all copies; no top has been placed with it yet.
- One relay register of lane 0 stands far from the lane's pin, with a wire
  of about 1 ns through 14 buffers.
- The capture block at the spine's west end is about 450 um from lane 7's
  relay registers; the path needs a clean buffered run along the spine.

Global routing went from 4,771 overflowing gcells at the fifth extra pass
to 716 at the fifteenth (580 of them with no track at all in the net's
direction, over a lane or the monitor keep-out), and stopped after thirty::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Sixth run: congestion allowed
-----------------------------

From the fifth run's ``4_cts.odb``, by hand with the same settings and
``-allow_congestion`` added to the global route (flow variant ``ac``), the
main route ended with 147 overflowing gcells after thirty extra passes::

    M2             2716434        813907           29.96%             1 /  0 / 79
    M3             3080679        833265           27.05%             0 /  2 / 48
    M4             2569561        770748           30.00%             1 /  0 /  1
    M5             2302442        378823           16.45%             0 /  1 / 14
    M7             1559401         95372            6.12%             0 /  1 /  5
    Total         13978398       3210506           22.97%             2 /  4 / 147

and the flow's incremental route after its power recovery then stopped
the stage with GRT-0116, because each ``global_route`` call sets the option
afresh from its own arguments. A hook before global routing
(``flow/top/top_pre_grt.tcl``) now adds the option to every call. The
routes took an hour each, beside the other runs. The top has still not
been routed in detail, so it has no GDS and no sign-off run.

A seventh global route, again from the fifth run's tree with the hook in
place (the log shows the hook sourced before the route), was stopped at its
sixth extra pass to land this session's work. Whether the incremental
route then passes with the hook has not been seen.

The scan shift simulation passed on the fifth run's placed top
(``3_place.odb``) with the routed lane of run 2: 9 chains, 8 of 6,080 or
6,081 flops through the lanes and one of 35 on ``reg_clk``
(``make scan-sim-top``, simulated in 15 s).

Eighth run: relay registers beside the lanes
--------------------------------------------

Commit 7d1821c. The top was built again on views of lane run 3, which open
M6 over the lane (Top placement runs, Lane views), and with the reset
synchronizers kept apart in synthesis. The hook after global placement now
also moves every register that alone drives a lane input, or alone loads a
lane output, into a band in the spine along the lane's pin edge, in its
pins' order (``flow/top/port_registers.tcl``)::

    [INFO FLW-0967] port registers: lane 6: 381 relay registers (320 on desc_data) in 11 rows north of the lane, x 321.0 to 424.2
    [INFO FLW-0968] port registers: 3050 relay registers beside the lanes, 85 buffers taken out

With M6 open over the lanes, the global router counts far more tracks on
the two top signal layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 6 (derated resources)
     - Run 8 (derated resources)
   * - M6
     - not listed
     - 2,748,096
   * - M7
     - 1,559,401
     - 4,013,205

After the tree the flow reported -25.9 ps at two endpoints, but the worst
path showed the cause of a larger miss. The wire from a capture register
to lane 6's relay register ran from the capture block down to the south
strip, east along it and back up to the spine, through buffers that
global placement had left where the relay register had first stood::

    wire50786   (151.4, 179.6)
    wire43883   (163.0,  12.7)
    wire43878   (268.9,  12.4)
    place25132  (289.4,   4.3)
    wire33103   (296.2, 179.6)

The run was stopped at the start of global routing. The relay hook now
also takes the buffers out of each relay register's input net, back to
the register that feeds it, and the hook after the tree repairs timing a
second time once the repair's buffers have been legalized, because
detailed placement moves a buffer that falls over a lane to the nearest
free row. The clock nets are now routed on M5 to M7, which is the layer
that the tree's estimate assumes (``flow/top/top_pre_grt.tcl``).

Ninth run
---------

Commits 7d1821c to the clock-layer change, from placement. The relay hook
took 2,045 buffers out after global placement. After the tree, the second
repair found no setup violation, and the flow's report gave:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 5
     - Run 9
   * - Worst setup slack (ps)
     - -239.4
     - +10.3
   * - Worst hold slack (ps)
     - +15.0
     - +15.0
   * - Standard cells (taps excluded)
     - not read
     - 55,737 (27,615 buffers, 6,850 HB delay cells)

The worst setup endpoints are now ``desc_ready[7]`` and ``desc_ready[1]``
(+10.3 and +10.6 ps) and an event-merge buffer register (+10.4 ps). A
separate session on ``4_cts.odb`` that read the constraints before
estimating parasitics gave about 30 ps less on the port paths, because the
constraints take the port budgets from the mean clock arrival when they are
read, which then has no wire delay. The flow's hook reads them with
parasitics present.

Global routing then converged for the first time on the real top, at the
eleventh extra pass, with no overflow and no repair skipped (the flow's
incremental route after power recovery passed too). The congestion reports
counted 349 overflowing gcells at the fifth extra pass, nearly all beside
the capture block at the spine's west end (x 49 to 71 um), and 4 at the
tenth::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2716064        753441           27.74%             0 /  0 /  0
    M3             3080679        733371           23.81%             0 /  0 /  0
    M4             2569561        761930           29.65%             0 /  0 /  0
    M5             2302442        317749           13.80%             0 /  0 /  0
    M6             2748096        389571           14.18%             0 /  0 /  0
    M7             4013205         54981            1.37%             0 /  0 /  0
    Total         17430047       3011043           17.28%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1843681 um
    [INFO GRT-0303] Global routing runtime = 00:16:29

The detailed route of the ninth run (12 threads, 21 passes, the flow's
limit of 20 extra passes) took 3 h 56 min on the shared machine, with a
peak of 31 GB. Its markers fell from 24,563 after the first pass to 8,656,
6,525, 1,356 and 971, and then slowly to 226 at the end::

    [INFO DRT-0199]   Number of violations = 226.
    Viol/Layer          M2     M3     M4
    Metal Spacing        0     41      0
    Recheck             20     12      2
    Short                2    141      0
    eolKeepOut           6      1      1

Most of the 141 M3 shorts are signal wires against VSS in the spine along
the north edge of the bottom-row lanes, 48 of them between x 200 and 210 um
at y 182 to 185 um, beside lane 5's north-west corner, where the relay band
of lane 5 meets the monitor gap (for example ``command_offset[0]`` to VSS).
They were not repaired in this run. Fill, the final report and the GDS
followed (``6_final.gds``), and the picture of the routed top was taken
from ``6_final.odb``.

First sign-off run of the top
-----------------------------

``signoff run signoff/sav_top.toml`` on top run 9, started on commit
722719e with the open list of that commit. Its figures, from extracted
parasitics with 5% OCV, are far from the flow's estimate after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow after the tree (estimate)
     - Sign-off
   * - Setup, func, SS (ps)
     - +10.3
     - -192.8 at 867 of 18,773 endpoints (TNS -35.65 ns)
   * - Hold, FF (ps)
     - +15.0
     - -76.0 at 972 endpoints
   * - Port-register skew, SS (ps)
     - not read
     - 167 against 56
   * - Pins over the 320 ps slew limit, SS
     - 0 after repair
     - 295
   * - Static IR drop at the bumps, VDD and VSS
     - not run
     - 3.709% and 3.940% against 2%

The worst setup path is again a capture register to lane 7's relay
register (``desc_capture_data[2556]`` to ``desc_out_data[316]``), and the
worst hold paths run from the descriptor pins to their capture registers.
The capture registers' clock arrives up to 167 ps after the port registers'
mean, so the port budgets, which count from that mean, no longer match
where the tree delivers the clock. The checks that passed are lock, size,
design, bench, coverage and mutants; equiv and rtl differ only at the
lanes' scan inputs. Gate simulation of the top fails in every run at 1 ns,
in the synthesized netlist as well as in the final one, on the lane
model's assertion that a descriptor reached stage 2 outside an L slot in
lane 3; its cause was not found. The DRC deck, on 482 of the die's 2,408
windows, found 6,916 markers of M7.W.2 (horizontal M7 wider than 640 nm,
from about 286, 179 um) and 1,062 of V8.S.1-2 (V8 spacing in the grid's via
arrays). The run took 95 minutes and ended::

    SIGNOFF FAIL sav_top (not signed off): 7 passed; failed: structure, placement, macros, grid, antenna, power, corners, parasitics, constrained, exceptions, record; open: gatesim, equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical, sdc, levels

The eleven fails are rows of the open list under which nothing failed any
more, and they were taken out after the run. Its figures went to
``runs/signoff.csv`` (top power 357.6 mW at TT on the workload).

Flat timing (``scripts/flat_timing.tcl``) then read the top's and lane run
3's final netlists with their sign-off parasitics, each lane under its own
instance, one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Across a lane boundary, setup and hold (ps)
   * - func, SS
     - -271.8
     - -70.9
     - -50.5, -70.9
   * - shift, SS
     - +5,119.6
     - -70.9
     - +5,119.6, -70.9
   * - func, FF
     - +72.0
     - -113.1
     - +450.5, -77.7
   * - shift, FF
     - not finished when this record was written
     -
     -

Every annotated net had full parasitics. The clock-tree check across the
hierarchy, the scan shift simulations and the other steps of the sign-off
script had not run on top run 9 when this record was written.

