Penang-SAV integration notes
============================

Penang-SAV is delivered as one hard block, ``sav_top``, of 551.232 x 420.12
um in ASAP7. It holds eight copies of the lane partition ``sav_lane``
(103.248 x 162 um, seven ``fakeram_256x64`` macros each) in two rows of four.
Lanes 0 to 3 stand in the north row, placed R0, and lanes 4 to 7 in the south
row, placed MX, so that every lane's pins face the spine between the rows.
The block runs on ``core_clk`` at 893 MHz (1.12 ns) at SS, 0.63 V, 100 C, and
its register port on ``reg_clk`` at 100 MHz. Its signals are routed on M1 to
M7 and its supplies on M8 and M9, with the supply pins on M9. The pins,
formats and registers are given in the *Penang-SAV interface* document and
the structure in the *Penang-SAV implementation plan*.

``make handoff`` writes the views from the layouts that the build holds.
The layouts of the current RTL are top run 14 (*Top run 14: the register
port change laid out*), after its timing ECO, repair and slew-twin stages
(flow variant ``repair``), built on lane run 8 (*Lane run 8*), the lane as
``make lane-timing`` builds it, whose sign-off run ended SIGNOFF PASS. The
sign-off verdicts and figures of those layouts are given in the README and
in those records.

The figures in the rest of this document were measured on top run 13 and
lane run 7, the layouts of the RTL before the register port change of the
RTL freeze record's entry "After top run 13", and were not measured again on
top run 14 unless a figure names that run. Top run 13 is recorded in *Top
run 13: the spread event merge, routed, repaired and signed off*, cited
below as *Top run 13*. The register port change moves no pin and changes no
lane.

SRAM model. ``fakeram_256x64`` has a typical view only, derated by 1.10 late
and 0.90 early at every corner. Every figure below on a path that starts or
ends at an SRAM (the lanes' own setup and hold, flat timing inside the
lanes) rests on that view and is an estimate. Derated instead as the kit's
own flop's clock-to-output moves from TT to the corner
(``scripts/sram_derate.tcl``), lane run 8 misses setup at SS by 76.5 ps from
the binding macros' read data to the pending buffer's clock-gate enables,
and passes at TT and FF (*Lane run 8*, SRAM paths at the kit's corner ratio).
Closure of the SRAM paths at SS and FF is therefore not shown. No lane port
path starts or ends at an SRAM (`Port budgets`_), so the port budgets do not
rest on the SRAM's view.

Hand-off views
--------------

Each level has two sets of views: the frozen layout, and the layout after
the late change (duplicate-address refusal, see `Late change`_). Every view
is made from the layouts and sign-off parasitics that the flow leaves in
``build/``, and nothing is placed or routed again.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``LEVEL.gds``
     - The routed layout as the flow streamed it. The top's holds its lanes'
       layout.
   * - Abstract
     - ``LEVEL.lef``
     - Outline, pins, and an obstruction over the whole block on every layer
       that the layout uses. The lane's abstract leaves M6 open, as the top
       was built (see `Lane pins`_).
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One model for each corner, written from the routed layout with its
       sign-off parasitics, clocks propagated, and derates of 5% (10% on the
       SRAMs)
   * - Netlist
     - ``LEVEL.v``
     - The final netlist, scan chains stitched, the top's lanes as instances
       of ``sav_lane``
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - The sign-off run's extraction. ASAP7 has one rule set, so the three
       files are the same.
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The mode's constraints as one file that sources nothing, with every
       port budget counted from a named register clock pin
   * - Sources
     - ``sources.txt``
     - The repository commit and the MD5 sum of every source file

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C.

Building the views
~~~~~~~~~~~~~~~~~~

You build the views from the repository's root with::

    make -f flow/handoff.mk handoff

The targets ``handoff-lane`` and ``handoff-top`` build one level, and
``handoff-lane-frozen``, ``handoff-lane-eco``, ``handoff-top-frozen`` and
``handoff-top-eco`` one set. The views go to
``build/handoff/LEVEL/frozen/`` and ``build/handoff/LEVEL/eco/``, or under
the folder that you give as ``HANDOFF_DIR``. They are build outputs and are
not committed. Every OpenROAD session uses ``HANDOFF_THREADS`` threads (2 by
default). On two threads, beside other layout runs, the frozen top's set of
top run 13 takes about 6 minutes, and a lane set took about 3 minutes on
lane run 5.

.. list-table:: Sources, and the variables that name them
   :header-rows: 1

   * - Set
     - Layout, database, netlist
     - Parasitics
     - Lane models
   * - Frozen lane
     - ``HANDOFF_LANE_GDS``, ``_ODB``, ``_NETLIST``: the lane's timing ECO
       stage's ``build/lane_eco/6_final.*``
     - ``HANDOFF_LANE_SPEF_DIR``: ``build/signoff_keep/sav_lane``
     -
   * - Lane after the change
     - ``HANDOFF_LANE_ECO_GDS``, ``_ODB``, ``_NETLIST``:
       ``build/eco/lane/final.*``
     - ``HANDOFF_LANE_ECO_SPEF_DIR``: ``build/signoff_keep/sav_lane_eco``
     -
   * - Frozen top
     - ``HANDOFF_TOP_GDS``, ``_ODB``, ``_NETLIST``: the top flow's
       ``repair/6_final.*``
     - ``HANDOFF_TOP_SPEF_DIR``: ``build/signoff_keep/sav_top``
     - ``HANDOFF_TOP_LANE_VIEWS``: ``build/flow_top/lane_views``
   * - Top after the change
     - ``HANDOFF_TOP_ECO_GDS``: ``build/eco/top/final.gds``, with the frozen
       top's database and netlist
     - the frozen top's
     - ``HANDOFF_TOP_ECO_LANE_VIEWS``: ``build/eco/lane_views``

The late change is made on the routed lane alone, and ``eco/top_eco.mk``
only streams the frozen top again with the changed lane's layout. The top's
own database, netlist and wiring are therefore the frozen top's, and so are
its abstract, parasitics and constraints after the change. Its models are
written with the changed lane's models, and its GDS holds the changed lane.

A missing source stops the target before any session starts, and the
message names the file, for example::

    handoff: sav_top eco needs .../build/eco/top/final.gds, which is missing

A timing model is not written when its parasitics leave a loaded net
unannotated, which is what a SPEF of another run of the same block does.

Each timing model is written in an OpenROAD session of its own, with one
corner's libraries only, because with several corners loaded the fast model
takes the slow corner's delays and hides hold misses. The model's
constraints (``scripts/handoff_lane_model.sdc``,
``scripts/handoff_top_model.sdc``) define the clocks alone, because
``write_timing_model`` counts a clock port's driving cell into every arc.
The top's model leaves out the register port's crossing into
``core_clk``, so ``reg_wr``, ``reg_addr`` and ``reg_wdata`` have no arcs and
``reg_req`` has arcs to ``reg_clk`` only. The crossing is bounded by
``set_max_delay`` in the top's constraints, which you must keep in the
chip's constraints.

The constraints of each mode are read on the routed layout with the SS
parasitics and the clocks propagated, and written out by ``write_sdc``. The
port budgets then count from the register clock pin nearest the mean clock
arrival, as at sign-off, and each ``set_input_delay`` and
``set_output_delay`` names that pin by ``-reference_pin``.

Lane versions
~~~~~~~~~~~~~

The top's views and the lane's frozen views carry the same lane, lane run
7. The top was built on the views that ``make lane-abstract`` wrote from
the lane's final layout and its sign-off parasitics
(``build/flow_top/lane_views``), so the top's GDS holds that layout and
its models were written with that lane's models. A lane built again is not
interchangeable with it, even with the same pins and abstract. The top
sizes each lane's clock buffers from the lane's insertion delay in the
views (275.0 ps at SS for lane run 7) so that the lane's registers sit
level with its own, and a top on another lane must have its lane clocks
balanced again.

Checks on the views
~~~~~~~~~~~~~~~~~~~

The frozen top's set of top run 13 was timed again in OpenSTA from its own
netlist, SS or FF parasitics and func constraints, with lane run 7's models.
The lane sets were not built from lane run 7 or timed again, so their rows
give the sign-off runs only.

.. list-table::
   :header-rows: 1

   * - Set
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Sign-off run
   * - Top run 13, frozen
     - +20.4 at ``u_event_merge.u_output.out_data[8]``, TNS 0
     - +10.8 at ``desc_capture_data[2296]`` (+20.4 at SS)
     - +20.4 and +7.6 at the same endpoints (*Top run 13*, Sign-off of
       the repaired top)
   * - Lane run 7, frozen
     - not timed again
     - not timed again
     - +24.9 and +4.2 (*Lane run 7*)
   * - Lane after the change
     - no views
     - no views
     - -78.2 and +2.7 on the layout of commit 6b375a3 (*Lane refusal ECO*)

The top's views read 3.2 ps more hold at FF than its sign-off run on the
same input. The hand-off constraints count every port budget from the
register that was nearest the mean clock arrival at SS
(``g_lane[1].u_station.desc_out_data[158]``), while sign-off finds that
register again at each corner, and at FF it lies in lane 4's station. Take
the sign-off figure as the block's hold margin at FF.

Other checks on the same views:

- Clock-to-output is shorter at FF than at TT and at TT than at SS in every
  table entry of every output arc, for the 347 arcs of each top model and
  the 158 of each lane model in lane run 7's views
  (``build/flow_top/lane_views``).
- The top's GDS is 551.232 x 420.12 um. The lane's GDS of lane run 7 is
  103.248 x 162.023 um, because shapes on several layers reach up to
  0.023 um past the north edge of the outline, which was not traced further.
  In the top they stay within the die.
- The top's abstract has its ``VDD`` and ``VSS`` pins on M9 only (60 and 56
  shapes) and an obstruction on M1 to M9.
- The top models' clock tree paths of ``core_clk`` (rising edge, SS 381.4
  to 412.2 ps) lie within the spread of the lanes' clock pins and leave out
  the top's own registers, which the same views clock up to 716.3 ps at SS.
  At FF the minimum path reads 255.3 ps rising and 418.6 ps falling, above
  the maximum falling path (292.6 ps). The cause was not traced. Do not use
  the models' clock tree paths for balancing, and take the clock arrivals
  in `Clocks, resets and scan`_ instead.

Clocks, resets and scan
-----------------------

.. list-table:: Clock, reset and scan pins of ``sav_top``
   :header-rows: 1

   * - Pin
     - Place (south edge, M5)
     - Hook-up
   * - ``core_clk``
     - x = 314.412 um
     - 1.12 ns in func, 10 ns in shift. Drives every lane and the top's own
       registers.
   * - ``reg_clk``
     - x = 315.852 um
     - 10 ns in both modes, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - x = 312.972 um
     - Active low, asserted asynchronously. Hold it low for at least 16
       ``core_clk`` cycles with the clock running.
   * - ``reg_rst_n``
     - x = 317.292 um
     - Active low, asserted asynchronously. Hold it low for at least 4
       ``reg_clk`` cycles with the clock running.
   * - ``scan_en``
     - x = 26.796 um
     - High while the chains shift, low in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - x = 27 to 32 um
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``

The top distributes ``core_clk`` with a tree of its own (*Penang-SAV
implementation plan*, Clock trees). The clock runs from its pin up the
channel between lanes 5 and 6 to the spine and along it to a root, and from
there to tap buffers at equal wire length, under each of which the flow's
tree builder makes a leaf tree. Balance buffers level the taps, and buffers
at the register tree's root hold the registers' median arrival at least the
lane's insertion delay after the latest lane pin. The lanes' clock pins hang
on a branch of their own from the root, and each has buffers beside it
(``lane_clock_N_*``) that bring its registers level with the top's. In top
run 13 (flow of commit 07210fb) the tree carries 8,220 ``core_clk``
registers under 33 taps, with 80 distribution buffers, 37 balance buffers,
5 at the register tree's root, 34 more after them and 42 at the lanes'
pins. ``reg_clk`` is distributed by the tree builder alone.

The clocks arrive as follows with the sign-off parasitics (ps, rising
edge):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk`` at the lanes' clock pins, earliest to latest
     - 373.8 to 448.9
     - not measured
     - 248.1 to 296.7
   * - ``core_clk`` at the top's port registers, mean
     - 665.2
     - 516.0
     - 430.6
   * - ``reg_clk`` at its port registers, mean
     - 90.6
     - 65.7
     - 51.9

The lane pins are measured by ``scripts/port_budgets.tcl`` and the register
means by the sign-off run, whose port registers lie within 22.1 ps of the
mean at SS (limit 56 ps) with a clock slew of 38.9 ps at TT (limit 60 ps).
Inside a lane, its reference register is clocked 231.9 to 275.9 ps after
the lane's pin at SS (lane run 7's views). ``scripts/clock_tree.tcl`` on
the same layout and parasitics puts the top's ``core_clk`` registers at
638.4 to 687.3 ps at SS and 412.3 to 447.9 ps at FF, with the farthest port
register 22.1 ps (SS) and 17.4 ps (FF) from the mean, and the lanes' clock
pins at 400.9 to 421.7 ps (SS) and 265.8 to 278.7 ps (FF). Across the
hierarchy, with lane run 7's netlist and parasitics, it puts the 49,332
``core_clk`` registers of both levels at 628.5 to 703.7 ps at SS and
412.3 to 462.0 ps at FF, with the farthest port register 31.3 ps (SS,
inside lane 5's event queue) and 25.7 ps (FF) from the mean.

Each reset is released through a two-stage synchronizer in its own domain.
The lanes take ``core_rst_n`` through three registered stages from the core
synchronizer, and their ``core_rst_n`` pin is a synchronous reset timed as
data. ``desc_ready``, ``vrd_valid`` and ``evt_valid`` fall with the reset
pin. After the release each lane clears its SRAMs for 256 cycles with
``desc_ready`` low. The core reset's level also enters ``reg_clk`` through a
two-stage synchronizer (``u_core_alive_sync``), which decides whether the
register port may still capture an acknowledge that was crossing as the
reset fell (the *Penang-SAV interface* document, Resets and the register
port).

Chain *n* (0 to 7) runs from ``scan_in[n]`` through the top's ``core_clk``
flops nearest lane *n* and then through the lane's four chains, which the
top joins from each lane's ``scan_out[k]`` to its ``scan_in[k+1]`` through a
buffer. Chain 8 holds the 35 ``reg_clk`` flops. In top run 13 the top's part
of chains 0 to 7 holds 1,020 to 1,028 flops, and each lane chain of lane run
7 holds 1,284 or 1,285 flops (the floorplan check's chain tracer on both
final layouts). The reset synchronizers are in no chain. In the shift mode
both clocks run at 10 ns with ``scan_en`` high, and the chains' budgets at
the top's pins are 40% of the period each way. The scan flop has only an
inverted output, so a chain inverts some bits. The order and the inversions
are in the stitched netlist.

Lane pins
---------

Every signal pin of the lane is on its south edge, the edge that faces the
spine in both rows, on M3 and M5 in turn at a pitch of 0.187 um, from
``desc_ready`` at 1.089 um to ``vrd_data[23]`` at 102.156 um. An M3 pin is
0.018 x 0.144 um and an M5 pin 0.024 x 0.192 um. Offsets run from the
lane's south-west corner along the edge, so they hold for the mirrored
lanes of the south row too. The table below was generated by
``scripts/pin_order.tcl`` from the routed lane of lane run 5, and the same
script on lane run 7's final layout (``build/lane_eco/6_final.odb``) writes
the same table. Lane run 4 gave it too.

.. include:: integration_pins.rst

The supply pins are the lane's own grid, with M1 and M2 rails on every row
and M6 straps 0.288 um wide at a 5.4 um pitch. The lane routes its signals on
M2 to M5, and the top routes over it on M6 between the straps and on M7.

Port budgets
~~~~~~~~~~~~

One lane constraint file serves all eight placements, so each budget must
hold in the worst of them. ``scripts/port_budgets.tcl`` measures the budgets
that the top presents at every pin of every lane, here on top run 13 (flow
of commit 65458d8, variant ``repair``) with the parasitics of its sign-off
run at SS and FF and lane run 7's views. Each figure is a port delay as the
lane's constraints count one, from the clock arrival at the lane's
reference register (its register nearest the mean clock arrival, found in
the lane views), without the driving cell that the lane's constraints put
on its clock pin, because at the top the tree drives the pin. At SS in the
func mode that register (``u_classifier.g_rule[10].value[12]``) is clocked
231.9 ps (early) to 275.9 ps (late) after the lane's pin. At FF the
reference is another register, clocked 152.1 to 177.8 ps after the pin.

For each pin the script gives four figures. The top *uses* a maximum delay
(SS) and leaves a minimum delay, the *margin* (SS and FF). The lane model
has *room* for a maximum delay as large as the use plus the top's set-up
slack at the pin, and *needs* a minimum delay as large as the margin less
the top's hold slack there. A budget holds in every placement when it lies
between the largest use and the smallest room, and a minimum delay when it
lies between the largest need and the smallest margin. Functional pins are
timed in the func mode and scan pins in the shift mode. In lane run 7's
views no port's path at SS or FF, in either mode, starts or ends at an
SRAM, so these figures do not rest on the SRAM's typical view.

.. list-table:: Maximum delays in ps, SS, worst lane in parentheses
   :header-rows: 1

   * - Lane pins
     - Lane's budget
     - Top uses
     - Lane has room for
     - Budget that holds
   * - ``desc_valid``, ``desc_data`` in
     - 250
     - 344.4 (4)
     - 707.8 (3)
     - 350
   * - ``rbus_valid``, ``rbus_wr``, ``rbus_addr``, ``rbus_wdata`` in
     - 250
     - 265.2 (0)
     - 684.4 (3)
     - 270
   * - ``age_valid``, ``age_bucket`` in
     - 250
     - 298.7 (4)
     - 746.7 (3)
     - 300
   * - ``core_rst_n`` in
     - 250
     - 284.4 (2)
     - 866.1 (2)
     - 290
   * - ``evt_ready`` in
     - 450
     - 376.5 (0)
     - 527.9 (3)
     - 450
   * - ``scan_in`` in (shift)
     - 250
     - 364.0 (1)
     - 9,731.3 (3)
     - 370
   * - ``vrd_valid``, ``vrd_data`` out
     - 250
     - 91.0 (1)
     - 755.0 (0)
     - 250
   * - ``rbus_ack``, ``rbus_rdata`` out
     - 250
     - 91.6 (4)
     - 752.3 (3)
     - 250
   * - ``age_done`` out
     - 250
     - 104.8 (4)
     - 679.8 (3)
     - 250
   * - ``evt_valid``, ``evt_data`` out
     - 450
     - 413.6 (0)
     - 692.6 (3)
     - 450
   * - ``desc_ready`` out
     - 750
     - 559.1 (7)
     - 740.5 (3)
     - 560
   * - ``scan_out`` out (shift)
     - 250
     - 473.2 (7)
     - 9,601.1 (3)
     - 480

.. list-table:: Minimum delays in ps, SS and FF, worst lane and corner in parentheses
   :header-rows: 1

   * - Lane pins
     - Lane's budget
     - Lane needs
     - Top leaves
     - Minimum that holds
   * - ``desc_valid``, ``desc_data`` in
     - 0
     - 22.5 (3, SS)
     - 32.7 (3, FF)
     - 30
   * - ``rbus_valid``, ``rbus_wr``, ``rbus_addr``, ``rbus_wdata`` in
     - 0
     - 5.2 (3, FF)
     - 35.1 (5, FF)
     - 30
   * - ``age_valid``, ``age_bucket`` in
     - 0
     - 2.1 (3, FF)
     - 41.1 (1, FF)
     - 40
   * - ``core_rst_n`` in
     - 0
     - -10.4 (2, FF)
     - 65.8 (1, FF)
     - 0
   * - ``evt_ready`` in
     - 0
     - -6.1 (3, FF)
     - 77.4 (2, FF)
     - 0
   * - ``scan_in`` in (shift)
     - 0
     - -22.5 (3, FF)
     - 33.5 (6, FF)
     - 0
   * - ``vrd_valid``, ``vrd_data`` out
     - 0
     - -8.5 (3, FF)
     - 28.4 (0, FF)
     - 0
   * - ``rbus_ack``, ``rbus_rdata`` out
     - 0
     - 0.0 (3, FF)
     - 33.0 (0, FF)
     - 0
   * - ``age_done`` out
     - 0
     - -63.7 (3, FF)
     - 52.5 (5, FF)
     - 0
   * - ``evt_valid``, ``evt_data`` out
     - 0
     - 3.1 (3, FF)
     - 60.3 (6, FF)
     - 60
   * - ``desc_ready`` out
     - 0
     - -41.7 (3, FF)
     - 69.5 (0, FF)
     - 0
   * - ``scan_out`` out (shift)
     - 0
     - -10.5 (3, FF)
     - 47.7 (4, FF)
     - 0
   * - ``scan_en`` in
     - 500 (maximum)
     - not timed
     - not timed
     - not timed

The budgets that hold are rounded to 10 ps from the use and the margin.
Where the lane's own budget already lies in the interval it is kept.

Top run 13 keeps the lane's functional output budgets and its event budgets
in every placement. For ``desc_ready`` the lane's 750 ps lies above the
740.5 ps that the lane model has room for at lane 3, so the budget that
holds is 560 ps. The top uses more than the lane's 250 ps on a few input
pins, mostly of lanes 0 and 4 at the west end, on the reset input of six
lanes, and on the scan ports (the cause at lanes 0 and 4 was not traced):

.. list-table:: Pins over the lane's 250 ps budget, SS
   :header-rows: 1

   * - Lane pins
     - Pins over
     - Worst pin
   * - ``desc_valid``, ``desc_data`` in
     - 19 of 2,568
     - lane 4's ``desc_data[276]``, 344.4 ps (lane 0: 314 ps)
   * - ``rbus_*`` in
     - 2 of 368
     - lane 0's ``rbus_addr[11]``, 265.2 ps
   * - ``age_valid``, ``age_bucket`` in
     - 2 of 72
     - lane 4's ``age_valid``, 298.7 ps
   * - ``core_rst_n`` in
     - 6 of 8
     - lane 2, 284.4 ps
   * - ``scan_in`` in (shift)
     - 12 of 32
     - lane 1's ``scan_in[0]``, 364.0 ps
   * - ``scan_out`` out (shift)
     - 5 of 32
     - lane 7's ``scan_out[3]``, 473.2 ps

The lane model has room for at least twice these figures, and the top's
sign-off run, which times each lane by its model, passes setup and hold. A
lane that is closed again must therefore take the budgets in the last
column of the first table as its maximum delays, or the top must be timed
again with the new lane's models.

At the descriptor, register-bus and aging inputs and the event outputs the
lane model needs a minimum delay above 0 ps (up to 22.5 ps, at lane 3's
``desc_data[17]`` at SS), so the lane's own minimum of 0 lies outside the
interval there. The top leaves at least 32.7 ps at those pins, which covers
the need, and its hold slack is positive at every lane pin. Flat timing of
the top and lane netlists with their sign-off parasitics
(``scripts/flat_timing.tcl`` in the same session, func mode) reads
+93.0 ps of setup and +84.5 ps of hold across the lane boundaries at SS,
and +474.4 and +22.1 ps at FF.

``scan_en`` is held constant by case analysis in both sign-off modes, and
the top's constraints set no input delay on it, so it is not timed at
either level. The lane's constraints give it 500 ps from the top's pin, and
its timing from the chip's pin is left to the chip's constraints.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``sav_lane``
     - M1 and M2 rails on every 0.54 um row, M5 straps 0.12 um wide and M6
       straps 0.288 um wide, both at a 5.4 um pitch
     - ``VDD`` and ``VSS`` on M1, M2 and M6, 310 shapes each
   * - ``sav_top``
     - M1 and M2 rails, M9 straps 1.6 um wide every 10 um for each net over
       the whole block, M8 straps of the same size over the lanes, a VDD
       strap on M7 over each lane's centre line with a VSS strap 1 um to
       either side, and via stacks from M2 and from the lanes' M6 pins to M9
     - ``VDD`` and ``VSS`` on M9

You connect the block at its M9 straps. Each lane's M6 pins are joined to
the top's M9 straps by via stacks where the straps cross them, and to the
M7 straps on the lane's centre line, which lead up to M8.

The top's IR-drop analysis assumes a flip-chip bump array above the block,
as the *Penang-SAV implementation plan* (Power) gives it. Each rail has a
16 um pad on M9 every 50 um, the VSS array is offset from the VDD array by
25 um in y, and each pad is centred between two M9 straps of its rail, so
that it feeds both. The sign-off run feeds each rail at 1,584 points along
those straps. If the chip's bumps lie elsewhere, the top's figures below do
not hold for it.

The static IR-drop limit is 3% of the supply on each rail, from the bumps
to a cell. The two levels' drops add, so the limit is split as 1% inside a
lane and 2% from the bumps to the lanes' M6 pins and the top's own cells.
The sign-off limits of each level hold these figures.

.. list-table:: Static IR drop, with 2.0 mW assumed for each SRAM
   :header-rows: 1

   * - Level and run
     - Limit
     - VDD
     - VSS
   * - Lane run 7 (sign-off)
     - 1%
     - 0.49% (estimate)
     - 0.47% (estimate)
   * - Top run 13 after its timing ECO stage, each VSS pad over one strap
     - 2%
     - pass
     - 2.826% (estimate)
   * - Top run 13 after its repair stage, each pad between two straps
     - 2%
     - 1.717% (estimate)
     - 1.492% (estimate)

In the repaired top the worst points are clock buffers at the spine's west
end, beside the descriptor capture block: 12.0 mV on VDD at
``clkbuf_leaf_0_clock_tap_net_19`` (60.2, 247.1 um) and 10.4 mV on VSS at
``clkbuf_1_1__f_clock_tap_net_10`` (40.3, 223.6 um). The points at which the
analysis feeds each lane's current read 0.67 to 1.26% on VDD and 0.70 to
1.26% on VSS, so with lane run 7's own drop a lane's cells see at most
about 1.75% of the 3% (estimate). The VSS drop of 2.826% over the gathered
event merge, on the earlier bump array, is described in *Top run 13*, VSS
drop.

Every IR-drop and power figure is an estimate, because the SRAM has a
typical view only and its power is taken as 2.0 mW. The lane's power at TT
in the workload is 37.45 mW (estimate, lane run 7) and the top's 355.22 mW
(estimate, top run 13, each lane counted at 37.45 mW, so 55.6 mW for the
top's own cells).

Monitor keep-out
----------------

The gap between lane columns 0 and 1 is 44.064 um wide, and at its north end
it holds a keep-out of 40 x 40 um for a monitor of the chip's, centred one
third of the way across the die. The keep-out spans x = 164.032 to 204.032
um and y = 380.12 to 420.12 um (the north edge), and it is blocked with a
clearance of 2 um (x = 162.032 to 206.032 um, y = 378.12 um to the edge)
for cells and for routing on M1 to M7, with no rows under it
(``flow/top/lane_place.tcl``).

In top run 13 no instance overlaps the blocked area, and the routing
obstruction on M1 to M7 covers it (the floorplan check and a read of the
final database). The top's M9 straps cross it, four VDD and four VSS shapes
over the 40 um square, and no M8 shape or via lies in it. If the monitor
needs M8 and M9 clear too, the top's grid must leave them out there.

Below the keep-out the gap keeps its placement rows, and the relay registers
of the pins within 30 um of the gap (lane 0's and lane 4's verdict pins,
lane 1's and lane 5's descriptor pins) stand in it, in rows that start at
the spine. The floorplan check on top run 13's final layout counts 761
cells in the north row's part of the gap (2.2% of its area outside the
keep-out) and 853 in the south row's (2.0%). The highest of them ends at
y = 360.45 um, 17.7 um below the blocked area.

Late change
-----------

The late change refuses a learn whose interface ID is already bound to
another subscriber in the same bucket. It is made as an ECO on the routed
lane, and it is described in the record *Lane refusal ECO*. The RTL change
is ``eco/sav_lane_refusal.patch``, which also carries its changes to the
interface document and the plan. At the block's pins it changes the
following.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Verdict reason 7
     - spare, never produced
     - duplicate address, verdict drop
   * - Event kind 6
     - spare
     - duplicate refused, way field 0
   * - ``COUNT_REFUSED`` (lane register 0x047)
     - reads 0
     - counts refused learns, a write clears it
   * - Pins, outline, SRAM placement
     - as frozen
     - unchanged; routed on lane run 7, the change moved none of the 30,367
       frozen cells

The sign-off check of the changed lane against the frozen one passed for
ports, pins, pin order and outline. The ECO stitches its new flops into the
lane's four chains, which then hold 1,294, 1,294, 1,294 and 1,290 flops.

The changed lane is not clean. Routed on lane run 7 (commit 6b375a3), it
missed setup by 78.2 ps at SS at 60 metadata write-data pins, which the
refusal reached through a select net of 60 loads, and it kept +2.7 ps of
hold at FF. ``sav_lane_eco`` ended SIGNOFF FAIL with 23 checks passed. The
refusal now enters the age clear's no-hit part through three AND2 gates
(commit 3238214), which the ECO's estimate puts at +8.2 ps of setup at SS
after 13 LVT swaps and +1.4 ps of hold at FF, with no frozen cell moved.
That structure has no routed layout yet, and equivalence leaves one
register's next state undecided (``u_regs.bind_bucket[3]``). The top after
the change (``sav_top_eco``) has not been built or signed off since commit
4137c3a, on top run 10.
