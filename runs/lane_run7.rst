Lane run 7
==========

Lane run 7 was built by ``make lane-final`` on commit fc8bb2d, the first
lane with the entry select copied for the bypass multiplexers (RTL freeze
record) and the clock-tree changes of lane run 6 (leaf clusters of at most
30 um and no clock-wire split, a kept buffer at each scan input, a kept
buffer at each SRAM's clock pin on its pin edge). Lane run 6, which had the
same tree on the RTL with the data select, was stopped in its detailed
route when the select was taken back.

Each stage's figure, setup at SS by the flow's own estimate or extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane run 6 (data select)
     - Lane run 7 (select copies)
   * - After the tree and its repair (estimated wires)
     - +19.1 ps, 2,913 hold buffers
     - +32.6 ps, 2,845 hold buffers
   * - Global route (estimate from the route)
     - -32.2 ps
     - -20.4 ps
   * - Final report (extracted)
     - not reached
     - -19.7 ps, TNS -132 ps

At global route the way registers had left the worst paths. Lane run 6 read
-11.0 ps at ``way_iid[18]`` there, with ``select_q`` reaching the bypass
through three buffers in 170 ps. The worst paths of lane run 7 are the event
queue's entries behind ``evt_ready``, an input with 450 ps of the period
outside the lane::

    evt_ready (in)                      840.3
    input336/Y (BUFx6f)    fanout 56    889.5
    _34340_/Y (NAND2x1)    fanout 10   1220.2   slew 167.9
    place3786/Y (BUFx5)    fanout 36   1337.1
    u_events.entry[319]/D              1424.9   slack -21.8

The detailed route took 2 h 22 min with 8 threads and ended with no marker
after its seventh pass of stubborn tiles, which alone took 26 minutes to
clear the last 10 markers. Its make process was stopped by mistake while
the router ran (a ``pkill`` meant for the top trial matched its command
line). The router finished on its own, and the remaining steps (fill cells,
the route stage's stamp, ``do-finish`` and ``do-gds``) were run by hand with
the same commands that ``make lane-route`` and ``make lane-final`` run.

Sign-off
--------

``bash scripts/signoff_all.sh lane`` took 20 minutes and ended::

    SIGNOFF FAIL sav_lane (not signed off): 24 passed; failed: structure, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 5
     - Lane run 7
   * - Setup at SS (func)
     - -56.4 ps, 311 endpoints
     - -19.7 ps, 32 endpoints, 168 ps in all (``writeback_select`` to the
       write data of ``g_iid_macro[1]``)
   * - Hold at FF
     - -15.4 ps, 45 endpoints (meta SRAM ``wd_in``)
     - -1.3 ps, 1 endpoint (``desc_data[16]`` to ``s1_desc[16]``)
   * - Clock slew at TT, port-register skew at SS
     - 31.6 ps, 58.9 ps (fail)
     - pass
   * - Signal slew at SS (320 ps)
     - pass
     - 6 pins over, worst 344.8 ps at ``place4001/A``
   * - Structure
     - pass
     - fail: the four buffered scan-input nets are written under their
       ports' names
   * - Power, IR drop
     - 37.77 mW, 0.57%
     - 37.45 mW, 0.49%
   * - Routing, DRC deck, LVS, equivalence, gate simulation
     - pass
     - pass

The clocks check failed only on its open row, which nothing failed under.
The structure check read each scan input as driven twice and each
``scan_in_buffer`` input as undriven. In the database the port drives the
buffer, but the buffer's output net had kept the port's name, and the
netlist writer names a port's net after the port.

The refusal's reserved slack (``scripts/refusal_slack.tcl`` on the kept
netlist and parasitics) reads -8.6 ps at the interface-ID clock-gate
enables against 40 ps. The way registers, whose late select moved to the
copies, now have 545.3 ps, and ``entry_valid``, ``entry_changed`` and
``s4_event_kind`` more than 100 ps.

Timing ECO stage
----------------

The misses above are small and few, so they are fixed by the timing ECO on
the routed lane, now the lane's last stage (``make lane-timing``,
``flow/scripts/lane_timing_eco.tcl``). It extracts the routed lane as
sign-off does and then:

- swaps 166 cells on setup paths under 10 ps from RVT to LVT, within their
  footprint;
- puts delay cells in front of 6 inputs of the meta SRAM and 27 register
  inputs with less than 5 ps of hold at FF;
- gives the three AND2x2 drivers of the slow nets an AND2x4;
- renames the four buffered scan-input nets ``scan_in_buffered_0`` to
  ``_3``;
- routes every signal net again from its guides, the touched nets' from an
  incremental global route, so that the router checks all the wiring
  together (runs/lane_timing_eco_route.rst).

Its estimate on lane run 7 (``make -f flow/lane/lane_eco.mk
lane-eco-estimate`` with lane run 7's sign-off parasitics)::

    frozen lane, sign-off parasitics: setup SS -19.7 ps (32 endpoints), hold FF -1.8 ps (2)
    after the swaps, sign-off parasitics: setup SS 11.6 ps (0 endpoints)
    3 drivers resized, 0 pins still over the slew limit at SS
    edited lane, global-route estimate on the touched nets: setup SS 11.6 ps, hold FF 5.2 ps

The stage ran as ``make lane-timing`` on commit 8bfbf77 with 12 threads.
It extracted the routed lane itself (the same setup figure, -19.7 ps, as
sign-off's parasitics), made the edits above with 1 of 30,334 frozen cells
moved and 33 added, and routed all 28,314 signal nets again from their
guides: 0 markers after 1 h 11 min. It then stopped in its report step, after
writing the database, DEF, netlist and SPEF, with::

    Error: lane_timing_eco.tcl, 824 invalid command name "read_spefs]"

The cause was not found: the same extraction and reads in a session of
their own ran clean. The GDS was streamed by hand with the stage's own
commands (``generate_klayout_tech.py`` and ``def2stream.py``), so the stage
has no stamp and ``make`` builds it again.

The first sign-off run of this layout showed that renaming the buffered
scan-input nets was not enough: the netlist writer gives an input port's
net no assign, so the four ports read as unread and the buffers' inputs as
undriven. The ports' nets were renamed to the ports' names on the ECO
database by a one-off OpenROAD session (the database, DEF and netlist
written again, the GDS kept, since no shape changed), and the stage's
script does the same since commit 00f4b5a.

Sign-off of the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bash scripts/signoff_all.sh lane`` on the ECO layout (``signoff/sav_lane.toml``
now reads ``build/lane_eco``) ended, on its first run::

    SIGNOFF FAIL sav_lane (not signed off): 25 passed; failed: structure, slack, electrical

Each of the three failed only on its open row, which nothing failed under
any longer: every structure, slack and electrical item passed. The open
list was then cleared of those rows and the sign-off run again:


    SIGNOFF PASS sav_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 7, flow
     - Lane run 7, after the timing ECO stage
   * - Setup at SS, both modes
     - -19.7 ps, 32 endpoints
     - +7.6 ps (an interface-ID clock gate's enable)
   * - Hold at FF, both modes
     - -1.3 ps, 1 endpoint
     - +3.7 ps
   * - Signal slew at SS
     - 6 pins over 320 ps
     - pass
   * - Structure (scan inputs)
     - fail
     - pass
   * - Routing (sign-off's router check), DRC deck
     - pass
     - pass, with no corner-spacing marker
   * - Power, cell area
     - 37.45 mW, 4,470.4 um2
     - 37.45 mW, 4,473.0 um2

The route of every signal net from its guides left none of the
corner-spacing markers that the earlier ECO routes left against held
wiring (runs/lane_timing_eco_route.rst). The refusal's reserved slack
(``scripts/refusal_slack.tcl``) reads 7.6 ps at the clock-gate enables
after the stage, against 40 ps, and over 100 ps on every other path that
the term extends.

The stage as make runs it
~~~~~~~~~~~~~~~~~~~~~~~~~

The report step's error came from the script being edited while it ran.
OpenSTA's reader of a main script (``sta::include_file``) reads it a command
at a time from the open file, so the stage read on into the commits made
during its 1 h 11 min route and stopped on a fragment of the new text. The
stage now runs a copy of its script in its output folder (commit 70a1200),
and so does the late change's ECO.

``make lane-timing`` then ran the stage whole on commit 70a1200 with 12
threads, beside the top's run, in 2 h 11 min (1 h 53 min of it the detailed
route). It now includes the second round of swaps on the paths to the
interface-ID clock gates' enables (commit d76e3bb)::

    frozen lane, sign-off parasitics: setup SS -19.7 ps (32 endpoints, TNS -167.4 ps), hold FF -1.8 ps (2)
    setup round 7: 6 endpoints under 40 ps, 5 cells swapped
    224 cells swapped within their footprint, 224 of them from RVT to LVT
    1 of 30334 frozen cells moved, 33 cells added
    the detailed route left 0 markers
    ECO lane, extracted: setup SS 24.9 ps (0 endpoints, TNS 0.0 ps), hold FF 4.2 ps (0), clock slew TT 32.0 ps

``scripts/signoff_all.sh lane`` on this layout (``SIGNOFF_JOBS=4``, 79 min
beside the top's route)::

    SIGNOFF PASS sav_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    refusal_slack: interface-ID clock-gate enables    16 endpoints, worst    24.9 ps at u_pending.g_entry[0].g_way[1].u_iid_gate.u_gate/ENA
    refusal_slack: FAIL worst 24.9 ps against 40.0 ps reserved for the refusal

.. list-table::
   :header-rows: 1

   * - Item
     - Stage on commit 8bfbf77, names set by hand
     - ``make lane-timing`` on commit 70a1200
   * - LVT swaps
     - 166
     - 224 (58 of them in the refusal round)
   * - Setup at SS, both modes
     - +7.6 ps
     - +24.9 ps (the same enable)
   * - Hold at FF, both modes
     - +3.7 ps
     - +4.2 ps
   * - Clock slew at TT, port-register skew at SS
     - pass
     - 32.0 ps, 21.8 ps
   * - Static IR drop (VDD, VSS)
     - 0.49%, 0.47%
     - 0.49%, 0.47%
   * - Routing, DRC deck
     - pass
     - pass (0 markers on the deck's 38 windows)
   * - Power, cell area
     - 37.45 mW, 4,473.0 um2
     - 37.45 mW, 4,473 um2
   * - Refusal reserve at the clock-gate enables
     - 7.6 ps
     - 24.9 ps

The refusal round stops at its limit of eight passes, with six enables
still under 40 ps and each pass still swapping three to twelve cells. A
trial with a limit of twenty (``make -f flow/lane/lane_eco.mk
lane-eco-estimate`` on commit 54865fe with the limit raised, outside the
repository) converged after sixteen passes with three enables under 40 ps
and no cell left to swap, and left the lane's worst setup at the swap step
where eight passes leave it (+17.6 ps with the frozen lane's extracted
parasitics), so the limit stays at eight. The reserve is therefore still
15.1 ps short of the plan's figure, and review row R3 stays open. The late
change's own estimate on this lane (runs/lane_eco.rst, Setup on lane run 7)
leaves its worst path where the frozen lane has it, so the refusal as it is
now built costs those enables nothing measurable.

Not checked
-----------

- The top has not been built on this layout. Top run 11 carries the layout
  of commit 8bfbf77 (views made before this stage ran again), and its flat
  timing reads this one's netlist and parasitics.
