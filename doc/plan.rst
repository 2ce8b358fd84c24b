Penang-SAV implementation plan
==============================

Penang-SAV validates the IPv6 source address of every packet on eight
400GbE subscriber ports of a BNG line card. It is built as a top level,
``sav_top``, that holds eight copies of one hardened lane partition,
``sav_lane``. Each lane checks one port for 512 sessions and holds seven
``fakeram_256x64`` macros, so the design has 56 macros. The process is ASAP7
and the core clock is 893 MHz (1.12 ns) at SS, 0.63 V, 100 C.

The pins, formats, registers and the outcome of every request collision are
given in the *Penang-SAV interface* document. This plan gives the structure
that produces them: the lane pipeline, the memories, the top's units, the
clocks and resets, the floorplan and the power grid.

Lane
----

Slot schedule
~~~~~~~~~~~~~

A lane accepts a descriptor in two of every three cycles. The schedule is
defined at the macro port, where stage 2 presents its address. A slot counter
runs freely from the cycle in which the lane leaves reset and marks the macro
cycles L0, L1 and M. Lookups use L0 and L1. The M cycle serves write-back of
pending writes, aging reads and host access to the macros. ``desc_ready`` at
the lane pins is a register output that shows the same schedule one cycle
earlier, so an accepted descriptor always reaches stage 2 in an L cycle. The
lane never lowers ``desc_ready`` for any other reason while it runs.

Pipeline
~~~~~~~~

Stages are counted at the lane pins. A descriptor on the pins in cycle *c*
gives its verdict on the pins in cycle *c* + 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Capture the descriptor in the input register.
   * - 2
     - Classify the header key (ternary match of all rules, lowest index
       wins). Put the source and the ND target into classes (unspecified,
       link-local, WAN link, other) and choose the learn or lookup address.
       Hash the interface IDs of both the source and the target and select
       the bucket, so that the address path to the macros holds one 8-bit
       mux after the CRC. Present the addresses to the prefix macro and the
       five binding macros. Compare the bucket with every pending-write entry
       and with the update of the operation in stage 3, and register the
       bypass select.
   * - 3
     - SRAM read cycle. Read the prefix word and the five binding words, and
       take the pending entry's words in place of the macro words where the
       bypass select says so. Compare the four ways (interface ID,
       subscriber, kind, valid), select the hit way or the lowest invalid
       way, and do the masked prefix compare. Form the update of a learn,
       aging step or host command and write it into the pending-write buffer
       at the end of the cycle. Register the results.
   * - 4
     - Form the verdict and register it at the output pins.

A learn in stage 3 in cycle *t* is in the buffer at the start of *t* + 1, and
the operation behind it in stage 2 in cycle *t* has already registered a
bypass select that points at that entry. A lookup that enters the lane the
cycle after a learn to its bucket therefore sees that binding, and two learns
one cycle apart pick different ways. The bypass select is used only when the
entry is still valid and still holds the bucket, so a learn that ends without
writing leaves the later operation on the macro data, which is then current.

Stage 3 timing
~~~~~~~~~~~~~~

Stage 3 holds the read-compare-write loop over the five binding macros and
cannot be pipelined further. At the slow corner the macro gives its data
218 ps after the clock (typical-only view, derated by 10% to 240 ps). With
1,120 ps of period, 35 ps of setup uncertainty, 5% derates on the logic and
the flop setup, about 780 ps remain for the bypass mux, the 64-bit compare,
the way select and the merge into the buffer entry. The per-way interface-ID
match and subscriber match are separate nets, and the buffer-write enable is
one AND term after the way select, so that the late change can add its
refusal term there.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
     - Address
   * - 2 x prefix
     - 512 prefix words (prefix bits 127:72, length, valid, learn flag)
     - subscriber bit 8 selects the macro, bits 7:0 the word
   * - 4 x interface ID
     - way *w* of bucket *b* in macro *w*, word *b*
     - bucket
   * - 1 x metadata
     - 4 ways x (subscriber 9, kind 1, valid 1, age 5)
     - bucket

The bucket is the CRC-8 of the interface ID alone, so every binding of one
interface ID, for any subscriber, lies in one bucket. The late change relies
on that. The macros have no write mask, so every learn and every aging step is
a read-modify-write of its bucket. After reset the lane writes zero to every
word of the prefix and metadata macros, one word per cycle for 256 cycles, and
keeps ``desc_ready`` low until that is done.

Pending writes and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~

Learns, aging steps and host binding commands update the binding macros
through a pending-write buffer of four entries, keyed by bucket. The buffer is
the only writer of the metadata and interface-ID macros. Each entry holds the
whole new metadata word, the interface IDs of the ways that it changes and a
mask of those ways. There is at most one entry per bucket. An update of a
bucket that already has an entry, or that is in stage 3, reads the entry in
place of the macro data and merges into it. A host read of a binding or
metadata word goes through stage 3 too, so it returns the pending data.

One entry is written back in an M cycle: the metadata word and the changed
interface IDs, each in its own macro. If the operation in stage 3 merges into
the entry that is written back in the same cycle, the entry stays valid with
the merged data and is written again later.

An M cycle goes to write-back unless an aging step or a host access is
waiting. Waiting requesters, write-back among them when it has an entry, take
turns, so none waits more than three M cycles. One entry is reserved for aging
steps and host commands: a learn may allocate an entry only while two are
free. A learn that cannot get an entry is dropped, counted and reported. An
aging step that cannot get one is skipped, counted and reported, and a host
command completes with the result "not applied".

Buffer rules settled by the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline of stages 2 and 3, the pending-write buffer, write-back and the
M-cycle arbiter are model-checked in Murphi (``make model``). The model
settles these rules, which the RTL follows:

- Free entries are counted at the start of the cycle. An entry freed by
  write-back in an M cycle cannot be allocated in that cycle.
- When no entry holds the bucket but the operation in stage 3 does, stage 2
  points its select at the entry that stage 3 will allocate.
- A learn or host insert that finds its binding writes age 0 even when the age
  is already 0, so it needs an entry. Without one the learn is dropped (the
  binding stays, so a later row of the verdict table still passes it).
- An aging step of a bucket with no valid way writes nothing, and is never
  skipped.
- A refused insert and a remove that finds nothing form no update, so they
  never return the result "not applied".
- Write-back takes the valid entries in turn by a rotating pointer. The
  arbiter rotates write-back, aging and host access.
- A way invalidated inside an entry loses its bit in the changed-way mask.
- An entry merged into in the cycle in which it is written back stays valid
  with its full mask and is written again.

The model runs at 2 buckets of 2 ways, 2 buffer entries with one reserved and
an age limit of 1, which is the smallest size at which two learns, a learn
and an aging step, and a learn and a write-back collide on one bucket. At that
size a full table and a skipped aging step cannot occur, so they are left to
the testbench. It leaves out verdicts, the prefix macro, events, counters,
host reads, resets and the clear. It checks that every operation in stage 3
sees the bucket that a table updated in stage-3 order holds, that the macro
merged with the buffer always equals that table, that no learn evicts a valid
binding, and that aging and host requests are served within three M cycles.
Four planted faults (no compare with the stage-3 update, freeing an entry
merged in its write-back cycle, an unguarded bypass select, and writing
unchanged interface IDs) each end in a counterexample, and each is a case of
the testbench.

Aging
~~~~~

An aging step uses an M cycle like a lookup: stage 2 presents the bucket to
the five binding macros and stage 3 ages every valid way, invalidates the
lowest way that has reached ``AGE_LIMIT`` and reports it with its interface
ID. At most one way expires in a step, so the other ways at the limit expire
in later sweeps.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Descriptor stations
     - A capture register for each lane's bus at the west edge and a relay
       register beside each lane. Lane *n*'s ``desc_ready`` comes back to the
       west strip through one register and drives ``desc_ready[n]``.
   * - Verdict stations
     - A relay register beside each lane and an output register at the east
       edge.
   * - Register port
     - Four-phase request and acknowledge on ``reg_clk``, carried into
       ``core_clk`` by synchronizers
   * - Register bus
     - One request at a time to the selected lane, and its acknowledge back,
       through registers in the spine
   * - Aging sweeper
     - Steps through the 256 buckets at ``AGE_INTERVAL`` and sends each
       bucket to all lanes. It waits until every lane has finished the step.
   * - Event merge
     - Round-robin over the lanes' event queues into one valid/ready
       stream, with the lane number inserted
   * - Reset synchronizers and tree
     - One synchronizer for each reset, and three registered stages from the
       core synchronizer to each lane

The forward path of a descriptor (2 cycles) and the return path of the ready
(1 cycle) add up to one slot period, so ``desc_ready[n]`` at the pin shows the
lane's readiness for the cycle in which the descriptor will arrive, whatever
the lane's slot phase or its depth in the reset tree. No copy of the lane's
slot counter is kept at the top. An assertion checks that a relayed valid
never meets a low lane ready outside reset.

The latency from a descriptor pin to the verdict pin of the same lane is
2 (top) + 4 (lane) + 2 (top) = 8 cycles, one under the limit of 9. The lane
rate is 2/3 of 893 MHz, 595.24 M lookups/s, which is 400GbE at 64-byte
frames.

Register port
~~~~~~~~~~~~~

The core synchronizes ``reg_req`` with a two-stage ``sav_sync`` and copies
``reg_wr``, ``reg_addr`` and ``reg_wdata`` into its own registers in the cycle
that it sees the synchronized request rise. The host holds them stable until
the acknowledge, so the copy is a qualified crossing. The core's acknowledge
is synchronized into ``reg_clk`` in the same way, and ``reg_rdata`` is
captured from the core's read-data hold register, which has no reset and is
stable while the acknowledge is high.

A core reset reaches the port in two places. The core takes the reset's
assertion through a ``sav_sync`` of its own and, two or three cycles after
the fall, marks the request that it then sees as stale. A stale request is
acknowledged after the lanes' clear with read data 0, and any request that
rises later in the reset is served after the clear. On the ``reg_clk`` side,
the core reset's level passes another two-stage ``sav_sync``
(``u_core_alive_sync``), and the acknowledge and its 32 data registers load
only while that copy is high, so all 33 load on one decision.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Loads
   * - ``core_clk``
     - 1.12 ns
     - 10 ns
     - Lanes, stations, register bus, sweeper, event merge
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Register port (``reg_clk`` side), about 70 flops in the south strip

The clocks are asynchronous. Every crossing is a ``sav_sync`` or data held
stable by a synchronized handshake, and is bounded in the constraints by a
maximum delay of one ``core_clk`` period without clock latency.

Every functional flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain (the only
asynchronous-reset flops). The outputs that complete a transfer
(``desc_ready``, ``vrd_valid``, ``evt_valid``) are gated at the pins by the
synchronizer output, which falls with the reset pin. The gate follows the
pin's register, so that no register that drives a pin samples the reset's
asynchronous assertion.

The minimum length of ``core_rst_n`` is 16 ``core_clk`` cycles: 2 for the
synchronizer, 3 for the reset tree, 1 for the lane's own reset register, and
the rest so that the synchronous resets hold for at least 8 cycles, enough to
empty the 2-stage stations and the 4-stage lane pipeline. The minimum length
of ``reg_rst_n`` is 4 ``reg_clk`` cycles: 2 for the synchronizer, and 2 in
which ``reg_req`` is low, which the core (at 9 ``core_clk`` cycles for each
``reg_clk`` cycle) sees through its own synchronizer before the reset ends.

Scan
----

Scan flops replace the functional flops after synthesis. Each lane has four
chains on ``core_clk``. The top joins lane *n*'s four chains and the top's own
``core_clk`` flops near lane *n* into chain *n* (0 to 7), and puts its
``reg_clk`` flops into chain 8. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. The reset synchronizers' flops are not scanned.
In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

The flow swaps every ``DFFHQN`` for the ``SDFH`` of the same drive and Vt
after the floorplan, with ``SI`` tied to its own ``D``, and stitches the
chains once global placement has given the flops their places. ``SDFH`` has
only ``QN``, so each flop inverts the chain. In the lane the flops behind one
clock gate are kept together, because a shift path from one gated branch to
another needs hold buffers for the 60 to 100 ps between them. The lane's
flops are swept in bands of four rows and cut into four chains of 1,275 or
1,276 flops. At the top, the ``core_clk`` flops are cut from west to east into
eight groups of 977 or 978, and chain *n* runs from ``scan_in[n]`` through the
group nearest lane *n* and then through the lane's chains 0 to 3. Chain 8
holds the 35 ``reg_clk`` flops. The flow's constraints leave ``scan_en``
free, so that shift paths are repaired at the functional period.

Clock trees
-----------

The lane's tree is built by the flow's tree builder, with the clock gates
and the SRAMs on its macro tree. The registers' insertion delay at the slow
corner is about 310 ps on average (the routed lane's view gives 265 ps early
and 351 ps late at its clock pin). The SRAMs stay on the tree builder's own
tree: hung on the nearest leaf of either tree they were clocked from wires
up to 105 um long, and hold failed by 104 to 232 ps. Each SRAM's clock pin
gets a kept buffer beside it on the macro's pin edge before the tree is
built, so that the tree ends at the pin edge: in lane run 4 the meta SRAM's
clock wire went round the macro from a buffer on its far side (162 ps of
slew at FF). Clock wires in the lane are split at 40 um after the tree.

The top's core clock is distributed by a tree of the project's own
(``flow/top/clock_distribution.tcl``), and the tree builder makes only the
short leaf trees under it. The top's 8,212 core_clk registers are split by
recursive bisection of their placed locations into 32 groups of equal size,
each with a tap buffer at its centre. The taps are joined pairwise along the
bisection, each join at the point that gives both halves the same wire
length to their taps, so every tap lies at one wire length from the root.
Branches get an LVT ``BUFx24`` repeater every 90 um or less, which keeps
them under the 100 um at which the flow splits clock wires. The trunk runs
from the clock pin on the south edge up the channel between lanes 5 and 6
to the spine, and then along the spine to the root, since a repeater over
a lane has no row. The lanes' clock pins hang on a branch of their own from
the root.

After the leaf trees are built, each tap whose registers' mean arrival lies
more than half a padding buffer before the latest tap's gets a buffer, and
then the register tree's root gets buffers until the registers' median
arrival lies at least the lane's own insertion delay (its registers' late
median at SS, from the lane views) after the latest lane pin
(``flow/top/clock_balance.tcl``). The few registers outside the spine's
band (the west reset synchronizer, by its pin in the south strip) hang on
taps of their own, fed from the trunk and not from the register tree's
root, so the taps are balanced once more after the root's buffers: top run
11 left the west reset synchronizer 70 ps before the port registers' mean
at SS. Last, each lane's pin gets a buffer and as many more as bring its
registers level with the top's (``flow/top/lane_clock.tcl``).

The insertion delay is set by distance. A repeated clock wire costs about
0.7 ps per um at SS, the farthest registers (the capture block's west
edge) lie about 500 um from the clock pin, and the farthest lane pin about
430 um. With the lane's insertion of 306 ps the top's registers must sit at
least about 770 ps after the pin, which is where the balance puts them. The
budget is therefore set by the lanes, and the skew among the top's
registers, which decides hold and the 5% derate on unshared paths, is
what the structure buys: on the placement of commit e66f062, by the flow's
estimate at SS, the registers spread over 24 ps (769 to 793 ps) against
107 ps (704 to 811 ps) with the tree builder's own tree, and the lane pins
over 11 ps against 23 ps (runs/top_clock.rst).

The lanes' output pins are each buffered beside the pin after placement,
because the resizer does not buffer a net that a lane's timing view drives.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

A ``fakeram_256x64`` is 16.72 x 42 um with all its pins on its left edge, on
M4. Four macros in one column (168 um) would not fit the lane's height, and a
turned macro would put its M4 pins on a horizontal edge. The macros therefore
stand in two columns of three along the lane's west and east edges, the west
column flipped so that both columns' pins face the logic between them, and
the seventh macro stands at the north end of the logic region. The
interface-ID and metadata macros sit nearest the compare logic.

With 28 classifier rules the lane synthesizes to about 23,900 cells, which
take about 3,450 um2, and scan flops and taps add about 430 um2. With the
seven macros (4,916 um2) the core holds about 8,800 um2, so 53% utilization at
the start of placement needs about 16,600 um2. The lane is 103.248 um wide
(1,912 sites) and 162 um high, a multiple of both the 0.27 um row and the
0.048 um M4 pitch, so that a macro flush with the north edge has its pins on
track. The core starts 1.08 um above the south edge, which keeps the rails
clear of the pins, and holds 16,615 um2. Three macros take 126 um of height,
and the rest is the band along the spine edge that holds the input and
verdict registers.

The pins are on the south edge (the spine edge), on M3 and M5 in turn, from
west to east: ``desc_ready``, ``desc_valid``, ``desc_data``, the reset, scan
and clock pins, the register bus, the aging pins, the event pins and the
verdict pins.

Lane port budgets
~~~~~~~~~~~~~~~~~

One lane SDC serves all eight placements, so each budget is set by the lane
placement that is worst for it. The descriptor, register-bus and aging inputs
come from relay registers beside every lane, and the verdict, register-bus and
aging outputs go to relay registers beside it, so their wires are short in
every placement. The event merge and the west strip are far from some lanes.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Budget (ps)
     - Worst placement
   * - ``desc_*``, ``rbus_valid``, ``rbus_wr``, ``rbus_addr``,
       ``rbus_wdata``, ``age_valid``, ``age_bucket``, ``core_rst_n``,
       ``scan_in``
     - 250 in
     - Relay register beside the lane
   * - ``vrd_*``, ``rbus_ack``, ``rbus_rdata``, ``age_done``, ``scan_out``
     - 250 out
     - Relay register beside the lane
   * - ``evt_valid``, ``evt_data`` out, ``evt_ready`` in
     - 450
     - Event merge up to about 200 um away
   * - ``desc_ready``
     - 750 out
     - West strip, up to about 460 um away from lane 3 and lane 7
   * - ``scan_en``
     - 500 in
     - South pin

Top
~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West strip
     - about 55 um wide
     - Descriptor pins and capture registers, and the vertical routes that
       bring the buses into the spine
   * - Spine
     - about 75 um high
     - Descriptor and verdict routes, relay registers, register bus, aging
       sweeper, event merge
   * - Gap between lanes 0 and 1
     - 44 um
     - The 40 x 40 um monitor keep-out at the north edge, centred one third of
       the way across, with 2 um clearance, and routes and relays below it
   * - Gaps between lanes 1 and 2, and 2 and 3
     - 12 um
     - Plain channels in the north row; in the south row the channel
       between lanes 5 and 6 carries the clock trunk, and the one between
       lanes 6 and 7 the event output's wires and their repeaters
   * - East strip
     - about 12 um
     - Verdict output registers and pins
   * - South strip
     - about 15 um
     - Register port, reset synchronizers, clock, scan and event pins

The lanes sit in two rows of four. The top row (lanes 0 to 3, west to east)
is placed R0 and the bottom row (lanes 4 to 7) MX, so that every lane's pins
face the spine. Lane columns sit on a 0.432 um grid, which keeps the lanes on
the cell site and their pins on the M3 and M5 tracks. The monitor gap is
rounded up to keep its clearance and the plain channels down, to 11.664 um,
to keep them within 12 um. The west strip is sized so that the monitor gap is
centred one third of the way across:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (um)
   * - West strip
     - 58.752
   * - Lane columns (x)
     - 58.752, 206.064, 320.976, 435.888
   * - Gaps
     - 44.064, 11.664, 11.664, and an east strip of 12.096
   * - Rows (y)
     - bottom row 15.12, spine 177.12 to 252.18, top row 252.18
   * - Die
     - 551.232 x 420.12 (1.31:1)
   * - Monitor keep-out
     - centred at x = 184.03, against a third of the width at 183.74

The gap between lane columns 0 and 1 must be 44 um wide in the north row for
the keep-out, and the south row keeps the same columns, so the gap is 44 um in
both rows. A plain channel may be at most 12 um wide, so the gap holds relay
registers. Lane 0's and lane 4's verdict pins and lane 1's and lane 5's
descriptor pins lie at the lane ends beside it, and the relays of the pins
within 30 um of the gap stand in it, in rows that start at the spine, each
lane in its own half of the gap and nearest pin first
(``flow/top/port_registers.tcl``). The rest of the gap carries the vertical
routes. The gap keeps its placement rows, which the floorplan cuts in the
plain channels (``flow/top/lane_place.tcl``): in top run 11 it had none,
and the detailed placement moved the relays out to the nearest rows. The other option, closing the south row's gaps to 12 um, would leave
a 44 um strip at the row's east end with no function either, and it would
move the south lanes off the north lanes' columns. The floorplan check
reports every channel's width, cells and area share, and fails on a plain
channel wider than 12 um.

Every descriptor wire enters the spine at its west end, because above a lane
the top has only M7, which is vertical. (Since the lane's run of commit
e9752dd the lane routes its signals on M2 to M5 and keeps M6 for its
straps, and its outline leaves M6 open between them, so a top built on its
views also has M6 above a lane.) The capture registers stand in a block at
the west end of the spine, in their pins' order from north to south, so
that a wire from a pin runs along the west strip and a wire to a lane along
the spine; the verdict output registers stand at their pins.

The event merge stands in the spine above the south row's channel between
lanes 6 and 7, below which its pins lie. Its round-robin selection of eight
lanes' buffered events into the output register is the top's longest path
inside one cycle, so the merge's registers and the logic between them are
gathered after global placement into one box, 40% full, 30 um tall and
20 um above the spine's south edge, spread evenly in the placer's order (``flow/top/event_merge_place.tcl``); the long
wires then carry the stations' events into the lane buffers, register to
register. In top run 11 each lane's buffer stood by its station, the
selection spread over 370 um of the spine, and the path missed setup by
27.4 ps at SS. The event output registers stay with the merge rather than
in the south strip, because the selection into them is the critical path;
the 98 wires from them to the pins run 167 um down the channel, which keeps
its rows so that the repair can put repeaters on them (top run 11 had none
there and 40 pins over the slew limit). That cut carries about 2,620 wires
(2,576 descriptor wires plus clock, scan and reset). M2 (six free tracks a
row), M4 and M6 give about 41 tracks per um at 70% use, so the spine needs at
least 64 um. 75 um leaves room for the relay registers' pin access and the
power via stacks.

Power
-----

The lane's grid uses M1 and M2 rails and M5 and M6 straps, with its power
pins on M6. The top's grid uses M8 and M9 straps, which join the lanes' M6
pins and the top's own rails by via stacks. The static IR-drop limit of 3%
per rail is shared as 1% in the lane and 2% at the top, since the two drops
add. The power analysis uses 2.0 mW for each SRAM (an estimate, because the
macro has a typical-only view).

The top is fed from an assumed flip-chip bump array above the block: bumps of
each rail on a 50 um grid, the VSS grid offset from the VDD grid by 25 um in
y, each bump a 16 um pad on M9 that feeds the straps under it. Both rails
then have a bump column 25 um inside each side of the die. The top's own
cells have no M8 outside the lanes, so a rail whose first column lies 50 um
inside the die leaves the west strip fed only along its M9 straps (3.6% of
drop on VSS in top run 10, 2.05% with this array). At about 1.6 W/mm2 this
pitch keeps the top's share under 2%; the power run checks it.

Each rail's M9 straps stand 10 um apart, so a 16 um pad holds two straps of
its rail only when it is centred near the middle between them. Each bump is
therefore centred on the nearest such middle: the VDD bumps move by 0.08 um
and the VSS bumps by 3.92 um to the west of their 50 um grid points
(``scripts/bump_sources.tcl``). Before that, each VSS pad held one strap,
and top run 13 read 2.826% of VSS drop over the gathered event merge (its
sign-off run); sign-off's own drop script, run again by hand on the same
layout with the centred VSS pads, read 1.49%.

The via stacks of the spine's rails that stand within 2.5 um of a lane's
side edge are taken out after the grid is built
(``flow/top/top_post_pdn.tcl``), since top run 10's only route markers sat
under such a stack at lane 5's north-west corner. A stack stays where taking
it out would leave more than 20 um of rail between its neighbours, or where
its rail segment has no other: in the 11.7 um channels both VDD stacks of a
rail stood within 2.5 um of an edge, and top run 11's worst VDD drop (3.04%
at the clock tap buffers between lanes 5 and 6) sat on the 30 um of rail
that their removal left.

Layers and cells
----------------

The lane routes on M1 to M6 (its signals on M2 to M5, its straps on M5 and
M6) and the top on M1 to M7. M8 and M9 carry only
power. SLVT cells are at most 25% of the cells at each level, measured by a
project script. The classifier size ``CLASSIFIER_RULES`` is set after the
first synthesis so that the lane comes nearest 24,000 cells. It is 28.

Late change
-----------

Duplicate-address refusal will be added as an ECO on the routed lane: a learn
whose interface ID is already bound to another subscriber in the same bucket
is refused and reported with reason code 7. The frozen RTL prepares for it:
the per-way interface-ID match and subscriber match are separate nets in
stage 3 with registered copies for stage 4, reason code 7 is never produced,
and the counter address 0x047 is reserved for refusals. The ECO keeps the
outline, pins and macro placement and moves at most 5% of the standard cells.

Slack reserved for the refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refusal adds one term to the pending-write buffer's write enable
(``update_insert`` and ``update_enable``): a learn whose interface ID matches
a valid way held by another subscriber, formed from the per-way matches in
parallel with the hit and met in the enable's last gate. On lane run 4 the
ECO placed that term beside the frozen cells, and the worst write-enable
path went from -22.2 ps (the frozen lane's sign-off run) to -49.1 ps (the
ECO layout after its Vt swaps, same endpoints): the refusal gate and its
wire cost 26.9 ps there. The frozen lane must therefore leave at least
**40 ps of setup slack at SS**, with extracted parasitics, on every path
whose cone the term extends: the interface-ID way registers
(``u_pending.g_entry*.g_way*.way_iid*``), ``u_pending.entry_valid``,
``u_pending.entry_changed`` and ``s4_event_kind``. The 13 ps over the
measured cost covers the ECO router's detours, which lane run 4's ECO route
did not take the same way twice.

In lane run 4 these paths ended at the interface-ID clock gates' enables
(``u_iid_gate``), and the flow's repair after the tree holds those gates and
registers to 40 ps more setup (``flow/scripts/lane_post_cts.tcl``). Most of
their time goes to ``select_q``'s fan-out to the bypass multiplexers, which
took 375 ps at SS in lane run 5. A data select at the way registers in place
of the late gate enable was tried in lane run 5 and taken back: sign-off
read -20.7 ps there, against -22.2 ps at the enables in lane run 4, and the
1,024 selects raised the lane's utilization at the start of placement to
54.4% against 53% within a point.

The bypass multiplexers now take the select from ten kept copies of
``select_q``, one for each 32 bits of the selected word, each placed beside
its bits. In lane run 7 this left the way registers 545 ps of setup, and
the interface-ID clock gates' enables became the refusal's tightest paths
(-8.6 ps at SS). The lane's timing ECO stage swaps cells on those paths
towards the target and leaves them at 24.9 ps. ``scripts/refusal_slack.tcl``
measures the target on the lane's sign-off netlist and parasitics after
each lane sign-off.

The ECO no longer gates the enable's last term. It forms the duplicate from
the per-way interface-ID matches in parallel with the hit and takes it into
the AND gates that drive the clock-gate enables, through an input that
settles early. Its estimate on lane run 7 leaves the enables' worst setup
within 0.6 ps of the frozen lane's. The 40 ps target was derived from the
older structure, and it stays the target until a routed ECO layout
measures what the new one costs.

