Top run 9 follow-up: the remaining checks and the fixes for the next top run
============================================================================

This record covers the checks of the first full pass that had not run on
top run 9 (commits 7d1821c to b688844, on the views of lane run 3), and the
causes behind the misses of its first whole sign-off run, each read from a
report and tried on run 9's own databases before it went into the flow.
Databases of run 9 and lane run 3 were copied aside first, since
``make signoff`` rebuilds both levels.

Checks that had not run
-----------------------

Scan shift on the routed top (``make scan-sim-top`` with top run 9's and
lane run 3's ``6_final.odb``)::

    scan_netlist: 9 chains hold all 7856 scan flops of sav_top
    scan_tb: PASS, 9 chains
    scan-sim-top: PASS, 9 chains shift their patterns

Clock trees (``scripts/clock_tree.tcl``, sign-off parasitics of both
levels, register clock latency in ps)::

    view  mode   corner clock     registers      min     mean      max     skew   offset    limit  verdict
    lane  func   slow   core_clk       5103    308.2    328.8    350.9     42.7     19.3     56.0  PASS
    lane  func   fast   core_clk       5103    180.1    193.3    207.6     27.6     13.9     56.0  PASS
    top   func   slow   core_clk       7827    566.0    665.8    832.8    266.8    167.0     56.0  FAIL
    top   func   slow   reg_clk          39    131.3    133.9    143.0     11.7      9.1    500.0  PASS
    top   func   fast   core_clk       7827    342.8    427.6    575.9    233.1    148.3     56.0  FAIL
    top   func   fast   reg_clk          39     70.7     73.9     81.6     10.9      7.7    500.0  PASS
    flat  func   slow   core_clk      48651    566.0    611.5    832.8    266.8    221.3     56.0  FAIL
    flat  func   fast   core_clk      48651    342.8    387.7    575.9    233.1    188.2     56.0  FAIL

Flat timing, shift mode at FF, the one session that had not finished::

    mode   corner      setup       hold   crossing setup    crossing hold  verdict
    shift  fast       5421.6     -113.1           5421.6            -77.7  FAIL

Gate simulation: the lane's checks fired before its first reset
---------------------------------------------------------------

Every gate-level run of the top failed at 1 ns with ``sav_lane: a
descriptor reached stage 2 outside an L slot`` in lane 3, while the runs
that start the registers at ones passed. The runs at random start values
begin with the lane's reset register low in some lanes: the reset reaches
a lane through the top's reset registers (``core_rst_root_n``,
``core_rst_spine_n`` and beyond) and the lane's own, none with a reset of
their own, so for the first edges the lane runs on its power-up state, and
the check read that state. The checks (simulation only) now start once the
lane has taken a reset (RTL freeze record). ``signoff run --only gatesim``
of the top, on run 9's netlists with the new lane RTL: 20 of 20 runs pass
(896 s); the one failed item was the open row, since taken out.

Crossings: reg_req is synchronous on reg_clk
--------------------------------------------

The ``reg_req`` entry (a synchroniser into core_clk) named the port
without a destination, so the check took every path from it as a
crossing, the register port's own reg_clk logic included, and failed the
33 read-data and acknowledge registers of ``u_reg_host``. The SDC times
``reg_req`` against reg_clk, where the host drives it. With ``to =
["u_reg_core.u_request_sync.meta"]`` the entry covers the one crossing
into core_clk, and ``signoff run --only crossings`` passes on run 9's
netlist (the failed item was the open row).

IR drop: the feed points and the grid
-------------------------------------

The first sign-off run fed each bump at one point on one strap. A 16 um
pad lies on its strap along 16 um, so ``scripts/bump_sources.tcl`` now
puts a point every 2 um along each strap under a pad (792 points for VDD,
720 for VSS). ``signoff run --only ir`` on run 9 (1,314 s): 3.020% on VDD
(at ``clkbuf_5_9_0_core_clk_regs``) and 3.644% on VSS (at
``clkbuf_leaf_11_core_clk_regs``, 15.0, 187.4 um, in the descriptor capture
block), against 3.709% and 3.940% before; still over 2%.

The grid was then tried on run 9's placement (``4_cts.odb``) with OpenROAD's
own analysis (PSM, ``-source_type BUMPS``, bumps of 16 um on a 50 um grid;
its bumps are not the plan's, so only the comparison counts):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 9: M9 every 20 um, cut pitch 0.34 x 0.08, no column limit
     - 2.00%
     - 1.58%
   * - M9 every 20 um, cut pitch 0.34 x 0.114, two columns
     - 3.54%
     - 3.50%
   * - M9 every 20 um, cut pitch 0.114, four columns
     - 3.05%
     - 3.25%
   * - M9 every 10 um, cut pitch 0.34 x 0.114, two columns
     - 1.74%
     - 1.53%
   * - M9 (and M8 over the lanes) every 10 um, cut pitch 0.114, four columns (now in ``flow/top/pdn.tcl``)
     - 1.41%
     - 1.19%
   * - as above, five columns
     - 1.33%
     - 1.17%

The via stacks carry much of the drop, so the column limit that the DRC
fix needs (below) costs drop, and the straps at half the pitch win it back.
Sign-off read 1.5 (VDD) and 2.3 (VSS) times PSM's figures on run 9's grid;
at those ratios the new grid would read about 2.1% and 2.7%, so the IR row
stays open until a top is built on it and the VSS side needs more. The feed points must be written again from the new grid.

DRC: the grid's via stacks
--------------------------

Both rules that the DRC deck broke lie in the stacks from the M2 rails to
the M9 straps: at every rail under a 1.6 um strap pdngen left an M7 pad
1.6 um wide, where M7 (a vertical layer) may be at most 0.64 um wide across
its direction (M7.W.2; the markers sit on the straps, 0.27 um apart in y),
and two rows of V8 cuts 0.08 um apart (V8.S.1-2, 57 nm). The stacks over the
lanes, from their M6 straps, are built the same way. ``scripts/grid_check.tcl``
measures both in the database; on run 9's floorplan with pdngen run again:

.. list-table::
   :header-rows: 1

   * - Grid
     - M7 shapes wider than 0.64 um
     - V8 pairs closer than 57 nm
     - Verdict
   * - run 9's (``flow/top/pdn.tcl`` of b688844)
     - 30,938 of 30,976
     - 15,228
     - FAIL
   * - cut pitch 0.34 x 0.114, two columns, 20 um
     - 0
     - 0
     - PASS
   * - cut pitch 0.114, four columns, 10 um (now in the flow)
     - 0 of 53,726
     - 0 of 639,116 cuts
     - PASS
   * - cut pitch 0.114, five columns, 10 um
     - 1,204
     - 0
     - FAIL

The narrower pads also free vertical tracks: run 9's pads took 1.6 um of M3,
M5 and M7 at each of two straps every 20 um (16% of the tracks in the rows);
the new ones take about 0.5 um at two straps every 10 um (about 10%).

LVS: untapped n-wells
---------------------

The 2,664 wells that the top's LVS names lie inside the lanes: the five
printed are at x 257.688 um in lanes 5 and 1 (lane-local x 51.624 um, the
lane's middle), under the lane's own cells (``DECAPx10``, ``AO21x1``,
``SDFHx1``, read from run 9's GDS). The lane's own sign-off run finds every
well tapped. Lane run 3's GDS has 378 merged n-wells, 323 of them clear of
its outline; eight lanes hold 2,584 such wells, near the 2,664 named. Most
of the count may thus be lane wells whose taps (2,062 tap cells in each
lane) the top's run does not count, and the remaining 80 or so the top's
own; this was not found out, and the row stays open.

Port buffers
------------

``desc_ready[1]``, ``[2]`` and ``[4]`` met the AND gate that drives them with
no buffer between: the flow's repairs had removed their port buffers. The
hook before the tree (``flow/top/top_pre_cts.tcl``) now gives each output
port that logic (not a register, buffer or inverter) drives a BUFx4f
beside its pin, with the port on a net of its own and the buffer marked
dont_touch after its supplies are connected. On run 9's placement it
buffered exactly those three ports.

The top's clock tree
--------------------

The setup miss of -192.8 ps is mostly skew: its launch register
(``desc_capture_data[2556]``) gets the clock at 898 ps, its capture register
(lane 7's relay ``desc_out_data[316]``) at 583 ps. The leaf buffer
``clkbuf_leaf_10_core_clk_regs`` takes 249 ps, most of it the wire from
``clkbuf_5_15_0_core_clk_regs``, which stands in the spine at (94.7, 200.1)
um and drives 25 leaf buffers up to 110 um away in the capture block. The
tree's level-5 buffers for the capture block all stand in the spine east
of it (x 94 to 108 um), with reaches of 99 to 140 um.

The tree builder was run again on run 9's placement (``3_place.odb``, the
flow's settings, clock wires estimated on M5, legalized as the flow does)
and the register clock arrivals were read by region (ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Capture block (x under 50 um, 2,320)
     - Spine and relays (4,693)
     - Verdict block (x over 500 um, 853)
     - All, 1st to 99th percentile
     - Clock buffers
   * - run 9's settings
     - 697 to 811, mean 761
     - 625 to 757, mean 658
     - 668 to 732, mean 691
     - 625 to 811
     - 490
   * - clusters of 10 within 20 um
     -
     -
     -
     - 653 to 843
     - 938
   * - buffers every 40 um
     -
     -
     -
     - 629 to 818
     - 490
   * - both
     -
     -
     -
     - 656 to 846
     - 938
   * - levels balanced
     -
     -
     -
     - 625 to 811
     - 490
   * - no obstruction awareness (now in ``flow/top/config.mk``)
     - 692 to 753, mean 721
     - 671 to 780, mean 697
     - 706 to 734, mean 722
     - 673 to 766
     - 490
   * - no obstruction awareness, clusters of 10 within 20 um
     -
     -
     -
     - 673 to 751
     - 938
   * - no obstruction awareness, buffers every 40 um
     -
     -
     -
     - 672 to 781
     - 490

With the platform's clock wire values (51 ohm/um) in place of M5's, the
spread was 744 to 1,169 ps with run 9's settings and 776 to 940 ps without
obstruction awareness. The obstruction-aware tree moves each branch point
that falls on a lane to the nearest free place, which in this floorplan is
the spine, and the capture block's branches then start 50 to 100 um east of
it. The flow now builds the tree without it, at the same buffer count;
the smaller clusters gain little for twice the buffers and were left out.
The spread that remains (about 95 ps) is still over the 56 ps port budget,
so the next top run is judged on it after its tree.

Trial top run on lane run 3's views
-----------------------------------

The fixes above (grid, tree, port buffers, commits e2cb445 and e2a7e36)
were taken through the flow from synthesis to global route on lane run 3's
views, in a build folder of its own with six threads (the committed
configuration; ``LANE_VIEWS`` named the kept views of lane run 3), while
lane run 4 rebuilt the lane. Synthesis to the tree took 35 minutes.

- Port buffers: ``top ports: 4 output ports driven by logic got a kept buffer``.
- After the tree (flow's report, estimated wires): setup repaired to
  +10.2 ps (the 10 ps margin), hold to +15.0 ps with 4,479 hold buffers.
- Global route: no overflow, converged at the tenth extra pass, 11.4
  minutes. Final usage M2 28.1%, M3 23.6%, M4 28.6%, M5 12.4%, M6 14.6%, M7 1.0%.
- Clock trees (``scripts/clock_tree.tcl`` on its ``4_cts.odb``, the
  platform's wire values; top run 9 on the same footing in brackets):
  core_clk registers 709.9 to 959.4 ps at SS, skew 249.5 ps, farthest port
  register 183.7 ps from the mean (373.6 and 241.1 ps); at FF 459.3 to
  670.0 ps, skew 210.6 ps, 151.5 ps from the mean. Better, and still far
  over the 56 ps port budget.

- The same tree with clock wires on M5, as the flow estimates them, by
  region: capture block (x under 50 um, 2,327 registers) 686 to 778 ps,
  mean 724; the spine's relay and station registers means 685 to 704 ps;
  the verdict block (x over 500 um, 855) 700 to 775 ps, mean 739. The two
  edge blocks now sit within 40 ps of the spine on average, but each spreads
  about 90 ps inside itself, which the tree builder's clusters do not
  balance: the next step is a tree of their own for the two blocks.

Its detailed route was started on six threads beside lane run 4, to learn
the route's markers and time on the new grid: 24,868 markers after the
first pass (top run 9: 24,563) and 6,073 after the second, 72 minutes in.
It was stopped there to free the cores for CI, so the new grid's effect on
the route's end is not known; the first passes show no gain in markers.
