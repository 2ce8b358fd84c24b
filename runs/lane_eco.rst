Lane refusal ECO
================

The duplicate-address refusal is added to the routed lane of run 3
(``build/flow/results/asap7/sav_lane/base/6_final.odb``) by
``make -f eco/lane_eco.mk eco-lane``. The target synthesizes the refusal
logic of ``eco/lane_refusal.v`` to ASAP7 cells, runs ``eco/lane_eco.tcl`` in
OpenROAD on the frozen database with 4 threads, and streams the GDS with the
flow's ``def2stream.py``. Its outputs are in ``build/eco/lane/``:
``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``final.spef`` (SS,
OpenRCX with the platform's rules), ``placement.rpt``, ``route_drc.rpt`` and
the timing reports ``setup_slow.rpt`` and ``hold_fast.rpt``.

``make -f eco/lane_eco.mk eco-synth`` synthesizes the patched RTL in
``build/eco/src`` alone, with the lane's own flow settings, into
``build/eco/lane/synth`` and copies the netlist to
``build/eco/lane/eco_synth.v`` for the ``equiv`` check. It reruns only when
the content of ``build/eco/src``, the lane configuration, the lane SDC or
the makefile changes. The target stops if the netlist has no
``g_counter[7].g_count.total`` register, which only the patched RTL has.

The script also has two short modes, chosen with ``ECO_STEP`` in its
environment: ``netlist`` writes the edited netlist (``netlist.v``) and stops
before placement, and ``estimate`` stops after the global route and reports
timing with parasitics estimated from it.

The files in ``build/eco/lane/`` other than ``eco_synth.v`` and ``synth/``
are still those of the first ECO logic, described under Previous run. The
restructured logic below has been checked and timed after the global route,
but not yet routed in detail.

Logic
-----

The refusal adds 277 cells: 244 gates and 33 flops, the 32-bit
``COUNT_REFUSED`` counter and its strobe register, named as the RTL names
them (``u_counters.g_counter[7].g_count.total[*]`` and ``count_q``). No
frozen cell is resized or removed.

The late signal is the duplicate term of stage 3. It is formed from the
per-way interface-ID match, which arrives at about 1,000 ps at SS, so the
learn, subscriber and valid terms are combined first and the match meets
them in the first gate. The duplicate term then gates each update term of
the frozen netlist in its last gate, so the compare result no longer runs
through the update logic.

.. list-table::
   :header-rows: 1

   * - Change
     - Frozen net (driver)
     - New logic
   * - Duplicate and refusal
     - per-way compare nets, ``learn_take`` (``_24419_``) and ``any_hit``
       (``_28986_``)
     - ``learn_duplicate`` = learn and a valid way with the same interface
       ID and another subscriber; ``learn_refused`` = duplicate and no hit
   * - Buffer-write enable
     - ``_19783_`` (``_39848_``) and its complement ``_19833_``
       (``_39913_``)
     - AND with no refusal, OR with the refusal
   * - Insert term, ways 0 and 1
     - ``_07361_`` (``_25504_``)
     - AND with no duplicate, to its three buffers
   * - Refresh of ways 2 and 3
     - ``_25507_``, ``_25849_``
     - way 2 takes the ungated insert term, way 3 the term gated by the
       refusal
   * - No insert, ways 2 and 3
     - ``_07358_`` (``_25501_``), ``_07732_`` (``_25925_``)
     - OR with the duplicate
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

The enable of the entry-0 clock gates (``_41359_``) keeps the ungated
buffer-write enable, because its insert terms already carry the duplicate
term and every refusal is a duplicate. Register outputs are tapped behind
their strongest buffer where they have one. In the first run the taps sat
on the flops' own outputs and added about 6 fF to the register-port
address, which cost the classifier clock gates and the SRAM addresses about
40 ps.

The registered per-way matches that the frozen RTL kept for this change
(``s4_way_iid_match``, ``s4_way_sub_match``) are not in the frozen database.
The floorplan step removed them as unloaded logic ("Removed 20 unused
instances" in its log), together with the gates that drove the
interface-ID match of ways 1 to 3 and the subscriber match of way 2 only
for them. The ECO rebuilds those matches from the gates' inputs.

Equivalence
-----------

``make -f eco/lane_eco.mk eco-synth`` gave the same netlist as the earlier
synthesis of the patched RTL in ``build/eco/synth`` (the files compare
equal). The check for the counter register was seen to fail on the frozen
lane's synthesis, which has no such register.

The edited netlist of the restructured logic (``ECO_STEP=netlist``) was
compared with ``eco_synth.v`` combinationally, cut at every register, clock
gate and macro, with ABC's ``cec``. All 5,913 compare points are equal. The
same comparison of the frozen netlist with ``eco_synth.v`` reports the
networks as not equivalent, so the comparison does see a difference.

The sign-off ``equiv`` check was run on the lane in ``build/eco/lane/``,
which holds the first ECO logic::

    signoff run signoff/sav_lane_eco.toml --only equiv --out build/eco/signoff_equiv

It passed in 135 s::

    PASS  equiv        6 of 6 items passed, 135 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The notes follow the ``[[inserted]]`` entry for scan in the configuration.

The ``rtl`` check passed on the first ECO logic (7 of 7 items, with 60 of
16,090 compare points left to random cycles). It was not run on the
restructured logic, which has no layout yet.

Timing
------

In the first run the refusal withheld the learn at the input of the update
logic. The refusal is as late as the hit, so the compare result ran through
six more gates of the update cone, and the worst path reached the entry-0
way-0 clock-gate enable at 1,514 ps against 1,241 ps required::

    u_pending.g_entry[0].g_way[0].u_iid_gate.u_gate/ENA (ICGx1_ASAP7_75t_L) 1240.54 1514.08 -273.54 (VIOLATED)

The failing endpoints of that run by group (371 in all), with the worst
slack of each group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Frozen (ps)
     - First run (ps)
   * - ``u_pending`` interface-ID clock-gate enables
     - 16
     - -10.6
     - -273.5
   * - ``u_pending.entry_meta``
     - 256
     - +70.6
     - -155.3
   * - ``u_pending.entry_changed``, ``entry_valid``, ``writeback_select``
     - 24
     - above +70
     - -105.5
   * - ``s4_event_kind``, ``s4_event_way``, ``s4_learn_present``
     - 4
     - above +70
     - -94.9
   * - ``u_regs.rbus_rdata``
     - 19
     - +26.6
     - -56.5
   * - SRAM address and chip enable
     - 10
     - -3.6
     - -31.1
   * - Classifier clock-gate enables
     - 42
     - +23.3
     - -27.4

With the restructured logic the script was stopped after the global route
(``ECO_STEP=estimate``), and timing was taken with parasitics estimated
from the global route. The estimate is optimistic on the long register-port
paths, which show about 90 ps more slack than the frozen lane's extracted
figures (classifier clock gate of rule 4 +111.2 ps against +23.3 ps, SRAM
chip enable +100.4 ps against +8.9 ps). On the 16 interface-ID clock-gate
enables it lies within about 20 ps of the frozen figures for most gates
(entry 2 way 0 +28.0 ps against +21.6 ps, entry 3 way 0
+21.8 ps against +26.6 ps). The figures show where the refusal still costs
time, not the sign-off slack.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen lane, extracted
     - First run, extracted
     - Restructured, global-route estimate
   * - Setup, SS (ps)
     - -10.56, TNS -22.4
     - -329.0, TNS -57,216
     - -40.4, TNS -114.6 (5 endpoints)
   * - Setup after the LVT swaps (ps)
     - +4.45 (16 cells)
     - -273.5, TNS -37,681 (103 cells)
     - +13.8, TNS 0 (12 cells)
   * - Hold, FF (ps)
     - +8.14
     - +7.44
     - -44.5 (scan shift paths, from the estimated clock)
   * - Worst group
     - clock-gate enables
     - clock-gate enables
     - clock-gate enables, then ``entry_meta`` at +37.8

The five estimated misses are all ``u_pending`` interface-ID clock-gate
enables. The worst runs from ``u_pending.select_q[0]`` through the
subscriber compare of way 2 to the duplicate term (1,005 ps) and then
through the gated insert term, ``rebuffer9469``, ``_25920_`` and ``_41363_``
to the entry-0 way-3 gate (1,150 ps). The duplicate term is now the latest
input of the insert term, and four gates still lie between them and the
enable. The LVT swaps of 12 cells recover this in the estimate. Whether
they do so on the routed lane is not measured. If they do not, the next
step is to gate each of the 16 enables in its own last gate (``_41360_`` to ``_41373_``,
``_39839_``, ``_39853_``, ``_39856_``, ``_41124_``) with the duplicate term,
and to feed those gates from the ungated insert terms.

The hold misses of the estimate are scan shift paths (``SI`` pins) between
flops whose estimated clock latencies differ by about 60 ps. The frozen
lane holds +8.1 ps on its extracted clock, and hold has to be taken again
after the detailed route.

Previous run
------------

The first ECO logic was routed by the ``eco-lane-run`` recipe into a
scratch folder in 53 min on 4 threads, and its outputs were copied to
``build/eco/lane/``. No frozen cell moved::

    lane_eco: 0 of 31338 frozen cells moved
    lane_eco: 28336 nets held as fixed wiring, 1268 more routed again over the new cells
    [INFO GRT-0014] Routed nets: 1650

The fillers are removed, each new cell is put at the centre of the cells
that it connects, and ``detailed_placement`` legalizes the new cells with
every frozen cell locked. The wiring of every untouched net is turned into
special wiring, which the router treats as fixed, and given back after the
route. Nets whose M1 to M3 wiring crossed a new cell are routed again, and
so is ``g_iid_macro[3].u_sram.rdata[13]``, which the frozen route shorted
to a VSS via of the SRAM grid. The held wiring includes the frozen route's
patches, which the script reads from the frozen DEF because OpenROAD's
wire path iterator does not return them. The views are written before the
extraction, because ``extract_parasitics`` drops the router's patches from
the database. The router ended after 10 passes with 19 markers, end-of-line
and spacing on M2 such as::

    violation type: Lef58EolKeepOut
        srcs: net:_07749_ net:net7450
        bbox = (41.0810, 79.2900) - (41.1030, 79.3080) on Layer M2

A run of the restructured logic with the same target was started and
stopped during the second pass of the detailed route, after 35 minutes. The
machine was shared with a top-level route on 12 threads, each pass took
about 15 minutes, and the ten passes would not have ended in the time
available. The first pass ended with 6,877 markers, against 5,609 in the
first run, over 1,823 routed nets.

Checks not done
---------------

- The restructured logic is not routed in detail, extracted or streamed,
  so its setup at SS and hold at FF with extracted parasitics are not
  measured, and ``build/eco/lane/`` still holds the first logic.
- The ``rtl`` check was not run on the restructured logic.
- The route markers were not routed in a second round. The script would
  have to free the nets at each marker, held ones too, and route them with
  the first round's wiring held.
- The 33 new flops are not on the scan chains. They are plain flops
  (``DFFHQNx1``), so each would have to become its scan twin
  (``SDFHx1``), which is wider and needs a new place, and the chains would
  have to be cut and joined again with about 8 flops on each of the four to
  keep their lengths balanced.
- DRC and LVS decks, antennas, IR drop and the lane's views for the top
  were not run on the ECO lane.
