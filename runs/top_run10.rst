Top run 10: the top on lane run 4's views
=========================================

Top run 10 is the top of ``make signoff`` on commit 5b339c6: the stages
``top-place`` to ``top-final`` ran by ``make top-final`` (12 threads) on the
views that ``lane-abstract`` wrote from lane run 4 and its sign-off
parasitics, after ``top-synth`` and ``top-floorplan`` of the same commit.
It carries the fixes found on top run 9 (grid straps every 10 um with via
stacks of four columns at a 0.114 um cut pitch, the tree without
obstruction awareness, kept buffers at ports driven by logic).

Placement and clock tree
------------------------

Placement took 17 minutes and the tree stage 8 minutes. After the tree the
flow's report (estimated wires, slow corner) read setup -215.1 ps at 1,595
endpoints before repair, and the repair left one::

    final |      10 |     151 |        7 |      0 |     3 |    +0.0% |  -10.756 |      -10.8 |      -10.8 |      1 | desc_ready[6]
    final |     364 |    5749 |            0 |    +0.4% |  15.008 |   0.000 | g_lane[5].u_station.desc_out_data[72]$_DFF_P_/SI

Hold was met at the 15 ps margin with 5,784 hold buffers. The lane clock
pins were buffered to 451.6 to 474.7 ps against a target of 462.6 ps (29
buffers), with the lane's insertion taken as 271.9 ps from its timing view.

Register clock arrivals on the tree's database (``4_cts.odb``, clock wires
on M5 as the flow estimates them, slow corner):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ps)
   * - All core_clk registers of the top
     - 7,827
     - 707.6 to 865.0, mean 740.5, 5% to 95% 715.7 to 777.4
   * - Capture block (``desc_capture_data``)
     - 2,560
     - 726.1 to 779.1
   * - Verdict registers (``vrd_data``)
     - 192
     - 739.9 to 773.9

The capture block's spread fell from about 90 ps in the trial run to 53 ps.
The latest register is ``u_reg_core.u_request_sync.meta`` (865.0 ps), the
first stage of the reg_req synchronizer.

Routes
------

Global route converged at the ninth extra pass with no overflow, in 11.5
minutes (stage 15.9 minutes)::

    M2             2716025        761479           28.04%             0 /  0 /  0
    M3             3255660        771125           23.69%             0 /  0 /  0
    M4             2580010        734297           28.46%             0 /  0 /  0
    M5             2436511        296865           12.18%             0 /  0 /  0
    M6             2748434        403508           14.68%             0 /  0 /  0
    M7             4124212         40875            0.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1838946 um

The detailed route took 2 h 39 min on 12 threads (top run 9: 3 h 49 min)
with a peak of 36 GB, and converged much faster after its first pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 7
     - 12
     - 20
   * - Top run 9 markers
     - 24,563
     - 8,656
     - 6,525
     - 1,356
     - 642
     - 447
     - 226
   * - Top run 10 markers
     - 24,702
     - 6,399
     - 5,693
     - 282
     - 32
     - 6
     - 3

The three markers left are M3 against VSS, in the same place as run 9's
worst cluster, beside lane 5's north-west corner::

    violation type: Short
        srcs: net:age_next\[6\] net:VSS
        bbox = (206.1720, 186.2830) - (206.1900, 186.3170) on Layer M3

A VSS strap on M9 runs at x 205.28 to 206.88 um, right over lane 5's west
edge (206.064 um), and its via stacks put a 0.37 um M3 pad on every VSS
rail of the rows above the lane, every 0.54 um. The nets that enter lane
5's pins at its north-west corner go down on M3 through that column. Lanes
3 and 7 (west edge 435.888 um) also have a VSS strap over their west edge.
The straps' offset or the stacks beside the lanes' pin edges are the next
change; this run was not changed.

Fill, the final report and the GDS followed (``6_final.gds``, 171 MB).
The flow's own IR analysis in the final report read 1.58% (grid fed over
every M9 strap, not at the bumps).

Sign-off run
------------

``signoff run signoff/sav_top.toml -j 12`` ran on top run 10 in a folder of
its own (``--out``, not recorded in ``runs/signoff.csv``), with the open
list of commit a5475a5, after ``top-final`` was run again for the net
names below. It is a preview of what ``make signoff`` will find; the
figures, from extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 9
     - Top run 10
   * - Setup, func, SS (ps)
     - -192.8 at 867 endpoints (-35.65 ns)
     - -139.1 at 1,097 endpoints (-38.76 ns)
   * - Output setup, SS (ps)
     - -211.3 (desc_ready[5])
     - -164.4 (desc_ready[5])
   * - Hold, SS and FF (ps)
     - -61.5 and -76.0
     - -124.7 and -103.8
   * - Port registers over 56 ps from the mean, SS
     - 1,727 of 2,977 (167 ps)
     - 2 of 2,977 (170.0 ps)
   * - Clock slew at TT over 60 ps
     - 2 pins (80.9 ps)
     - 1 pin (67.4 ps)
   * - Pins over the 320 ps slew limit, SS
     - 295
     - 276
   * - Route markers in the routing check
     - 123 shorts, 192 rule markers
     - 1 short, 3 rule markers

The run ended::

    SIGNOFF FAIL sav_top (not signed off): 18 passed; failed: drc, record; open: equiv, rtl, routing, ir, lvs, slack, clocks, electrical, sdc, levels; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, crossings, placement, grid,
parasitics, corners, bench, coverage, macros, gatesim, power (355.99 mW at
TT), exceptions, constrained, mutants and goals. The DRC deck ran on 482 of
the die's 2,408 windows and found nothing outside the 18 rules that stock
blocks break (293,510 markers there, not judged), so the M7.W.2 and
V8.S.1-2 markers of top run 9 are gone with the narrower via stacks; it
failed only on its open row, which was then taken out. ``record`` failed
because this run was not recorded. Equivalence and rtl found only the lanes'
``scan_in`` pins (below). The port registers now sit near their mean
except the reg_req synchronizer's first stage (``u_reg_core.u_request_sync.meta``,
848.3 ps against 678.3 ps at SS), whose clock net also breaks the clock
slew limit. The worst hold path runs from lane 4's ``vrd_data[17]`` to its
relay register, whose leaf buffer lies 185 ps down its parent's wire::

     7   68.4217    0.0225    0.0440    0.7058 ^ max_length54753/Y (BUFx24_ASAP7_75t_L)
    16   15.4430    0.0333    0.1851    0.8909 ^ clkbuf_leaf_182_core_clk_regs/Y (BUFx24_ASAP7_75t_R)

That parent net (``net54752``) feeds seven leaf buffers spread over 152 um
of the spine's lower edge, and its route is 287 um long (146 um on M6, 122
um on M5). The flow's estimate had this register at 799 ps, 41 ps before
the latest; sign-off's early arrival is 893 ps. The next run splits the
top's clock wires at 100 um after the tree.

Flat timing (``scripts/flat_timing.tcl``) and the clock tree check
(``scripts/clock_tree.tcl``) on top run 10 with lane run 4, with the
sign-off parasitics of both:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Across a lane boundary, setup and hold (ps)
   * - func, SS
     - -190.6
     - -140.5
     - -127.7, -140.5
   * - shift, SS
     - +5,180.5
     - -140.5
     - +5,180.5, -140.5
   * - func, FF
     - +146.1
     - -109.8
     - +418.5, -109.8
   * - shift, FF
     - +5,462.3
     - -109.8
     - +5,462.3, -109.8

The clock tree check reads the top's core_clk registers at 617.8 to 893.8
ps at SS (farthest port register 209.4 ps from the mean, 37 over the 56 ps
limit by its own count of port registers) and 366.6 to 583.3 ps at FF;
across the hierarchy 238.9 ps (SS) and 170.1 ps (FF) from the mean. The
lane alone passes (79.4 ps of skew at SS, 35.4 ps for its port registers).

Static IR drop
--------------

The sign-off run's ``ir`` item read 3.904% (VDD) and 4.294% (VSS), with the
feed points of top run 9's grid, half of which no longer lie on a strap.
``scripts/bump_sources.tcl`` wrote them again from top run 10's database
(1,584 VDD and 1,440 VSS points, two straps under each 16 um pad), and
``signoff run --only ir`` then read::

    fail drop/VDD: 3.511 % (at most 2), 24.6 mV at g_lane[7].u_lane (487.512, 142.508)
    fail drop/VSS: 3.959 % (at most 2), 27.7 mV at g_lane[6].u_lane (372.6, 142.811)

Top run 9's grid, on the same footing, read 3.020% and 3.644%. OpenROAD's
own analysis had ranked the grids the other way (2.00% for run 9's grid and
1.41% for this one, on run 9's placement). The worst points lie inside the
lanes, whose own drop is 0.53%, so the path from the bumps to the lanes'
M6 straps carries most of it. Which layer or via does was not measured.

Net names in the final netlist
-----------------------------

The first sign-off run on top run 10 stopped its netlist checks (rtl,
equiv, structure, crossings) at once::

    error run: yosys exited with 1: .../layout/final.v:205988: ERROR: Failed to detect width for identifier \port_out_1!

The kept port buffers added before the tree (``flow/top/top_pre_cts.tcl``)
were named ``port_out_N`` and so were the nets that they drive, and
Verilog gives instances and nets one namespace. The final report's hook
(``flow/top/power_layer_rc.tcl``) now renames any net that shares an
instance's name before the final database and netlist are written, which
reran only ``top-final`` (2 nets renamed, 18 minutes). The run was
stopped and started again on the renamed database. The buffers' own hook
will name the nets apart at the next run of the top's tree.

Lane scan pins in the equivalence checks
----------------------------------------

The ``equiv`` and ``rtl`` checks of top run 9 found 32 of 3,088 lane inputs
different: the lanes' ``scan_in`` pins, which the RTL ties to 0 and the
scan stitching drives. The ``[[inserted]]`` entry's ``ports`` list takes
only the top's ports (``g_lane*.u_lane/scan_in* matches no port of the
final netlist``). Its ``hold`` list takes instance pins, and holding the
lanes' ``scan_in`` pins at 0 is what the functional mode means, since
``scan_en`` is 0 at every lane and no lane reads ``scan_in`` then. With that
entry ``signoff run --only equiv`` passed on top run 10 (6 of 6 items).

Well taps at the top
--------------------

Top run 9's sign-off run failed the lvs item ``wells``::

    2664 n-wells reach no tap (fill every row): 257.688,147.15 um, 257.688,277.83 um, 257.688,164.97 um, 257.688,169.83 um, 257.688,159.57 um and 2659 more

All five named wells lie on lane 5's centre line (x 257.688 um, inside
the lane), and the lane's own sign-off run passes ``wells`` on the same
lane GDS. ``scripts/well_taps.py`` reads a GDS with its hardened blocks
flattened in, merges the n-wells (layer 1/0) and requires each to hold n+
active (11/0 and 12/0 inside the n-well), which is how the kit's tap cell
is drawn. On top run 9's GDS it found::

    well_taps: 4463 n-wells, 27022 n-well taps, 0 n-wells with no tap

Of the 4,463 n-wells, 3,024 lie inside the lanes. On a generated layout
with one n-well that holds only p+ active (``tests/cases/well_untapped.py``)
it fails, as ``scripts/check_cases.sh`` shows. The top's ``wells`` item is
therefore listed as a ``tool:`` row, and ``make signoff`` runs the script
on the top's GDS (``top well taps``) and on the ECO's.

Lane insertion at the top
-------------------------

``flow/top/lane_clock.tcl`` balances each lane's clock pin to the top's
median register arrival less the lane's insertion, which it takes as the
average of the lane view's minimum and maximum clock tree paths (224.8 and
319.0 ps, so 271.9 ps). With lane run 4's sign-off parasitics at SS and
the lane abstract's constraints, the lane's registers arrive at 248.7 to
334.9 ps, late median 306.3 ps (early 213.6 to 289.0 ps). The lanes'
registers therefore sit about 34 ps after the top's. The views should
record the median and the top balance to it; that change waits for the
next lane views, because it changes the top's inputs.

Global route with larger layer adjustments
------------------------------------------

To move wires off M2, where most of the first pass's markers are, the
trial top's global route (lane run 3's views) was run again on its
``5_1_grt.odb`` with adjustments of 0.6 on M2, 0.45 on M3, 0.35 on M4 and
0.2 above, against the platform's 0.25 everywhere. It was still in its
twelfth extra pass after 70 minutes on two threads (the flow's route: nine
passes, 11.5 minutes on twelve) and was stopped. The adjustments were not
taken up.

Sign-off parasitics kept by content
-----------------------------------

``make signoff`` signs the lane off and keeps its netlist and parasitics in
``build/signoff_keep/sav_lane``, which is an input of ``lane-abstract``.
Each sign-off run writes a new ``*DATE`` line into the SPEF, so a second
``make signoff`` on an unchanged lane would have written the lane views
and rebuilt the whole top. A parasitics-only run on lane run 4 gave the
same three SPEFs and netlist apart from that line. ``keep_views`` now
replaces a kept file only when it differs apart from its date.
