Lane run 5
==========

Lane run 5 was built by ``make lane-final`` on commit e66f062 (the clock
tree stage again on b7a0416, after ODB-0370 stopped its first try) to
clear the three misses of lane run 4's sign-off run. Each change had its
reason in that run's reports:

.. list-table::
   :header-rows: 1

   * - Miss in lane run 4
     - Change in lane run 5
   * - Setup -22.2 ps at SS at the interface-ID clock gates' enables
       (``u_pending.select_q`` to ``u_iid_gate``), whose clock the tree
       brings about 140 ps ahead of the registers behind them; the late
       change's ECO missed there by 49.1 ps
     - The way registers load through a data select under a gate opened by
       the entry's early terms (RTL freeze record), and the repair after the
       tree holds them, ``entry_valid``, ``entry_changed`` and
       ``s4_event_kind`` to 40 ps more setup, the slack that the plan
       reserves for the refusal term
   * - Hold -13.1 ps at FF at the meta SRAM's write data, whose clock wire
       went round the macro from a buffer on its far side (162 ps of slew,
       72 ps of wire at FF)
     - A kept buffer beside each SRAM's clock pin on its pin edge, placed
       before the tree, so that the tree ends at the pin edge
   * - Clock slew 63.1 ps at TT at 7 pins of a leaf 60 um long
     - ``repair_clock_nets -max_wire_length 40`` after the tree

The flow's repair after the tree reached +17.2 ps of setup (estimated
wires) with 3,244 hold buffers, and the detailed route ended with no
marker after 2 h 01 min. The flow's final report already read -56.4 ps.

Sign-off
--------

``bash scripts/signoff_all.sh lane`` (the lane phase of ``make signoff``)
took 25 minutes and ended::

    SIGNOFF FAIL sav_lane (not signed off): 25 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 4
     - Lane run 5
   * - Setup at SS (func)
     - -22.2 ps, 35 endpoints
     - -56.4 ps, 311 endpoints, 4.18 ns in all
   * - Hold at FF
     - -13.1 ps, 44 endpoints
     - -15.4 ps, 45 endpoints (meta SRAM ``wd_in``)
   * - Clock slew at TT (limit 60 ps)
     - 63.1 ps
     - 31.6 ps
   * - Port-register skew at SS (limit 56 ps)
     - 35.4 ps
     - 58.9 ps (5 of 823, ``age_pending`` at 287.8 ps against a mean of
       346.7 ps)
   * - Port buffers
     - pass
     - fail: ``scan_in[3]`` meets a flop with no buffer
   * - Power, IR drop
     - 37.79 mW, 0.53%
     - 37.77 mW, 0.57%

The worst setup paths start at the meta SRAM. Its clock reaches the pin at
486.7 ps at SS against the registers' 268 ps in the flow's final report::

    delaybuf_8_core_clk/Y (BUFx24_ASAP7_75t_L)     343.68
    wire5731/Y (BUFx4f_ASAP7_75t_L)                368.29
    max_length5730/Y (BUFx3_ASAP7_75t_L)           410.54   slew 88.2
    sram_clock_buffer_6/Y (BUFx12f_ASAP7_75t_L)    484.44
    u_meta_sram.u_macro/clk                        486.69

The split at 40 um put small buffers (``BUFx3``, ``BUFx4f``) on the macro
tree's long branches and at the tree's root, 24 in 14 nets, which cured the
slew but clocked the SRAMs late, so their read paths lost setup and the
meta SRAM's write data kept missing hold. The data select did not give the
way registers the room that the plan reserves: the repair left them at
+55 ps or more by its estimate, and sign-off read -20.7 ps at 229 of them
(``update_insert`` to ``way_iid``), so about 75 ps went from the estimate
to the extracted wires on that net's fan-out to 256 registers. The scan
input had had a buffer only where hold repair put one.

The worst way-register path, timed again with lane run 5's sign-off
parasitics at SS (a session of the project's own, not sign-off's), shows
where that time goes. ``select_q`` reaches the bypass multiplexers through
two buffers of fan-out 35 and 34, 375 ps from its clock pin, before the
compare logic starts::

    u_pending.select_q[3]$_SDFF_PP0_/QN   fanout 7    110.7   421.5
    place5314/Y (BUFx5)                   fanout 35    92.6   514.1
    place5313/Y (BUFx5)                   fanout 34   172.4   686.5
    ...
    place4113/Y (BUFx6f)                  fanout 25    98.2  1303.7
    u_pending.g_entry[1].g_way[2].way_iid[56]/D             1428.1
    slack                                                    -20.7

The selected entry's word drives 64 metadata and 256 interface-ID bits a
way of the bypass, so copies of ``select_q`` for groups of those bits, each
placed beside its group, are the next change at the cause.

Next run
--------

Lane run 6 builds the tree again (commits 55fcf23 and 0c6e7ff):
leaf clusters of at most 30 um in place of the 40 um split, which leaves
the SRAMs' branches to the tree builder's own buffers, and a kept buffer
at each scan input. By the flow's estimate after its tree the SRAMs'
clock pins came at 408 to 426 ps at SS against a register median of
399 ps, with 26 ps of slew. It still carries the data select.

The data select was taken back after lane run 6 had started. CI on
commit adbab00 found the lane's utilization at the start of placement at
54.4% (9,032 of 16,615 um2) against 53% within a point, from the 1,024
selects, and the select had not bought the slack it was for.

One mutant of the run survived (``update_possible`` stuck at 1 in the meta
gate's enable). A gate that opens more often presents the entry's own word
again, so no port can see it; it is recorded here and was not given a test.
