Lane refusal ECO
================

The duplicate-address refusal was added to the routed lane of run 3
(``build/flow/results/asap7/sav_lane/base/6_final.odb``) by
``make -f eco/lane_eco.mk eco-lane``. The target synthesizes the refusal
logic of ``eco/lane_refusal.v`` to ASAP7 cells, runs ``eco/lane_eco.tcl`` in
OpenROAD on the frozen database with 4 threads, and streams the GDS with the
flow's ``def2stream.py``. Its outputs are in ``build/eco/lane/``:
``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``final.spef`` (SS,
OpenRCX with the platform's rules), ``placement.rpt`` (frozen cells kept and
moved), ``route_drc.rpt`` and the timing reports ``setup_slow.rpt`` and
``hold_fast.rpt``.

Logic
-----

The refusal is made of 267 new cells: 234 gates and 33 flops, the 32-bit
``COUNT_REFUSED`` counter and its strobe register, named as the RTL names
them (``u_counters.g_counter[7].g_count.total[*]`` and ``count_q``). No
frozen cell is resized or removed. The new logic ties into the frozen
netlist at the following points.

.. list-table::
   :header-rows: 1

   * - Change
     - Frozen net or pin
     - New logic
   * - Duplicate way
     - outputs of the stage-3 compare gates of each way (interface ID,
       subscriber, valid), ``any_hit`` (``_28986_``) and ``learn_take``
       (``_24419_``)
     - ``learn_refused`` = learn and a valid way with the same interface ID
       and another subscriber and no hit
   * - No write
     - learn inputs of ``_24423_``, ``_40284_`` and, through a copy of the OR
       gate ``_31927_``, of ``_31928_`` and ``_39847_``
     - the learn is withheld from the bucket update, so neither the
       pending-write entry, its clock gates, the learned way nor the
       learn-present flag see it
   * - Event kind 6
     - D of ``s4_event_kind[2:0]``
     - 6 when refused
   * - Verdict drop, 7
     - D of ``vrd_data[23:20]``
     - reason 7 and pass 0 for a stage-4 lookup of kind 6
   * - Event reason 7
     - D of the reason bits of the 4 queue entries
     - reason 7 in the entry that the event fills
   * - Reason counters
     - D of ``count_q`` of counters 0 to 6
     - no count for a refused learn
   * - ``COUNT_REFUSED``
     - D of ``u_regs.rbus_rdata[31:0]``
     - read at 0x047, cleared by a write there

The registered per-way matches that the frozen RTL kept for this change
(``s4_way_iid_match``, ``s4_way_sub_match``) are not in the frozen database.
The floorplan step removed them as unloaded logic ("Removed 20 unused
instances" in its log), together with the gates that drove the interface-ID
match of ways 1 to 3 and the subscriber match of way 2 only for them. The
ECO rebuilds those matches from the gates' inputs. The learn is withheld
only from the loads of ``learn_take`` that lead to the bucket update, and
not from the command result, the event-valid flag or ``s4_learn_take``,
whose values the change keeps.

The sign-off ``rtl`` check (``signoff run signoff/sav_lane_eco.toml --only
rtl``) compares the ECO lane's ``final.odb`` with the patched RTL in
``build/eco/src`` and passes::

    PASS  rtl          7 of 7 items passed, 244 s
            note: not a full proof: 60 of 16090 compare points rest on 20000 random cycles (u_meta_sram.u_macro/addr_in[0], ...

The 60 points left to random cycles start with the metadata SRAM's address
pins. The equivalence check against a synthesized netlist (``equiv``) was
not run, because ``build/eco/lane/eco_synth.v`` does not exist yet.

Placement and routing
---------------------

The fillers are removed, each new cell is put at the centre of the cells
that it connects, and ``detailed_placement`` legalizes the new cells with
every frozen cell locked. Routing the touched nets on the whole routed lane
would rework every net, because the detailed router's first pass covers the
whole die (the earlier timing ECO found 1,649 markers there). The script
therefore turns the wiring of every untouched net into special wiring, which
the router treats as fixed, routes only the touched nets, and gives the
held nets their own wiring back afterwards. Nets whose M1 to M3 wiring
crossed a new cell (the frozen route used the tracks over the fillers) are
routed again as well, and so is ``g_iid_macro[3].u_sram.rdata[13]``, which
the frozen route shorted to a VSS via of the SRAM grid. The held wiring
includes the frozen route's patches, which the script reads from the frozen
DEF because OpenROAD's wire path iterator does not return them.

Results
-------

The run of ``make -f eco/lane_eco.mk eco-lane`` on the frozen lane took 1 h
24 min on 4 threads, about 1 h 10 min of it in the detailed route. No
frozen cell moved::

    lane_eco: 0 of 31338 frozen cells moved
    lane_eco: 28336 nets held as fixed wiring, 1268 more routed again over the new cells
    [INFO GRT-0014] Routed nets: 1650

The 31,338 frozen standard cells are the 29,276 logic cells and 2,062 tap
cells, without fillers. Global routing gave the 1,650 nets 38,932 um of wire
and detailed routing 33,690 um. The router started from 5,609 markers, most
of them shorts and end-of-line keep-outs on M2 and M3 between the new
wiring and itself, and came down to 19 by pass 9. The stubborn-tile passes
then took about 11 minutes each and changed nothing, and pass 20 ended
with 21 markers at 6 places, all on M2::

    violation type: Lef58EolKeepOut
        srcs: net:_07749_ net:net7450
        bbox = (41.0810, 79.2900) - (41.1030, 79.3080) on Layer M2

The SRAM data net ``g_iid_macro[3].u_sram.rdata[13]`` was routed again and
is not among the markers.

Timing was taken with OpenSTA in the ECO session, from the frozen SDC and
the parasitics that OpenRCX extracted from the ECO lane with the platform's
rules (the same file for both corners, as in the flow's final report). The
frozen lane's figures come from the same session with its own SPEF, and
agree with its last sign-off run (-10.6 ps setup at SS). The script swaps RVT cells on paths within 10 ps of failing to their LVT
twins, which share footprint and pins. On the frozen lane alone that swap
took setup from -10.56 ps to +4.45 ps with 16 cells. On the ECO lane it
swapped 102 cells and left setup far from closed::

    lane_eco: ECO lane, extracted
    worst slack max -329.11
    lane_eco: 102 cells swapped from RVT to LVT
    worst slack max -273.66
    tns max -37596.90

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen lane (run 3)
     - ECO lane
   * - Setup, SS (ps)
     - -10.56, TNS -22.4
     - -273.7 at 370 endpoints, TNS -37,597
   * - Hold, FF (ps)
     - +8.14
     - +7.44
   * - Pins over the 320 ps slew limit
     - 0
     - 9, worst 356.8 ps
   * - Pins over their capacitance limit
     - 0
     - 1 (``eco_refusal_283_/Y``, 27.0 fF for 23.0)
   * - Detailed-route markers
     - 2 (the short at ``rdata[13]``)
     - 21 (M2 end-of-line and spacing, 6 places), 19 in the second run
   * - Frozen standard cells kept in place
     - 
     - 31,338 of 31,338 (100%)
   * - New cells
     - 
     - 267
   * - Nets routed again
     - 
     - 1,650

Setup
-----

The failing endpoints by group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``u_pending`` entry words, changed-way flags, valid flags and
       write-back choice
     - 280
   * - ``u_pending`` interface-ID clock-gate enables
     - 16
   * - ``s4_event_kind``, ``s4_event_way``, ``s4_learn_present``
     - 4
   * - ``u_regs.rbus_rdata``
     - 19
   * - Classifier clock-gate enables
     - 41
   * - SRAM address and chip enable
     - 10

The worst path runs from ``u_pending.select_q[2]`` through the way compare
to ``any_hit`` (1,139 ps), through the refusal term and the learn gate
(1,218 ps) and then through the whole learn cone of the update
(``_24423_`` to ``_41360_``, six more gates) to the clock-gate enable at
1,514 ps, against 1,241 ps required. The refusal term is as late as the hit,
and withholding the learn at the learn input puts it ahead of the update
logic instead of at its last gate. The fix is to keep the learn cone on
``learn_take`` for the late endpoints and to gate each of them with the
refusal in its last gate: the 16 clock-gate enables with the duplicate term
alone (as the RTL's insert term does), and the entry, flag and write-back
registers at their D pins, where a flop's required time is about 160 ps
later than a clock gate's. The classifier, SRAM and register-read misses
were not analysed. They lie on paths of the register-port address, whose
flops now also drive the refusal counter's decode, and near rerouted nets.

Layout views
------------

The first run wrote its views after the extraction, and the extraction
dropped the router's patches (``RECT``) from every net's wiring: its DEF held
none, where the frozen lane's DEF holds 50,076. The same loss shows on the
frozen database alone, in a DEF written after ``extract_parasitics``. The
script now writes ``final.odb``, ``final.def`` and ``final.v`` before the
extraction, keeps its LVT swaps in ``lvt_swaps.txt`` and applies them to the
written lane in a second OpenROAD step (``ECO_STEP=swap``), and stops the
detailed route after 10 passes. That version ran as ``eco-lane-run`` into a
scratch folder in 53 min, and its outputs were copied to
``build/eco/lane/``. Its DEF holds 51,189 patches, the router ended with 19
markers, the swap step swapped 103 cells, and setup was -273.5 ps (TNS
-37,681 ps) with hold at +7.44 ps. The ``rtl`` check above was run on the
first run's database, whose netlist is the same. The stamp of
``make -f eco/lane_eco.mk eco-lane`` is older than the script, so the target
will run again.

Checks not done
---------------

- The markers left by the router were not routed again. The script would
  have to free the nets at each marker, held ones too, and route them in a
  second round with the first round's wiring held.
- DRC and LVS decks, antennas, IR drop and the lane's views for the top
  were not run on the ECO lane.
- The 33 new flops are not on the scan chains.
