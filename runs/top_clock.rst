Top clock distribution trials
=============================

Top run 10's sign-off run read 276 ps of skew among the top's core_clk
registers at SS (617.8 to 893.8 ps), and most of its hold misses and the
flat timing's misses across the lane boundary follow from it. The tree came
from the flow's tree builder, which puts the registers on one H-tree of
about 16 levels across the die, with delay buffers at its root to balance
the lanes' pins, and left leaf nets of 50 to 165 um at its fifth level.

Each trial below rebuilt the tree on one placement (the top's global and
detailed placement of commit e66f062 on lane run 4's views, 4 threads) in a
session of its own: the pre-CTS hook, the tree, ``repair_clock_nets -max_wire_length 100``,
the balance steps and ``lane_clock.tcl``, then the SDC read again with
propagated clocks and placement parasitics. Figures are the flow's estimate
at SS (clock wires as M5), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers, min to max (ps)
     - Median (ps)
     - Lane pins (ps)
   * - Tree builder alone (top run 10's settings, wires split at 100 um)
     - 703.8 to 811.3
     - 734.0
     - 428.0 to 450.7
   * - 16 tap buffers, tree builder over the taps
     - 671.1 to 976.8
     - 843.0
     - 537.3 to 598.7
   * - 32 taps on a binary tree of midpoints, RVT, repeaters every 60 um
     - 807.9 to 1015.8
     - 866.2
     - 548.6 to 668.4
   * - Joins of equal wire length, repeaters every 120 um, taps balanced
     - 875.7 to 915.7
     - 884.1
     - 569.9 to 586.4
   * - The same with LVT buffers
     - 746.1 to 782.6
     - 758.3
     - 447.1 to 464.5
   * - West reset synchronizer in the spine, repeaters every 90 um
     - 614.0 to 637.9
     - 619.8
     - 318.9 to 443.4
   * - Trunk up the channel first, registers held after the lanes
     - 768.6 to 792.6
     - 774.5
     - 462.5 to 473.4
   * - Synchronizer back at its pin with a tap of its own, a buffer at the clock pin (placement of commit babfa48)
     - 788.4 to 818.7
     - 795.2
     - 483.4 to 494.6

The tree builder, given the taps, balanced them with up to nine delay
buffers at its root and left the taps 300 ps apart. A binary tree of
midpoints makes siblings equal but not cousins, so the joins now take the
point that gives both halves one wire length to their taps. The first
balance step raised its own target whenever a padded tap overshot it, and
added 211 buffers; it now keeps the first measurement's target and pads
with a ``BUFx4f`` of about 20 ps (22 to 31 buffers).

Two causes of late taps were in the placement, not the tree. The west
reset synchronizer sat alone in the south strip, and the group that took it
had a leaf tree 200 ps long; it now goes into the spine after global
placement with reg_req's synchronizer. A trunk laid x first crossed lane 5,
where its repeaters had no row and detailed placement moved them away; the
flow then split the long wire with a buffer of 118 ps. The trunk now runs up
the channel between lanes 5 and 6 first.

Moved into the spine, though, the west reset synchronizer missed recovery
by 19.7 ps at global route in the flow trial below, since its reset pin lies
in the middle of the south edge. It stays where global placement puts it,
and the distribution now leaves every register outside the lanes' rows
(more than 10 um from the spine) off the bisection: such a group gets a tap
of its own, fed along the south strip from a buffer at the clock pin, and
the balance pads it with whole repeaters while it is more than 60 ps early
(15 steps for the synchronizer's tap). The buffer at the pin also keeps the
port's driving cell from the trunk's load, which had put the taps 50 ps
later.

A cut of the register groups by size and span in place of a fixed depth
isolated the two synchronizer flops only at the twelfth level, so their tap
sat behind twelve joins and 300 ps late; fixed depth stayed.

In the last trial the registers were ready at about 600 ps, but the
farthest lane pin could not come before 442 ps, and the lane needs 306 ps
more. Seven buffers at the register tree's root moved the registers to
775 ps. The insertion delay is therefore set by the lanes' branch, and a
faster branch to the far lanes is the next gain.

Flow trial
----------

The same structure in the flow (``make top-cts`` on commit babfa48 with this
distribution added, 4 threads, on lane run 4's views), after the post-CTS repair,
against top run 10 at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 10
     - Flow trial
   * - Worst setup after the tree (ps)
     - -10.9 (``desc_ready[6]``)
     - +10.3 (``desc_ready[2]``)
   * - Worst hold after the tree (ps, with the 15 ps margin)
     - +14.7
     - +15.0
   * - Hold buffers
     - 5,784
     - 3,604
   * - West reset synchronizer recovery (ps)
     - +23.2
     - +20.3

The stage took 17 minutes. This flow trial had the west reset synchronizer
in the spine and no tap of its own for registers outside the band.

Its global route, run with the flow's repair after it
(``SKIP_INCREMENTAL_REPAIR=0`` on the command line), reached 0 overflow
(1.79 m of wire, 6 min 41 s). The repair found 298 slew violations with the
global route's parasitics and inserted 546 buffers, and the incremental
route after it completed; the GRT-0232 failure that had made the top skip
this repair did not recur, since the lane leaves M6 open. The repair of
timing then left setup at -19.7 ps (28 endpoints, the west reset
synchronizer's recovery among them) and hold met with 121 more buffers.
The stage took 37 minutes. No detailed route or sign-off run has read this
tree.

Second flow trial
-----------------

``make top-cts`` on commit 5182732 with the RTL fix of commit a018758 (the
current distribution, the reset synchronizers by their pin, the post-PDN
via cut, relays in the wide gap), 4 threads, lane run 4's views. The
distribution made 33 taps (2 for the west reset synchronizer, outside the
lanes' rows) with 79 buffers; the balance added 54 buffers at the taps and
6 at the register tree's root, and the lanes' pins came at 474.7 to 491.7
ps against a target of 483.9 ps. After the post-CTS repair (estimated
wires, SS): worst setup +12.8 ps (the event merge), the reset
synchronizers' recovery +34.8 ps or more, hold met at the 15 ps margin
with 3,879 hold buffers. The stage took about 25 minutes.

Its global route with the repair after it (the flow's settings of this
commit, run with ``make do-5_1_grt`` on the trial's build folder) reached 0
overflow. The repair found 265 slew violations with the global route's
parasitics and fixed them with 476 buffers; the timing repair then left
setup at -12.7 ps at 30 endpoints (-49 ps in all, the event merge's output
registers) and inserted 449 hold buffers. The stage took 41 minutes.

Its detailed route was started with 6 threads beside lane run 7 and
stopped after 36 minutes, still in its first pass, to give lane run 7's
detailed route the cores: at that rate it could not have reached a
sign-off run within the session. No detailed route or sign-off run has
read this trial, and the top's next run is built on lane run 7's views.
