Lane refusal ECO
================

The duplicate-address refusal is added to the routed lane of lane run 4
(commit 35490c8, ``build/flow/results/asap7/sav_lane/base/6_final.odb``) by
``make -f eco/lane_eco.mk eco-lane``. The target synthesizes the refusal
logic of ``eco/lane_refusal.v`` to ASAP7 cells, runs ``eco/lane_eco.tcl`` in
OpenROAD on the frozen database, applies the LVT swaps to the routed lane in
a second OpenROAD session and streams the GDS with the flow's
``def2stream.py``. Set ``LANE_ECO_THREADS`` to choose the router's threads
(4 by default). The outputs are in ``build/eco/lane/``: ``final.odb``,
``final.def``, ``final.v``, ``final.gds``, ``final.spef`` (SS, OpenRCX with
the platform's rules), ``placement.rpt``, ``route_drc.rpt``,
``setup_slow.rpt``, ``hold_fast.rpt`` and ``lvt_swaps.txt``.

The script times the frozen lane with the parasitics of its own sign-off run
(``build/signoff_keep/sav_lane/SS.spef`` at the slow corner, ``FF.spef`` at
the fast one), so that its figures start from sign-off's. Both files are
inputs of the target's content stamp.

You can stop the script early with ``ECO_STEP`` in its environment:
``netlist`` writes the edited netlist (``netlist.v``) and stops before
placement, and ``estimate`` stops after the global route and reports timing
twice, first with parasitics estimated from the global route and then with
the sign-off parasitics on the frozen nets and a placement estimate on every
net that the ECO made or connected anew.

``make -f eco/lane_eco.mk eco-synth`` synthesizes the patched RTL in
``build/eco/src`` alone into ``build/eco/lane/synth`` and copies the netlist
to ``build/eco/lane/eco_synth.v`` for the ``equiv`` check. It reruns only when
the content of ``build/eco/src``, the lane configuration, the lane SDC or the
makefile changes.

Logic
-----

The refusal withholds the buffer-write enable for a learn that is refused,
and the insert terms for every learn with a duplicate. It also sets the
event kind to 6, the verdict to drop with reason 7 and the event reason to 7,
keeps the reason counters still, and adds the 32-bit ``COUNT_REFUSED``
counter at 0x047. Registers of stage 4 and the register port are found by
their RTL names, with Yosys's flop suffix (``$_SDFF_PP0_`` and the like)
left out, so they do not depend on the synthesis run.

The stage-3 terms come from gates whose numbers change with every synthesis.
The 24 gates that the script named were those of lane run 3, and lane run 4
numbers and groups them differently. The script now takes each term as the
table shows. It finds a term by name where synthesis kept one, and checks the
cell type of every numbered gate before it uses it, so that it stops on a
lane that is not lane run 4.

.. list-table::
   :header-rows: 1

   * - Term
     - Lane run 3
     - Lane run 4
     - Found by
   * - Learn
     - ``_24419_``
     - ``_21840_`` (``_23733_``, AND3x1)
     - D of ``s4_learn_take``, back through its buffers
   * - Hit
     - ``_28986_``
     - ``_07300_`` (``_25340_``, OR4x2)
     - D of ``s4_any_hit``, back through its buffers
   * - Interface-ID match, way 0
     - ``_23857_``
     - ``_24622_`` (AND4x1) and ``_24797_`` (AND5x1), two parts
     - function
   * - Interface-ID match, way 1
     - ``_24060_``, ``_24334_``
     - ``_24127_``, ``_24277_`` (AND4x1)
     - function
   * - Interface-ID match, way 2
     - ``_25386_``, ``_25498_`` (misses)
     - ``u_binding.way_iid_match[2]`` (``_23720_``, NOR3x2), whole
     - name
   * - Interface-ID miss, way 3
     - ``_24962_``
     - ``_25156_`` and ``_25338_`` (OR4x2), two parts
     - function
   * - Subscriber match, ways 0 to 2
     - ``_23233_``, ``_24391_``, ``_25024_`` (miss)
     - ``u_binding.way_sub_match[0]`` to ``[2]``
     - name
   * - Subscriber match, way 3
     - ``_24491_``
     - ``_24871_`` (AND4x1)
     - function
   * - Valid, ways 0 to 2; invalid, way 3
     - ``_23116_``, ``_23129_``, ``_23107_``, ``_24429_``
     - ``_24685_``, ``_23811_``, ``_23021_``, ``_25384_``
     - function
   * - Buffer-write enable and its complement
     - ``_39848_``, ``_39913_``
     - ``_39714_`` (OA21x2), ``_39642_`` (OAI21x1)
     - function
   * - Insert terms
     - ``_25504_``, ``_25501_``, ``_25925_``
     - gates and buffers that take the hit (below)
     - function
   * - Entry-0 clock-gate enable, refresh of ways 2 and 3
     - ``_41359_``, ``_25507_``, ``_25849_``
     - none needed
     -

A term was matched by function on the final netlists of both runs. Every
register output, SRAM output and port was given the same 16,384 random
patterns in both netlists, and every gate was simulated with its Liberty
function. The interface ID and subscriber of each way (SRAM word and
pending-buffer entries) were set equal to the key or a few bits apart, and
the operation was mostly a lookup with a learn, so that matches, hits and
duplicates occur in about one pattern in ten. A net of lane run 4 matched a
term when it had the same value as lane run 3's net, or the opposite value,
in every pattern. The interface-ID parts were matched as sets, whose AND
equals lane run 3's match of the way.

Lane run 4 has no single gate for the interface-ID match of way 0 or the
miss of way 3, and has the whole match of way 2 where lane run 3 had two
misses. The script therefore rebuilds the duplicate gate of those ways from
the refusal netlist before it places the cells: way 0 takes an AND3x2 of
the two parts and the candidate, way 2 an AND2x2 of the match and the
inverted candidate, and way 3 a NOR3x1 of the two misses and the inverted
candidate. The subscriber match of way 2 is inverted by a new INVx2 for the
refusal's ``sub_miss_2`` input.

In lane run 4 every insert term is formed in a gate that takes the hit: a
NOR3 or OR3 for each way and ten OR4s that fold the key's bits into the
way-0 word. The script gives those gates the hit or the duplicate in place
of the hit, at six pins (``_25344_``, ``_25539_`` and ``_31715_``, and the
buffers ``rebuffer5584``, ``rebuffer5591`` and ``rebuffer5592`` that feed
the rest). The new term is formed as lane run 4 forms the hit, so that it
is no later: one gate for each way (AND3x2, AND3x2, AND2x2 and NOR3x2) of
the interface-ID parts and an early term, then NOR2, NOR2 and NAND2x2. The
early term of a way is its subscriber, kind and valid match or its
candidate, formed in one AO32x2 from the subscriber match, because that
match comes only about 40 ps before the interface-ID match. The kind
matches are taken from ``_24690_``, ``_23816_`` and ``_23028_``, and way 3's
inverted match from ``_24873_``, each checked like the gates above.

The buffer-write enable is gated at its two drivers with the refusal, as in
lane run 3, and all of their loads (9 and 10 pins) move. None of them is a
clock-gate enable of the interface-ID registers, so lane run 3's exception
for ``_41359_`` has no counterpart. The refresh gates of lane run 3
(``_25507_``, ``_25849_``) took the insert term of ways 0 and 1; lane run 4
forms its refresh from its own terms, so nothing is reconnected there. The
four output gates of lane run 3's insert terms and the refusal's NAND2 of
the duplicates are left out, because nothing in lane run 4 reads them. A
refusal net with more than 16 loads is driven through a BUFx6f.

The event reasons of the queue take ``evt_ready`` through the refusal's
pop logic, which is a few gates long, and the port's hold budget is 0 ps.
The refusal takes ``evt_ready`` through its own delay cell, sized on the
frozen timing until the event reasons have 15 ps of hold (HB3xp67, 22.7
ps).

Equivalence
-----------

The edited netlist of the repository's script (``ECO_STEP=netlist``) was
compared with ``eco_synth.v`` with ABC's ``cec``, cut at every register and
macro. The compare points are the next state of every register (the D pin,
which is the function with ``scan_en`` at 0), every clock-gate enable and
every SRAM input. All 5,759 are equivalent (31 s). The same comparison of the frozen netlist with
``eco_synth.v`` fails, so the comparison sees the change. Both netlists were
converted to BLIF with each cell's Liberty function for this check, and the
converter is not kept in the repository.

Repairs of the frozen lane
--------------------------

Lane run 4's own sign-off misses setup at SS by 22.2 ps (35 clock-gate
enables of the interface-ID registers), hold at FF by 13.1 ps (44 write-data
pins of the meta SRAM) and the clock slew limit at TT (63.1 ps against 60 ps
at seven clock pins). The script repairs them as follows.

.. list-table::
   :header-rows: 1

   * - Miss
     - Repair in the script
   * - Hold at the meta SRAM's write data
     - An HB delay cell is put in front of every ``wd_in`` pin with less
       than 15 ps of hold on the sign-off parasitics, two cell widths west
       of the pin. Each cell is sized on both corners before placement: the
       fastest of HB1xp67 (LVT, then RVT) and HB2xp67 (RVT) that meets the
       hold margin, or the one before it where the slower cell would leave
       less than 25 ps of setup.
   * - Clock slew at the bucket registers
     - The leaf buffer ``clkbuf_3_6__f_u_pending.g_entry[0].meta_clk`` sits
       about 60 um from six of its eight sinks, the bucket registers of
       entry 0, and the other entries' bucket registers are as far from
       theirs. Each such leaf gets a second BUFx24 (``eco_clock_bucket_*``)
       beside the registers that lie more than 30 um from its buffer. It
       takes the clock from the leaf buffer's own input, so their clock
       arrives at about the same time.
   * - Setup at the clock-gate enables
     - After extraction, cells on setup paths with less than 5 ps of slack
       are swapped from RVT to LVT (six rounds). The twins share the
       footprint, so neither placement nor wiring changes. Hold buffers are
       not swapped.

The SRAM's clock pin is on its west edge and its clock net runs round the
macro, so its clock arrives about 70 ps after the registers'. Note that an
HB cell costs about twice as much delay at SS as at FF on the SRAM's 5 fF
pin, and some of these pins have only 90 ps of setup slack, so the sizing
has to look at both corners.

Runs on lane run 4
------------------

First layout
~~~~~~~~~~~~

``make -f eco/lane_eco.mk eco-lane LANE_ECO_THREADS=4`` ran from 04:46 to
06:57 (2 h 11 min) and wrote ``build/eco/lane/``. That version of the
script differs from the one in the repository in the points that the next
section lists. It kept every frozen cell in place and added 330 cells
(277 of the refusal, the ``evt_ready`` delay, 51 hold buffers and one clock
buffer)::

    lane_eco: 0 of 30445 frozen cells moved
    lane_eco: 501 nets to route
    lane_eco: 27096 nets held as fixed wiring, 1563 more routed again over the new cells
    [INFO GRT-0014] Routed nets: 2064

The detailed route took 1 h 59 min on 4 threads (cpu 4 h 54 min), on a
machine shared with a top-level placement on 12 threads. Its markers after
each of the 11 passes were 8,470, 2,541, 2,194, 883, 730, 702, 682, 619,
592, 569 and 447. It did not converge, and 414 of the 447 markers lie in one
10 um square at x 50 to 60 um, y 30 to 40 um. There the refusal's counter
and its read and clear logic (153 new cells) had been packed to 69% of the
area among held wiring, because every cell was put at the centre of the
cells that it connects and all of them share the request decode. Most
markers are end-of-line keep-outs on M2 to M4 (176) and shorts on M2 and
M3 (104), such as::

    violation type: Short
        srcs: net:_18918_ net:eco_refusal_total_n_14_
        bbox = (53.2750, 37.0260) - (53.3030, 37.0440) on Layer M2

No DRT-1231 stopped the route.

The script's extraction and sign-off agree on this layout to the
picosecond. Both find the worst setup path from ``u_pending.select_q[2]``
through the interface-ID miss of way 3 and the refusal's duplicate gates of
way 3 and the OR of the duplicates, three gates after the miss where the
hit takes two::

    _25156_/Y (OR4x2_ASAP7_75t_L)                      1044.40
    eco_refusal_u_duplicate_3/Y (NOR3x1_ASAP7_75t_L)   1080.50
    eco_refusal_u_duplicate_23/Y (NOR2x1_ASAP7_75t_L)  1123.47
    eco_refusal_u_hit_or_duplicate/Y (NAND3x2_ASAP7_75t_L) 1182.87
    u_pending.g_entry[1].g_way[1].u_iid_gate.u_gate/ENA  1316.03   -62.26 (VIOLATED)

The hold misses at FF are three SRAM pins that had more than 5 ps on the
frozen lane's sign-off parasitics and got no buffer. The macro's clock
arrives 13.7 ps later than in the frozen lane with the same route: the
extracted load of its last clock net rose from 43.3 to 46.8 fF and that of
the ``core_clk`` port net from 15.8 to 19.0 fF, so new wires beside them
are the likely cause (not traced further).

The netlist written by that version gave a wire and an instance the same
name for its 51 hold buffers, its ``evt_ready`` delay and its clock buffer,
and Yosys stopped on it in the first sign-off run. The nets were renamed in
``build/eco/lane/final.odb`` in a separate OpenROAD session (53 nets, with
the suffixes the script now uses), ``final.def`` and ``final.v`` were written
again and ``final.gds`` was streamed again with the target's ``klayout``
command. ``final.spef`` still has the old names. The layout is otherwise as
the run left it.

Changes after the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The hit or the duplicate is formed with one gate for each way
       (AND3x2, AND3x2, AND2x2, NOR3x2 of the interface-ID parts and an
       early term) and NOR2, NOR2 and NAND2x2, like the hit itself. The
       early term is the way's subscriber, kind and valid match or its
       candidate (AO32x2, from the subscriber match in one gate).
     - The duplicate of way 3 was one gate later than the hit at the insert
       terms (-62.3 ps above).
   * - New cells keep two sites free on either side in the legalization.
     - 414 of 447 markers in the counter's square.
   * - The hold margin of the SRAM's write data is 15 ps, not 5 ps, and a
       buffer is sized down when it would leave less than 25 ps of setup.
     - Three unbuffered pins missed by up to 7.4 ps after routing.
   * - A refusal net with more than 16 loads is driven through a BUFx6f.
     - The counter's clear term (``eco_refusal_100_``) had 26.7 fF at FF
       against 23.04 fF on an AOI21x1.
   * - A new net never takes its cell's name.
     - Yosys cannot read such a netlist.
   * - Every clock leaf of the bucket registers whose sinks lie more than
       30 um from its buffer is split, in all four entries (six leaves), not
       only entry 0's.
     - Sign-off found 77.8 ps of clock slew at TT at 19 bucket registers of
       entries 1 to 3, whose leaves had been under 60 ps in the frozen lane.

The repository's script gives, on lane run 4, 366 new cells: 294 of the
refusal, 2 fanout buffers, the ``evt_ready`` delay (HB3xp67), 63 hold
buffers (8 HB1xp67 LVT, 37 HB1xp67 RVT and 18 HB2xp67 RVT, all with at least
8.2 ps of hold and 26 ps of setup before placement) and 6 clock buffers.
Its netlist is equivalent to ``eco_synth.v`` (above). With
``ECO_STEP=estimate`` (3 min 44 s on 2 threads, before the clock split was
extended from entry 0 to all four entries) the worst interface-ID
clock-gate enable is at -20.3 ps before the swaps, against -22.2 ps in the
frozen lane, and every setup path meets after 262 swaps.

Its whole run was started at 07:37 with the target's recipe in a scratch
folder (``make -f eco/lane_eco.mk eco-lane-run
LANE_ECO_DIR=/var/cache/penang-sav/exp/lane_eco_rerun LANE_ECO_THREADS=4``),
so that ``build/eco/lane/`` kept the layout that sign-off judged. The run
was stopped at 08:23, in the second pass of the detailed route, to end the
work within its time. Its first pass ended with 8,783 markers (8,470 in the
first layout), and the second had reached 4,074 at 80% (4,073 in the first
layout), so it is not known whether the padding clears the crowded square.
The split of the other entries' clock leaves was added after it started.

Timing
~~~~~~

Setup is at SS and hold at FF, in ps. The estimates put the sign-off
parasitics back on the frozen nets after the global route, so the new nets
have global-route estimates and the touched frozen nets keep their frozen
parasitics. The global-route estimate alone is not given, because it puts
the clock of the interface-ID gates 80 ps early.

.. list-table::
   :header-rows: 1

   * - Lane
     - Parasitics
     - Setup before swaps
     - Setup after swaps
     - Hold
   * - Frozen lane run 4
     - sign-off SPEF
     - -22.17, TNS -266.9
     - not swapped
     - -13.05
   * - First layout, estimate
     - sign-off SPEF and global route
     - -58.37
     - -8.64 (284 cells)
     - -2.09
   * - First layout, routed
     - ECO extraction
     - -119.00, TNS -7,159
     - -62.26, TNS -668.7 (535 cells)
     - -7.45
   * - First layout, sign-off
     - sign-off extraction
     - not measured
     - -62.26, TNS -677.6, 18 endpoints
     - -7.45, 3 endpoints
   * - Repository script, estimate
     - sign-off SPEF and global route
     - -44.24 (register read data), -20.31 (clock-gate enables)
     - +8.40, TNS 0 (262 cells)
     - -2.09

The estimates' hold misses are input-port paths (``rbus_valid``,
``age_valid``) that miss by the same 2.1 ps in the frozen lane under the
flow's SDC (``6_final.sdc``), which the script reads. Sign-off's SDC meets
them.

Sign-off
~~~~~~~~

``signoff run signoff/sav_lane_eco.toml -j 4 --out
/var/cache/penang-sav/exp/lane_eco_signoff`` ran on the first layout with
the renamed nets, from 06:59. It was stopped at 08:23, after 1 h 24 min,
while it compiled the bench with coverage, so the run has no verdict and
wrote no ``report.json``. Four checks had failed by then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass, 4 of 4 (ports, pins, pin order, outline), 165 s
   * - ``equiv``
     - pass, 6 of 6, 3,208 s, compared with ``scan_en`` at 0 and without
       ``scan_out``
   * - ``lock``, ``design``, ``size``, ``structure``, ``crossings``,
       ``placement``, ``macros``, ``grid``, ``parasitics``, ``corners``,
       ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``slack``
     - fail, setup at SS in func -62.3 ps at 18 clock-gate enables of the
       interface-ID registers (-677.6 ps in all), and hold at FF in both
       modes -7.4 ps at 3 write-data pins of the meta SRAM
   * - ``clocks``
     - fail, clock slew at TT 77.8 ps against 60 ps at 19 bucket registers
       of entries 1 to 3. Entry 0's registers are under the limit behind
       their new buffer.
   * - ``electrical``
     - fail, ``eco_refusal_273_/Y`` drives 24.4 fF at TT and 26.7 fF at FF
       against 23.04 fF
   * - ``lvs``
     - fail, 14 shorts from the route markers
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``,
       ``routing``, ``drc``, ``power``, ``ir``, goals
     - not ended

The open items of the first layout are therefore its 447 route markers and
the shorts among them, setup at the clock-gate enables, hold at three SRAM
pins, clock slew at the bucket registers of entries 1 to 3 and one
overloaded refusal net. The repository's script addresses each of them, as
the table of changes says, but none of those fixes has been measured on a
routed layout.

Earlier runs on lane run 3
--------------------------

The first ECO logic was routed on lane run 3 in 53 min on 4 threads with
19 route markers, all frozen cells in place, and missed setup by 273.5 ps,
because the refusal entered the update logic at its input. Its ``rtl`` and
``equiv`` checks passed. A restructured version gated lane run 3's update
terms at their drivers and was estimated at +13.8 ps after the global route
and 12 LVT swaps. Its route was stopped in the second pass (6,877 markers
after the first), and the log of a later try, which the first layout above
replaced, ended in the seventh pass with 631 markers after the sixth. Those
layouts are no longer in ``build/eco/lane/``.

Second layout (commit c3df21e)
------------------------------

``make -f eco/lane_eco.mk eco-lane`` ran the repository's script on commit
c3df21e (4 threads, 08:26 to 10:30, while the top's sign-off ran beside it),
and its content stamp is now current. The padding of the new cells took the
crowded square apart, and the route converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 4
     - 5
     - 9
   * - First layout, markers
     - 8,470
     - 883
     - 730
     - 702
     - 447 (pass 10)
   * - Second layout, markers
     - 8,437
     - 401
     - 116
     - 52
     - 32

The detailed route took 1 h 48 min. The 32 markers left are spread over
the lane, mostly end-of-line keep-outs on M2 (18), with 3 M2 shorts. The
script's own extraction read::

    worst slack max -119.53    (ECO lane, before the swaps)
    worst slack min -5.67
    lane_eco: 357 cells swapped from RVT to LVT
    worst slack max -49.11     (after the swaps)
    worst slack min -5.69
    lane_eco: kept 30445 of 30445 frozen cells

So the structure that the estimate put at +8.4 ps misses setup by 49.1 ps
on the routed lane, about 57 ps below the estimate, as on the first layout.

``signoff run signoff/sav_lane_eco.toml -j 12`` was started on this layout
in a folder of its own at 10:35 and stopped at 11:10, before it ended, to
land this work. By then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, macros, size, structure, crossings, parasitics, corners, frozen, design, exceptions, constrained, sdc, bench, coverage
     - pass
   * - electrical
     - pass (the counter net's capacitance of the first layout is gone)
   * - clocks
     - pass (the split clock leaves hold the bucket registers' slew)
   * - slack
     - setup -49.1 ps at SS (16 clock-gate enables), hold -5.7 ps at FF (2 meta SRAM address pins)
   * - lvs
     - 3 shorts, among the route markers
   * - equiv
     - undecided on 4 registers (``u_pending.select_q``) and 6 SRAM address inputs, after 1,502 s

mutants, gatesim, rtl, routing, power, ir, drc, goals and levels had no
result.

Checks not done
---------------

- The 32 route markers were not routed in a second round.
- The script times one SDC, the flow's, which differs from sign-off's at the
  input ports, and does not time the shift mode or clock slew at TT.
- The 33 new flops are not on the scan chains, as before.
- The lane's views for the top and the top-level ECO were not made from the
  second layout, and its sign-off run did not end.

Sign-off in make signoff
------------------------

The whole ``make signoff`` run on commit 4137c3a (``runs/make_signoff.rst``)
found ``eco-lane`` current and ran the ECO's sign-off to its end. The
``sav_lane_eco`` run ended SIGNOFF FAIL with 24 checks passed. The items of
the stopped run above came out the same, and the checks that had no result
then gave these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim, mutants, rtl, power, ir, goals
     - pass (power 37.85 mW, 0.06 mW more than the frozen lane)
   * - drc
     - fail: 88 M2.S.6 and 197 M3.S.6 corner-to-corner spacing markers
       where the change was routed, which stock blocks have none of
   * - routing
     - the router's checker finds 598 corner-spacing markers on M2 to M4
       and 11 others (3 shorts among them)

The corner-spacing markers are the new result. The ECO route reported 32
markers when it stopped (18 of them end-of-line keep-outs on M2). The
checker that sign-off runs afresh on the final database finds 598
corner-spacing markers and 11 others. A trial timing ECO on the same
routed lane, not yet part of the flow, which holds the
untouched nets as fixed wiring, met the same result (37 corner-spacing
markers, 0 reported by the router), and every one of its markers paired a
rerouted net with a held net. The router, it seems, does not check corner
spacing against wiring held that way; this was not confirmed for the late
change's markers one by one. The new ``drc`` row and the ``routing`` row
list them.

Port to any synthesis of the frozen RTL
---------------------------------------

Lane runs 5 and 7 come from new syntheses, so the gate numbers that the
script took from lane run 4 no longer exist. The script now finds every
stage-3 term with ``eco/lane_terms.py``, which writes the frozen netlist,
simulates 8,192 random patterns over the named registers and SRAM outputs,
matches each term's signature against the function that the RTL defines,
and proves the match with ABC. A term left in parts is rebuilt from the
fewest nets whose AND forms it. A term that is missing, found twice with the
same polarity, or not proved stops the ECO. No gate number is left in
``eco/lane_eco.tcl``. ``make -f eco/lane_eco.mk eco-terms-case`` removes
``u_binding.way_sub_match[1]`` and its gates from lane run 5's netlist, and
the finder stops on it (``sub_match_1 is not formed by any net, nor by an
AND of a few nets``).

The update enable and the insert terms are now gated wherever a net forms
them, with the hit entering the gate itself, and a register that those gates
miss gets a copy of its logic with ``entry_available`` held off, chosen by
the refusal (13 registers on lane run 5, 60 on lane run 7). The 33 new flops
are stitched into the chains, each ahead of its nearest scan flop on the
same clock leaf where there is one, with each chain at its even share plus
one (chains of 1,285, 1,285, 1,281 and 1,285 flops on lane run 5, ends
unchanged). Links between clock leaves get delay cells. The scan shift
simulation (``make -f tb/sims.mk scan-sim-lane``) passed through all four
chains of lane run 5's ECO netlist. The route step routes every signal net
again from its guides, as the timing ECO does; it was run only as a dry
count (31,177 signal nets with guides, none without), not as a route.

Results on lane run 5 and lane run 7 (``ECO_STEP=netlist`` and
``ECO_STEP=estimate``, outputs outside the repository):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 5
     - Lane run 7
   * - Terms found and proved
     - 12 of 12 (3 in parts)
     - 12 of 12
   * - Frozen cells moved
     - 0 of 32,373
     - not run to placement
   * - Setup at SS, estimate with sign-off parasitics on frozen nets
     - -214.5 ps, -151.0 ps after 187 LVT swaps (the hit through the new
       gate into ``u_pending.writeback_select[0]``)
     - not run
   * - ``equiv`` (``signoff run --only equiv`` on a scratch configuration)
     - pass 6 of 6 on the netlist step; 3 registers undecided
       (``select_q[0]`` to ``[2]``) on the placed netlist with scan and
       swaps
     - 6 ``select_copy_q`` registers and 5 SRAM ``addr_in[0]`` inputs
       undecided

The undecided points lie in frozen logic that the ECO does not touch: the
pending buffer's bucket compares and the SRAM addresses, both fed by the
CRC-8 hash, whose XOR logic the two netlists build differently. ABC's
``iprove`` proves each of lane run 4's ten points in 0.7 to 41 s on cones
cut out by hand, and a random-simulation comparison with the resynthesized
RTL (``make -f eco/lane_eco.mk eco-compare``, 5,956 points on lane run 7)
finds no difference, but neither stands in for the check. Which points the
check decides within its conflict limit changed between netlists that
differ only elsewhere. No change to the ECO netlist or its names was found
that makes it decide, so the ``equiv`` row stays open.

The new gating costs setup: lane run 5's estimate misses by 151 ps after
swaps, against 49.1 ps for lane run 4's hand-fitted structure. The next
step is to meet the hit and the duplicate in the gates' last input, as the
lane run 4 structure did, on the terms that the finder now returns.

Setup on lane run 7
-------------------

The estimate step was run on lane run 7 after its timing ECO stage, the lane
that signed off with +7.6 ps of setup at SS, with that sign-off run's
parasitics::

    make -f eco/lane_eco.mk eco-lane-run \
      FROZEN_DIR=<copy of build/lane_eco as signed off on commit 8bfbf77> \
      SIGNOFF_SPEF_DIR=/work/main/build/signoff_keep/sav_lane \
      LANE_ECO_DIR=<scratch folder> LANE_ECO_THREADS=2 ECO_STEP=estimate

Each run took 4 to 5 min. With the script as it stood, the estimate missed
setup at all 16 interface-ID clock-gate enables. The lane forms the insert
term of a way in one gate after the no-hit terms of ways 0 and 1 and of ways
2 and 3, but the refusal's gate after it waited for ``any_hit``, which the
lane forms two gates and an inverter later, and for the refusal netlist's
duplicate, four gates after the interface-ID parts. The worst path after the
swaps::

    _24064_/Y (OR4x2_ASAP7_75t_L)                         987.95
    _25985_/Y (OA21x2_ASAP7_75t_L)                       1039.70
    _30212_/Y (AND2x2_ASAP7_75t_L)                       1083.57
    _30213_/Y (INVx1_ASAP7_75t_L)                        1128.03
    eco_refusal_gate_update_4/Y (OA21x2_ASAP7_75t_L)     1169.83
    place3700/Y (BUFx6f_ASAP7_75t_L)                     1206.81
    _41858_/Y (AND3x1_ASAP7_75t_L)                       1280.07
    u_pending.g_entry[0].g_way[1].u_iid_gate.u_gate/ENA  1281.15   -70.11 (VIOLATED)

The script now makes these changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The duplicate is formed in the lane from the interface-ID parts that
       the finder returns. Each way's parts meet an early term (a learn, the
       way valid and another subscriber) in one gate, an AND of the match
       parts or an OR of the miss parts (AND2, AND4, OR4 and OR2 on lane run
       7), then NOR2 and AND3 (NAND3 for the duplicate itself). The refusal
       netlist takes the duplicate as an input.
     - The refusal netlist formed it four gates after the parts.
   * - An insert term is gated by the duplicate alone, in an AND2 (OR2 for
       its complement).
     - An insert term holds only without a hit, so the hit is not needed
       there.
   * - The 16 ANDs that drive the clock-gate enables read the insert and
       update-enable terms ungated, through three copied BUFx6f where the
       frozen lane buffers them, and take no duplicate through an AND2 on
       their entry input (four AND2, one for each entry). The finder keeps
       such a fold only where its random patterns give the same enable as
       withholding ``entry_available``.
     - The refusal's gate after the insert term sat on the lane's tightest
       paths.
   * - Both scan links of a new flop are checked for hold at FF, and a delay
       cell is put in where a link has less than 15 ps.
     - Only the link out of a new flop was checked. The link into
       ``u_counters.g_counter[7].g_count.total[5]`` comes from
       ``u_classifier.g_rule[24].value[6]`` on another clock leaf and missed
       hold by 18.7 ps.

A NAND2 copy of the hit's last AND was also tried for the update-enable
gates. It loaded the no-hit term of ways 0 and 1 (``_25752_``, NOR2x1) and
took 5.2 ps from the way-0 enables, so it was taken out again.

.. list-table::
   :header-rows: 1

   * - Estimate (setup at SS, hold at FF, ps)
     - Setup before swaps
     - LVT swaps
     - Setup after swaps
     - Hold
   * - Frozen lane run 7, sign-off parasitics
     - +7.63
     - none
     - +7.63
     - +3.10
   * - Script unchanged
     - -130.43, 44 endpoints, TNS -1,590.5
     - 38
     - -70.11, 16 enables, TNS -492.3
     - -18.66 (2 scan inputs)
   * - All four changes, with the NAND2 copy of the hit
     - +5.36
     - 0
     - +5.36
     - +3.10
   * - All four changes (the repository's script)
     - +9.72
     - 0
     - +9.72
     - +3.10

With the changes, the worst hold path is the frozen lane's own
(``desc_data[27]`` to ``s1_desc[27]``). The enables of each way, at their
worst entry:

.. list-table::
   :header-rows: 1

   * - Enables
     - Frozen lane
     - Script unchanged, after swaps
     - Repository's script
   * - Way 0
     - +11.06
     - -32.03
     - +9.72
   * - Way 1
     - +7.63
     - -70.11
     - +32.37
   * - Way 2
     - +19.15
     - -36.31
     - +24.44
   * - Way 3
     - +27.65
     - -21.40
     - +26.20

The worst path now runs through frozen cells only, from the interface-ID
miss of way 2 through the way-0 insert term to the entry-1 enable::

    _24064_/Y (OR4x2_ASAP7_75t_L)                         996.73
    _25985_/Y (OA21x2_ASAP7_75t_L)                       1048.44
    _26073_/Y (AND4x1_ASAP7_75t_L)                       1134.97
    _40651_/Y (AND3x4_ASAP7_75t_L)                       1212.00
    u_pending.g_entry[1].g_way[0].u_iid_gate.u_gate/ENA  1214.59    9.72 (MET)

The same enable has +11.91 ps in the frozen lane. The difference comes from
the new way-2 gate on the interface-ID parts, which raises the load of
``_23755_`` (OR5x1) from 0.73 to 1.10 fF, so that the path through it
arrives 2.9 ps later than in the frozen lane. The duplicate's complement
is ready at 1,060 ps, about 75 ps before the insert terms, and the worst
path through it has 84.25 ps. The worst path through any refusal cell has
+16.12 ps, into ``u_pending.entry_valid[0]`` through ``any_hit`` and the
update enable's OA21.

.. list-table::
   :header-rows: 1

   * - Check on the repository's script
     - Result
   * - Frozen cells moved
     - 0 of 30,367
   * - ``eco-compare`` of the netlist written from ``estimate.odb`` (with
       scan) against lane run 7's resynthesized patched RTL
     - pass, 5,956 points on 32,768 patterns
   * - The same with ``eco_refusal_fold_0`` given a constant 1 in place of
       no duplicate
     - fail, the 4 enables of entry 0 differ
   * - Scan shift simulation (``tb/scan/scan_sim.sh lane`` on
       ``estimate.odb``)
     - pass, chains of 1,294, 1,294, 1,294 and 1,290 flops
   * - Scan link delay cells
     - 5 (HB1xp67 to HB4xp67, at least 17.3 ps of hold before placement)

The route step and sign-off were not run, so there is no routed figure and
no ``equiv`` or ``slack`` result for this netlist. The estimate keeps each
touched frozen net's sign-off parasitics from before the edit. The way-0
insert term (``_07679_``) therefore keeps its old wire of 16.4 fF though
only five of its pins are left, and a tapped interface-ID part gets the new
pin without its wire. On lane run 4 the routed lane came 57 ps below its
estimate, so +9.7 ps is not a routed margin. The finder's own check of a
fold, which leaves out a fold that would change an enable, was not seen to
fail, since no bad netlist was made for it.

On the lane that ``make lane-timing`` built on commit 70a1200, which signs
off with +24.9 ps at the same enables, the estimate step on commit 1560a83
(the same command, with that lane and its sign-off parasitics) reads::

    worst slack max 24.30
    worst slack min 4.19
    lane_eco: worst setup through eco_refusal_duplicate_none_net 96.34 ps
    lane_eco: worst setup through eco_refusal_duplicate_any_net 157.94 ps
    lane_eco: 0 cells swapped from RVT to LVT

So the refusal leaves that lane's worst setup within 0.6 ps of where the
frozen lane has it, before routing.

``make -f eco/lane_eco.mk eco-lane`` was then started on that lane
(commit dd49933, 8 threads at low priority beside top run 11's checks). It
read the frozen lane at +24.86 ps and +4.19 ps, moved none of its 30,367
cells, stitched the new flops into chains of 1,294, 1,294, 1,294 and 1,290,
and reached the detailed route (14,361 markers after the first pass). It
was stopped in the second pass, 52 minutes in, so that the top's checks
could finish in the session, and it wrote no layout or stamp.

Route on the make-built lane (session of commit 85fabb5)
--------------------------------------------------------

``make -f eco/eco.mk eco-src``, ``make -f eco/lane_eco.mk eco-synth`` and
``make -f eco/lane_eco.mk eco-lane`` then ran whole on the same lane
(commit 6b375a3, 8 threads, beside top run 12), from 11:33 to 13:52. The
stage moved none of the 30,367 frozen cells, added 429 cells, touched 2,840
nets and routed every signal net again from its guides. The detailed route
ended with no marker after seven passes (14,361, 2,788, 2,311, 97, 13,
13 and 0). On the routed lane's own
extraction the stage's report reads::

    lane_eco: ECO lane, extracted
    worst slack max -111.09
    worst slack min 2.28
    tns max -6243.90
    lane_eco: 45 cells swapped from RVT to LVT
    lane_eco: ECO lane after the swap
    worst slack max -78.22
    worst slack min 2.28
    tns max -3854.09

The estimate had read +24.3 ps. The worst path is not at the clock-gate
enables that the estimate and the refusal reserve measure, but at the
pending buffer's metadata write data: from ``u_pending.select_copy_q[3]``
through the frozen hit logic (OA33, a buffer, AOI211, OA21, OR5, OR4, OR5,
OR4, OA21, AND2, INV: 790 ps) into the refusal's select of each entry's
write data (``eco_refusal_174_``, ``eco_refusal_342_``, the two buffers of
``eco_refusal_learn_refused_n_select`` and one ``eco_refusal_select_*``
AO22 a bit: 268 ps) to ``u_pending.entry_meta[204]``. The select net is new
and reaches 256 AO22 cells: the estimate gives a new net no wire, and its
two buffers alone take 96 ps once routed. So the estimate's margin does not
hold for a new net of high fan-out, and the refusal term must not sit on
the metadata write data's select; that is not changed here (open row
``sav_lane_eco:slack``).


``sav_lane_eco`` sign-off on this layout (``signoff run
signoff/sav_lane_eco.toml --record -j 3``, by hand with the steps of the
ECO phase of ``scripts/signoff_all.sh``, 2 h 40 min beside top run 12)::

    SIGNOFF FAIL sav_lane_eco (not signed off): 23 passed; failed: rtl, routing, drc, lvs; open: equiv, slack; not applicable: antenna, rebuilt, levels, faults, record

- routing, drc and lvs failed only on their open rows from lane run 4's
  ECO, which had become stale ("nothing fails under the pending row"): the
  router check, the DRC deck (38 of 187 windows) and the LVS trace find
  nothing. The rows are removed.
- slack: ``fail setup/func/SS: -0.078221 ns``, as above; 60 of 10,967
  endpoints miss, by 3.854 ns in all. Hold is +2.7 ps at FF.
- equiv: one register undecided, ``u_regs.bind_bucket[3]`` (ten points on
  lane run 4's ECO).
- rtl: ``1573 of 5169 registers' next states differ from the RTL:
  u_pending.writeback_select, s3_bucket[0], ...`` and ``383 of 525 macro
  inputs differ``; ``9 registers of the RTL have no partner:
  u_pending.select_q[2], ...`` and ``4 registers of the final netlist have
  no partner: u_pending.writeback_select[0], ...``. The same check passed
  on lane run 4's ECO. Since the equivalence check of this netlist against
  the patched RTL's own synthesis leaves one register open, the difference
  lies between the check's reading of the RTL and that synthesis; the cause
  was not found in the session.
- frozen, macros, placement, grid, bench, coverage, mutants, gatesim,
  power (37.53 mW), ir, clocks, electrical, sdc and the rest pass.

The floorplan check's step in the ECO phase (``scripts/check_floorplan.tcl``
with the frozen DEF) first read three of the four chains of this layout as
broken (``scan_in[0] ends after 73 flops``, ``[2]`` after 638, ``[3]``
after 18), while ``make scan-sim-lane`` on the same database shifted all
four (1,294, 1,294, 1,294 and 1,290 flops, no mismatch). The tracer
followed the first buffer among a chain net's loads, and the ECO had put
functional buffers on such nets. It now takes the first SI pin, lane scan
input or scan_out port found behind buffers, inverters and delay cells,
nearest first: the check then reads 4 complete chains of 4. Run by hand on
a copy of the layout with the SI pin of ``u_classifier.g_rule[22].value[24]``
cut, it fails (``scan_in[1] ends after 1205 flops without reaching
scan_out``, ``FAIL scan_chains 3 complete of 4 started``).

Refusal at the age fields (lane run 7)
--------------------------------------

The routed layout above misses setup at 60 write-data pins of the pending
buffer's metadata registers. They are the age fields (bits 11 to 15) of ways
0, 2 and 3 in each of the four entries. The refusal reached them through an
AO22x2 select (``eco_refusal_select_*``) after the frozen update logic, from
a net of 60 loads behind two buffers.

The select was needed, because no clock gate blocks the write. The
``entry_meta`` registers of entry *i* are clocked by
``u_pending.g_entry[i].meta_clk``, whose enable is ``update_possible &
target[i]``. The patch leaves that enable as it is, and the ECO folds the
duplicate only into the 16 enables of the interface-ID gates
(``u_iid_gate``), not into the four metadata gates. Every learn raises
``update_possible``, so a refused learn writes ``update_meta`` into its
target entry (the entry that holds its bucket, or else the lowest free
one). In the patched RTL that word is the entry's own word, since a refused
learn has no hit, so no refresh, and its insert term takes
``~learn_duplicate``. The frozen netlist clears the age of way *w* when
``(learn | insert) & entry_available & (way_hit[w] | way_free[w] &
~any_hit)``, and synthesis formed the no-hit part of that clear apart from
the insert terms that the late gates refuse. Without the select, a refused
learn with an entry available therefore clears the age of the lowest invalid
way of its target entry, where that way is 0, 2 or 3. Way 1's fields were
already right after the late gates. The host can read that word
(*Penang-SAV interface*, Requests on one resource) and the equivalence check
compares every D pin, so the difference is real.

The refusal now enters where the insert term's no-hit part meets the clear.
``eco/lane_terms.py`` looks, in the cones of the endpoints that the late
gates miss, for a gate pin whose net holds only without a hit wherever the
gate's output depends on that pin. There the duplicate refuses the part as
the refusal would, and the duplicate is ready well before the hit. Each pin
is proved with ABC (the part, the hit and the gate's dependence on the pin
never hold together) and simulated against withholding ``entry_available``
at every endpoint. On lane run 7 it finds three pins:

.. list-table::
   :header-rows: 1

   * - Way
     - No-hit part
     - Pin gated
     - Endpoints put right
   * - 0
     - ``_07657_`` (AND3x1)
     - ``_26048_/A2`` (OAI21x1)
     - 20
   * - 2
     - ``_22761_`` (OA211x2)
     - ``_25780_/A2`` (OA211x2)
     - 20
   * - 3
     - ``_07699_`` (OA211x2)
     - ``_26107_/A1`` (OA211x2)
     - 20

``eco/lane_eco.tcl`` puts an AND2x2 (``eco_refusal_gate_part_*``) in front of
each pin. The three take the duplicate from their own INVx2 of its
complement, which has about 60 ps to spare, so that they add no load to the
no-duplicate net that the clock-gate enables wait for. The copies of 47
cells, the two held-off ties, the 60 selects and their four buffers are
gone. The finder now stops where an endpoint would still need a select
(``tests/cases/lane_terms_hit_in_part.txt``, below).

Estimate of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate gave the new nets no wire. OpenSTA drops every parasitic of a
corner when it reads a SPEF file, so reading the sign-off parasitics for the
frozen nets also dropped the global-route estimate of the new ones. On the
routed layout, ``eco_refusal_learn_refused_select_net_buffered`` read 29.6 fF
of pins and no wire after ``read_spef``, and a second ``read_spef`` drops the
first in the same way. The estimate step now writes the placement estimate
(``estimate_parasitics -placement -spef_file``) and, for each corner, copies
the sign-off SPEF file with every changed net replaced by its estimate in
the sign-off file's units (``estimate_SS.spef``, ``estimate_FF.spef``). The
changed nets are those that the route step takes as touched, without the
frozen nets that it only clears over new cells (483 on lane run 7). The
step stops if a changed net of two pins or more has no estimate.

To see that the estimate now shows the miss, the structure as routed (the
script before this change) was run to its estimate with the new parasitics.
It finds the routed lane's worst endpoint::

    _30213_/Y (INVx1_ASAP7_75t_R)                                  1144.09
    eco_refusal_343_/Y (INVx1_ASAP7_75t_L)                         1271.87
    eco_refusal_learn_refused_select/Y (BUFx4f_ASAP7_75t_L)        1304.11
    eco_refusal_learn_refused_select_net_buffer/Y (BUFx6f_ASAP7_75t_L) 1359.77  35.76 fF
    eco_refusal_select_31/Y (AO22x2_ASAP7_75t_L)                   1408.26
    u_pending.entry_meta[204]$_DFF_P_/D                            1409.48   -67.13 (VIOLATED)

Results
~~~~~~~

All runs are on lane run 7 as ``make lane-timing`` built it, with the
sign-off parasitics of ``build/signoff_keep/sav_lane``. The estimates come
from ``make -f eco/lane_eco.mk eco-lane-run ECO_STEP=estimate
LANE_ECO_THREADS=2`` with ``LANE_ECO_DIR`` outside the repository (4 to 5 min
each). The row of the select with the changed nets estimated is the script
before this change with the new estimate step, run by hand with the target's
environment. Setup is at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before swaps
     - LVT swaps
     - Setup after swaps
     - Hold before and after swaps
     - Cells added
   * - Frozen lane, sign-off parasitics
     - +24.86
     - none
     - +24.86
     - +4.19
     - none
   * - Select at the write data, estimate with the sign-off SPEF read last
       (commit 1560a83)
     - +24.30
     - 0
     - +24.30
     - +4.19
     - not recorded
   * - Select at the write data, routed (commit 6b375a3), the ECO's own
       extraction and sign-off
     - -111.09
     - 45
     - -78.22 (60 endpoints, TNS -3,854)
     - +2.28, +2.7 at sign-off
     - 429
   * - Select at the write data, estimate with the changed nets estimated
     - -67.13 (``entry_meta[204]``), TNS -3,261.7
     - 16
     - -37.53, TNS -1,483.8
     - +1.42, -1.56
     - 429
   * - Gated parts on the no-duplicate net, same estimate
     - -3.06 (enable of entry 0, way 1)
     - 16
     - +9.47
     - +1.42, -1.56
     - 319
   * - Gated parts through their own inverter (the repository's script),
       same estimate
     - -1.69 (``entry_valid[0]``), TNS -1.7
     - 14
     - +9.47
     - +1.42, -1.56
     - 320

No frozen cell moved in any run (0 of 30,367). In the repository's script
the worst path through a refusal cell is the one into ``entry_valid[0]``, from
``g_iid_macro[2]`` through the hit and the update enable's gate
(``eco_refusal_gate_update_0``, OA21x2), which this change does not touch.
The worst path through the no-duplicate net has +3.95 ps, the one through
the duplicate +63.37 ps, and every metadata register at least +54.85 ps. After the swaps the worst setup path is the
``evt_ready`` input into ``u_events.evt_data[87]``, under the flow's SDC.

The worst hold path in both estimates is a frozen scan link,
``u_pending.g_entry[0].g_way[1].way_iid[32]`` to the SI pin of
``u_pending.entry_meta[211]`` (+4.19 ps is the frozen lane's worst, on
another path). The swaps include the clock gate of that register
(``u_iid_gate.u_gate`` of entry 0, way 1, ICGx1 to LVT), whose enable ends
the worst setup path, and its clock then comes 3 ps earlier, which gives
-1.56 ps. Why the link reads +1.42 ps before the swaps was not traced.
The swaps now leave clock gates alone. Run again to its estimate (same
command, commit 3238214), the ECO makes 13 swaps and reads +8.17 ps of
setup at SS and +1.42 ps of hold at FF, with 0 frozen cells moved.

.. list-table::
   :header-rows: 1

   * - Check on the repository's script
     - Result
   * - Finder's proofs and simulation (in the run)
     - 12 of 12 terms, 9 late gates, 16 folds, 3 no-hit parts proved, every
       endpoint as with ``entry_available`` withheld
   * - ``eco-terms-case`` with ``tests/cases/lane_terms_hit_in_part.txt``
       (way 0's part replaced by the no-match term of ways 0 and 1)
     - fail, as it should: ``the endpoints that the late gates miss have no
       pin before them with a part free of the hit (20: ...)``
   * - ``eco-compare`` of the netlist written from ``estimate.odb`` against
       ``build/eco/lane/eco_synth.v``
     - pass, 5,956 points on 32,768 patterns
   * - ``eco-compare-case`` with ``tests/cases/lane_compare_part_ungated.txt``
       (way 0's clear reading its ungated part)
     - fail, as it should: 20 ``u_pending.entry_meta[*]`` points differ
   * - The merge of an estimate without one of the named nets (by hand, on
       the routed layout's estimate)
     - the net is returned as missing, which stops the script

The route step, sign-off, the ``equiv`` check and the scan shift
simulation were not run on this netlist, so there is no routed figure. The
estimate takes no coupling and no detour of the route, and on the routed
lane the structure with the select came about 40 ps below this estimate
(-78.22 against -37.53 after the swaps), so +9.47 ps is not a routed margin.
``make -f eco/lane_eco.mk eco-terms-case`` with its own case file
(``lane_terms_missing_term.txt``) stops before the finder on this lane,
because lane run 7 has no net named ``u_binding.way_sub_match[1]``.
