Top run 14: the register port change laid out
=============================================

Top run 14 is top run 13's flow on the RTL of commit 4e9eda7, whose
register port serves an access that starts in a core reset after the clear
and decides the ``reg_clk`` capture on a synchronized copy of the core reset
(RTL freeze record, entry "After top run 13"). It is built on lane run 8
(``runs/lane_run8.rst``), from the lane views that ``make lane-abstract``
wrote with lane run 8's sign-off parasitics, one corner a session. ``make
top-repair`` ran from synthesis on commit 4e9eda7's flow with 12 threads
on a new machine with 15 cores and 47 GB.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 4 min
     - ``event merge placement: 7785 cells, 1199 um2, from x 140.2 to 533.5
       and y 178.4 to 250.3 um into (380.1, 197.1) to (480.0, 227.1) um``
   * - Clock tree and repair
     - 4 min
     - 8,220 registers under 32 taps, 78 buffers, 28 balance buffers (tap
       means 608.3 to 623.0 ps); setup +11.4 ps after repair; 8,372 hold
       buffers at the 25 ps margin
   * - Global route and repair
     - 9 min
     - no overflow (1.77 m of wire); 232 slew violations, 384 buffers;
       setup -19.0 ps after repair (at the west reset synchronizer's reset
       pin), 131 hold buffers
   * - Detailed route
     - 1 h 02 min (40.5 GB at its peak)
     - 20,372 markers after the first pass, then 4,951, 3,972, 82, 25, 21,
       21 and 0 (8 passes)
   * - Timing ECO (``make top-timing``)
     - 14 min
     - extracted: setup +3.0 ps at SS, hold +11.7 ps at FF; 30 cells
       swapped from RVT to LVT, setup +20.2 ps
   * - Repair, first try
     - 32 min
     - stopped in its route's third pass with ``DRT-1231: Pin
       desc_capture_data[1218]$_DFF_P_/SI does not have access point``, a
       flop whose net the stage had not touched
   * - Repair, second try
     - 77 min
     - 22 hold delay cells, 1 slew buffer, 22 delay cells resized; the
       route stopped again with DRT-1231 at the same pin, the stage
       destroyed that net's wiring and routed again: 451, 449, then 228
       markers for 18 passes

The second try's route left 228 markers by its own count. 203 of them lie
on kept clock wiring at clock-buffer pins (the clock nets' non-default rule
of double spacing against the supply rails and neighbours, on M1 and M2),
which the flow's own route had left with none; the rest lie beside the new
hold delay cells at the west edge's ``desc_data`` inputs. The cause was not
found. The second try's layout was then judged by ``signoff run
signoff/sav_top.toml --only routing,slack,electrical`` (signoff 1.6d,
14 min)::

   PASS  routing      6 of 6 items passed, 844 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  electrical   7 of 13 items passed, 189 s
           fail slew/func/SS: 19 pins over; worst evt_data[70] 0.7369 ns (at most 0.32), evt_data[92] 0.7203 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 189 s
   figures: setup_slack_ns=0.020893 hold_slack_ns=0.011211

So sign-off's own router check finds no violation on that layout, and
setup (+20.9 ps at SS) and hold (+11.2 ps) pass in both modes at every
corner. Slew fails on 19 pins: 16 ``evt_data`` outputs, whose last driver
stands in the spine, up to 231.6 um above its pin at the die's south edge,
with no repeater between; two loads of the buffers ``place31979`` and
``place31994`` (386.1 ps after their slew twins); and a hold delay cell's
load. The resizer of the repair stage had read no wire (EST-0027, no
placement estimate in its session), and the slew step's twins read only
cell pins, never ports, so neither saw them.

Third try
~~~~~~~~~

The repair stage now puts repeaters (``BUFx4f``, every 60 um along an L
path) on each net with a pin or port over 90% of the slew limit at SS on the
timing stage's extraction, where its farthest load lies more than 40 um
from the driver and the loads lie within 30 um of one another. On top run
14 that found 68 nets and added 89 repeaters on 50 of them (the 16
``evt_data`` outputs among them, and 23 hold delay cells' nets), left 19
(loads spread over 36 to 182 um, or a load 30.5 um away), and one hold
delay cell more was needed. Its route stopped again with DRT-1231 at the
same scan input after 1,252 and 224 markers; the second attempt in the same
session read 1,484, 442 and 435 markers and then stopped with
``DRT-0206 checkConnectivity error`` at the hold delay cell
``hold63564`` on the input ``desc_data[728]``. The stage wrote no
database, and ``make top-repair`` stops there as committed. The second
try's layout survives only as the sign-off run's copy
(``build/so_quick/layout/final.odb``), from which the README's picture was
drawn.

Fourth and fifth try
~~~~~~~~~~~~~~~~~~~~

The stage now destroys, before its route and in a fresh session, the
wiring of the nets listed in ``flow/top/repair_reroute.txt``, and a route
that stops at a kept net has that net written to the results, after which
the recipe starts a new session (three at most). The route also takes the
flow's seed (``-or_seed 1``).

- Fourth try, with the scan input's net ``_07339_`` listed (143 nets
  routed again, 12 threads, 29 min): 1,266, 224 and 217 markers, then none
  in the fourth pass, and the router's connectivity check stopped with
  ``DRT-0206`` at ``desc_data[728]``: its wiring no longer reached the
  pin ``hold63564/A`` (a hold delay cell of the flow's route, not touched
  by the stage). The recipe of that try did not yet read that message.
- Fifth try, with ``desc_data[728]`` listed too (144 nets, 37 min): 1,270,
  224, 216, 2 and 0 markers in five passes, with no connectivity error;
  then writing the route's report failed (``ODB-0269``), since the repeater
  step had reused the name of the variable that holds the results folder.
  No database was written. The repeater step's variable was renamed.

Sixth try
~~~~~~~~~

``make top-repair`` on commit 3397b1e (the committed stage, one session,
12 threads, 58 min; its detailed route 36 min, 28.4 GB at its peak):

- repeaters as in the third try: 68 nets over 288 ps at SS, 89 repeaters on
  50 of them (the 16 ``evt_data`` outputs among them), 19 left to the
  resizer and the slew twins;
- repair_design: 1 buffer, no cell resized; 1 hold delay cell
  (``desc_capture_data[2130]/D``, +4.5 to +16.7 ps);
- 144 nets routed again, ``_07339_`` and ``desc_data[728]`` among them
  from ``flow/top/repair_reroute.txt``: 1,270, 224, 216, 2 and 0 markers
  in five passes, no stop;
- slew step: 17 cells given their footprint twin, none left driving a pin
  over 320 ps on the stage's own extraction.

On that extraction, before the slew step, no pin or port of the top reads
over 300 ps at SS (a check by hand in OpenSTA with the SS libraries and the
functional SDC). The clock wiring kept from the flow's route ended with no
marker under its non-default rule, where the second try had left 203; the
cause of the difference was not found (this try's route takes the flow's
seed). The README's picture is drawn from this layout.

Sign-off of the repaired top
----------------------------

``scripts/signoff_all.sh``'s top steps ran by hand on the sixth try's
layout (configuration of commit af2fe1e, signoff 1.6d, ``SIGNOFF_JOBS=6``
for ``sav_top`` and 5 for ``sav_top_eco`` side by side, 1 h 31 min and
2 h 23 min)::

   SIGNOFF FAIL sav_top (not signed off): 27 passed; failed: ir; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir  fail drop/VSS: 2.0439 % (at most 2), 14.3 mV at clkbuf_1_0__f_clock_tap_net_25 (203.094, 175.5)
   figures: ... power_mw=355.05 ... setup_slack_ns=0.008483 hold_slack_ns=0.01231
   SIGNOFF FAIL sav_top_eco (not signed off): 26 passed; failed: ir; open: lvs, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +8.5 ps at SS (``evt_ready`` to
       ``u_event_merge.u_output.out_data[20]``), hold +12.3 ps at FF
       (``desc_capture_data[2296]``), both modes, every corner
   * - electrical
     - pass; worst slew 291.6 ps at SS (``desc_capture_data[2228]/D``)
   * - routing, drc
     - pass (router check 0; the deck on 482 of 2,408 windows)
   * - ir
     - VDD 1.97%, VSS 2.04% (limit 2%): the six VSS nodes over the limit lie
       on one M1 rail at y 175.5 um, x 202.96 to 203.96 um, the east end of
       a row in the 44 um gap beside lane 5, where the clock tap buffers
       ``clkbuf_1_0__f_clock_tap_net_25`` and
       ``clkbuf_leaf_2_clock_tap_net_25`` stand; top run 13 read 1.49%
   * - lvs
     - the wells item names 2,720 n-wells inside the lanes (``tool:``
       row), 2,704 on ``sav_top_eco``
   * - power
     - 355.05 mW at TT (355.6 mW with the late change's lanes)

The drop was not mended: a move of that buffer needs its nets routed again
and a new sign-off run, which did not fit in the session.

The project's own checks on this layout, after the sign-off, by
``scripts/signoff_all.sh``'s functions:

- floorplan and scan: pass, 29 rules; the four 11.66 um channels, three
  plain and one (the event output's) with 185 cells; the 44.06 um gaps hold
  754 and 887 cells; 9 scan chains complete;
- well taps (``scripts/well_taps.py``): 5,312 n-wells, 30,886 n-well taps,
  none without a tap;
- SLVT share: 0 of 56,360 cells;
- scan shift (``make scan-sim-top``, lane run 8's final netlist in each
  lane): 9 chains, 8 of 6,159 to 6,167 elements and one of 37, no mismatch;
- clock trees (``scripts/clock_tree.tcl``): pass; port registers within
  18.2 ps of the mean at the top at SS, 34.7 ps across the hierarchy at SS
  and 26.7 ps at FF;
- flat timing (``scripts/flat_timing.tcl``, sign-off parasitics of the top
  and of lane run 8): FAIL, func SS setup -7.9 ps on the path that the
  top's own sign-off times at +8.5 ps (``evt_ready`` to
  ``u_event_merge.u_output.out_data[20]``). In the flat netlist the input
  budget is counted from the clock pin that the budget's mean-arrival rule
  picks there, a gated leaf inside lane 4 (``u_pending.g_entry[1].g_way[3]``)
  that the clock reaches at 744.3 ps; the capturing register's clock
  arrives at 630.1 ps after the period. Func SS hold +17.5 ps, func FF
  hold +3.6 ps, shift mode passes, and paths across a lane boundary pass
  (+16.2 ps setup at SS, +16.0 ps hold at FF);
- flat timing with the SRAMs at the kit's ratio: func SS setup -76.4 ps,
  FF passes (open row ``sram_derate``);
- four-state reset and the own checks on bad inputs: pass;
- the simulation checks on bad inputs failed once: the scan cut case read
  the lane's base-flow database by default, whose netlist has a buffer
  driving a net of a scan input port's name, which Verilator refuses
  (ASSIGNIN). ``scripts/signoff_all.sh`` now gives it the lane's final
  layout, as the scan shift step has, and ``make sims-cases`` with that
  database passed (both bad inputs caught).

With the late change's lanes (``sav_top_eco``; flat timing with
``sav_lane_eco``'s sign-off parasitics): ``make -f eco/top_eco.mk eco-top``
81 s, the ECO top's well taps 5,296 n-wells and none without a tap, flat
timing FAIL with func SS setup -8.8 ps (the same ``evt_ready`` path) and
-4.2 ps across a lane boundary
(``u_event_merge.g_lane[4].u_buffer.skid_valid`` to
``g_lane[4].u_lane/u_events.evt_data[87]``), func FF hold +4.4 ps; at the
kit's SRAM ratio -88.1 ps at SS.
