Make signoff, whole run
=======================

``make signoff`` ran whole once, on commit 4137c3a, started at 11:42 and
ended at 16:50 (5 h 08 min) with every layout stage current: lane run 4 (commit
35490c8), the lane views written from its sign-off parasitics, top run 10
(commit 5b339c6, final stage a0523c6) and the late change's lane layout
(commit c3df21e). No stage had to be rebuilt, so the run is the sign-off
phases, the project's own checks and the late change on those layouts. It
used the sign-off command as installed (signoff 1.6d). The log is kept
outside the repository; the steps and their times are below, from the
summary that ``scripts/signoff_all.sh`` prints at its end.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sav_lane sign-off
     - SIGNOFF OPEN (counted as a failure)
     - 1,280
   * - sav_top sign-off
     - SIGNOFF OPEN (counted as a failure)
     - 4,608
   * - floorplan and scan, lane and top
     - pass
     - 4
   * - top well taps
     - pass
     - 94
   * - SLVT share, lane and top
     - pass
     - 8
   * - flat timing
     - fail
     - 1,346
   * - clock trees
     - fail
     - 1,007
   * - scan shift, lane and top
     - pass
     - 523
   * - four-state reset
     - pass
     - 112
   * - own checks and simulations on bad inputs
     - pass
     - 120
   * - late change: ECO sources, lane ECO layout (current)
     - pass
     - 1
   * - sav_lane_eco sign-off
     - SIGNOFF FAIL
     - 2,609
   * - ECO lane views and top GDS
     - pass
     - 105
   * - sav_top_eco sign-off
     - SIGNOFF FAIL
     - 5,186
   * - ECO top well taps
     - pass
     - 61
   * - flat timing after the ECO
     - fail
     - 1,393

The run ended ``12 passed, 5 failed`` and make stopped with an error, as
it must while any step fails. The machine was shared with other runs for
most of the afternoon (load 10 to 20 on 15 cores), so the times are long.

Lane
----

The lane's sign-off run took 22 minutes and ended SIGNOFF OPEN with 26
checks passed, the same figures as lane run 4's first sign-off run
(``runs/lane_route.rst``)::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.022166 ns (at least 0), u_pending.select_q[1]$_SDFF_PP0_/QN to u_pending.g_entry[1].g_way[1].u_iid_gate.u_gate/ENA; 35 of 10829 endpoints miss
        fail hold/func/FF: -0.01305 ns (at least 0), u_pending.entry_meta[76]$_DFF_P_/QN to u_meta_sram.u_macro/wd_in[12]; 44 of 10829 endpoints miss
    OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 63.103 ps (at most 60), u_pending.g_entry[0].bucket[6]$_DFF_P_/CLK; 7 of 5103 pins over
    SIGNOFF OPEN sav_lane (not signed off): 26 passed; open: slack, clocks

Its netlist and parasitics differed from the kept ones only in the SPEF's
date, so the lane views and the whole top stayed current, as intended.

Top
---

The top's sign-off run took 77 minutes, most of it in the DRC deck (482 of
2,408 windows), which ran beside the other checks and ended last, and it
ended SIGNOFF OPEN with 21 checks passed. Every
failure lies under its open row, and each figure equals the preview run's
of top run 10 (``runs/top_run10.rst``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 276 pins over; worst _24822_/B 0.5658 ns (at most 0.32)
    OPEN  slack        28 of 36 items passed
        fail setup/func/SS: -0.13911 ns (at least 0), g_lane[6].u_station.lane_rst_n$_DFF_P_/QN to g_lane[7].u_station.desc_out_valid$_SDFF_PN0_/D; 1097 of 18773 endpoints miss
        fail output_setup/func/SS: -0.16441 ns (at least 0), desc_ready_return[5]$_DFF_P_/QN to desc_ready[5]; 19 of 347 endpoints miss
        fail hold/func/SS: -0.12467 ns (at least 0), g_lane[4].u_lane/vrd_data[17] to g_lane[4].u_station.vrd_out_data[17]$_DFF_P_/D; 34 of 18771 endpoints miss
        fail hold/func/FF: -0.10381 ns (at least 0), u_reg_core.state[0]$_DFF_P_/QN to g_lane[5].u_station.desc_out_data[26]$_DFF_P_/SI; 274 of 18771 endpoints miss
    OPEN  lvs          5 of 7 items passed
        fail wells: 2536 n-wells reach no tap (fill every row)
        fail shorts: 1 shorts: VSS to age_next[6]
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.511 % (at most 2), 24.6 mV at g_lane[7].u_lane (487.512, 142.508)
        fail drop/VSS: 3.959 % (at most 2), 27.7 mV at g_lane[6].u_lane (372.6, 142.811)
    OPEN  clocks       11 of 16 items passed
    OPEN  sdc          19 of 21 items passed
    OPEN  routing      4 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN sav_top (not signed off): 21 passed; open: routing, ir, lvs, slack, clocks, electrical, sdc, levels

The wells item, a ``tool:`` row, was tried again on this version of the
command and names the same 2,536 n-wells; ``scripts/well_taps.py`` finds
4,463 n-wells and none without a tap on the same GDS.

Own checks
----------

Each own check ran on the layouts above and gave the same figures as its
run on them before (``runs/top_run10.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan, lane and top (``scripts/check_floorplan.tcl``)
     - pass, 15 and 24 items
   * - Well taps in the top's GDS (``scripts/well_taps.py``)
     - pass, 4,463 n-wells, 27,022 taps, none untapped
   * - SLVT share (``scripts/slvt_share.tcl``)
     - pass, 0 of 28,383 lane cells and 0 of 54,427 top cells
   * - Flat timing (``scripts/flat_timing.tcl``)
     - fail: func SS setup -190.6 ps, hold -140.5 ps (across a lane
       boundary -127.7 and -140.5 ps); func FF setup +146.1 ps, hold
       -109.8 ps; shift hold -140.5 ps (SS) and -109.8 ps (FF)
   * - Clock trees (``scripts/clock_tree.tcl``)
     - fail at the top: core_clk registers 617.8 to 893.8 ps at SS (skew
       276.0 ps, 37 port registers over 56 ps); across the hierarchy 238.9
       ps (SS) and 170.1 ps (FF) from the mean; the lane alone passes
       (298.5 to 377.9 ps, port registers within 35.4 ps)
   * - Scan shift, lane and top (``make scan-sim-lane``, ``scan-sim-top``)
     - pass, 4 chains of 1,275 to 1,276 flops; 9 chains, 8 of them 6,080
       or 6,081 long through the lanes, and chain 8 of 35 flops
   * - Four-state reset (``make four-state``)
     - pass, no control output unknown in 600 core and 65 register cycles
   * - Bad inputs (``scripts/check_cases.sh``, ``make sims-cases``)
     - pass, every own check failed on its bad input

Late change
-----------

``eco-src`` and ``eco-lane`` were current (the lane layout of commit
c3df21e, ``runs/lane_eco.rst``). The ``sav_lane_eco`` run ended SIGNOFF
FAIL with 24 checks passed::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.049106 ns (at least 0), u_pending.select_q[2]$_SDFF_PP0_/QN to u_pending.g_entry[1].g_way[1].u_iid_gate.u_gate/ENA; 16 of 10862 endpoints miss
        fail hold/func/FF: -0.005688 ns (at least 0), u_schedule.clear_address[7]$_SDFFE_PP0P_/QN to u_meta_sram.u_macro/addr_in[7]; 2 of 10862 endpoints miss
    PASS  frozen       4 of 4 items passed
    OPEN  lvs          6 of 7 items passed
        fail shorts: 3 shorts: _07342_ to _07419_, _00657_ to net4088, _14654_ to _17456_
    OPEN  equiv        4 of 6 items passed
        error registers: 4 of 5136 registers' next states are undecided: u_pending.select_q[0] ... [3]
    FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 88 of 'Min. corner-to-corner spacing between two M2 : 20nm'
        fail rule/M3.S.6: 197 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    OPEN  routing      4 of 13 items passed
        fail rules/Corner_Spacing/M2: 190, M3: 403, M4: 5
    PASS  gatesim, mutants, power (37.85 mW), ir
    SIGNOFF FAIL sav_lane_eco (not signed off): 24 passed; failed: drc; open: equiv, routing, lvs, slack

The ECO lane's views were written from its sign-off parasitics and the
top's GDS streamed with them (``eco-top``, 10 minutes). The ``sav_top_eco``
run took 86 minutes and ended SIGNOFF FAIL with 19 checks passed. Its
timing, clock, slew, route and IR figures are the top's, as the top's own
layout is unchanged (setup -139.1 ps at 1,094 endpoints, hold -122.8 ps at
SS, IR 3.517% and 3.965% with the lanes at 37.85 mW each); they failed
because this configuration had no open rows yet. Two failures were faults
of the configuration:

- ``frozen``: the check stopped with "frozen.start is the final layout
  itself", because the late change leaves the top's database as it is. A
  copy of the database written as a file of its own was refused the same
  way (``signoff run --only frozen`` after the run). The configuration now
  has no ``[frozen]`` table, and the lane's ECO configuration holds the
  frozen check of the change.
- ``crossings``: the reg_req entry lacked the destination that
  ``signoff/sav_top.toml`` names, so the check took reg_req's paths into
  the reg_clk registers as a crossing. With the entry matched,
  ``signoff run --only crossings`` passed 8 of 8 items after the run.

The ECO lane's corner-spacing markers also reach the top's DRC deck (71 on
M2 and 133 on M3 inside the lanes). ``scripts/well_taps.py`` passed on the
ECO top's GDS (4,463 n-wells, none untapped). Flat timing after the ECO:
func SS setup -185.1 ps, hold -137.8 ps (across a lane boundary -122.1
and -137.8 ps), func FF setup +147.7 ps, hold -110.2 ps, shift hold
-137.8 ps (SS) and -110.2 ps (FF).

What the run showed
-------------------

The run's reports were read for causes. None of the fixes below is in
this run; they are for the next top run.

IR drop. The ir check writes the voltage of every instance's supply node
(``ir/VDD.voltage.csv``, ``VSS.voltage.csv``). Read by location, they show
two causes:

- The worst node of every lane lies on the lane's centre line (x =
  487.512 um for lanes 3 and 7, 372.600 um for 2 and 6), because the check
  feeds a lane's current into the middle of each of its M6 pins. On VDD
  the M6 pin of lane 7 carries 3.6 mA over the 2.4 um from that middle to
  the nearest M9 stack. The lanes' figures follow that distance: on VDD
  lanes 5, 6 and 7, whose centre lines lie 2.4 to 2.6 um from a VDD strap,
  read 3.5%, 2.9% and 3.5%, and lane 4 (0.3 um) 2.2%; on VSS lanes 6 and 4
  (3.5 and 4.3 um) read 4.0% and 3.9%, and lane 7 (1.4 um) 2.4%.
- The top's own cells read at most 1.85% on VDD, but 25,256 of them read
  more than 2% on VSS (up to 3.62%), all less than 36 um from the west
  edge. The VSS bumps were offset from the VDD bumps by 25 um in x as well
  as y, so the first VSS column lay 50 um from the west edge, and the
  west strip has no M8 to carry current across to it.

A ``signoff run --only ir`` on top run 10 with the VSS bumps offset in y
only (feed points written again by ``scripts/bump_sources.tcl``) read
2.05% at worst for the top's cells on VSS, 9 cells over 2%, with the lanes'
centre nodes unchanged or worse (lane 4 4.35%). The next top run carries
both the new bump offset and an M7 strap pair on each lane's centre line,
which joins its M6 pins to M8 there.

Setup. Of the 1,097 register endpoints that miss setup at SS, 1,026 are
registers of the event merge: 918 in the eight lanes' skid buffers (500
skid and 418 output registers) and 108 in the output buffer. Their
enables wait for the round-robin grant (``u_event_merge.last_lane``, -115.2
ps), and the buffers stand along the spine from x 210 to 530 um, beside
their lanes. The worst path comes from ``g_lane[6].u_station.lane_rst_n``
to lane 7's station: synthesis had merged the eight stations' equal
``lane_rst_n``, ``rbus_out_*`` and ``age_out_*`` registers (56 of them)
into station 6's, so one register drove all eight lanes. The RTL changes
recorded in ``runs/rtl_freeze.rst`` for the next run keep the stations'
registers apart and take the grant out of the skid registers' enables.

Clocks. The reg_req synchronizer's two flops sit in the south strip beside
their pin, 6 um from the die's edge, where the core clock has no other
sink. The tree reached them through two long wires (82 ps), and sign-off
clocked the first stage 170 ps after the port registers' mean. The next
run moves them into the spine.

Hold. The worst hold paths at SS end at relay registers behind leaf
buffers that stand far down their parent's clock wire (185 ps on a 287 um
net at lane 4). The tree's level-5 nets carry 12 to 25 leaf buffers over
50 to 165 um of wire each.
