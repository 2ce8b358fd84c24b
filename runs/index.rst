Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup slack at the slow corner with 5% derates and 35 ps of uncertainty, as
the flow's own report gives them at the stage reached: with ideal clocks
through placement, with the built tree after it. Hold is the worst hold
slack there. Overflow is the global router's, and the DRC count the detailed
router's. Area is the standard-cell area by LEF size, macros excluded,
unless the row says otherwise. The records hold the reports' lines, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Lane run 1 (16 rules, ABC area script)
     - lane
     - detailed placement
     - -421.0
     - -382.4
     - not read
     - not run
     - not run
     - not read
     - Lane placement runs
   * - Lane run 3 (10 rules, ABC speed script)
     - lane
     - placement repair
     - -1.9
     - not read
     - not read
     - not run
     - not run
     - not read
     - Lane placement runs
   * - Lane, 10 rules, stage 2 and 3 fixed
     - lane
     - placement repair
     - +46.9
     - 0
     - +0.9
     - not run
     - not run
     - not read
     - Lane placement runs
   * - Lane, 28 rules, outline derived again
     - lane
     - placement repair
     - +20.4
     - 0
     - -0.1
     - not run
     - not run
     - 3,858
     - Lane placement runs
   * - Top on the 10-rule lane (166.32 um high)
     - top
     - detailed placement
     - -81.3
     - -2.6
     - +5.8
     - not run
     - not run
     - 4,569
     - Top placement runs
   * - Top on the 28-rule lane (162 um high)
     - top
     - placement repair
     - +0.1
     - 0
     - not read
     - not run
     - not run
     - 4,381
     - Top placement runs
   * - Lane, clock tree with SRAMs on the gates' leaves
     - lane
     - clock tree, stopped in hold repair
     - not read
     - not read
     - -104
     - not run
     - not run
     - not read
     - Lane clock tree runs
   * - Lane, clock tree with SRAMs on the registers' leaves
     - lane
     - clock tree, stopped in hold repair
     - not read
     - not read
     - -232
     - not run
     - not run
     - not read
     - Lane clock tree runs
   * - Lane, chains by plain sweep
     - lane
     - clock tree, failed (RSZ-0060)
     - +0.96
     - 0
     - -43.1
     - not run
     - not run
     - not read
     - Lane clock tree runs
   * - Lane, chains by clock branch (commit f1f6ee5)
     - lane
     - GDS (flow's final report)
     - -12.8
     - -0.125
     - +12.0 after the tree
     - 0
     - 4 (M4 spacing at stacked SRAMs)
     - 4,554
     - Lane clock tree runs, Lane route
   * - Top, lanes on the tree builder's macro tree
     - top
     - clock tree, stopped in setup repair
     - -714.5
     - -18.6
     - -131.6
     - not run
     - not run
     - not read
     - Top clock tree runs
   * - Top, lane clocks balanced, lane outputs and scan ports buffered
     - top
     - global route, stopped
     - -96.0 after the tree
     - -8.4
     - +15.0 after the tree
     - 30,391 after ten extra passes
     - not run
     - 4,905
     - Top clock tree runs, Top global route
   * - Top, gaps between lanes blocked, sign-off lane views
     - top
     - global route, failed after repair (GRT-0232)
     - -108.6 after the tree
     - -6.2
     - +15.0 after the tree
     - 0
     - not run
     - not read
     - Top global route

   * - Lane run 3: SRAMs apart, signals below M6, packed event queue (commit e9752dd)
     - lane
     - GDS and a whole sign-off run
     - -10.6 (sign-off, func, SS)
     - -0.022
     - +8.3 (sign-off)
     - 0
     - 2 (one short at an SRAM pin)
     - 4,558
     - Lane route, run 3
   * - Lane run 4, first two tries: 35 ps setup margin for every endpoint (commits 76002b9, 915efc7)
     - lane
     - global route, stopped in its hold repair
     - +36.0 after the tree, +32.0 at global route (estimates)
     - 0
     - -26.4 at global route (185 endpoints, SRAM write data)
     - not read
     - not run
     - not read
     - Lane route, run 4 first tries
   * - Lane run 4, third try: 15 ps margin, clock-gate enables 25 ps more (commit 62e0b4d)
     - lane
     - global route, stopped in its hold repair
     - +16.4 after the tree, +16.6 at global route (estimates)
     - 0
     - -29.8 at global route (477 endpoints, meta SRAM write data)
     - not read
     - not run
     - not read
     - Lane route, run 4 first tries
   * - Lane run 4: clock-gate enables 25 ps more, no repair at global route (commit 35490c8)
     - lane
     - GDS and a whole sign-off run
     - -22.2 (sign-off, func, SS)
     - -0.267
     - -13.1 (sign-off, FF)
     - 0
     - 0
     - 4,476
     - Lane route, run 4
   * - Top run 3: port registers at their pins, HB hold cells (commit 53b07cd)
     - top
     - global route, stopped at the fourteenth extra pass
     - -43.8 after the tree
     - -0.04
     - +15.0 after the tree (8,493 cells)
     - 11,443 gcells at pass 5, 17,903 at pass 10
     - not run
     - not read
     - Top placement runs, Top global route
   * - Top run 4: no rows in the gaps
     - top
     - detailed placement, stopped after 20 minutes
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Top global route
   * - Top run 5: west registers at the spine's west end (commit d495efd)
     - top
     - global route, failed (GRT-0116)
     - -239.4 after the tree
     - -1.1
     - +15.0 after the tree (4,014 cells)
     - 4,771 gcells at pass 5, 716 at pass 15
     - not run
     - not read
     - Top global route
   * - Top run 6: congestion allowed (by hand from run 5's tree)
     - top
     - global route, failed in the incremental route (GRT-0116)
     - as run 5
     - as run 5
     - as run 5
     - 147 after thirty extra passes
     - not run
     - not read
     - Top global route
   * - Top run 7: hook that allows congestion in every route (from run 5's tree)
     - top
     - global route, stopped at the sixth extra pass
     - as run 5
     - as run 5
     - as run 5
     - not read
     - not run
     - not read
     - Top global route
   * - Top run 8: lane run 3's views, relay registers beside the lanes (commit 7d1821c)
     - top
     - global route, stopped at its start
     - -25.9 after the tree (flow's report)
     - -0.03
     - +15.0 after the tree
     - not read
     - not run
     - not read
     - Top global route
   * - Top run 9: relay inputs cleared, second repair after the tree, clock on M5 to M7 (commit b688844)
     - top
     - GDS
     - +10.3 after the tree
     - 0
     - +15.0 after the tree (6,850 HB cells)
     - 0 (349 gcells at pass 5, 4 at pass 10)
     - 226 after 21 passes (24,563 after the first)
     - 7,670
     - Top global route
   * - Top run 9, first sign-off run (commit 722719e)
     - top
     - sign-off, DRC deck unfinished
     - -192.8 (func, SS, extracted)
     - -35.65
     - -76.0 (FF)
     - as run 9
     - 123 shorts in the routing check
     - as run 9
     - Top global route
   * - Top trial run on lane run 3's views: grid at 10 um with narrow via stacks, tree without obstruction awareness, kept port buffers (commits e2cb445, e2a7e36)
     - top
     - detailed route, stopped after its second pass
     - +10.2 after the tree
     - 0
     - +15.0 after the tree (4,479 hold buffers)
     - 0 (converged at the tenth extra pass)
     - 6,073 after two passes (24,868 after the first)
     - not read
     - Top run 9 follow-up
   * - Top run 10: make signoff's top stages on lane run 4's views (commit 5b339c6; final stage a0523c6)
     - top
     - GDS
     - -10.8 after the tree (one output)
     - -0.01
     - +15.0 after the tree (5,784 hold buffers)
     - 0 (converged at the ninth extra pass)
     - 3 after 21 passes (24,702 after the first)
     - not read
     - Top run 10
   * - Top run 10, sign-off run in its own folder, not recorded (commit a5475a5)
     - top
     - sign-off
     - -139.1 (func, SS, extracted)
     - -38.76
     - -124.7 (SS), -103.8 (FF)
     - as run 10
     - 1 short in the lvs trace
     - as run 10
     - Top run 10
   * - Lane ECO, second layout on lane run 4 (commit c3df21e)
     - lane
     - GDS, sign-off run stopped before it ended
     - -49.1 (SS, after 357 LVT swaps; sign-off's figure too)
     - -0.53
     - -5.7 (FF)
     - not read
     - 32 after 10 passes
     - not read
     - Lane refusal ECO
   * - Make signoff, whole run (commit 4137c3a), on lane run 4, top run 10 and the late change's second layout
     - both
     - sign-off of sav_lane, sav_top, sav_lane_eco and sav_top_eco; own checks
     - -22.2 (lane), -139.1 (top), -49.1 (lane ECO), all func SS extracted
     - -0.27 (lane), -38.76 (top)
     - -13.1 (lane FF), -124.7 (top SS)
     - as the layouts
     - 0 (lane), 3 (top), 32 and 598 corner spacing (lane ECO)
     - 4,476 (lane), 7,536 (top)
     - Make signoff, whole run
   * - Lane run 5: way registers behind a data select, 40 ps reserved for the refusal, SRAM pin-edge clock buffers, clock wires split at 40 um (commits e66f062, b7a0416)
     - lane
     - sign-off (``scripts/signoff_all.sh lane``)
     - -56.4 (func SS, extracted; +17.2 after the tree, estimated)
     - -4.18
     - -15.4 (FF)
     - 0
     - 0 after 2 h 01 min
     - 4,669
     - Lane run 5
   * - Top clock trials: the tree builder and six distributions of the project's own on one placement (commits e66f062, babfa48)
     - top
     - clock tree, estimated
     - not read (registers 704 to 811 ps with the tree builder, 769 to 793 and 788 to 819 ps with the distribution)
     - not read
     - not read
     - not run
     - not run
     - not read
     - Top clock distribution trials
   * - Top flow trial with the distribution, on lane run 4's views (commit babfa48 with the distribution)
     - top
     - global route with the repair after it
     - +10.3 after the tree, -19.7 after the global route's repair (estimated)
     - -0.04 (after the global route's repair)
     - +15.0 (at the margin; 3,604 hold buffers after the tree, 121 after the global route)
     - 0
     - not run
     - not read
     - Top clock distribution trials
   * - Top second flow trial with the final distribution, on lane run 4's views (commit 5182732 with a018758's RTL)
     - top
     - global route with the repair after it
     - +12.8 after the tree, -12.7 after the global route's repair (estimated)
     - -0.05 (after the global route's repair)
     - +15.0 (at the margin; 3,879 hold buffers after the tree, 449 after the global route)
     - 0
     - not run
     - not read
     - Top clock distribution trials
   * - Lane run 6: leaf clusters of 30 um without the clock-wire split, kept scan-input buffers, still with the data select (commits 55fcf23, 0c6e7ff)
     - lane
     - detailed route, stopped in its third pass when the select was taken back
     - +19.1 after the tree, -32.2 after the global route (estimated)
     - not read
     - at the margin (2,913 hold buffers)
     - 0
     - 1,529 after pass 2, stopped
     - not read
     - Lane run 7
   * - Lane run 7: ten kept copies of the entry select for the bypass, lane run 6's tree (commit fc8bb2d)
     - lane
     - sign-off (``scripts/signoff_all.sh lane``)
     - -19.7 (func SS, extracted; +32.6 after the tree, -20.4 after the global route, estimated)
     - -0.17
     - -1.3 (FF)
     - 0
     - 0 after 2 h 22 min
     - 4,470
     - Lane run 7
   * - Lane run 7 after its timing ECO stage: 166 LVT swaps, 33 delay cells, 3 stronger drivers, every signal net routed again (commit 8bfbf77)
     - lane
     - sign-off (``scripts/signoff_all.sh lane``)
     - +7.6 (func SS, extracted)
     - 0
     - +3.7 (FF)
     - 0
     - 0 after 1 h 11 min
     - 4,473
     - Lane run 7
   * - Lane run 7 as ``make lane-timing`` builds it: the stage whole, with a second round of swaps on the refusal paths (224 LVT swaps; commit 70a1200)
     - lane
     - sign-off (``scripts/signoff_all.sh lane``)
     - +24.9 (func SS, extracted)
     - 0
     - +4.2 (FF)
     - 0
     - 0 after 1 h 53 min
     - 4,473
     - Lane run 7
   * - Top run 11: the top's own clock distribution and the fixes since run 10, on lane run 7's views (commit 70a1200)
     - top
     - final database; no GDS, since the final report stopped on VSS cut off; sign-off run of the checks that need no GDS
     - -27.4 (func SS, extracted; +6.2 after the tree, +3.6 after the global route's repair, estimated)
     - -0.50
     - -2.7 (FF; 3,732 hold buffers after the tree, 79 after the global route)
     - 0
     - 0 after 19 passes (2 h 31 min)
     - not read
     - Top run 11
   * - Late change estimate on lane run 7 as signed off: the duplicate formed beside the hit, the refusal in the clock-gate enables' own gates (commits 23590b2, 1560a83)
     - lane
     - ECO placement and estimate (``ECO_STEP=estimate``)
     - +24.3 (SS, sign-off parasitics on frozen nets; +9.72 on the layout of commit 8bfbf77)
     - 0
     - +4.2 (FF)
     - not run
     - not run
     - not read
     - Lane refusal ECO
   * - Late change routed on lane run 7 as ``make lane-timing`` builds it (commit 6b375a3, ``make -f eco/lane_eco.mk eco-lane``)
     - lane
     - ECO layout and GDS; ``sav_lane_eco`` sign-off
     - -78.2 (func SS, extracted, after 45 LVT swaps; -111.1 before them)
     - -3.85
     - +2.7 (FF, sign-off; +2.3 by the stage)
     - not run (guides of the frozen lane)
     - 0 after 7 passes
     - not read
     - Lane refusal ECO
   * - Top run 12: event merge gathered, gap and event channel rows, grid stacks, outlier clock taps, hold to 25 ps (commit 85fabb5)
     - top
     - detailed route, stopped
     - +10.3 after the tree, +10.1 after the global route's repair (estimated)
     - 0
     - at the 25 ps margin (7,705 hold buffers after the tree, 139 endpoints repaired after the global route)
     - 0
     - 958 after 7 passes, 1,121 of the fifth pass's 1,156 at the event channel's mouth
     - not read
     - Top run 12
   * - Top run 13 (trial): the event merge spread by rank at 40%, 20 um above the spine's edge (commit cae5794)
     - top
     - clock tree and repair
     - +10.5 (after the tree, estimated)
     - 0
     - at the 25 ps margin (8,072 hold buffers)
     - not run
     - not run
     - not read
     - Top run 12
   * - Top run 13: the event merge spread by rank, port buffers by their pins (flow of commit 07210fb)
     - top
     - detailed route, timing ECO stage, sign-off
     - +20.5 (func SS, sign-off, after 20 LVT swaps; -30.4 before them, +12.3 after the global route's repair, estimated)
     - 0
     - -6.3 (FF, sign-off; 8,089 hold buffers after the tree)
     - 0
     - 1 after 18 passes (M3 spacing under the west strip's VSS stack); sign-off's router check 8,196 corner-spacing places where the timing stage's extraction had dropped the router's patches
     - not read
     - Top run 13
   * - Top run 13, repair stage and slew twins (flow of commit 65458d8), sign-off with the bumps centred between straps
     - top
     - repair stage (19 hold delay cells, 15 resized, 1 cell moved off a via stack, 58 nets routed again), 24 footprint-twin swaps for slew, sign-off
     - +20.4 (func SS, sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 434, 220, 217, 3, 0 in the repair route; sign-off's router check 0 and the DRC deck clean
     - not read
     - Top run 13
   * - Late change with the age-field refusal, routed on lane run 7 (make -f eco/lane_eco.mk eco-lane on commit 53f3b79, slew step on e887ed0)
     - lane
     - ECO layout and GDS, 31 LVT swaps, 4 slew twins; ``sav_lane_eco`` sign-off
     - +6.7 (func SS, sign-off; -33.85 before the swaps, ECO's own extraction)
     - 0
     - +4.8 (FF, sign-off)
     - not run (guides of the frozen lane)
     - 14,477, 2,676, 2,189, 104, 12, 1, 1, 0
     - not read
     - Lane refusal ECO
   * - Lane run 8: lane run 7's flow built again from an empty build folder on a new machine (``make lane-timing`` on commit 4e9eda7)
     - lane
     - sign-off (``scripts/signoff_all.sh lane``)
     - +19.7 (func SS, sign-off; -19.7 before the timing stage)
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 11,999 after the first pass, 0 after the eighth; the timing stage's route 0
     - 4,473
     - Lane run 8
   * - Top run 14: the register port change laid out on lane run 8 (``make top-repair`` on commit 4e9eda7's flow; repair stage tried again on commits 3b99670, 596d771 and 3397b1e, the sixth try complete)
     - top
     - sign-off of ``sav_top`` and ``sav_top_eco`` (SIGNOFF FAIL on ir, VSS 2.04%), own checks, flat timing (func SS -7.9)
     - +8.5 (func SS, sign-off; +3.0 before the timing stage's 30 swaps)
     - 0
     - +12.3 (FF, sign-off)
     - 0
     - 20,372 to 0 in 8 passes; the repair route 1,270 to 0 in 5 passes; sign-off's router check 0 and the DRC deck clean
     - not read
     - Top run 14
   * - Top run 15: the clock rail rule, the flow's margins and the setup step (``make top-repair`` on commit 6aaf90b, lane run 8's views)
     - top
     - repair stage complete; ``signoff run --only ir`` on the timing stage's layout (VDD 1.91%, VSS 1.51%); no whole sign-off here; a ``make signoff`` of the commit from a clean checkout, run outside this build, failed clock slew at TT (72.971 ps at one register clock pin)
     - +12.2 (func SS, the setup step's extraction, with the margins)
     - not read
     - +10.5 (FF, the setup step's extraction)
     - 0
     - 20,066 to 1 in the flow's route; the repair route 1,398 to 0
     - not read
     - Top run 15
   * - Trial top for the clock slew split (commit 6aaf90b to the tree, lane views from the lane's clock-tree database; repair stage of commit b068cfb)
     - top
     - timing stage (setup +30.0, hold +5.4 at FF, its extraction); the repair stage of commit b068cfb split 1 clock leaf net (59.5 ps at TT); its route not finished
     - not read
     - not read
     - not read
     - 0
     - 19,467 to 0 in 14 passes
     - not read
     - Clock slew at TT: leaf clock nets split in the repair stage
   * - Second trial top (commit feb9439, lane views from the clock-tree database of that commit's lane build)
     - top
     - timing stage (clock slew at TT 59.5 ps worst, 0 of 727 clock buffers out of the rail rule's reach); ``signoff run --only ir`` on its layout (VDD 1.95%, VSS 1.52%); repair stage started (1 leaf split, 100 nets to route), not finished
     - -47.3 (func SS, the timing stage's extraction, with the margins; lane 4's evt_ready on lane views from the clock-tree database)
     - not read
     - +8.9 (FF, the timing stage's extraction)
     - 0
     - 20,700 to 0 in 8 passes
     - not read
     - Clock slew at TT: leaf clock nets split in the repair stage
