Top placement runs
==================

These runs took the top level through placement with the eight lanes as
macros from the placed lane's views (LEF, and Liberty written one corner per
OpenROAD session from an SDC without a driving cell). Timing is at the slow
corner with ideal clocks. Each used 4 threads.

First run, on the 10-rule lane
------------------------------

The lane was then 99.036 x 166.32 um, which gave a die of 534.384 x
428.76 um (1.25:1), 9 um taller per row than the plan. Placement ended at
-81.3 ps WNS and -2.6 ns TNS, with no timing repair after placement::

   Startpoint: u_core_reset_sync (rst_out_n)
   Endpoint: desc_ready[7] (output port)
   716 ps arrival against 635 ps required

The core reset synchronizer in the south strip gated all eight
``desc_ready`` pins, which are spread over 400 um of the west edge, in one
cycle. The next paths were ``desc_ready[0]`` (-65 ps) and ``desc_data`` into
the capture registers (-53 to -57 ps). The plain channels measured 12.42 um,
because every lane column was rounded up to the 0.432 um grid.

Fixes for the next run: the pin gates of ``desc_ready`` and ``vrd_valid`` get
their own synchronizers of ``core_rst_n`` at the west and east edges (the gate
only has to fall with the reset pin; the lanes keep ``desc_ready`` low for
the 256 cycles of their clear after the release anyway), the plain channels
are rounded down to 11.664 um, and the placement ends with the flow's timing
repair, as the lane's does.

Second run, on the 28-rule lane
-------------------------------

The lane was then 103.248 x 162 um, and the die came out at 551.232 x
420.12 um (1.31:1), with the monitor gap centred at 184.03 um against a third
of the width at 183.74 um and plain channels of 11.664 um. The project's
floorplan check passed all 23 items on the placed database.

The first try stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire22512
   [INFO DPL-0035]  wire22518
   [INFO DPL-0035]  wire22530
   [ERROR DPL-0036] Detailed placement failed.

The resizer had put three long-wire buffers at x = 82.5 um, y = 309 to
322 um, over lane 0, where the top has no rows, and the legalizer's default
reach (500 sites, 100 rows, about 27 um) found no free site. The top now lets
it move a cell up to about 100 um (``DETAIL_PLACEMENT_ARGS``), and the run was
taken again from the resized database.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - Global placement
     - -86.6
     - -6.8
   * - Detailed placement
     - -83.5
     - -5.5
   * - Post-placement repair
     - +0.1
     - 0

The worst path before the repair ran through the event merge's round-robin
choice into its output buffer::

   Startpoint: u_event_merge.last_lane[0]$_SDFFE_PN1P_
   Endpoint: u_event_merge.u_output.out_data[8]$_DFFE_PP_
   -83.53   slack (VIOLATED)

The repair sized 2 gates and added 6 buffers there, and 231 buffers on the
descriptor capture paths from the west pins (-3.9 ps before). The reset gate
of ``desc_ready``, the worst path of the first run, no longer appears among
the worst paths. The placed top holds 30,522 cells of its own besides
17,990 taps (4,381 um2 by LEF size), and 21,389 after synthesis. The
merge's 8-way choice is the first thing to pipeline if the clock tree takes
the margin away. Global placement took 24 minutes on 4 threads, most of the
run.

Not run: global routing on the real lane (the spine's overflow by region,
design-review row B2), the clock tree and hold with a real clock.

Port registers beside their pins
--------------------------------

Run of commit e9752dd and later, on the lane views of the lane's second
run. The top run of commit fb43e23 missed setup by 108.6 ps after its tree.
A session on its ``4_cts.odb`` with placement parasitics gave -150.4 ps at
SS, and the worst paths all ended on descriptor capture registers::

    Startpoint: desc_data[2445] (input port clocked by core_clk)
    Endpoint: desc_capture_data[2445]$_DFF_P_
    ... wire29711/Y (BUFx16f_ASAP7_75t_L)  cap 53.2 fF
               596.0  197.4 1854.3 ^ desc_capture_data[2445]$_DFF_P_/D
                     -116.5 1703.9   library setup time
                            -150.4   slack (VIOLATED)

The register serves a pin on the west edge (x 0, y 36.4 um) but stood far
to the east: of the 2,560 capture registers, 1,163 were in the west strip
(x under 50 um) and the others spread up to x 500 um, pulled towards the
lanes by timing-driven global placement. Of the 192 verdict output
registers, 81 were in the east strip. The plan puts both in their strips.

``flow/top/port_registers.tcl`` now moves each capture, ready-return and
verdict register (2,776) to the height of its own pin, in four columns
along the edge, after global placement and before scan stitching. The first
run with it moved only the registers and missed setup by 615 ps after the
tree: global placement had already put chains of up to twelve buffers on
each net, along the way to the register's old place, and they stayed there.
The script now also takes out every buffer between a register and its pin.
In the hook after global placement this pass found only 348 buffers, though
the same pass on the written ``3_3_place_gp.odb`` found 6,738 more; the
cause was not found. The hook before the placement repair runs the pass
again on the database as that stage reads it, and took out the 6,738.
