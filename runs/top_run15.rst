Top run 15: the clock rail rule and the flow's margins
======================================================

Top run 14 (``runs/top_run14.rst``) failed the top's static drop on VSS
(2.04% against 2%) at two clock buffers at the east end of a row in the 44
um gap beside lane 5, and flat timing at SS on ``evt_ready`` (-7.9 ps with
lane run 8, -8.8 ps with the late change's lanes) and, with the late
change's lanes, on a path from the event merge into lane 4 (-4.2 ps). Top
run 15 is the same RTL (commit 4e9eda7's) laid out again by ``make
top-repair`` with the mends of commit 45ff50b, on lane run 8 as built
again from an empty build folder on a new machine (``runs/lane_run8.rst``,
Built again).

Causes
------

The drop. The sign-off's six VSS nodes over the limit lay on one M1 rail at
y 175.5 um, x 202.96 to 203.96 um. On the top's grid (read on the floorplan
of a trial build, below) the rows of the 44 um gap between lanes 4 and 5
run from x 164.05 to 204.01 um; their VSS stacks stand at x 166.08, 176.08,
186.08 and 196.08 um and their VDD stacks at 170.08 to 200.08 um, since the
next straps (VSS at 206.08 um, VDD at 160.08 um) lie over the lanes. Each
row therefore ends 7.9 um past its last VSS stack at the east and 6.0 um
before its first VDD stack at the west. A point on such a stub is fed
through the whole stub of 18 nm rail, where a point between two stacks 10
um apart is fed as through 2.5 um at most. The two BUFx24 leaf buffers of
tap 25 stood at the east stub's end. In the spine, where
``top_post_pdn.tcl`` takes stacks out beside the lanes' side edges, a rail
keeps spans of up to 20.5 um between stacks (up to 5 um equivalent).

Flat timing. The top's sign-off and flow time the lanes through their
views. Across the hierarchy, the input budgets' mean clock arrival takes in
the lanes' registers, whose leaves the clock reaches later than the
top's, so evt_ready's budget starts 16.4 ps (lane run 8) and 17.3 ps (the
late change's lanes) later than in the top's own timing. A path into a
lane ends at the lane's register in flat timing and at the view's setup arc
in the top; with the late change's lanes one such path read -4.2 ps in flat
timing where the top's sign-off passed it.

Mends
-----

- ``flow/top/clock_rails.tcl`` (post-CTS hook, before the clock balance,
  after it and after the last repair's placement): each buffer that drives
  a clock net moves to the nearest free site, in its row or the next three,
  where both of its rails reach a stack within 3.0 um of equivalent rail
  (``a*b/(a+b)`` between stacks a and b um away, the stub length past the
  last stack). The timing stage and the repair stage's last step check the
  rule on the routed top and stop on a buffer out of reach; the repair
  stage's marker moves keep a clock buffer within reach.
- ``constraints/sav_top_margins.sdc``, sourced by the flow's SDC and by
  the timing stages (not by sign-off or flat timing): the core clock's data
  inputs (``desc_valid``, ``desc_data``, ``evt_ready``) with 40 ps more of
  their budgets used outside, and 30 ps more setup uncertainty at each
  lane's clock pin.
- ``top-setup-twins``, a new last step of the repair stage: the timing
  stage's footprint swaps, with those margins, on the repair's own
  extraction. On top run 14 the repair stage's repeaters and routes took
  the worst path from +20.2 ps (timing stage) to +8.5 ps (sign-off).

Trial build to the clock tree
-----------------------------

Before the lane was routed, a trial copy of the flow built the top to its
clock tree on lane views written from the lane's clock-tree database
(estimated parasitics) in a build folder of its own:

- the rule moved 76 of 627 clock buffers before the balance and 43 of 714
  after it (legalizing moves at most 1.6 um after the second call), and
  found none after the repairs;
- with a limit of 2.5 um the check names 86 buffers and stops
  (``FLW-0989``), and at 2.0 um 638, of which the mend placed all but 32;
- with the margins the worst path from ``evt_ready`` read -1.5 ps before
  the tree's repair (+38.5 ps without), and lane 4's ``evt_ready`` pin +8.3
  ps (+38.3 ps), its clock check showing 65 ps of uncertainty.

Build
-----

Lane run 8 was built again from an empty build folder (``runs/lane_run8.rst``,
Built again) and signed off with the same figures; ``make lane-abstract
LANE_SPEF_DIR=build/signoff_keep/sav_lane`` wrote its views, and ``make
top-repair`` ran from synthesis on commit 6aaf90b with 12 threads, beside
the late change's lane layout at 3 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 3 min
     - as top run 14 (2,776 port registers beside their pins, relay
       registers in the gap and south of the lanes)
   * - Clock tree and repair
     - 6 min
     - 8,220 registers under 32 taps, 78 buffers, 27 balance buffers (tap
       means 604.7 to 622.5 ps); clock rails: 75 of 623 buffers moved before
       the balance, 52 of 726 after it, none after the repairs; setup +11.2
       ps after repair with the margins; 8,424 hold buffers at the 25 ps
       margin
   * - Global route and repair
     - 13 min
     - 370 buffers on 223 nets for slew; setup -22.3 ps after repair (at
       the west reset synchronizer's first register, as on top run 14), 113
       hold buffers
   * - Detailed route
     - 50 min (28.9 GB at its peak)
     - 20,066 markers after the first pass, then 4,781, 4,130, 145, 18, 12
       and 10, and 1 after the last pass; wire 1.67 m
   * - Timing stage
     - 12 min
     - extracted, with the margins: setup -12.6 ps at SS (1 endpoint), hold
       +8.6 ps at FF; 11 cells swapped from RVT to LVT, setup +12.2 ps; 0 of
       726 clock buffers out of reach

The stages to the timing stage took 1 h 31 min (synthesis 03:03 to the
timing stage's end 04:34).

The repair stage's first run was killed by the kernel for want of memory in
its detailed route (28 GB), where the late change's lane route (12 GB) and
an OpenSTA session of the timing stage's hold at the lanes' pins ran beside
it; ``make top-repair`` was started again with nothing else but the late
change's lane.

Checks on the timing stage's layout
-----------------------------------

Before the repair stage's result, two checks ran on the timing stage's
layout (``results/.../timing``), whose clock buffers the repair stage does
not move:

- ``signoff run`` with a copy of ``signoff/sav_top.toml`` that names that
  layout's database and GDS (outside the repository), ``--only ir`` (16
  min 31 s)::

     PASS  ir  2 of 2 items passed, 988 s
       drop/VDD: 1.9134 % (at most 2), 13.4 mV at wire55043 (315.468, 177.39)
       drop/VSS: 1.5074 % (at most 2), 10.6 mV at clkbuf_leaf_3_clock_tap_net_15 (50.544, 204.12)

  VSS fell from 2.04% (top run 14) to 1.51%. VDD's worst node is a
  BUFx12f that the global route's repair put into the clock trunk between
  two repeaters in the channel between lanes 5 and 6; the resizer gives
  its output net no clock type, so the clock rail rule does not see it.
  That was inferred, not read on this run's database: on the second trial
  top of commit feb9439 the buffer at the same point has a CLOCK net and
  stands within the rule's reach (``runs/top_clock_slew.rst``, Second
  trial, routed).
- flat timing (``scripts/flat_timing.tcl``, func mode) with the timing
  stage's own extraction for the top, a netlist written from its database,
  and lane run 8's sign-off netlist and parasitics: setup at SS +12.2 ps
  (``core_rst_n`` into the west reset synchronizer), across a lane boundary
  +47.4 ps; hold at SS +17.5 ps; at FF hold -1.2 ps across a lane boundary,
  from ``g_lane[4].u_station.desc_out_data[78]`` into lane 4's
  ``s1_desc[78]``, where the top's own timing on the lanes' views reads
  +6.7 ps. Each session is marked FAIL by the script because the netlist
  written here holds the fill and decap cells, which have no Liberty
  model; the sign-off netlist has none. The repair stage gives lane inputs
  under 8 ps of hold at FF or TT a delay cell (29 pins and registers, 7.2
  to 7.8 ps before, about 19 to 22 ps after, lane 4's ``desc_data`` inputs
  among them), which leaves about 0.1 ps of flat hold at the pins between 8
  and 10 ps in the top's timing.

Sign-off of commit 6aaf90b's build
----------------------------------

This build's repair stage was not signed off here, and its build folder was
lost with the machine. A ``make
signoff`` from a clean checkout of commit 6aaf90b, run outside this build on
two machines, failed at both top configurations on items that the pending
list did not cover, the clock slew of one register clock pin at TT::

   sav_top:clocks:slew/func/TT: 72.971 ps (at most 60), desc_capture_data[1143]$_DFF_P_/CLK; 1 of 8259 pins over
   sav_top:clocks:slew/shift/TT: 72.971 ps (at most 60), desc_capture_data[1143]$_DFF_P_/CLK; 1 of 8259 pins over

and the same two lines for ``sav_top_eco``, which reads the same top
layout. The flow sized the top's leaf clock nets only on the placement
estimate; nothing in it read clock slew on an extraction of the routed top.
The repair stage's split of such leaf nets (commit b068cfb) and the
changes of commit feb9439 have been tried only on trial tops
(``runs/top_clock_slew.rst``); no top of that flow has been laid out on
the lane's final views.
