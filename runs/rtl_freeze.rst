RTL freeze
==========

The RTL is frozen as it stands since commit d82bd21 (28 classifier rules,
the lane's stage 2 and stage 3 paths shortened, west and east copies of the
core reset synchronizer). From here on an RTL change needs a reason from a
report, a review row or a failing test, named in its commit and recorded
here.

Changes after the freeze
------------------------

- Commit e9752dd, ``rtl/lane/sav_lane_events.sv``: the event queue's four
  entries are a packed array (``event_t [DEPTH-1:0] entry``) in place of an
  unpacked one. Reason: the lane's second sign-off run failed its ``rtl``
  check on 186 of 5,104 registers, all in this queue, because synthesis
  named the unpacked array's registers ``entry[0..1][0..185]`` where the RTL
  reads ``entry[0..3][0..92]``, and the check paired them by name with the
  wrong bits. The logic is unchanged. A Yosys run of the module alone on
  the new RTL names its registers ``entry[0..371]``; in the lane's
  synthesized netlist entry 0, which drives ``evt_data``, is named after
  that port. After the change the lane's bench (13 of 13), coverage (3 of 3)
  and mutants (2 of 2 items) passed, and the top's bench (14 of 14), in
  ``signoff run --only`` runs on the working tree.

- Commit b77520b, ``rtl/common/sav_reset_sync.sv``: the
  synchronizer's process carries ``(* keep *)``. Reason: in the top's fifth
  run (Top global route) eight ``desc_ready`` ports and ``evt_valid`` missed
  setup by 51 to 142 ps from ``u_east_reset_sync``, because synthesis had
  merged the equal west, east and core copies into one, which then gated
  the west edge's pins from the east. With the attribute, a synthesis of
  the top in the flow (a scratch run of the flow's synthesis step) keeps
  all five synchronizers (``u_core_reset_sync``, ``u_west_reset_sync``,
  ``u_east_reset_sync``, ``u_core_reset_reg_sync``, ``u_reg_reset_sync``).
  The logic is unchanged. No top has been placed with it yet.

- Session 5 (lane run 4), ``rtl/lane/sav_lane.sv`` and
  ``rtl/lane/sav_lane_pending.sv``: the simulation checks (immediate
  assertions, inside ``ifndef SYNTHESIS``) start once the lane, and the
  pending-write buffer, have taken a reset. Reason: the top's first whole
  sign-off run (top run 9) failed every gate-level run of ``gatesim`` at
  1 ns, in the synthesized and the final netlist alike, with
  ``sav_lane: a descriptor reached stage 2 outside an L slot`` in lane 3.
  Those runs start the registers at random values, and the lane's reset
  reaches it through the top's reset registers and its own, so for the
  first edges the lane runs on its power-up state with ``reset`` low; the
  check fired on that state. The runs that start from ones passed. No
  synthesized logic changes. A ``signoff run --only gatesim`` of the top
  (top run 9's netlists, the working tree's lane RTL) then passed all 20
  runs.

- After the first full pass, ``rtl/top/sav_top_lane_station.sv``: the station's three
  processes carry ``(* keep *)``. Reason: top run 10's sign-off run missed
  setup at SS by 139.1 ps from ``g_lane[6].u_station.lane_rst_n`` to
  ``g_lane[7].u_station.desc_out_valid``. Synthesis had merged the eight
  stations' equal copies of ``lane_rst_n``, ``rbus_out_wr``,
  ``rbus_out_addr``, ``rbus_out_wdata``, ``age_out_valid`` and
  ``age_out_bucket`` (56 registers) into the copy of one station, which then
  drove all eight lanes across the die. With the attribute, a synthesis of
  the top in the flow keeps 8 of each (448 registers in place of 56), and
  each lane's band of relay registers holds its own copy. The logic is
  unchanged.

- After the first full pass, ``rtl/top/sav_top_skid_buffer.sv``: the skid register
  loads whenever it is empty, not only when the output does not load. Its
  content is read only once ``skid_valid`` is set, which happens in a cycle
  where it loads under either rule, so the buffer's behaviour at its ports
  is unchanged. Reason: in top run 10's sign-off run 1,026 of the 1,097
  setup misses at SS were the event merge's buffer registers, 500 of them
  skid registers, whose enable waited for the round-robin grant (worst
  -115.2 ps from ``u_event_merge.last_lane[1]``). The top's bench passed
  14 of 14 with the change (``signoff run --only bench``).

- After the first full pass, ``rtl/lane/sav_lane_pending.sv``, tried and
  taken back: each interface-ID way register loaded ``update_iid`` through
  a data select on ``update_insert``, under a gate opened by
  ``update_possible & target[i]``, and ``rtl/common/sav_clock_gate.sv``
  kept its gate cell. Reason for the try: lane run 4 missed setup by 22.2
  ps at those gates' enables. Lane run 5 built it (bench 13 of 13), and
  its sign-off read -20.7 ps at the way registers, while the selects raised
  the lane's utilization at the start of placement to 54.4% against 53%
  within a point (the floorplan check in CI on commit adbab00). Both files
  are back to their frozen text (Lane run 5).

- After the first full pass, ``rtl/top/sav_top.sv``: the register core
  takes the lanes' ready from a kept copy of its own (``core_lane_ready``),
  no longer from the west edge's port registers ``desc_ready_return``.
  Reason: top run 10's sign-off run missed setup at SS by 164.4 ps at the
  ``desc_ready[5]`` output. The port register stood at the west edge, but
  its net also ran to the register core in the south strip, and the
  repair's buffer chain put the pin's gate at the far end of four wire
  buffers. The register core sees the same value in the same cycle, and
  the top's bench passed 14 of 14 with the change. ``desc_ready_return``
  then went into a kept block of its own, because synthesis had merged it
  into the kept copy and the top's placement step found none of its 8
  registers.

- After lane run 6, ``rtl/lane/sav_lane_pending.sv``: the bypass
  multiplexers take the entry select from ten kept copies of ``select_q``
  (``select_copy_q``), one for each 32 bits of the selected word, two for
  the metadata and two for each way's interface ID. ``select_q`` itself
  still forms ``bypass_hit``, ``bypass_changed`` and the write target.
  Reason: in lane run 5's sign-off parasitics ``select_q`` reached the
  bypass through two buffers of fan-out 35 and 34, 375 ps from its clock
  pin, ahead of the compare that ends at the way registers (-20.7 ps at
  229 of them), and lane run 6 still read -11.0 ps there after global
  route. Each copy loads 32 AND-OR inputs and is placed beside them.
  The copies add 40 flops to the lane (0.1% of its cell area), and the
  lane's bench passed with the change (``signoff run --only
  lock,design,bench``).

- After top run 13, ``rtl/top/sav_top_reg_core.sv``,
  ``rtl/top/sav_top_reg_host.sv`` and ``rtl/top/sav_top.sv``: the register
  port around a core reset.

  The core's sequencer loaded ``stale`` from the synchronized request in
  every cycle of the reset, so a request that rose during the reset was
  marked as held through it. After the clear it was acknowledged with data
  0 and never decoded: a write of ``PREFIX_STAGE`` of lane 7 whose request
  rose 9 cycles after the fall read back 0, and a read started in the reset
  returned 0 instead of the register's value. ``stale`` is now loaded once,
  two or three cycles after the fall, from a ``sav_sync`` of the reset in
  ``core_clk`` (``u_reset_seen_sync``), and only cleared after that.

  On the ``reg_clk`` side, ``core_alive`` came from the core reset's own
  synchronizer, whose output falls with the pin, and formed the load
  condition of ``ack_held`` and the 32 ``reg_rdata`` registers. Its fall
  could reach those 33 flops at any time against the clock edge, so some
  could load and some hold, and ``ack_held`` drives ``reg_ack``. The core
  reset's level now passes a two-stage ``sav_sync`` (``u_core_alive_sync``,
  in place of ``u_core_reset_reg_sync``) and the port decides on its
  output.

  The same cause stood at the east edge: ``vrd_valid`` loaded the relay's
  valid ANDed with the east reset synchronizer's output, so the registers
  that drive the pins sampled the reset's asynchronous assertion. They now
  load the relay's valid alone (``vrd_valid_return``), and the gate follows
  them, as for ``desc_ready``. The other registers that sample a
  synchronizer's output as a synchronous reset are all held in reset for
  the reset's minimum length, so their first cycle settles before anything
  leaves them; the descriptor capture valid (``desc_ready`` at its input)
  feeds only the relay stations, which the reset tree clears after it.

  The bench's new test ``reset_port`` starts a write, a read of a kept
  interface-ID word and a read of a cleared register in every core cycle
  from 5 before the fall to 4 after the release of 16- and 40-cycle resets,
  and sweeps the fall over every core cycle from 28 before to 7 after the
  edge that captures an acknowledge. With the change the top's bench passed
  15 of 15 (``signoff run --only bench``). On the RTL before it,
  ``reset_port`` failed alone, with 138 mismatches (the bench stops at 40),
  among them::

    MISMATCH PREFIX_STAGE of lane 7 reads 00000000, expected 299a1d89
    MISMATCH read with a fall 0.45 ns before the capture: reg_ack 340.00 ns after it, 00000000, expected fe36653b

  Top run 13 is built from the RTL before the change, and top run 14 lays
  it out (*Top run 14: the register port change laid out*).

What the first full pass showed about the RTL
---------------------------------------------


- The lane closes setup and hold after its clock tree (+1.7 ps, hold at
  the 12 ps margin, Lane clock tree runs). Its tightest paths are the clock
  gates' enables in the pending-write buffer and the classifier, which lose
  60 to 100 ps to the gates' early clock.
- The top's worst paths after its tree are the event merge (-96.0 ps at
  the skid buffer of lane 0 in the first run) and the descriptor capture
  registers (-108.6 ps in the second, Top global route). The merge's
  round-robin picks one of eight buffers spread along the spine and muxes
  93 bits into one output buffer in the same cycle. If placement cannot
  close it, the merge is the first candidate for an extra register stage;
  the order between lanes is free in the specification, so a stage of
  pairwise merges changes no rule.
- The testbench catches 27 of 30 mutants at the top and 30 of 30 in the
  lane, and coverage is 99.14% of lines and branches at the top and 100% in
  the lane.
