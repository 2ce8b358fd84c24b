Lane route and sign-off
=======================

The lane of commit f1f6ee5 went from its clock tree (setup +1.7 ps, hold at
the 12 ps margin) through global and detailed routing, fill and GDS with the
flow's settings, signals on M2 to M6.

Global routing had no overflow (280,871 um of wire), and the flow's repair
after it left setup at -1.3 ps. Detailed routing ran its 64 passes and ended
with 4 markers::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M4
    Metal Spacing        4

Each lies where the lowest data output pin (``rd_out[0]``) of an SRAM, on
its bottom edge, meets the obstruction of the SRAM stacked right below it,
in both macro columns. The stacked SRAMs need a gap of at least one M4
spacing, which the next floorplan gives them.

The whole sign-off run of ``signoff/sav_lane.toml`` on this database:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Verdict
   * - Setup, func, SS
     - -12.8 ps, 16 of 10,829 endpoints, 89.4 ps in all
     - open
   * - Hold, every mode and corner
     - +7.3 ps
     - pass
   * - Slew limit (320 ps)
     - 56 pins over at SS, worst 391.7 ps
     - open
   * - Buffers at ports
     - ``scan_out[0]`` to ``scan_out[2]`` meet logic with no buffer
     - open
   * - Routing rules
     - 4 M4 spacing markers (above)
     - open
   * - RTL against the final netlist
     - 186 registers of the event queue unmatched or misaligned
     - open
   * - Port skew, func, SS
     - 25.8 ps (at most 56)
     - pass
   * - Clock pin slew, TT
     - 43.4 ps (at most 60)
     - pass
   * - Static IR drop, VDD and VSS
     - 0.57% and 0.55% (at most 1%)
     - pass
   * - Power, workload, TT
     - 37.81 mW
     - pass
   * - DRC deck, LVS trace, antennas
     - 0, 0 opens and shorts, 0
     - pass
   * - Bench on the RTL and on both netlists, coverage, mutants
     - 100% lines and branches; 30 of 30 and 19 of 20 mutants
     - pass
   * - Final netlist against the synthesized one
     - proved equal
     - pass

The first run failed on the open list as well, because it still held rows
for checks that had no database before. With the list holding the four
items above with their figures, a second run ended::

    SIGNOFF OPEN sav_lane (not signed off): 25 passed; open: rtl, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the routed lane: the scan shift simulation
passes (4 chains of 1,275 and 1,276 flops), and the clock tree check passes
with an insertion delay of 301 to 368 ps (mean 334) at SS and 177 to 221 ps
at FF, 66 ps of skew, and port registers within 25.8 ps of the mean.

The event queue is an unpacked array of packed structs (``event_t entry
[DEPTH]``). The synthesized and final netlists name its registers
``entry[0..1][0..185]``, and the RTL ``entry[0..3][0..92]``, so the check
that compares the final netlist with the RTL pairs them wrongly. The final
netlist is proved equal to the synthesized one, and the bench passes on
both netlists. Declaring the queue as a packed array, or renaming the flops
in synthesis, would give both the same names.

The scan ports ``scan_out[0]`` to ``scan_out[2]`` are joined straight to the
last flop's ``QN`` net, which also feeds logic. The stitching will put a
buffer at each scan port, as the top's does. The slew misses are on nets
that the repairs after routing do not revisit.

The lane's views for the top were written from this database in one
session a corner, with parasitics from OpenROAD's own extraction. They give
151 to 251 ps from the clock pin to the registers at SS, while the lane's
own sign-off measures a mean of 334 ps there. The views are to be written
from the sign-off run's parasitics before the top's tree is balanced to
them.

Lane run 3: fixes for the second sign-off run's misses
------------------------------------------------------

Commit e9752dd, from synthesis, on 8 threads beside the top's runs. What
changed, each for an item of the second sign-off run:

- the event queue is a packed array (RTL change after the freeze, recorded
  in RTL freeze);
- each ``scan_out`` port gets its own buffer before the placement repair
  (``flow/scripts/lane_pre_resize.tcl``: 4 buffers);
- the stacked SRAMs stand 2.16 um apart;
- a setup margin of 15 ps and a slew margin of 20% in the flow's repairs;
- signals on M2 to M5 only, so that M6 holds only the supply straps and the
  lane's outline can leave M6 open for the top (``flow/top/lane_abstract.tcl``
  checks for signal shapes on M6 first; on the second run's lane it
  stopped, as it should, on 535 of them);
- at most 20 detailed-route passes.

After the tree the repair took setup from -189.4 ps to +15.3 ps and met
hold with 3,854 buffers. Global routing needed extra passes without M6 and
ended with no overflow (M2 34%, M3 46%, M4 22%, M5 22%). Detailed routing
took 2 h 03 min and stopped at 2 markers from the fourth pass on::

    violation type: Short
        srcs: net:g_iid_macro\[3\].u_sram.rdata\[13\] net:VSS
        bbox = (86.5760, 78.1440) - (86.6270, 78.1680) on Layer M4

The whole sign-off run (``signoff run signoff/sav_lane.toml --record``)
then ended::

    SIGNOFF FAIL sav_lane (not signed off): 23 passed; failed: rtl, lvs, electrical; open: routing, slack

``rtl`` and ``electrical`` failed only because their open rows were no
longer needed: the register names now match, and no pin is over the slew
limit and every scan port has its buffer. The rows were taken out.
``lvs`` found the router's short (VSS to ``rdata[13]`` on V4 at 86.604,
78.156 um), which is listed open with the routing markers. Setup at SS in
func is -10.6 ps at 4 endpoints (22.4 ps in all), from
``u_pending.select_q[3]`` to a clock gate's enable, against -12.8 ps at 16
endpoints before; hold is +8.3 ps; power 37.89 mW.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 2
     - Lane run 3
   * - Setup, func, SS (ps)
     - -12.8 (16 endpoints)
     - -10.6 (4 endpoints)
   * - Hold (ps)
     - +7.3
     - +8.3
   * - Pins over the slew limit
     - 56
     - 0
   * - Detailed-route markers
     - 4 (M4 spacing at abutted SRAMs)
     - 2 (one short at an SRAM pin)
   * - rtl check
     - fails on the event queue's names
     - passes
   * - Cell area (um2)
     - 4,493
     - 4,558
   * - Wire length (um)
     - 226,948
     - 244,297

The top of this session was built on the views of lane run 2; the views of
run 3 have not been written.

An ECO script (``flow/scripts/eco.tcl``) was tried on lane run 2's routed
database with its sign-off parasitics. It read the same slack as sign-off
(-12.81 ps, hold +5.21 ps), repaired 14 slew nets, setup to +15.3 ps and hold
(43 buffers) with those parasitics, and legalized 91 new or changed cells
with the rest held. Its detailed route of the 185 changed nets then found
1,649 markers in its first pass on the whole lane and stopped in the third
with DRT-1231 (no access point) at ``u_classifier.g_rule[10].mask[14]/D``,
a pin on a net that the ECO had not touched, after more than an hour. The
script is not part of the flow.

Lane run 4, first tries: a 35 ps setup margin for every endpoint
----------------------------------------------------------------

Lane run 3 read -10.6 ps at sign-off where its repair after the tree had
reached +15.3 ps and its global route +8.0 ps (estimates), so run 4 set the
setup margin to 35 ps (commit 76002b9), with the lane's simulation checks
armed by the first reset (RTL freeze record) and the RTL of that commit.
It started as the first stage of ``make signoff``. The repair after the
tree reached the margin::

    final |       0 |     207 |       25 |      1 |     2 |    +0.1% |   36.009 |        0.0 |        0.0 |      0 | u_meta_sram.u_macro/addr_in[2]
    final |       0 |    3553 |            0 |    +2.8% |  12.016 |   0.000 | s1_desc[18]$_DFF_P_/D

The repair at global route then worked on every endpoint under 35 ps
(180 resized, 27 inserted, 10 cloned; it ended at +32.0 ps with 4 endpoints
short) and left hold broken at the SRAMs' write data::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 185 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -26.394 | -1215.244 | u_meta_sram.u_macro/wd_in[6]

Its hold repair legalized the lane after every few buffers: about 200
buffers in 40 minutes, with no second progress line, and the run was
stopped. A second try kept 35 ps after the tree and 15 ps at global route
(commit 915efc7): the tree's repair gave the same figures, the global
route's setup repair changed only 41 cells (+16.5 ps), and hold again read
185 endpoints under 0, so that try was stopped too. An analysis of its
``4_cts.odb`` at FF (OpenROAD, the stage's SDC) read the worst hold
-22.6 ps with the placement's wire estimate and -56.4 ps after a global
route; 72 of the 85 endpoints under 0 there were the meta SRAM's address
and write-data pins, whose setup the 35 ps repair had worked on
(``u_meta_sram.u_macro/addr_in[2]`` was its last worst endpoint).

Diagnosis: a 35 ps margin for every endpoint speeds up the SRAM inputs,
whose setup and hold windows are both narrow, and the hold that the tree's
repair then buys with the placement's estimate does not hold at global
route. Fix: 15 ps for every endpoint as in run 3, and 25 ps more only on
the clock gates' enables, whose clock comes early and where run 3 missed:
the repair after the tree runs with 60 ps of setup uncertainty on the 105
gates' clock pins, which is taken off again before the SDC is written
(``flow/scripts/lane_post_cts.tcl``). Tried on the tree of the second try:
the pin uncertainty moved ``u_pending.g_entry[0].g_way[0].u_iid_gate``'s
enable from +23.35 to -1.65 ps and back after it was taken off. 
The third try (commit 62e0b4d) did what it should after the tree::

    [INFO FLW-0961] lane repair: 105 clock gates held to 25 ps more setup
        final |       0 |     257 |       20 |      1 |     2 |    +0.0% |   16.364 |        0.0 |        0.0 |      0 | u_meta_sram.u_macro/addr_in[4]
        final |       0 |    3192 |            0 |    +2.5% |  12.007 |   0.000 | u_classifier.g_rule[26].rule_code[0]$_DFF_P_/SI

but at global route, with 15 ps for every endpoint, hold read worse than
before::

    [INFO RSZ-0046] Found 477 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -29.817 | -1359.381 | u_meta_sram.u_macro/wd_in[0]

and the hold repair crawled as before (four legalizations in five
minutes). So the 35 ps margin was not the cause of the global route's hold
misses at the meta SRAM; the hold that the tree's repair buys there with
the placement's estimate does not survive the global route's wires in
this lane build, for a reason not found (lane run 3's global-route repair
took about 8 minutes). With the session's time in view, the lane now skips
the repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``, as the top
does), and what is left after routing is for an ECO on the routed lane with
extracted parasitics. Run 4 was started again from synthesis with that
(commit 35490c8).

Why the meta SRAM's hold breaks at global route
-----------------------------------------------

Read on the third try's ``4_cts.odb`` at FF (OpenROAD, the stage's SDC),
for the path to ``u_meta_sram.u_macro/wd_in[0]``: the data arrives at
308.3 ps with the placement's wire estimate and 309.1 ps with the global
route's, but the SRAM's clock moves from 252.3 to 299.2 ps. The last clock
net, ``delaynet_14_core_clk`` from ``delaybuf_14_core_clk``, goes from
37.8 fF, 68 ps of slew and 29.6 ps of wire delay to 48.8 fF, 214 ps and
94.8 ps. Its driver stands at (65.0, 144.5) um, east of the SRAM, while the
SRAM's clock pin is on its west edge at (43.3, 161.7) um, beside the lane's
north edge with which the SRAM is flush. Over a macro the lane has no
horizontal layer to cross on (M4 is the macro's, M6 is kept for the top),
so the route goes round the SRAM's south end. The fix belongs in the tree:
the meta SRAM's clock must be driven from its pin side. It is not in lane
run 4, which was already past that point; run 4's sign-off will show what
this leaves.

Lane run 4
----------

Commit 35490c8, started by ``make signoff`` on a build folder whose lane
stages were stale (the Makefile and ``rtl/common`` had changed since lane
run 3), so the lane was rebuilt from synthesis: 15 ps of setup margin, the
clock gates' enables 25 ps more in the repair after the tree, no repair at
global route, the lane's simulation checks armed by the first reset.

- After the tree: setup +16.4 ps, hold at the 12 ps margin with 3,192 hold
  buffers (estimates).
- Global route: no overflow (M3 45.0%, M2 34.1%), 58 seconds; setup
  -7.6 ps with the global route's parasitics, unrepaired.
- Detailed route: 11,881 markers after the first pass, 2,061, 1,525, 69,
  then 10, and 0 at the end; 2 h 02 min on eight threads. The short at the
  SRAM pin of runs 2 and 3 is gone.
- The flow's final report: setup -22.17 ps, TNS -0.267 ns.

The whole sign-off run (``make signoff``'s lane phase, 1,238 s) ended::

    SIGNOFF FAIL sav_lane (not signed off): 24 passed; failed: routing, lvs, clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing and lvs failed only on their open rows from run 3, under which
nothing failed any more; the rows were taken out. Open:

- setup -22.2 ps at SS in func, 35 of 10,829 endpoints, still at the
  pending-write buffer's clock gates (``u_pending.select_q[1]`` to
  ``u_pending.g_entry[1].g_way[1].u_iid_gate.u_gate/ENA``), 266.9 ps in all:
  the 25 ps more that the repair after the tree gave those enables were
  lost on the way to sign-off, and with no repair at global route the loss
  is larger than run 3's;
- hold -13.1 ps at FF in both modes, 44 endpoints, at the meta SRAM's write
  data (``u_pending.entry_meta[76]`` to ``u_meta_sram.u_macro/wd_in[12]``),
  as the global route had foretold (the clock net round the macro);
- clock slew 63.1 ps at TT against 60 ps at 7 of 5,103 register clock pins
  (``u_pending.g_entry[0].bucket[6]``), a check that run 3 passed.

Passed: bench 13 of 13, gatesim 20 of 20, equiv, rtl, crossings, coverage,
mutants, electrical, DRC deck (38 of 187 windows), LVS trace, IR 0.53% VDD
and 0.50% VSS (limit 1%), power 37.79 mW, placement, grid and the rest.
The three open items are for an ECO on this routed lane with its sign-off
parasitics (hold buffers at the meta SRAM, the gates' enables, the seven
clock pins); the meta SRAM's clock belongs on its pin side in the next
build of the lane.
