Top run 11: the top on the signed-off lane
==========================================

Top run 11 is the first top built with the fixes that followed top run 10:
the top's own clock distribution (runs/top_clock.rst), the stations' relay
registers kept one set per station, the event merge's skid registers,
desc_ready's return registers in a block of their own, the reg_req
synchronizer in the spine, relay registers in the 44 um gap between lane
columns 0 and 1, the repair of slew and timing after the global route, the
via stacks taken out beside the lanes' side edges, the VSS bumps offset in
y only, and the M7 straps on each lane's centre line.

``make lane-abstract`` wrote the lane views from a copy of lane run 7's
layout as signed off on commit 8bfbf77 (the timing ECO stage, with the scan
ports' net names set by hand) and its sign-off parasitics, one OpenROAD
session a corner. ``make top-final`` then ran every top stage on commit
70a1200 with 12 threads, beside the lane's timing ECO stage and its
sign-off run, from 05:56 to 09:25.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan
     - 3 min
     - 6 placement blockages in the gaps
   * - Placement
     - 15 min
     - 2,682 relay registers beside the lanes (163 of them in each row's
       gap between lane columns 0 and 1), 2,576 capture registers in the west block, the reg_req
       synchronizer in the spine at y 178.2 um
   * - Clock tree and repair
     - 20 min
     - 8,220 registers under 33 taps, 79 distribution buffers, 55 balance
       buffers (tap means 626.2 to 645.2 ps); lane pins 452.9 to 475.1 ps
       against a target of 464.2 ps; setup +6.2 ps after repair, hold at
       the 15 ps margin with 3,732 hold buffers (5,784 in top run 10)
   * - Global route and repair
     - 21 min
     - no overflow (1.77 m of wire); 278 slew violations found and 12
       cells resized; setup from -129.8 ps to +3.6 ps (165 cells resized,
       37 buffers), 79 hold buffers
   * - Detailed route
     - 2 h 31 min
     - 0 markers after 19 passes (22,359 after the first, 3 after the
       ninth to the eleventh, 1 after the twelfth to the eighteenth)

The three markers of top run 10 beside lane 5's north-west corner did not
come back. The detailed route's last three markers sat at (340.2, 185.5)
and (410.3, 190.3) um (M3 shorts with VDD) and at (6.0, 182.5) um (M3
spacing with VSS), and its stubborn-tile passes cleared them.

Final stage
-----------

The final report stopped twice on the grid's connectivity (PSM-0069):

- First on VDD: 3,177 DRC fill pads on M5, M6 and M8 of the via stacks that
  the post-grid hook takes out beside the lanes' side edges were left
  floating. The hook now takes them out with the cuts. On run 11 the
  committed hook was run again on ``6_1_fill.odb``, which removed them.
- Then on VSS: eight short VSS rails at the spine's edges in the column
  between lanes 2 and 3 and lanes 6 and 7 (x 425.3 to 433.8 um; y 177.1 to
  178.7 and 250.6 to 252.2 um), which hold 50 buffers and 28 taps, had their
  only stack 1.9 um from the lanes' east edge, and the hook took it out. The hook now keeps a stack where its rail segment has no other, and
  the floorplan stage checks both supplies with ``check_power_grid``. On
  the tapcell database of this run the new hook keeps 80 cuts and pads and
  both nets pass, and the previous hook with the new check stops with
  PSM-0069 on VSS.

This defect is in run 11's routed layout, which has no GDS. Its sign-off
figures below come from ``signoff run signoff/sav_top.toml --only
placement,grid,routing,parasitics,corners,slack,clocks,electrical,sdc,power,ir
--out build/signoff_top11 -j 10`` on ``6_final.odb`` (the checks that need
no GDS).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 10
     - Top run 11
   * - Setup at SS, func
     - -139.1 ps, 1,097 endpoints, -38.76 ns
     - -27.4 ps, 44 endpoints, -0.50 ns (``u_event_merge.last_lane[1]`` to
       ``u_event_merge.u_output.out_data[18]``)
   * - Output setup at SS
     - -164.4 ps (desc_ready[5])
     - -24.0 ps (evt_valid, from the core reset synchronizer)
   * - Hold at FF, both modes
     - -103.8 ps, 274 endpoints (-124.7 ps at SS)
     - -2.7 ps, 2 endpoints (desc_data[2535] to its capture register)
   * - Slew at SS
     - 276 pins over 320 ps, worst 565.8 ps
     - 40 pins over, worst 487 ps at wire32028/A
   * - Static IR drop, VDD
     - 3.511%
     - 3.044% at a clock buffer at (316.9, 183.3) um, in the spine 4 um
       west of lane 6, without the lanes' current (see power below)
   * - Static IR drop, VSS
     - 3.959%
     - not computed: VSS is not in one piece (208 pins cut off)
   * - Placement, parasitics, corners
     - pass
     - pass
   * - Port-register skew at SS
     - 170.0 ps at 2 of 2,977 (the reg_req synchronizer)
     - 70.0 ps at 1 of 2,881 (``u_west_reset_sync.rst_out_n``, 69.9 ps
       before the mean of 635.6 ps); 64.1 ps at TT, 60.1 ps at FF
   * - Clock slew at TT
     - 67.4 ps at one pin
     - pass
   * - SDC (scan port budgets)
     - fail
     - pass (its open row removed)
   * - Routing (sign-off's router check)
     - 3 markers
     - pass (its open row removed)
   * - Power, workload at TT
     - 355.99 mW, each lane at 37.79 mW
     - 54.76 mW, the top's own cells: each lane instance reads 0 W in the
       power report of this partial run, so the lanes drew no current in
       its IR analysis either

Flat timing and clock trees
---------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl`` ran by hand
with the commands of ``scripts/signoff_all.sh``, on this run's netlist and
sign-off parasitics and on the lane as ``make lane-timing`` built it
(``build/signoff_keep/sav_lane``). Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Setup across a lane boundary
     - Hold across a lane boundary
     - Top run 10 (setup, hold, boundary)
   * - func SS
     - -27.4
     - +9.7
     - +195.0
     - +64.2
     - -190.6, -140.5, -127.7 and -140.5
   * - shift SS
     - met
     - +9.7
     - met
     - +64.2
     - hold -140.5
   * - func FF
     - +225.6
     - -0.1
     - +538.0
     - +9.4
     - +146.1, -109.8, boundary hold -109.8
   * - shift FF
     - met
     - -0.1
     - met
     - +9.4
     - hold -109.8

The setup miss is the top's own (the event merge, as in its sign-off run),
and the hold miss at FF is the input ``desc_data[2535]`` into its capture
register, which sign-off also reads (-2.7 ps with the port's budget). No
path across a lane boundary misses.

Clock arrivals (``scripts/clock_tree.tcl``, core_clk registers, ps; the
port-register limit is 56 ps from the mean):

.. list-table::
   :header-rows: 1

   * - View and corner
     - Registers
     - Earliest to latest (mean)
     - Farthest port register from the mean
     - Top run 10
   * - Lane alone, SS
     - 5,139
     - 288.6 to 343.2 (318.2)
     - 21.8, pass
     - 35.4
   * - Lane alone, FF
     - 5,139
     - 171.2 to 206.1 (187.9)
     - 18.1, pass
     - not read
   * - Top alone, SS
     - 8,220
     - 565.7 to 670.0 (635.6)
     - 70.0, 2 over
     - 617.8 to 893.8, 209.4, 37 over
   * - Top alone, FF
     - 8,220
     - 350.7 to 440.6 (410.8)
     - 60.1, 2 over
     - 366.6 to 583.3, 164.3
   * - Across the hierarchy, SS
     - 49,332
     - 565.7 to 673.6 (638.2)
     - 72.5, 2 over
     - skew 299.7, 238.9
   * - Across the hierarchy, FF
     - 49,332
     - 350.7 to 445.2 (416.6)
     - 65.9, 2 over
     - 216.7, 170.1

The registers of all eight lanes now sit within the top's spread, and the
only port registers over the limit are the west reset synchronizer's
(``u_west_reset_sync.rst_out_n``, 70 ps before the mean at SS), which the
sign-off run names too. The reg_clk registers pass.

Gaps between lane columns 0 and 1
---------------------------------

``scripts/check_floorplan.tcl`` on this run's global placement reads 479
and 486 cells in the two 44.06 um gaps, and on its final database none::

    PASS  channel 162,252        44.06 um wide, y 252.18 to 414.18, 479 cells, 1.3% of 5552 um2 ... holds cells
    OPEN  channel 162,252        44.06 um wide, y 252.18 to 414.18, 0 cells, 0.0% of 5552 um2 ... plain

So the relay registers that the step after global placement puts in the
gaps do not stay there, and the picture shows the gaps empty. The check on
the stage databases finds 571 and 619 cells in the gaps after the resizer
(``3_4_place_resized.odb``) and none after the detailed placement
(``3_5_place_dp.odb``, maximum displacement 82.2 um). The floorplan cuts
every row in all six gaps (``flow/top/lane_place.tcl``, against repair
buffers dropped where nets cross the lanes), so the detailed placer finds
no row there and moves the registers to the nearest rows. The gap between
columns 0 and 1 needs its rows back for the registers, and the repair's
buffers kept out of it by other means; that is not done. ``scripts/signoff_all.sh`` runs the check on the
global placement, which hides this.

Not checked
-----------

- No GDS was written, so drc, lvs, gatesim, equiv, rtl, structure,
  crossings, macros and the rest of a whole sign-off run were not run, and
  run 11 has no verdict.
- The lane views were made from the lane as signed off on commit 8bfbf77.
  ``make lane-timing`` has since rebuilt the lane with more swaps
  (runs/lane_run7.rst), and the flat checks above read that lane's netlist
  and parasitics.
- The fixed hook has not run in a whole top run.
