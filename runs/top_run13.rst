Top run 13: the spread event merge, routed, repaired and signed off
===================================================================

Top run 13 is top run 12 with the event merge spread by rank at 40% in a
box 20 um above the spine's south edge (``flow/top/event_merge_place.tcl``),
and with the port buffers left by their pins. It is built on the lane as
``make lane-timing`` builds it (lane run 7, signed off), from the lane views
that ``make lane-abstract`` wrote with the lane sign-off run's parasitics.
``make top`` ran on commit 07210fb with 12 threads. Synthesis and the
floorplan were current from run 12, so the run started at placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 7 min
     - ``event merge placement: 7449 cells, 1160 um2, from x 140.0 to 533.5
       and y 119.2 to 250.8 um into (381.7, 197.1) to (478.4, 227.1) um``;
       relay registers in the gap as in run 12
   * - Clock tree and repair
     - 12 min
     - 8,220 registers under 33 taps, 37 balance buffers, 5 at the register
       root, 34 after them (tap means 755.1 to 768.9 ps); setup +10.3 ps
       after repair; 8,089 hold buffers at the 25 ps margin
   * - Global route and repair
     - 16 min
     - no overflow (1.79 m of wire); 230 slew violations; 56 setup
       endpoints repaired to +12.3 ps; 154 hold buffers
   * - Detailed route
     - 1 h 57 min
     - 20,254 markers after the first pass, then 4,803, 3,942, 193, 19,
       16, 16, then 2 for seven passes, 6, and 1 after each of the last
       three (18 passes; run 12: 26,099, 9,303, 8,114, 2,237, 1,564, 1,156,
       958, 923 when stopped)
   * - Timing ECO (``make top-timing``)
     - 17 min
     - extracted: setup -30.4 ps at SS (6 endpoints), hold -5.7 ps at FF;
       20 cells swapped from RVT to LVT, setup +20.5 ps; hold unchanged
       (no LVT cell on the two paths)

The floorplan check on the database after the global route's repair::

    PASS  channel 162,252        44.06 um wide, y 252.18 to 414.18, 761 cells, 2.2% of 5552 um2 (g_lane\[0\].u_lane | g_lane\[1\].u_lane), holds cells
    PASS  channel 424,15         11.66 um wide, y 15.12 to 177.12, 223 cells, 2.0% of 1890 um2 (g_lane\[6\].u_lane | g_lane\[7\].u_lane), holds cells
    PASS  scan_chains            9 complete of 9 started (target 9)

The spread merge cured run 12's stall. No marker of the fifth pass lies
at the event channel's mouth, and the route converged in about the time of
run 11.

The last marker
~~~~~~~~~~~~~~~

The one marker left is an M3 spacing between ``net31343`` (the scan
enable of the west capture block) and VSS::

    violation type: Metal Spacing
        srcs: net:net31343 net:VSS
        bbox = (5.9760, 179.7890) - (5.9940, 179.8030) on Layer M3

It stood in every report from the fifth pass on. The flop
``desc_capture_data[2269]`` sits under the west strip's VSS via stack
(x 5.88 to 6.28 um, at each VSS rail), and its SE pin's only M2 shape runs
along the rail under the stack, so the router's access via lands 14 nm from
the stack's M3 pad.

Sign-off of the timing ECO's result
-----------------------------------

``scripts/signoff_all.sh``'s top steps ran on this layout (flow variant
``timing``) with ``SIGNOFF_JOBS=9``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +20.5 ps at SS (run 11: -27.4 ps); hold -6.3 ps at FF (3
       endpoints) and -1.0 ps at TT (1), all inputs ``desc_data`` into the
       west capture block (``desc_capture_data[2295]`` the worst)
   * - electrical
     - 10 pins over 320 ps at SS (run 11: 40), the worst 350.7 ps at
       ``desc_capture_data[2036]/D`` behind the hold buffer ``hold54940``,
       and two scan links (``QN`` to ``SI``) in the capture block and in
       station 6
   * - ir
     - VDD passes; VSS 2.826% (19.8 mV) at a clock buffer at (422.8,
       182.5 um), at the spine's south edge beside the event channel's
       mouth, with the hot area over the gathered merge (x 380 to 460, y
       160 to 230 um)
   * - grid, clocks
     - pass but for their stale open rows (VSS is in one piece, and the
       port registers are within the skew limit)
   * - lvs
     - ``gds/wires``: 8 wires of the database missing from the GDS (on M2,
       at 190.374, 172.143 um and seven more); wells as before (the
       ``tool:`` row); the shorts row is stale
   * - routing
     - corner spacing on M2 to M7 at 8,196 places (302, 4,211, 2,018,
       1,637, 25 and 3) and the route's one marker
   * - drc (482 of 2,408 windows)
     - 43,590 V1.M2.EN.2, 3,325 M3.S.6, 271 M2.S.6, 4 V1.S.3 and 2
       M4.S.2, and the 8 missing wires; 2 h of the run
   * - levels
     - passes but for its stale open row
   * - design, structure, crossings, equiv, bench, placement, rtl,
       coverage, parasitics, macros, corners, power (355.22 mW), gatesim,
       exceptions, constrained, sdc, mutants, goals
     - pass

The run ended ``SIGNOFF FAIL sav_top (not signed off): 20 passed; failed:
grid, routing, drc, lvs, clocks, levels; open: ir, slack, electrical``, in
2 h 0 min beside the repair stage's runs.

Flat timing (``scripts/flat_timing.tcl``, both netlists with the sign-off
parasitics of the top and of lane run 7) reads:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Across a lane boundary, setup and hold (ps)
   * - func SS
     - +20.5
     - +12.7
     - +93.2, +84.6
   * - shift SS
     - +5,324.6
     - +12.7
     - +8,973.2, +84.6
   * - func FF
     - +204.2
     - -4.4
     - +474.6, +22.2

Its one miss is the west capture block's hold, which sign-off reads too.
The clock tree check (``scripts/clock_tree.tcl``) puts the top's core_clk
registers at 638.3 to 687.4 ps at SS with the farthest port register
22.3 ps from the mean (run 11: 70.0 ps, the west reset synchronizer), and
across the hierarchy at 628.5 to 703.7 ps with 31.4 ps, both within the
56 ps limit. Its flat view at FF, and the floorplan, well-tap, SLVT and
scan-shift steps after it, had not ended when this record was written.

Wiring lost to the timing stage's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router check's 8,196 corner-spacing places and the GDS's 8 missing
wires have one cause. ``flow/top/top_timing_eco.tcl`` extracted the routed
top and then, in the same session, swapped cells and wrote the database.
The extraction orders each net's wiring again and drops the router's
patches (the short ``RECT`` shapes with which the router mends corner and
end-of-line spacing) from it. The DEF written from the stage's database
held 2,992 ``RECT`` shapes, against 96,882 in a DEF of the routed database
(``5_route.odb``); the sign-off run then found the corners that the patches
had filled, and the stream of the re-ordered wiring left 8 M2 shapes out.
The lane's ECO script had met the same behaviour and writes its views
before it extracts.

The stage now runs OpenROAD twice: the first session extracts and writes
only the SPEF file, and the second reads it, swaps and writes the
database. On run 13 the second stage's DEF holds 96,875 ``RECT`` shapes,
with the same 20 swaps and the same timing (+20.5 ps at SS, -5.7 ps of hold
at FF). That layout has had no sign-off run of its own.

Repair stage
~~~~~~~~~~~~

``make top-repair`` (``flow/top/top_repair.tcl``, flow variant ``repair``)
runs after the timing stage, on its database and extraction:

- A cell at a marker between a signal and a supply is moved along its row
  to the nearest free sites clear of the supply's via stacks, and its
  nets are routed again. On run 13 ``desc_capture_data[2269]`` moves from
  x 5.076 to 4.536 um, so that its SE pin's access lies 0.12 um from the
  stack's M3 pad.
- The resizer repairs slew and capacitance on the extracted top down to
  90% of the limits. Sign-off read 10 pins over at SS where the resizer
  counted 4 nets at the limit itself; at 90% it finds 44 and resizes 15
  cells.
- Each register input under 8 ps of hold at FF or TT gets the smallest
  delay cell that meets it with 10 ps of setup kept. On run 13 that is 19
  inputs of the west capture block, at -20.5 to +6.6 ps after the slew
  repair (which sped up some of the flow's hold buffers) and at +8.0 ps or
  more with their delay cells, on the extraction (setup 294 ps or more).
- The new and resized cells are legalized with every other cell locked,
  and the nets of the new, resized and moved cells (58 on run 13) are
  routed again by an incremental global route and the detailed router,
  which keeps every other net's wiring and checks the new wiring against
  it. The fill goes in after the route, as in the flow.

On run 13 the stage's detailed route counted 434, 220, 217, 3 and 0
markers after its five passes (1 h 38 min at 12 threads; the first two
passes, over the whole die, took 50 and 42 minutes; 28.9 GB at its peak),
and its DEF holds 96,889 ``RECT`` patches. Its log does not say where the
434 markers of the first pass lay. The first session that ran it was ended
by the end of the twelfth session while its final report was extracting;
the final report and GDS steps of the recipe were then run by hand with the
recipe's own commands, on the stage's database.

A first try kept the fill cells in place through the detailed route, and
its first pass counted 1.6 million markers at 20% of the die before it was
stopped: the router read the fill cells' shapes against the wiring, which
the flow's own route never sees. A test before that, with the fill left
out of the route but the old database, counted 26 to 96 markers in its
first pass at 10 to 40% and was stopped to free memory.

A sign-off run on that layout (stopped after its first 15 checks, because
of the slew result below) passed slack (+20.4 ps setup at SS, +7.6 ps hold
at FF, both modes), the grid, the macros, power, and gds/wires (the missing
wires are gone), and read 6 pins over the slew limit at SS: two scan flops'
QN nets, each with the next flop's SI beside it and a functional load 57 and
70 um away (``desc_capture_data[1410]`` 327.5 ps at ``_23018_/A``, station
6's ``rbus_return_rdata[27]`` 346.8 ps at ``_18502_/A2``). The resizer in
the repair stage may not size them: ``SDF*`` is on the flow's don't-use
list, so that no repair adds a scan flop.

Slew twins
~~~~~~~~~~

The repair stage's recipe now ends with a slew step (``flow/top/top_slew_twins.tcl`` when it ran,
since moved unchanged in its logic to ``flow/scripts/slew_twins.tcl`` so that the late change's
ECO uses it too): a
session that extracts the repaired top and writes only the SPEF file, and a
second that reads it and gives each cell whose output net has a pin over
90% of the slew limit (288 ps) at SS the footprint twin that lowers that
slew most, where hold at FF through the cell keeps 5 ps and setup at SS
through it keeps 10 ps (or does not fall). On run 13::

  top_slew_twins: 24 cells with a twin drive a pin over 288.0 ps at SS
  top_slew_twins: g_lane\[6\].u_station.rbus_return_rdata\[27\]$_DFF_P_: SDFHx1_ASAP7_75t_R, 346.8 ps before, SDFHx1_ASAP7_75t_L 283.2 ps after
  top_slew_twins: desc_capture_data\[1410\]$_DFF_P_: SDFHx1_ASAP7_75t_R, 327.5 ps before, SDFHx1_ASAP7_75t_L 267.2 ps after
  top_slew_twins: place22296: BUFx5_ASAP7_75t_R, 316.0 ps before, BUFx5_ASAP7_75t_L 295.0 ps after
  ...
  top_slew_twins: 24 cells swapped within their footprint
  top_slew_twins: 0 of them still drive a pin over 320.0 ps

The stage's own slews equal sign-off's on the two worst nets (346.8 and
327.5 ps). The two sessions and the final report and GDS steps were run
with ``make top-slew-twins`` and the recipe's commands on the repaired
database; the stage as a whole (``make top-repair``) has not run since
the slew step was added, so it has no stamp, and the next ``make`` runs it
again (about 2 h 10 min).

VSS drop
~~~~~~~~

Sign-off read VSS 2.826% (19.8 mV) at a clock buffer at (422.8, 182.5 um)
and 1.4 to 2.8% over x 380 to 460, y 160 to 230 um, which is the gathered
event merge (7,449 cells in 97 by 30 um) and the repeaters of the event
channel below it. VDD passes, with at most 1.0% there. The two rails see
the same current, so the difference lay in their feed: each rail's M9
straps stand 10 um apart, and the bump array put each VDD bump (a 16 um
pad) centred between two VDD straps and each VSS bump over one VSS strap,
so the VSS bumps fed half as many straps. Sign-off's own VSS drop script,
run again by hand on the same layout with each VSS pad moved 3.92 um west,
between two VSS straps (1,584 feed points instead of 792), read 1.49%.
``scripts/bump_sources.tcl`` now centres every bump between two straps of
its rail, and the feed points in the sign-off configuration were written
again from the repaired top's database.

Sign-off of the repaired top
----------------------------

``scripts/signoff_all.sh``'s top steps ran on the repair variant after its
slew step (flow of commit 65458d8, bump feed points of commit 61d6aa9,
``SIGNOFF_JOBS=9``, 1 h 48 min). Every check passes but the wells item,
whose ``tool:`` row stays:

.. list-table::
   :header-rows: 1

   * - Check
     - Timing variant (first sign-off)
     - Repair variant with slew twins
   * - slack, setup at SS
     - +20.5 ps
     - +20.4 ps (``u_event_merge.u_output.out_data[8]``)
   * - slack, hold at FF and TT
     - -6.3 ps and -1.0 ps
     - +7.6 ps and +14.7 ps (``desc_capture_data[2296]``)
   * - electrical, worst slew at SS
     - 350.7 ps, 10 pins over 320 ps
     - 304.1 ps, none over
   * - clocks
     - pass (stale row)
     - port registers within 22.1 ps of the mean at SS; clock slew 38.9 ps at TT
   * - ir at the bumps
     - VSS 2.826%
     - VDD 1.717%, VSS 1.492%
   * - routing
     - 8,196 corner-spacing places and 1 marker
     - 0 violations, 0 shorts, 0 opens
   * - drc, 482 of 2,408 windows
     - 47,192 markers and 8 missing wires
     - pass
   * - lvs
     - 8 missing wires; wells
     - wells only (2,720 n-wells, the ``tool:`` row)
   * - power
     - 355.22 mW
     - 355.2 mW

The run ended ``SIGNOFF OPEN sav_top (not signed off): 28 passed; open:
lvs; not applicable: frozen, antenna, rebuilt, faults, record``. The open
rows for slack, electrical, ir, routing, drc and the missing wires were
taken out of ``signoff/pending`` before the run, since a row under which
nothing fails fails the run; a first start with them in read slack and
electrical as passing and was stopped.
