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

The design is not signed off. The top's views come from top run 10 (commit
5b339c6, final stage on a0523c6), which was built on the views of lane run 4
(commit 35490c8). Its sign-off run ended SIGNOFF OPEN with 21 checks passed,
and its open items (setup, hold, slew, IR drop, three route markers) are
given in the record *Top run 10: the top on lane run 4's views* and in
*Make signoff, whole run*. The lane's own views in the checks below come from
lane run 5 (commits e66f062 and b7a0416), whose sign-off run ended SIGNOFF
FAIL (*Lane run 5*).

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
default). On two threads, beside other layout runs, all four sets take about
20 minutes, 3 for a lane set and 7 for a top set.

.. list-table:: Sources, and the variables that name them
   :header-rows: 1

   * - Set
     - Layout, database, netlist
     - Parasitics
     - Lane models
   * - Frozen lane
     - ``HANDOFF_LANE_GDS``, ``_ODB``, ``_NETLIST``: the lane flow's
       ``6_final.*``
     - ``HANDOFF_LANE_SPEF_DIR``: ``build/signoff_keep/sav_lane``
     -
   * - Lane after the change
     - ``HANDOFF_LANE_ECO_GDS``, ``_ODB``, ``_NETLIST``:
       ``build/eco/lane/final.*``
     - ``HANDOFF_LANE_ECO_SPEF_DIR``: ``build/signoff_keep/sav_lane_eco``
     -
   * - Frozen top
     - ``HANDOFF_TOP_GDS``, ``_ODB``, ``_NETLIST``: the top flow's
       ``6_final.*``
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

The top's views carry lane run 4. Its GDS holds lane run 4's layout, and
its models were written with lane run 4's models. The lane's own frozen views
are of whatever lane run the flow finished last, lane run 5 in the checks
below. The two are not interchangeable. The pins and the abstract are the
same (see `Lane pins`_), but at SS lane run 5's longest clock tree path is
109.4 ps longer than lane run 4's (estimate, as the longest path may end at
an SRAM's clock pin), and its clock-to-output times differ by
-113.9 to +38.7 ps (comparison of the two SS models). A top built on lane
run 5 must have its lane clocks balanced again.

Checks on the views
~~~~~~~~~~~~~~~~~~~

Each set was timed again in OpenSTA from its own netlist, SS or FF
parasitics and func constraints (the top with its lane models), and the
worst slacks equal those of the sign-off runs. The TNS of the top counts
its outputs too, which sign-off's setup figure leaves out. Lane figures marked
(estimate) start or end at an SRAM, whose timing at SS and FF is its typical
view with a 10% derate.

.. list-table::
   :header-rows: 1

   * - Set
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Sign-off run
   * - Lane run 5, frozen
     - -56.4, TNS -4.18 ns (estimate)
     - -15.4 (estimate)
     - -56.4 and -15.4 (*Lane run 5*)
   * - Lane after the change
     - -49.1
     - -5.7 (estimate)
     - -49.1 and -5.7 (*Lane refusal ECO*, second layout)
   * - Top run 10, frozen
     - -164.4, TNS -40.18 ns
     - -103.8 (-124.7 at SS)
     - -164.4 at the output ``desc_ready[5]`` and -139.1 at the registers,
       hold -103.8 (-124.7 at SS) (*Make signoff, whole run*)
   * - Top after the change
     - -164.4, TNS -40.24 ns
     - -103.8 (-122.8 at SS)
     - no figures recorded

Other checks on the same views:

- Clock-to-output is shorter at FF than at TT and at TT than at SS on every
  output arc of every model (158 arcs in each lane model, 347 in each top
  model). At SS the lane run 5 model's median is 686.6 ps, at FF 358.6 ps.
- The changed lane's models are the same, apart from their library name,
  as the ones that ``eco/top_eco.mk`` wrote for the top after the change
  (``build/eco/lane_views``). The abstracts of lane run 5 and of the changed
  lane are the same as the one that top run 10 was built on.
- The lane's GDS is 103.248 x 162.023 um. Shapes on several layers reach
  up to 0.023 um past the north edge of the outline, which was not traced
  further. The top's GDS is 551.232 x 420.12 um, so in the top they stay
  within the die.
- In the top's models the minimum clock tree path of ``core_clk`` reads
  353.6 ps at FF against 256.9 ps at TT and 341.0 ps at SS. The earliest
  ``core_clk`` sink at FF is lane 6's clock pin at 198.5 ps in the same
  views, so the FF figure does not describe the tree. The cause was not
  traced. Do not use it for balancing.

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

The top's models give these clock insertion delays (the models' minimum and
maximum clock tree paths, rising edge, in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 341.0 to 894.9
     - 256.9 to 704.9
     - see above, to 587.9
   * - ``reg_clk``
     - 79.0 to 95.6
     - 61.5 to 75.9
     - 51.4 to 64.8

In top run 10, ``core_clk`` is distributed by the flow's tree builder, and
the lanes' clock pins hang on a tree of their own beside the registers'
tree. Each lane's clock pin has a chain of ``BUFx24`` buffers beside it
(``lane_clock_N_*``), sized so that the lane's registers sit level with the
top's. With the sign-off parasitics the lanes' clock pins are reached at
382.5 to 408.3 ps (late, SS) and 231.4 to 260.2 ps (late, FF), and lane run
4's reference register is clocked 304.1 ps (SS) and 194.7 ps (FF) after
the pin (``scripts/port_budgets.tcl`` on top run 10). The top's own clock
distribution that the *Penang-SAV implementation plan* describes (Clock
trees) is committed and has run only to the global route.

Each reset is released through a two-stage synchronizer in its own domain.
The lanes take ``core_rst_n`` through three registered stages from the core
synchronizer, and their ``core_rst_n`` pin is a synchronous reset timed as
data. ``desc_ready`` and ``evt_valid`` fall with the reset pin. After the
release each lane clears its SRAMs for 256 cycles with ``desc_ready`` low.

Chain *n* (0 to 7) runs from ``scan_in[n]`` through the top's ``core_clk``
flops nearest lane *n* (977 or 978) and then through the lane's four chains
(1,275 or 1,276 flops each), which the top joins from each lane's
``scan_out[k]`` to its ``scan_in[k+1]`` through a buffer. Chain 8 holds the
35 ``reg_clk`` flops. The reset synchronizers are in no chain. In the shift
mode both clocks run at 10 ns with ``scan_en`` high, and the chains'
budgets at the top's pins are 40% of the period each way. The scan flop
has only an inverted output, so a chain inverts some bits. The order and
the inversions are in the stitched netlist.

Lane pins
---------

Every signal pin of the lane is on its south edge, the edge that faces the
spine in both rows, on M3 and M5 in turn at a pitch of 0.187 um, from
``desc_ready`` at 1.089 um to ``vrd_data[23]`` at 102.156 um. An M3 pin is
0.018 x 0.144 um and an M5 pin 0.024 x 0.192 um. Offsets run from the
lane's south-west corner along the edge, so they hold for the mirrored
lanes of the south row too. The table below is generated by
``scripts/pin_order.tcl`` from the routed lane of lane run 5. Lane runs 4
and 5 and the lane after the late change give the same table.

.. include:: integration_pins.rst

The supply pins are the lane's own grid, with M1 and M2 rails on every row
and M6 straps 0.288 um wide at a 5.4 um pitch. The lane routes its signals on
M2 to M5, and the top routes over it on M6 between the straps and on M7.

Port budgets
~~~~~~~~~~~~

One lane constraint file serves all eight placements, so each budget must
hold in the worst of them. ``scripts/port_budgets.tcl`` measures the budgets
that the top presents at every pin of every lane in top run 10 (commit
5b339c6, final stage a0523c6), with the sign-off parasitics of the top
(SS and FF) and lane run 4's views. Each figure is a port delay as the
lane's constraints count one, from the clock arrival at the lane's
reference register (its register nearest the mean clock arrival, found in
the lane views), without the driving cell that the lane's constraints put
on its clock pin. That driving cell moves the lane's mean clock arrival at
SS from 281.0 to 348.2 ps in lane run 4's views, and at the top the tree
drives the pin instead.

For each pin the script gives four figures. The top *uses* a maximum delay
(SS) and leaves a minimum delay, the *margin* (SS and FF). The lane model
has *room* for a maximum delay as large as the use plus the top's set-up
slack at the pin, and *needs* a minimum delay as large as the margin less
the top's hold slack there. A budget holds in every placement when it lies
between the largest use and the smallest room, and a minimum delay when it
lies between the largest need and the smallest margin. Functional pins are timed in the func mode and scan pins in the
shift mode. In lane run 4's views no port's worst set-up or hold path
starts or ends at an SRAM, so these figures do not rest on the SRAM's
typical view.

.. list-table:: Maximum delays in ps, SS, worst lane in parentheses
   :header-rows: 1

   * - Lane pins
     - Lane's budget
     - Top uses
     - Lane has room for
     - Budget that holds
   * - ``desc_valid``, ``desc_data`` in
     - 250
     - 605.6 (5)
     - 660.9 (3)
     - 610
   * - ``rbus_valid``, ``rbus_wr``, ``rbus_addr``, ``rbus_wdata`` in
     - 250
     - 936.7 (7)
     - 650.3 (3)
     - none
   * - ``age_valid``, ``age_bucket`` in
     - 250
     - 745.1 (7)
     - 805.4 (3)
     - 750
   * - ``core_rst_n`` in
     - 250
     - 765.1 (6)
     - 850.8 (2)
     - 770
   * - ``evt_ready`` in
     - 450
     - 396.9 (0)
     - 518.5 (3)
     - 450
   * - ``scan_in`` in (shift)
     - 250
     - 336.5 (0)
     - 9,716.7 (7)
     - 340
   * - ``vrd_valid``, ``vrd_data`` out
     - 250
     - 195.4 (1)
     - 793.9 (3)
     - 250
   * - ``rbus_ack``, ``rbus_rdata`` out
     - 250
     - 99.5 (2)
     - 753.4 (3)
     - 250
   * - ``age_done`` out
     - 250
     - 102.6 (2)
     - 790.7 (3)
     - 250
   * - ``evt_valid``, ``evt_data`` out
     - 450
     - 432.9 (0)
     - 719.5 (3)
     - 450
   * - ``desc_ready`` out
     - 750
     - 532.9 (7)
     - 739.4 (2)
     - 540
   * - ``scan_out`` out (shift)
     - 250
     - 4,455.1 (3)
     - 9,613.9 (3)
     - 4,460

.. list-table:: Minimum delays in ps, SS and FF, worst lane and corner in parentheses
   :header-rows: 1

   * - Lane pins
     - Lane's budget
     - Lane needs
     - Top leaves
     - Minimum that holds
   * - ``desc_valid``, ``desc_data`` in
     - 0
     - 20.2 (3, SS)
     - 9.9 (3, FF)
     - none
   * - ``rbus_*`` in
     - 0
     - 4.5 (3, FF)
     - 32.4 (3, FF)
     - 30
   * - ``age_valid``, ``age_bucket`` in
     - 0
     - 4.8 (4, FF)
     - 85.9 (5, FF)
     - 80
   * - ``core_rst_n`` in
     - 0
     - -13.3 (3, FF)
     - 165.4 (1, FF)
     - 0
   * - ``evt_ready`` in
     - 0
     - 0.1 (7, FF)
     - 12.1 (3, FF)
     - 10
   * - ``scan_in`` in (shift)
     - 0
     - -16.0 (5, FF)
     - 37.5 (7, FF)
     - 0
   * - ``vrd_valid``, ``vrd_data`` out
     - 0
     - -14.8 (3, FF)
     - -176.2 (4, SS)
     - none
   * - ``rbus_ack``, ``rbus_rdata`` out
     - 0
     - -6.3 (7, FF)
     - -35.1 (4, SS)
     - none
   * - ``age_done`` out
     - 0
     - -30.0 (7, FF)
     - -6.0 (4, SS)
     - -10
   * - ``evt_valid``, ``evt_data`` out
     - 0
     - -5.0 (3, FF)
     - -24.5 (4, FF)
     - none
   * - ``desc_ready`` out
     - 0
     - -48.9 (3, FF)
     - -26.2 (4, SS)
     - -30
   * - ``scan_out`` out (shift)
     - 0
     - -38.6 (3, FF)
     - 96.1 (1, FF)
     - 0
   * - ``scan_en`` in
     - 500 (maximum)
     - not timed
     - not timed
     - not timed

The budgets that hold are rounded to 10 ps from the use and the margin. Where
the lane's own budget already lies in the interval it is kept. The figures
show that top run 10 does not keep the lane's descriptor, register-bus,
aging, reset and scan-input budgets. The relay registers beside the lanes
are clocked late. Lane 5's descriptor relay register gets its clock at
954.7 ps (SS), 246.7 ps of it in one leaf buffer far down its parent's
wire, while the lane's registers see the clock at about 690 ps. The
register-bus, aging and reset inputs of all eight lanes come from station 6's registers,
because synthesis merged the eight stations' equal registers, and lane 7's
``rbus_addr[10]`` arrives 1,632 ps after the clock edge, with no budget
left that the lane can meet. The RTL change that keeps the stations'
registers apart and the top's own clock distribution are committed and
have not yet run to a top GDS. The hold figures of the outputs show the
top's hold misses of top run 10 at lane 4's verdict relays.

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
       the whole block, M8 straps of the same size over the lanes, and via
       stacks from M2 and from the lanes' M6 pins to M9
     - ``VDD`` and ``VSS`` on M9

You connect the block at its M9 straps. Each lane's M6 pins are joined to
the top's M9 straps by via stacks where the straps cross them. The top's
IR-drop analysis assumes a flip-chip bump array above the block, with a
16 um pad on M9 for each rail every 50 um. The *Penang-SAV implementation
plan* (Power) offsets the VSS array from the VDD array by 25 um in y only, which puts a bump column of each rail 25 um
inside each side of the die. Top run 10 was analysed with the offset in x
as well. Since top run 10 the top also has a VDD strap on M7 over each
lane's centre line and a VSS strap 1 um to either side, joined to the M6
pins and to M8. That strap pair and the new bump offset are committed and
have not run to a top GDS.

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
   * - Lane run 4 (sign-off)
     - 1%
     - 0.53% (estimate)
     - 0.50% (estimate)
   * - Lane run 5 (sign-off)
     - 1%
     - 0.57% on the worse rail (estimate)
     - not recorded apart
   * - Top run 10, at the bumps (*Make signoff, whole run*)
     - 2%
     - 3.511% (estimate)
     - 3.959% (estimate)

In top run 10 the worst points lie at the middle of the lanes' M6 pins,
where the analysis feeds each lane's current, and the top's own cells read
at most 1.85% on VDD and 3.62% on VSS. With the VSS bumps offset in y only,
``signoff run --only ir`` on top run 10 read 2.05% at worst for the top's
cells on VSS, with the lanes' centre points unchanged or worse (lane 4
4.35%, *Make signoff, whole run*). Every IR-drop and power figure is an
estimate, because the SRAM has a typical view only and its power is taken
as 2.0 mW. The lane's power at TT in the workload is 37.79 mW (estimate,
lane run 4) and the top's 355.99 mW (estimate, top run 10).

Monitor keep-out
----------------

The gap between lane columns 0 and 1 is 44.064 um wide, and at its north end
it holds a keep-out of 40 x 40 um for a monitor of the chip's, centred one
third of the way across the die. The keep-out spans x = 164.032 to 204.032
um and y = 380.12 to 420.12 um (the north edge), and it is blocked with a
clearance of 2 um (x = 162.032 to 206.032 um, y = 378.12 um to the edge)
for cells and for routing on M1 to M7, with no rows under it
(``flow/top/lane_place.tcl``).

In top run 10 no instance overlaps the blocked area, and it carries the
routing obstruction on M1 to M7. The top's supply straps cross it, with
four VDD and five VSS shapes on M9 and three VSS shapes on M8 with their
vias. If the monitor
needs M8 and M9 clear too, the top's grid must leave them out there.

In top run 10 the rest of the gap holds no cells, only routes. The
committed flow puts the relay registers of the pins within 30 um of the gap
(lane 0's and lane 4's verdict pins, lane 1's and lane 5's descriptor pins)
in rows that start at the spine, and the second flow trial ran with them
(*Top clock distribution trials*). They stay below the keep-out.

Late change
-----------

The late change refuses a learn whose interface ID is already bound to
another subscriber in the same bucket. It was made after the lane was
routed, as an ECO on the routed lane of lane run 4 (second layout, commit
c3df21e), and it is described in the record *Lane refusal ECO*. The RTL
change is ``eco/sav_lane_refusal.patch``, which also carries its changes to
the interface document and the plan. At the block's pins it changes the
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
     - unchanged, all 30,445 frozen cells in place

The sign-off check of the changed lane against the frozen one passed for
ports, pins, pin order and outline. The changed lane's models differ from
lane run 4's at SS by -30.8 to +25.8 ps in clock-to-output, -10.7 to +34.9
ps in setup and -12.5 to +11.3 ps in hold. The top's models after the
change differ from the frozen top's only in clock-to-output on ``scan_out``,
by up to +20.3 ps, and by 0.7 ps in the minimum clock tree path (comparison
of the SS models).

The changed lane is not clean. It misses setup by 49.1 ps at SS at the
interface-ID clock gates after 357 LVT swaps and hold by 5.7 ps at FF
(estimate), and sign-off's DRC deck finds 88 M2 and 197 M3 corner-spacing
markers where the change was routed. ``sav_lane_eco`` ended SIGNOFF FAIL
with 24 checks passed and ``sav_top_eco`` SIGNOFF FAIL with 19 (*Make
signoff, whole run*). The 33 new flops are on no scan chain.
