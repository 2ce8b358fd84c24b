Lane run 8
==========

Lane run 8 is lane run 7's flow built again from an empty build folder by
``make lane-timing`` on commit 4e9eda7, on a new machine with 15 cores. No
lane RTL, constraint or lane flow script changed between commit 70a1200
(lane run 7 as ``make lane-timing`` built it) and commit 4e9eda7; the
scripts that changed (``flow/scripts/slew_twins.tcl``,
``flow/scripts/footprint_twins.tcl`` and the ``Makefile``'s ``signoff``
target) serve the top and the late change. The whole build took 1 h 51 min
(``real 111m2.7s``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane run 7 (commit 70a1200)
     - Lane run 8 (commit 4e9eda7)
   * - Detailed route of the flow
     - 0 markers
     - 11,999 markers after the first pass, 0 after the eighth
   * - Routed lane before the timing stage
     - setup -19.7 ps at SS, hold -1.3 ps at FF (the flow's final report)
     - setup -19.7 ps at SS (32 endpoints, TNS -167.4 ps), hold -1.8 ps at FF
       (the timing stage's reading on sign-off parasitics)
   * - Timing stage swaps
     - 224 to LVT
     - 224 to LVT (151 + 6 + 5 + 4 in the first round, 58 in the second
       round on the refusal's 16 clock-gate enables)
   * - Timing stage, new route of every signal net
     - 0 markers
     - 0 markers (28,027 signal nets routed again from their guides)
   * - Timing stage's own extraction
     - not recorded here
     - setup +19.7 ps at SS, hold +3.6 ps at FF, +9.6 ps at TT

The stage's own lines (``lane_timing_eco:``) of lane run 8::

   frozen lane, sign-off parasitics: setup SS -19.7 ps (32 endpoints, TNS -167.4 ps), hold FF -1.8 ps (2)
   224 cells swapped within their footprint, 224 of them from RVT to LVT
   6 inputs of the meta SRAM under 10 ps of hold at FF
   27 register inputs under 5 ps of hold at FF
   3 drivers resized, 0 pins still over the slew limit at SS
   1 of 30334 frozen cells moved, 33 cells added
   28027 signal nets cleared, routing the whole lane from its guides
   the detailed route left 0 markers
   ECO lane, extracted: setup SS 19.7 ps (0 endpoints, TNS 0.0 ps), hold FF 3.6 ps (0), hold TT 9.6 ps (0)

Why the same flow gave 5.2 ps less setup slack than lane run 7 was not
found. The count of swaps is the same; the swapped cells and the routes
were not compared, since lane run 7's build folder is gone with the old
machine.

Sign-off
--------

``bash scripts/signoff_all.sh lane`` took 13 min 22 s and ended::

   SIGNOFF PASS sav_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 7
     - Lane run 8
   * - Setup, func SS, extracted
     - +24.9 ps
     - +19.7 ps
   * - Hold, FF
     - +4.2 ps
     - +3.6 ps
   * - Power, workload at TT (estimate, SRAM typical view)
     - 37.45 mW
     - 37.45 mW
   * - Wire length
     - 235,170 um
     - 235,235 um

Slack reserved for the refusal (``scripts/refusal_slack.tcl``)::

   interface-ID clock-gate enables    16 endpoints, worst    27.1 ps at u_pending.g_entry[0].g_way[1].u_iid_gate.u_gate/ENA
   interface-ID way registers       1024 endpoints, worst   540.9 ps
   entry valid                         4 endpoints, worst   114.4 ps
   entry changed                      16 endpoints, worst   121.2 ps
   stage-4 event kind                  3 endpoints, worst   104.3 ps
   FAIL worst 27.1 ps against 40.0 ps reserved for the refusal

SRAM paths at the kit's corner ratio
------------------------------------

The SRAM model has one view, typical, and the lane's constraints derate it
by 1.10 late and 0.90 early at every corner. ``scripts/sram_derate.tcl``
derates it instead as the kit's ``DFFHQNx1_ASAP7_75t_R`` clock-to-output
moves from TT to the corner (the ratio over 98 table entries), times the
5% on-chip margin, and times the paths from and to the macros on the
sign-off netlist and parasitics, one corner a session. On lane run 8::

   SS: ratio 1.414 to 1.585, macro derated 1.664 late and 1.343 early
     setup from the macros  -76.5 ps  g_iid_macro[2] rd_out[36] to u_pending.g_entry[0].g_way[1].u_iid_gate ENA   (+46.4 ps at 1.10)
     setup to the macros    +19.7 ps  u_pending.entry_valid[2] to u_meta_sram addr_in[0]
     hold from the macros  +259.9 ps  (+163.3 ps at 0.90)
     hold to the macros     +82.6 ps
     FAIL at SS
   TT: macro derated 1.05 and 0.95; worst +35.3 ps (hold into g_iid_macro[0] wd_in[1]); PASS
   FF: ratio 0.673 to 0.731, macro derated 0.767 and 0.640; worst +7.6 ps (hold into g_iid_macro[1] wd_in[15]); PASS

So the binding macros' read path to the pending buffer's clock-gate enables
misses at SS by 76.5 ps if the SRAM slows as the kit's flops do. Every lane
figure on a path that starts or ends at an SRAM rests on the typical view
and is an estimate.

Built again
-----------

``make lane-timing`` ran again from an empty build folder on commit
9f70946 (no lane RTL, constraint or lane flow script changed since commit
4e9eda7), on another new machine with 15 cores, in 1 h 58 min beside a
trial build of the top. Its figures are lane run 8's: 11,999 markers after
the flow's first route pass, the timing stage's frozen-lane reading (setup
-19.7 ps at SS on 32 endpoints, TNS -167.4 ps, hold -1.8 ps at FF), the
same swaps (151 + 6 + 5 + 4, then the refusal's round), 0 markers after the
stage's route of 28,027 signal nets, and on its own extraction setup +19.7
ps at SS and hold +3.6 ps at FF. ``SIGNOFF_JOBS=14 bash
scripts/signoff_all.sh lane`` (16 min 18 s) ended::

   SIGNOFF PASS sav_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=2.3524e+05 power_mw=37.454 ... setup_slack_ns=0.019739 hold_slack_ns=0.003574

and wrote the same figures to ``runs/signoff.csv``; the refusal's slack
read 27.1 ps and the SRAM paths at the kit's ratio -76.5 ps at SS, as
above. The build is lane run 8 again, and the top's runs call it so.

A third build, on commit feb9439 (no lane input changed), on a machine of
15 cores at 2.0 GHz, reproduced the flow's detailed route marker for
marker (11,999 after the first pass, 2,010, 1,567, 71, 11, 10, 10, and 0
after the eighth), but took 2 h 13 min for that route alone at its 8
threads. ``make lane-timing`` was stopped at the start of its timing stage
(synthesis 20:02, stop 22:39), so that the cores and memory went to a
trial top's detailed route (``runs/top_clock_slew.rst``, Second trial);
this build has no timing stage and no sign-off run.
