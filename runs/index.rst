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

