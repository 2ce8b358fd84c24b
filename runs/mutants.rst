Mutant runs
===========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and each must make a testbench run fail or hang. The bars
are 26 of 30 and 14 of 20.

First run
---------

The first run, on the ten-run testbench as written from the specification,
caught 22 of 30 and missed the control bar. Most survivors sat in a lane
other than lane 0::

   survivor 10 (all): rtl/lane/sav_lane_classifier.sv:40: 'rule_field == RULE_FIELD_VALUE'
     stuck at 0, in the logic of g_lane[4].u_lane.u_classifier.g_rule[8].value_enable
   survivor 26 (all): rtl/lane/sav_lane.sv:258: 'macro_operation == OP_WRITE_PREFIX'
     stuck at 1 ..., in the logic of g_lane[6].u_lane.g_prefix_macro[1].u_sram.we

The directed checks ran on one or two lanes only, so a fault in the rule
registers, the staged binding key or the second prefix macro of another lane
went unseen. The testbench now runs its register, learn and flood checks on
every lane: every rule of every lane is written and probed with a key that
matches and one that differs in the rule's own compared bit, the staged
binding key is checked with complementary subscribers on both prefix
macros and both kinds, prefix lengths 0, 52, 56, 57 and 63 are probed on both
macros, and learn bursts check that no learn is dropped while an entry is
free.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - Top, first run
     - 22
     - under the bar
   * - Top, second run
     - 24
     - 20
   * - Top, third run (rule probes below)
     - 25
     - passed
   * - Lane, third run
     - 30
     - 18
   * - Top, fourth run (inverted masks, write-back bursts)
     - 27
     - 20
   * - Lane, fourth run
     - 30
     - 19

For the third run each rule's probe key differs from the value in every bit
that the mask ignores, and in the rule's own compared bit for the miss, and
every rule value is read back. That caught a rule readback mutant of lane 3.
The top still misses its bar by one, and the row stays in the open list. Its
survivors are the released edge of the east reset synchronizer and a lane
station's valid reset, which the lanes hide while they clear their macros for
256 cycles after a reset, the write-back pointer of lane 2, a mask bit stuck at 1
outside the rule's own compared bit, and bit 16 of a counter,
which needs more than 65,536 counts. Writing each rule a second time with its
mask inverted would catch the mask bit, and is the next test to add. The draw is taken from the RTL's text
and changed between the two runs, so three of the second run's mutants were
new.

Coverage on the same testbench was 99.14% of lines (692 of 698) and of
branches (344 of 347). What was not reached lies in the core side of the
register port (``sav_top_reg_core``), in the arms that serve a request that
is still live after a core reset.

For the fourth run the testbench writes every rule again with its mask
inverted and probes it, so each mask and value bit is seen both compared and
ignored, and drives write-back bursts in every lane in which the third of
three pending entries is refreshed in the cycle it is written back. Both new
checks were seen to fail on their mutants (the mask bit and the write-back
pointer). The top catches 27 of 30 (bar 26) and passes. The three survivors:

- A lane station's ``desc_out_valid`` without its reset. The captured
  ``desc_valid & desc_ready`` holds it low, since ``desc_ready`` is low
  through the west gate and the lane's own reset, for any reset longer than
  about 6 cycles, which the 16-cycle minimum covers.
- The east reset synchronizer's first stage stuck at 1. The gate opens a
  cycle early, but the station's verdict valid stays in reset at least 5
  cycles after release, so ``vrd_valid`` is the same at the pin.
- Bit 16 of a table-full counter, which needs 65,536 table-full events
  (about 98,000 cycles of learns), beyond the bench's 40 s budget.

Fifth and sixth runs (register port around a core reset)
--------------------------------------------------------

After the register port change of the RTL freeze record's entry "After top
run 13", ``signoff run --only coverage,mutants`` on commit 4e9eda7 caught 27
of 30 (bar 26) and 20 of 20 control mutants, and coverage passed. The
survivors were the station's ``desc_out_valid`` reset and counter bit 16, as
above, and a new draw: bit 46 of the pending-write buffer's bypass word in
lane 3, the interface ID of way 3 (``rtl/lane/sav_lane_pending.sv``, the
``bypass_word`` term, stuck at 1). No check looked up a way 3 that was
still pending in any lane but lane 0.

The ``hazards`` test now fills one bucket in every lane, learns into way 3
and looks the same ID up one cycle later, so that the lookup compares the ID
that the pending buffer holds; a second round uses the complemented ID, so
each bit is compared at 0 and at 1. Both words of the metadata and way 3 are
read back. On the same RTL the sixth run (``--only mutants``) caught 28 of 30;
mutant 9 is now caught by ``hazards``. The survivors are mutants 1 and 16,
as above. The bench passed its 15 tests.

Weaknesses seen while writing the test and left open: the ID groups of ways
0 to 2 reach the bypass in lane 0 only, a host read while a write is pending
is driven in lane 2 only, and the bench binary exits with status 0 after
BENCH FAIL (the sign-off runs read its report, not its status).
