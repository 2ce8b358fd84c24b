Clock slew at TT: leaf clock nets split in the repair stage
===========================================================

A ``make signoff`` from a clean checkout of commit 6aaf90b (top run 15's
flow, ``runs/top_run15.rst``), run outside this build, failed the top's
clock slew limit at TT at both top configurations::

   sav_top:clocks:slew/func/TT: 72.971 ps (at most 60), desc_capture_data[1143]$_DFF_P_/CLK; 1 of 8259 pins over
   sav_top:clocks:slew/shift/TT: 72.971 ps (at most 60), desc_capture_data[1143]$_DFF_P_/CLK; 1 of 8259 pins over

and the same for ``sav_top_eco``, which reads the same top layout. Top run
14 had passed this item (``runs/top_run14.rst``).

Cause
-----

The build folder of that run was not at hand, so its leaf net was not read.
What the flow does was read instead. The tree builder and the repairs after
it size the leaf nets on the placement estimate, and no step after the
route reads clock slew: the slew twins and the repair stage's slew repair
read signal pins at SS against the 320 ps limit, not register clock pins at
TT against 60 ps. A trial top, built to its clock tree on commit 6aaf90b
with lane views written from the lane's clock-tree database (estimated
parasitics, a build folder of its own), shows how far the estimates lie
from each other:

.. list-table::
   :header-rows: 1

   * - Trial top, clock-tree database, TT
     - Worst register clock pin
     - Worst core-clock leaf
   * - Placement estimate (the flow's view at the tree)
     - 65.8 ps, ``u_reg_reset_sync`` on a ``reg_clk`` leaf net 117.6 um long
     - 36.5 ps (``g_lane[1].u_station.desc_out_data[12]``)
   * - Global route estimate (the same database routed globally again)
     - 100.9 ps on the same ``reg_clk`` leaf
     - 45.7 ps (``u_reg_core.core_rdata[23]``, a leaf of 30 sinks 23.1 um wide)

In the trial, ``desc_capture_data[1143]`` hangs on a leaf of 8 registers
and a dummy load spread over 27 um in y, whose driver stands about 15 um
in y from the three capture registers at its south end. The sign-off's 72.971 ps on
commit 6aaf90b's own build was not reproduced here.

A second fault was found in ``flow/top/clock_rails.tcl`` while testing the
mend: it set a moved buffer's location before its orientation, and odb
places the box's lower left corner for the orientation that the cell has at
that moment, so a buffer moved from an R0 row to an MX row landed one row
below the site it had chosen and was legalized from there. The orientation
is now set first (commit b068cfb).

Mend
----

The repair stage (``flow/top/top_repair.tcl``, commit b068cfb) reads the
slew at TT of every register clock pin on the timing stage's extraction.
Each leaf net with a pin over 54 ps (90% of the limit) is split: its sinks
fall into two groups by two-means on their locations, the group nearer the
driver stays, and the other moves to a copy of the driver (same master,
fed from the driver's input net) on the nearest free site to the group's
centre where both of its rails reach a supply via stack within the clock
rail rule's 3.0 um (within three rows and 20 um, or else twelve rows and 30
um). The copy is held in place while the stage legalizes its other new
cells, and the leaf net, the copy's net and the parent net are routed
again with the stage's other nets. The setup step at the end of the stage
checks the clock rail rule again.

Dry run
-------

The new section was run on the trial top's clock-tree database, with the
placement estimate for the extraction and the threshold lowered to 25 ps so
that it acts (a copy of the stage script outside the repository, stopped
after the section, with the clock rail rule's check and check_placement):

- 5 leaf nets over 25 ps at TT; each split: 7 of 16, 1 of 14, 10 of 29, 7
  of 12 and 2 of 9 sinks moved to a copy;
- the copies' nets read 9.8 to 14.5 ps at TT on the placement estimate;
- check_placement passes with the copies in place, and the clock rail
  check reads 0 of 732 clock buffers out of reach;
- before the orientation fix, the first copy overlapped a cell in the row
  below (check_placement failed, DPL-0005), which is how the fault in
  ``clock_rails.tcl`` was found.

Routed trial
------------

The trial top was then routed at 12 threads on the flow of commit 6aaf90b
(19,467 markers after the first pass, 4,974, 4,252 and 184 after the next,
0 after the fourteenth), given its fill and its timing stage (extracted:
setup +30.0 ps at SS, hold +5.4 ps at FF with the margins, no swap), and
the repair stage of commit b068cfb started on it. On the timing stage's
extraction the stage read::

   top_repair: clock slew at TT: worst 59.5 ps at u_reg_reset_sync.rst_out_n$_DFF_PN0_/CLK; 1 leaf nets over 54.0 ps
   top_repair: clock net clknet_2_2__leaf_reg_clk at 59.5 ps: 2 of 9 sinks moved to top_repair_clock_copy_0 (BUFx24_ASAP7_75t_L) at (314.442, 2.160) um
   top_repair: 1 clock leaf nets split

The same section run alone on that extraction (the dry-run copy) placed
the copy legally; its net read 13.0 ps at TT on the placement estimate,
and the clock rail check read 0 of 728 buffers out of reach. The stage's
route of 123 nets, and so its slew after the route, had not ended when
this record was written; ``signoff run --only clocks`` on the trial's
timing stage layout (a copy of the configuration outside the repository)
had not ended either.

Not shown
---------

No top laid out on the lane's final views has run the new repair stage,
and no sign-off run has read the clock slew after it. The items stay open
(``sav_top:clocks:slew/*``, ``sav_top_eco:clocks:slew/*``) with the
figure of commit 6aaf90b's build.

Second trial (commit feb9439)
-----------------------------

Commit feb9439 changed the flow after the first trial: the clock rail rule
covers every net of the clock network (the clock nets, and each net that a
buffer, inverter or delay cell drives from one, which it gives the CLOCK
type) and runs again after the global route's repairs
(``flow/top/top_post_grt.tcl``); the repair stage places the clock cells
that its resizer adds or resizes within the rule's reach, ends with the
rule's check, splits leaf nets over 48 ps (80% of the limit, not 90%),
and gives lane inputs under 16 ps of hold a delay cell at the lane's pin;
the timing stage and the repair stage's setup step report the register
clock pins' slew at TT on their extractions (``flow/top/clock_slew.tcl``).

A second trial top was built on that flow, in a build folder of its own,
on lane views written from the clock-tree database of the lane build of
that commit (``runs/lane_run8.rst``, third build), with 6 threads to its
global route beside the lane's detailed route:

- clock tree's stage: the rule typed 0 nets and moved 75 of 627 clock
  buffers before the balance, 43 of 727 after it and 0 after the repairs
  (each move now logged);
- after the global route's repairs (the new hook): 0 nets typed CLOCK and
  0 of 727 buffers out of reach, so on this trial the global route's
  repair put no buffer into a clock net;
- the repair stage's script, run on the trial's global-route database
  with placement parasitics in place of the extraction and with its
  route left out (a copy outside the repository; its resizer stops on
  that estimate with EST-0104 and was skipped, and a register input that
  no delay cell served on the estimate was let through): clock slew at TT
  worst 65.8 ps at ``u_reg_reset_sync`` (2 of 8,259 pins over 60 ps), one
  ``reg_clk`` leaf over 48 ps split (2 of 9 sinks to a copy at (314.442,
  2.160) um); 676 lane inputs and 204 register inputs under their hold
  margins on that estimate, each lane input's delay cell within 4.2 um of
  its pin; the closing clock rail check read 0 of 728 buffers out of
  reach. These counts come from the placement estimate, not from an
  extraction.

The leaf that failed sign-off on commit 6aaf90b's build, read on the
second trial's global-route database (placement estimate, TT, a throwaway
OpenROAD script outside the repository): ``desc_capture_data[1143]``
hangs on ``clknet_leaf_12_clock_tap_net_19``, 9 sinks over x 55.6 to
66.5 um and y 217.9 to 244.6 um, driven by the BUFx24
``clkbuf_leaf_12_clock_tap_net_19``, which the clock rail rule moved
before the balance from (60.048, 234.630) to (65.610, 234.630) um, 5.6 um
east in its row and still inside the sinks' span in x. Its worst sink
reads 22.0 ps on the placement estimate, against the 72.971 ps that
sign-off read on the routed top of commit 6aaf90b; the same kind of gap
(65.8 ps on the placement estimate, 100.9 ps on a global-route estimate)
was read on the first trial's ``reg_clk`` leaf.

Second trial, routed
--------------------

With the lane's build stopped (``runs/lane_run8.rst``), the second trial
was routed at 12 threads: 20,700 markers after the first pass, then 5,135,
4,037, 185, 32, 15, 15 and 0 after the eighth, in 1 h 42 min (25.0 GB at
its peak); its global route had taken 26 min and its clock tree 12 min at
6 threads. ``make top-timing-run TOP_THREADS=8`` (the timing stage, run
directly) then read on its extraction::

   top_timing_eco: routed top, extracted: setup SS -47.3 ps (9 endpoints), hold FF 8.9 ps (0), hold TT 17.4 ps (0), hold SS 27.9 ps (0)
   top_timing_eco: 15 cells swapped within their footprint (15 for setup, 0 for hold), 15 of them from RVT to LVT
   [INFO FLW-0988] clock rails: 0 of 727 clock buffers stand over 3.0 um of rail from a supply stack
   top_timing_eco: register clock pins at TT: worst 59.5 ps at u_reg_reset_sync.rst_out_n$_DFF_PN0_/CLK; 0 of 8259 over 60 ps

The setup miss is at lane 4's ``evt_ready`` pin with the flow's margins,
on lane views from the clock-tree database, so it says nothing of the
final lane. The repair stage (``make top-repair-run TOP_THREADS=6``, run
directly) read the same 59.5 ps, split that ``reg_clk`` leaf (2 of 9
sinks to a copy at (314.442, 2.160) um), put 62 repeaters on 45 nets over
288 ps at SS (13 more with loads over 30 um apart were left), and found 0
lane inputs under 16 ps and 3 register inputs under 8 ps of hold at FF or
TT; its resizer added no cell, so no clock cell had to be placed by the
rule. It then routed 100 nets again.

``signoff run --only ir`` on the timing stage's layout (a copy of
``signoff/sav_top.toml`` that names it, outside the repository; 23 min 49
s at 4 cores)::

   PASS  ir  2 of 2 items passed, 1429 s
     drop/VDD: 1.9467 % (at most 2), 13.6 mV at wire54986 (315.468, 177.39)
     drop/VSS: 1.5237 % (at most 2), 10.7 mV at clkbuf_1_1__f_clock_tap_net_11 (39.906, 240.84)

VDD's worst node is where top run 15's was (its ``wire55043`` stood at the
same point). There ``clock_repeater_76`` (BUFx24, at y 14.85 um) drives
the core clock's trunk 162 um north to ``clock_repeater_77`` (BUFx24, at
(314.388, 177.120) um), and the global route's repair put the BUFx12f
``wire54986`` on that net at its far end, beside ``clock_repeater_77``,
in the same row. Its output net has the CLOCK type here (the resizer gave
it; the rule typed no net), and the rule found both buffers within its
reach. The node's drop comes from two clock buffers, the trunk's BUFx24
and the repair's BUFx12f, side by side within reach of the stacks, not
from a buffer that the rule missed; the statement of top run 15's record
that the buffer's net had no clock type was not read on that run's
database. The trunk segment's length (162 um, against the tree's spacing
of 120 um) is what makes the repair buffer it; that is not mended.

``signoff run --only clocks`` on the trial's routed layout before the
timing stage (``6_1_fill.odb``; the timing stage swaps only cells of data paths; a
copy of the configuration outside the repository, 54 min at 2 cores)::

   PASS  clocks  16 of 16 items passed, 3243 s
     slew/func/TT: 59.47 ps (at most 60), u_reg_reset_sync.rst_out_n$_DFF_PN0_/CLK; 0 of 8259 pins over
     slew/shift/TT: 59.47 ps (at most 60), u_reg_reset_sync.rst_out_n$_DFF_PN0_/CLK; 0 of 8259 pins over
     port_skew/func/SS/core_clk: 0.017927 ns (at most 0.056)

Sign-off's extraction of this layout has the size of the flow's to the
byte (124,009,819 bytes), and at the worst pin the flow read 59.5 ps and
sign-off 59.47 ps, so the split's threshold of 48 ps leaves its 12 ps for
the repair stage's own route rather than for a difference in extraction.
This layout passes without the split; the split's effect after the repair
stage's route was not read, since that route (100 nets, 25 GB) had not
ended when this record was written. ``desc_capture_data[1143]`` is not
the worst pin here, so it reads under 59.47 ps on this trial.
