Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone, with nothing run. Each row gives a failing case that was
shown, its severity, the fix in the plan or specification, and the test or
run that covers it. The outcome column says what that test or run has shown
so far, and names the testbench run (``+test=NAME``) or the flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - O1
     - A learn to bucket *b* enters in cycle *c* and a lookup of the same
       address in *c* + 1. With the learn's update reaching the buffer only at
       the end of its stage 4, the lookup read the old word and was dropped
       with reason 6, and two learns one cycle apart both chose one way.
     - serious
     - The update is formed in stage 3 and enters the buffer at the end of
       that cycle. Stage 2 compares with the buffer and with the update in
       stage 3.
     - Testbench ``hazards``: learn then lookup at gaps 1, 2 and 3; two
       learns to one bucket at gap 1. Pipeline model.
     - pass (``hazards``); the pipeline model catches the fault
   * - O2
     - A descriptor accepted in L1 presented its macro address in the M slot,
       where a maintenance access collided with it on the single-port macro.
     - serious
     - The schedule is defined at the macro port (stage 2), and
       ``desc_ready`` at the lane pins is that schedule one cycle earlier.
     - Assertion in the lane that one macro cycle has one requester;
       testbench with write-back, aging and host access under full traffic.
     - pass (assertion held in all ten runs)
   * - O3
     - A host write of a binding word while a learn of that bucket was
       pending was undone by the later write-back, and a 32-bit write into a
       64-bit word overwrote a learn written back in between.
     - serious
     - The buffer is the only writer of the binding macros. Host binding
       changes are staged and committed as one bucket update; host reads take
       the pending entry's words.
     - Testbench ``hazards``: host read and remove of a bucket with a learn
       and with an aging step pending.
     - pass (``hazards``)
   * - O4
     - Hashing subscriber and interface ID into 256 buckets lost about 19
       bindings a lane at 512, and put another subscriber's copy of an
       interface ID in the same bucket only 1 time in 256.
     - serious
     - The bucket is the CRC-8 of the interface ID alone. A learn into a full
       bucket is refused and never evicts a valid binding. The specification
       states the expected fill (824 of 1,024 ways).
     - Testbench fill test against the stated figure.
     - pass (``fill``: 824.25 ways a lane, lanes 802 to 842)
   * - O5
     - An ordinary NS for the gateway (target ``fe80::1``) learned its
       target, so every subscriber gained a binding for ``::1``.
     - serious
     - The source is classified in stage 2. The ND target is learned only for
       duplicate address detection or an NA whose source equals its target.
     - Testbench: ordinary NS to ``fe80::1`` creates no binding, and a later
       packet from that address is dropped.
     - pass (``hazards``)
   * - L1
     - ``core_rst_n`` falls with ``desc_valid`` and ``desc_ready`` high, and
       the synchronous resets act late, so descriptors accepted after the
       reset edge never get a verdict. A read acknowledged just before a core
       reset lost its data.
     - serious
     - ``desc_ready`` and ``evt_valid`` are gated at the pins by the
       synchronizer output. The host side holds ``reg_ack`` and the read data
       until ``reg_req`` falls.
     - Testbench ``resets``: each reset in mid-traffic; core reset in each
       phase of a read.
     - pass (``reset_core``)
   * - L2
     - A copy of the lane's slot counter at the top was released at another
       reset-tree depth, so half the descriptors reached the lane in M slots.
     - serious
     - No copy: the lane's own ``desc_ready`` returns through one register,
       and forward (2) plus return (1) is one slot period.
     - Assertion at every lane that a relayed valid never meets a low ready;
       resets with lanes released in different cycles.
     - pass (assertion held; ``reset_min``)
   * - L3
     - ``reg_rst_n`` falls while a write waits for its lane's M slot, the host
       then drives new address and data, and the lane writes them.
     - serious
     - The core copies the request's fields when it sees the synchronized
       request, and an access that reached the core completes.
     - Testbench ``resets``: register reset in each phase of a write, then
       read back.
     - pass (``reset_reg``)
   * - L4
     - During an NS flood learns took every entry that write-back freed, so
       aging stopped, and write-back got one M cycle in three.
     - minor
     - One entry is reserved for aging and host commands. Write-back takes
       every M cycle that nobody else wants, and waiting requesters take
       turns. A skipped aging step is counted and reported.
     - Testbench ``aging``: NS flood with aging running. Pipeline model
       (bounded wait).
     - pass (``aging``: 948 steps in 9,473 cycles, none skipped)
   * - B1
     - Seven 16.72 x 42 um macros in two columns put four in one column, and
       turning them puts their M4 pins on a horizontal edge.
     - serious
     - Two columns of three with the pins facing inward, and the seventh at
       the far end of the logic region. The outline is derived from that.
     - Lane floorplan run and the floorplan check (macros legal, 53% at the
       start of placement).
     - pass (52.9% at the start of placement; macros legal)
   * - B2
     - A 55 um spine holds about 2,260 wires at 70% use, but 2,576 descriptor
       wires enter it at its west end.
     - serious
     - Spine height from the west-end cut: at least 64 um, planned at 75 um.
     - Top global route: overflow by region.
     - pass: top run 10's global route reached no overflow on M2 to M7 after
       its extra passes (top run 10's record), and so did the global route of
       the trial with the top's own clock distribution (0 overflow, 1.79 m
       of wire, 6 min 41 s), and top run 13's, on which the top is signed
       off but for a ``tool:`` row (0 overflow, 1.79 m). The early runs' overflow (30,391 gcells in the
       first, 716 in the fifth, 147 in the sixth with congestion allowed)
       came from cells and repair buffers in the gaps and from nets with no
       track in their direction over a lane, before the lane left M6 open
       (Top global route).
   * - B3
     - The throughput goal (595) leaves 0.04% under the ideal 595.24, so a
       window that includes the fill or the clear fails it.
     - minor
     - The rate is measured over whole slot periods from the first
       acceptance after the clear, with at least 3,000 lookups a lane.
     - Testbench ``workload``.
     - pass (595.24 M/s a lane)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - The plan's rule actions said "learn from the ND target (DAD and NS)",
       against its stage 2, which learns the source of an ordinary NS. A
       lane built from the actions would bind a neighbour's target to the
       sender. DAD and ordinary NS have the same header key, so no rule could
       separate them.
     - serious
     - One action, learn. Stage 2 alone chooses the address, from the message
       type and an unspecified source.
     - Testbench: ordinary NS with a target of another subscriber binds
       nothing for the target.
     - pass (``learn``)
   * - R2
     - An NA with target ``fe80::9`` (bound) and a source outside the prefix
       refreshed the binding of its target and passed, so its source was
       never validated.
     - serious
     - An NA learns only when its source equals its target. Otherwise its
       source is checked as for any packet.
     - Testbench: NA with a differing source is dropped with reason 5 or 6.
     - pass (``learn``)
   * - R3
     - The registered per-way matches kept for duplicate refusal come a cycle
       after the learn has entered the buffer, so the ECO could only correct
       the verdict, not stop the write.
     - serious
     - The per-way matches are separate nets in stage 3, and the buffer-write
       enable is one AND term that the ECO can extend. Stage 3 slack at lane
       freeze must leave room for that gate.
     - Lane timing at freeze; the ECO run.
     - open: the plan derives a target of 40 ps of setup slack at SS on the
       paths that the refusal term extends (Late change), from the 26.9 ps
       that the term cost in the ECO layout on lane run 4. Lane run 5 moved
       the late way choice to a data select at the way registers and held
       them to 40 ps more setup in the repair, but its sign-off run read
       -20.7 ps there, and the select was taken back (Lane run 5). Lane run
       7 feeds the bypass from ten kept copies of ``select_q``, and the own
       check ``scripts/refusal_slack.tcl`` on its sign-off parasitics reads
       545.3 ps at the way registers and over 100 ps at ``entry_valid``,
       ``entry_changed`` and ``s4_event_kind``, but -8.6 ps at the
       interface-ID clock-gate enables, 48.6 ps short of the target. The
       lane's timing ECO stage, with a round of swaps aimed at those paths,
       takes them to 24.9 ps as ``make lane-timing`` builds it (Lane run 7),
       15.1 ps short. The late change now takes the refusal into the
       enables' own gates, and its estimate on that lane leaves the worst
       path at +24.3 ps, where the frozen lane has it (Lane refusal ECO,
       Setup on lane run 7); it has not been routed there.
   * - R4
     - Host writes of a binding through the 32-bit port took several
       accesses, and a learn between them was overwritten or attached to the
       wrong subscriber.
     - serious
     - Interface ID, subscriber and kind are staged in registers, and one
       command inserts or removes the binding as a single bucket update, with
       the lane choosing the way.
     - Testbench: host insert racing a learn into one bucket.
     - pass (``learn``: both orders seen)
   * - R5
     - No verdict was defined for a packet whose learn fails, and one reading
       passed packets with unvalidated sources.
     - serious
     - The verdict table covers every learn outcome. Only link-local and
       WAN-link addresses learn. Apart from duplicate address detection, a
       packet whose source is neither bound nor inside the prefix is dropped.
     - Testbench: each learn outcome with its verdict and reason.
     - pass (``learn``)

Late change
-----------

The duplicate-address refusal changes the lane's function, so it was reviewed
like the plan, against the patched Penang-SAV interface (Verdict rules, Learn
outcome, Requests on one resource). Four cases were worked through the RTL
cycle by cycle, and all four hold. Each case was then looked for in the
``duplicate`` run, with a signal monitor bound into the lanes of a separate
build of the bench that is not kept in the repository. The run already
created the cases of rows D1 and D4 but neither D2 nor D3, so it gained a
section for each. For D3 the reference model lets the verdicts place one
aging step among the descriptors of its bucket, as it already did for a host
command.

Cycles in the table count core clock edges from the start of the
``duplicate`` run with the bench's default seed, and the signals are those of
``sav_lane``, ``sav_lane_binding`` and ``sav_lane_pending``. The two new
sections created their cases with seeds 1 to 4. Three faults were planted in
copies of the patched RTL to see that the run catches them: the duplicate
term formed from the SRAM words alone, the duplicate term taking its valid
bit from the SRAM word, and the refusal held back when no pending-write entry
is available. The ``duplicate`` run failed on each. Run alone, the two new
sections failed on the first two faults and passed with the third, which the
existing burst sections catch. All eleven runs of the bench passed on the
patched sources in ``signoff run signoff/sav_lane_eco.toml --only
lock,design,bench``, taking 39.1 s together, 2.7 s of it in ``duplicate``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - D1
     - A learn of interface ID *X* by subscriber *A* is in stage 3 in cycle
       *t* and allocates a pending-write entry, and a learn of *X* by
       subscriber *B* follows in *t* + 1 or *t* + 2, before write-back. In
       stage 2 the second learn matches the stage-3 update
       (``update_match``), or two cycles later the valid entry itself, and
       registers its select. In stage 3 ``bypass_hit`` is 1 and
       ``bypass_changed`` marks way 0, which holds *X* for *A*, so
       ``way_duplicate`` is 0001, ``any_hit`` is 0 and ``learn_refused`` is
       1. ``update_enable`` and ``update_insert`` stay 0, and stage 4 gives
       drop with reason 7 and event kind 6. Seen at cycles 14591 to 14593
       (gap 1, bucket 9) and 14610 to 14613 (gap 2, bucket 223). At 14592
       the entry was written back in the refusal's own cycle and then freed,
       since a refusal merges nothing.
     - none, holds
     - None. The RTL follows the specification.
     - ``duplicate``: two subscribers learn one address at gaps 1, 2 and 3,
       and the two sections after that. The monitor saw 5 refusals take the
       duplicate from a learn's pending entry, written 1, 2 or 3 cycles
       before. The first two planted faults fail these sections.
     - pass (``duplicate``)
   * - D2
     - A ``BIND_CMD`` insert of *X* for *A* is in stage 3 in an M cycle *t*,
       and a learn of *X* by *B* is in stage 3 in *t* + 1 or *t* + 2.
       ``update_possible`` includes the insert, so the learn selects the
       insert's new entry, finds *X* for *A* in the inserted way through the
       bypass and is refused as in D1. The insert is never refused itself,
       because ``learn_duplicate`` needs a learn. In the other order the
       learn is placed and the insert adds a second binding of *X*. Seen at
       cycles 26245 to 26247 (bucket 168), with the insert's
       ``update_insert`` 0001 at 26245, the refusal at 26246 and the
       insert's write-back at 26247. An insert two cycles after a refused
       learn of its bucket read the SRAMs (cycle 23806), since the refusal
       left no entry.
     - none, holds
     - None. The RTL follows the specification.
     - ``duplicate``, new section: a learn sent 0 to 10 cycles after each
       insert's request, every third against a binding of a third subscriber
       as well. The verdicts put 4 inserts ahead of their learn and 3 after
       it, and the monitor saw 3 refusals take the inserted way from the
       insert's pending entry, written 1 or 2 cycles before. The first two
       planted faults fail the section.
     - pass (``duplicate``)
   * - D3
     - Learns of *X* by *B* arrive at full rate while an aging step
       (``AGE_LIMIT`` 1) expires the way that holds *X* for *A*. The learn
       just before the step is refused and writes nothing, so the step's
       select points at an entry that stays invalid, and the step reads the
       SRAMs and invalidates way 0. The learn just after the step reads the
       step's entry through the bypass, finds way 0 invalid and no
       duplicate, and is learned into way 0. The next one refreshes. This is
       the order that the specification gives for aging and learn. Seen at
       cycles 31958 to 31962 (bucket 57). In stage 2 at 31959 the step
       matches the refused learn and registers ``select_q`` 0001, at 31960
       it has ``bypass_hit`` 0 and expires way 0, and the learn at 31961 has
       ``bypass_hit`` 1, ``way_valid`` 0000 and ``update_insert`` 0001.
     - none, holds
     - None. The RTL follows the specification.
     - ``duplicate``, new section: 60 learns at full rate with the sweeper
       started among them. The reference model places the step where the
       verdicts change from reason 7 to reason 1 and expects the expired
       event there. 29 learns were refused before the expiry and 1 was
       learned after it. The first two planted faults fail the section.
     - pass (``duplicate``)
   * - D4
     - Three pending-write entries are valid, so a learn that needs a new
       entry cannot have one, and a learn of *X* by *B* finds *X* for *A* in
       the SRAM word. ``entry_available`` and ``update_enable`` are 0, but
       ``learn_refused`` does not depend on ``entry_available``, so the event
       kind is 6 rather than learn dropped (3) and the verdict is drop with
       reason 7. Nothing is written and no entry is taken. The Learn outcome
       table puts the refusal ahead of the dropped row, so this is the
       outcome it asks for. Seen at cycle 15402 (bucket 210) with
       ``entry_valid`` 0111, and kind 6 with drop, reason 7 at 15403.
     - none, holds
     - None. The RTL follows the specification.
     - ``duplicate``: learn bursts with refusals, and refusals between learns
       at full rate. The monitor saw 8 refusals with no entry available and
       no bypass. The third planted fault fails these sections.
     - pass (``duplicate``)
