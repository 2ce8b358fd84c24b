Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup slack at the slow corner with ideal clocks, 5% derates and 35 ps of
uncertainty, as the flow's own report gives them at the stage reached. Hold
is the worst hold slack there, with ideal clocks. Overflow and DRC counts
need global and detailed routing, which no run has reached yet. Area is the
standard-cell area by LEF size, macros excluded, unless the row says
otherwise. The records hold the reports' lines, the diagnosis and the fix.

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
