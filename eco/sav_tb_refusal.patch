--- a/tb/sav_ref_model.sv
+++ b/tb/sav_ref_model.sv
@@ -18,6 +18,7 @@
   localparam bit [2:0] REASON_NO_SESSION = 3'd4;
   localparam bit [2:0] REASON_OUTSIDE = 3'd5;
   localparam bit [2:0] REASON_NO_BINDING = 3'd6;
+  localparam bit [2:0] REASON_DUPLICATE = 3'd7;
 
   // Event kinds
   localparam int KIND_LEARNED = 0;
@@ -26,6 +27,7 @@
   localparam int KIND_LEARN_DROPPED = 3;
   localparam int KIND_EXPIRED = 4;
   localparam int KIND_AGING_SKIPPED = 5;
+  localparam int KIND_DUPLICATE = 6;
 
   // Rule actions
   localparam bit [1:0] ACTION_CHECK = 2'd0;
@@ -257,6 +259,10 @@
 
     bit busy_aging;
 
+    // Aging step of one bucket whose place among the descriptors their verdicts settle
+    int race_bucket;
+    bit race_applied;
+
     function new(int lane_index);
       index = lane_index;
       rules = 8;
@@ -314,6 +320,8 @@
       watch_bucket = -1;
       watch_states.delete();
       busy_aging = 0;
+      race_bucket = -1;
+      race_applied = 0;
     endfunction
 
     // Classification
@@ -352,6 +360,14 @@
       return -1;
     endfunction
 
+    // A valid way of another subscriber with the same interface ID, of either kind
+    function bit held_by_other(bucket_t bucket, bit [8:0] sub, bit [63:0] iid);
+      for (int w = 0; w < WAYS; w++) begin
+        if (bucket.valid[w] && bucket.iid[w] == iid && bucket.sub[w] != sub) return 1;
+      end
+      return 0;
+    endfunction
+
     function int free_way(bucket_t bucket);
       for (int w = 0; w < WAYS; w++) begin
         if (!bucket.valid[w]) return w;
@@ -388,6 +404,7 @@
       bit session;
       bit has_learn_address;
       bit learned;
+      bit refused;
       bit kind;
       int way;
 
@@ -406,6 +423,7 @@
       result.bucket = looked_up_bucket(desc);
       result.learn_iid = 0;
       learned = 0;
+      refused = 0;
 
       // Choose the learn address
       has_learn_address = 0;
@@ -439,6 +457,9 @@
           result.after.age_lo[way] = 0;
           result.after.age_hi[way] = busy_aging ? AGE_UNKNOWN : 0;
           result.after.touched[way] = 1;
+        end else if (held_by_other(current, sub[8:0], learn_address[63:0])) begin
+          result.event_kind = KIND_DUPLICATE;
+          refused = 1;
         end else begin
           way = free_way(current);
           if (way >= 0) begin
@@ -478,6 +499,9 @@
       end else if (learned) begin
         result.pass = 1;
         result.reason = REASON_BINDING;
+      end else if (refused) begin
+        result.pass = 0;
+        result.reason = REASON_DUPLICATE;
       end else if (source_class == CLASS_UNSPECIFIED && action == ACTION_LEARN) begin
         result.pass = 1;
         result.reason = REASON_RULE_PASS;
@@ -496,7 +520,8 @@
         result.pass = 0;
         result.reason = REASON_OUTSIDE;
       end
-      if (result.event_kind == KIND_TABLE_FULL || result.event_kind == KIND_LEARN_DROPPED)
+      if (result.event_kind == KIND_TABLE_FULL || result.event_kind == KIND_LEARN_DROPPED
+          || result.event_kind == KIND_DUPLICATE)
         result.event_way = 0;
       return result;
     endfunction
@@ -636,6 +661,9 @@
       bit match_primary;
       bit match_dropped;
       bit match_command;
+      outcome_t with_aging;
+      bit aging_possible;
+      bit match_aging;
       bit ambiguous_drop;
       bit ways_uncertain;
       bit [7:0] bucket;
@@ -658,9 +686,13 @@
         with_command = evaluate(desc, commanded, 0);
       end
 
+      aging_possible = race_bucket == int'(bucket) && !race_applied && age_limit != 0;
+      if (aging_possible) with_aging = evaluate(desc, aged(buckets[bucket]), 0);
+
       match_primary = seen_valid && {primary.reason, primary.pass} == seen[23:20];
       match_dropped = drop_possible && seen_valid && {dropped.reason, dropped.pass} == seen[23:20];
       match_command = command_possible && seen_valid && {with_command.reason, with_command.pass} == seen[23:20];
+      match_aging = aging_possible && seen_valid && {with_aging.reason, with_aging.pass} == seen[23:20];
       if (check && seen_valid && seen[19:0] != desc[19:0])
         message = $sformatf("lane %0d verdict handle %05h, expected %05h", index, seen[19:0], desc[19:0]);
 
@@ -674,6 +706,10 @@
         chosen = primary;
         if (match_dropped) ambiguous_drop = 1;
         if (match_command) ways_uncertain = 1;
+      end else if (match_aging) begin
+        aging_step(bucket);
+        race_applied = 1;
+        chosen = with_aging;
       end else if (match_command) begin
         command_applied = 1;
         command_result = commanded_result;
@@ -696,7 +732,8 @@
       if (chosen.update) note_update(time_accepted);
       count(int'(chosen.reason));
       if (chosen.event_kind >= 0) begin
-        count(COUNT_LEARNED + chosen.event_kind);
+        // Refusals have no event counter of their own, because COUNT_REFUSED counts their reason
+        if (chosen.event_kind != KIND_DUPLICATE) count(COUNT_LEARNED + chosen.event_kind);
         expect_event = new();
         expect_event.bits = make_event(index, chosen.event_kind, chosen.reason, desc[31:20], chosen.bucket,
                                        chosen.event_way[1:0], chosen.learn_iid);
@@ -726,12 +763,8 @@
       end
     endfunction
 
-    // Aging step of one bucket, applied in order
-    function void aging_step(int bucket);
-      bucket_t state;
-      sav_expected_event expect_event;
-      if (age_limit == 0) return;
-      state = buckets[bucket];
+    // Bucket after one aging step
+    function bucket_t aged(bucket_t state);
       for (int w = 0; w < WAYS; w++) begin
         if (state.valid[w] && state.age_lo[w] < age_limit) state.age_lo[w]++;
         if (state.valid[w] && state.age_hi[w] < age_limit) state.age_hi[w]++;
@@ -739,12 +772,25 @@
       for (int w = 0; w < WAYS; w++) begin
         if (state.valid[w] && state.age_lo[w] >= age_limit) begin
           state.valid[w] = 0;
+          break;
+        end
+      end
+      return state;
+    endfunction
+
+    // Aging step of one bucket, applied in order
+    function void aging_step(int bucket);
+      bucket_t state;
+      sav_expected_event expect_event;
+      if (age_limit == 0) return;
+      state = aged(buckets[bucket]);
+      for (int w = 0; w < WAYS; w++) begin
+        if (buckets[bucket].valid[w] && !state.valid[w]) begin
           count(COUNT_EXPIRED);
           expect_event = new();
           expect_event.bits = make_event(index, KIND_EXPIRED, 3'd0, {3'b000, state.sub[w]}, bucket[7:0], w[1:0],
                                          state.iid[w]);
           expected.push_back(expect_event);
-          break;
         end
       end
       set_bucket(bucket, state);
@@ -842,10 +888,6 @@
       // Counters as a range
       if (address >= ADDR_COUNT_BASE && address < ADDR_COUNT_BASE + COUNTERS) begin
         item = address - ADDR_COUNT_BASE;
-        if (item == COUNT_REFUSED) begin
-          if (data != 0) return $sformatf("lane %0d COUNT_REFUSED %0d", index, data);
-          return "";
-        end
         counter_range(item, low, high);
         if (longint'(data) < low || longint'(data) > high)
           return $sformatf("lane %0d counter 0x%03h = %0d, expected %0d..%0d", index, address, data, low, high);
@@ -910,7 +952,7 @@
         return;
       end
       if (address >= ADDR_COUNT_BASE && address < ADDR_COUNT_BASE + COUNTERS) begin
-        if (address - ADDR_COUNT_BASE != COUNT_REFUSED) counter_clear(address - ADDR_COUNT_BASE);
+        counter_clear(address - ADDR_COUNT_BASE);
         return;
       end
       case (address)
--- a/tb/sav_tb.sv
+++ b/tb/sav_tb.sv
@@ -17,6 +17,7 @@
   localparam int PROFILE_LOOKUP = 1;
   localparam int PROFILE_DAD_FLOOD = 2;
   localparam int PROFILE_NS_FLOOD = 3;
+  localparam int PROFILE_DUPLICATE = 4;
 
   // Design ports
   logic          core_clk;
@@ -105,6 +106,7 @@
   bit [95:0] evt_stalled_data;
   int        events_seen [LANES];
   int        events_loss_flags [LANES];
+  int        refusals_seen [LANES];
   int        evt_ready_percent;
 
   // Reset tracking
@@ -128,6 +130,8 @@
   int        sub_length [LANES][SUBSCRIBERS];
   bit [11:0] dead_sub [LANES];
   binding_t  learned [LANES][$];
+  int        refusals_sent [LANES];
+  int        refusals_base [LANES];
 
   // Reporting
 
@@ -307,6 +311,16 @@
       return build(lane, sub, key_ns(), link_local(iid), link_local(64'h1));
     end
 
+    // Learns of an address that another subscriber may hold
+    if (profile[lane] == PROFILE_DUPLICATE && learned[lane].size() > 0 && rng.percent(15)) begin
+      entry = learned[lane][rng.below(learned[lane].size())];
+      case (rng.below(3))
+        0: return build(lane, sub, key_ns(), entry.address, link_local(64'h1));
+        1: return build(lane, sub, key_ns(), 0, entry.address);
+        default: return build(lane, sub, key_na(), entry.address, entry.address);
+      endcase
+    end
+
     choice = rng.below(100);
     if (profile[lane] == PROFILE_LOOKUP && choice >= 58 && choice < 68) choice = 0;
 
@@ -664,6 +678,7 @@
       observed[lane].push_back('{bits: evt_data, seen: cycle});
       events_seen[lane]++;
       if (evt_data[95]) events_loss_flags[lane]++;
+      if (evt_data[91:89] == KIND_DUPLICATE) refusals_seen[lane]++;
     end
     compare_events(0);
 
@@ -2586,6 +2601,476 @@
     end
   endtask
 
+  // Duplicate-address refusal
+
+  // Learn delays after an insert's request, which straddle the insert's SRAM read cycle
+  localparam int INSERT_RACE_FIRST = 0;
+  localparam int INSERT_RACE_LAST = 10;
+
+  localparam int LEARN_SOURCE = 0;
+  localparam int LEARN_DAD = 1;
+  localparam int LEARN_NA = 2;
+
+  // Build a learn of an address as an NS from it, a DAD probe for it, or an NA for itself
+  function automatic bit [319:0] learn_of(int lane, bit [11:0] sub, bit [127:0] address, int form);
+    case (form)
+      LEARN_DAD: return build(lane, sub, key_ns(), 0, address);
+      LEARN_NA: return build(lane, sub, key_na(), address, address);
+      default: return build(lane, sub, key_ns(), address, link_local(64'h1));
+    endcase
+  endfunction
+
+  function automatic void send_learned(int lane, bit [11:0] sub, bit [127:0] address, int form, int gap = 0,
+                                       int exact = 0);
+    send_expect(lane, learn_of(lane, sub, address, form), 1, REASON_BINDING, gap, exact);
+  endfunction
+
+  function automatic void send_refused(int lane, bit [11:0] sub, bit [127:0] address, int form, int gap = 0,
+                                       int exact = 0);
+    refusals_sent[lane]++;
+    send_expect(lane, learn_of(lane, sub, address, form), 0, REASON_DUPLICATE, gap, exact);
+  endfunction
+
+  function automatic void send_lookup(int lane, bit [11:0] sub, bit [127:0] address, bit pass, bit [2:0] reason,
+                                      int gap = 4);
+    send_expect(lane, build(lane, sub, key_data(), address, 0), pass, reason, gap);
+  endfunction
+
+  // Pick an interface ID whose bucket has at least the given number of free ways
+  function automatic bit [63:0] fresh_iid(int lane, int ways);
+    bit [63:0] iid;
+    do iid = rng.next64(); while (free_ways(lane, crc8(iid)) < ways);
+    return iid;
+  endfunction
+
+  task automatic insert_binding(int lane, bit [63:0] iid, bit [11:0] sub, bit kind);
+    bit [2:0] result;
+    bind_command(lane, iid, sub[8:0], kind, 1, result);
+    if (result != RESULT_INSERTED)
+      fail($sformatf("lane %0d insert of %016h for subscriber %0d gave result %0d", lane, iid, sub, result));
+  endtask
+
+  // Read the metadata of the interface ID's bucket and the interface IDs of its valid ways
+  task automatic check_bucket(int lane, bit [63:0] iid);
+    bit [7:0] bucket;
+    bucket = crc8(iid);
+    lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket));
+    lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket + 1));
+    for (int w = 0; w < WAYS; w++) begin
+      if (!model.lanes[lane].buckets[bucket].valid[w]) continue;
+      lane_check(lane, ADDR_BIND_IID_BASE + 12'(8 * bucket + 2 * w));
+      lane_check(lane, ADDR_BIND_IID_BASE + 12'(8 * bucket + 2 * w + 1));
+    end
+  endtask
+
+  // Compare COUNT_REFUSED with the refusals sent since the last clear
+  task automatic check_refused(int lane);
+    bit [31:0] data;
+    lane_read(lane, ADDR_COUNT_BASE + 12'(COUNT_REFUSED), data);
+    note($sformatf("duplicate: lane %0d COUNT_REFUSED %0d", lane, data));
+    if (data != refusals_sent[lane] - refusals_base[lane])
+      fail($sformatf("lane %0d COUNT_REFUSED %0d after %0d refusals", lane, data,
+                     refusals_sent[lane] - refusals_base[lane]));
+  endtask
+
+  task automatic test_duplicate();
+    bit [11:0] sub_a;
+    bit [11:0] sub_b;
+    bit [11:0] sub_c;
+    bit [11:0] sub_quiet;
+    bit [11:0] sub_wan;
+    bit [11:0] near [3];
+    bit [63:0] iid_local;
+    bit [63:0] iid_wan;
+    bit [63:0] iid_dad;
+    bit [63:0] iid_near;
+    bit [63:0] iid_mixed;
+    bit [63:0] iid_shared;
+    bit [63:0] iid_removed;
+    bit [63:0] iid;
+    bit [63:0] iid_other;
+    bit [63:0] full [WAYS];
+    bit [63:0] owned [4];
+    bit [63:0] previous;
+    string patterns [6] = '{"LLLRL", "RLLLRL", "LLLRLLRL", "RLLLRLLRL", "LLRLLRLLRL", "RLLRLLRLLRL"};
+    bit [63:0] preceding [$];
+    bit [7:0] burst_buckets [$];
+    bit [7:0] bucket;
+    bit [7:0] first_bucket;
+    bit [2:0] result;
+    bit [31:0] data;
+    bit taken;
+    longint steps;
+    longint dropped_before;
+    longint refused_before [2];
+    int busy_refusals;
+
+    note("duplicate: configuring lanes 0 and 1");
+    configure_lane(0, 4);
+    configure_lane(1, 4);
+    sub_a = lane_subs[0][0];
+    sub_b = lane_subs[0][1];
+    sub_c = lane_subs[0][2];
+    sub_quiet = lane_subs[0][3];
+
+    // Subscribers that differ from 0x0aa in bit 8 alone and in bit 0 alone
+    near = '{12'h0aa, 12'h1aa, 12'h0ab};
+    foreach (near[i]) begin
+      sub_prefix[0][near[i]] = {16'h2a02, 8'h00, near[i][7:0], 8'(16 + i), 16'h0};
+      write_prefix(0, near[i], make_prefix_word(sub_prefix[0][near[i]], 6'd56, 1'b1, 1'b1));
+    end
+
+    // A subscriber whose delegated prefix covers the WAN link
+    sub_wan = 12'd300;
+    write_prefix(0, sub_wan, make_prefix_word(lane_wan[0][63:8], 6'd48, 1'b1, 1'b1));
+
+    note("duplicate: bindings of the first subscribers");
+    iid_local = fresh_iid(0, 3);
+    iid_wan = fresh_iid(0, 3);
+    iid_dad = fresh_iid(0, 3);
+    iid_near = fresh_iid(0, 3);
+    iid_mixed = fresh_iid(0, 3);
+    iid_shared = fresh_iid(0, 3);
+    send_learned(0, sub_a, link_local(iid_local), LEARN_SOURCE, 4);
+    send_learned(0, sub_a, wan_address(0, iid_wan), LEARN_NA, 4);
+    send_learned(0, sub_a, link_local(iid_dad), LEARN_DAD, 4);
+    send_learned(0, near[0], link_local(iid_near), LEARN_SOURCE, 4);
+    send_learned(0, sub_a, wan_address(0, iid_mixed), LEARN_SOURCE, 4);
+    drain_lanes();
+
+    // Host inserts are not learns and are never refused
+    note("duplicate: host inserts of one interface ID for two subscribers");
+    insert_binding(0, iid_shared, sub_a, 0);
+    insert_binding(0, iid_shared, sub_b, 0);
+    insert_binding(0, iid_mixed, sub_b, 0);
+
+    // Age every binding, so that a refusal that touched a way shows in its age
+    note("duplicate: one aging sweep");
+    lane_write(0, ADDR_AGE_LIMIT, 20);
+    run_quiet_aging(1);
+
+    note("duplicate: learns of an address that another subscriber holds");
+    send_refused(0, sub_b, link_local(iid_local), LEARN_SOURCE, 4);
+    send_refused(0, sub_b, link_local(iid_local), LEARN_DAD, 4);
+    send_refused(0, sub_b, link_local(iid_local), LEARN_NA, 4);
+    send_refused(0, sub_b, wan_address(0, iid_local), LEARN_SOURCE, 4);
+    send_refused(0, sub_c, link_local(iid_wan), LEARN_SOURCE, 4);
+    send_refused(0, sub_c, wan_address(0, iid_wan), LEARN_DAD, 4);
+    send_refused(0, sub_b, link_local(iid_dad), LEARN_NA, 4);
+    send_refused(0, near[1], link_local(iid_near), LEARN_SOURCE, 4);
+    send_refused(0, near[2], link_local(iid_near), LEARN_DAD, 4);
+    send_refused(0, sub_c, link_local(iid_shared), LEARN_NA, 4);
+
+    // The learner's own binding of the other kind does not outweigh another subscriber's
+    send_refused(0, sub_a, link_local(iid_mixed), LEARN_SOURCE, 4);
+
+    // A refused learn drops even when its source lies inside the delegated prefix
+    send_refused(0, sub_wan, wan_address(0, iid_local), LEARN_SOURCE, 4);
+    drain_lanes();
+
+    note("duplicate: lookups after the refusals");
+    send_lookup(0, sub_b, link_local(iid_local), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_b, wan_address(0, iid_local), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_a, link_local(iid_local), 1, REASON_BINDING);
+    send_lookup(0, sub_c, link_local(iid_wan), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_c, wan_address(0, iid_wan), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_a, wan_address(0, iid_wan), 1, REASON_BINDING);
+    send_lookup(0, sub_b, link_local(iid_dad), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_a, link_local(iid_dad), 1, REASON_BINDING);
+    send_lookup(0, near[1], link_local(iid_near), 0, REASON_NO_BINDING);
+    send_lookup(0, near[2], link_local(iid_near), 0, REASON_NO_BINDING);
+    send_lookup(0, near[0], link_local(iid_near), 1, REASON_BINDING);
+    send_lookup(0, sub_a, link_local(iid_mixed), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_a, wan_address(0, iid_mixed), 1, REASON_BINDING);
+    send_lookup(0, sub_b, link_local(iid_mixed), 1, REASON_BINDING);
+    send_lookup(0, sub_c, link_local(iid_shared), 0, REASON_NO_BINDING);
+    send_lookup(0, sub_b, link_local(iid_shared), 1, REASON_BINDING);
+    drain_lanes();
+    check_bucket(0, iid_local);
+    check_bucket(0, iid_wan);
+    check_bucket(0, iid_dad);
+    check_bucket(0, iid_near);
+    check_bucket(0, iid_mixed);
+    check_bucket(0, iid_shared);
+    check_refused(0);
+
+    note("duplicate: learns that are not duplicates");
+    send_learned(0, sub_a, wan_address(0, iid_local), LEARN_SOURCE, 4);
+    send_lookup(0, sub_a, wan_address(0, iid_local), 1, REASON_BINDING);
+    send_refused(0, sub_b, wan_address(0, iid_local), LEARN_DAD, 4);
+    send_learned(0, sub_a, link_local(iid_shared), LEARN_NA, 4);
+    send_expect(0, learn_of(0, sub_quiet, link_local(iid_local), LEARN_SOURCE), 0, REASON_NO_BINDING, 4);
+    send_expect(0, learn_of(0, sub_quiet, link_local(iid_local), LEARN_DAD), 1, REASON_RULE_PASS, 4);
+    send_expect(0, learn_of(0, sub_a | 12'h200, link_local(iid_local), LEARN_SOURCE), 0, REASON_NO_SESSION, 4);
+    drain_lanes();
+
+    // A removed binding leaves an invalid way with its interface ID
+    iid_removed = fresh_iid(0, 2);
+    insert_binding(0, iid_removed, sub_a, 0);
+    bind_command(0, iid_removed, sub_a[8:0], 0, 2, result);
+    if (result != RESULT_REMOVED) fail($sformatf("lane 0 removal of %016h gave result %0d", iid_removed, result));
+    check_bucket(0, iid_removed);
+    send_learned(0, sub_b, link_local(iid_removed), LEARN_DAD, 4);
+    send_refused(0, sub_a, link_local(iid_removed), LEARN_SOURCE, 4);
+    send_lookup(0, sub_b, link_local(iid_removed), 1, REASON_BINDING);
+    send_lookup(0, sub_a, link_local(iid_removed), 0, REASON_NO_BINDING);
+    drain_lanes();
+    check_bucket(0, iid_local);
+    check_bucket(0, iid_shared);
+    check_bucket(0, iid_removed);
+    check_refused(0);
+
+    note("duplicate: a full bucket that holds the address");
+    bucket = 8'(rng.below(256));
+    while (free_ways(0, bucket) < WAYS) bucket++;
+    foreach (full[i]) begin
+      full[i] = iid_in_bucket(bucket);
+      send_learned(0, sub_a, link_local(full[i]), LEARN_SOURCE, 3);
+    end
+    drain_lanes();
+    send_refused(0, sub_b, link_local(full[2]), LEARN_DAD, 4);
+    send_refused(0, sub_c, wan_address(0, full[0]), LEARN_SOURCE, 4);
+    send_expect(0, learn_of(0, sub_b, link_local(iid_in_bucket(bucket)), LEARN_SOURCE), 0, REASON_NO_BINDING, 4);
+    drain_lanes();
+    check_bucket(0, full[0]);
+    lane_check(0, ADDR_COUNT_BASE + 12'(COUNT_TABLE_FULL));
+
+    // The second learn sees the first one's update in stage 3 or in the pending-write buffer
+    note("duplicate: learns of one address by two subscribers at gaps 1, 2 and 3");
+    for (int gap = 1; gap <= 3; gap++) begin
+      iid = fresh_iid(0, 2);
+      send_learned(0, sub_a, link_local(iid), gap - 1);
+      send_refused(0, sub_b, link_local(iid), gap % 3, 0, gap);
+      send_lookup(0, sub_a, link_local(iid), 1, REASON_BINDING, 0);
+      send_lookup(0, sub_b, link_local(iid), 0, REASON_NO_BINDING, 0);
+      drain_lanes();
+    end
+
+    note("duplicate: the other kind of one subscriber at gap 1, then a third subscriber");
+    iid = fresh_iid(0, 3);
+    send_learned(0, sub_a, link_local(iid), LEARN_SOURCE);
+    send_learned(0, sub_a, wan_address(0, iid), LEARN_NA, 0, 1);
+    send_refused(0, sub_c, link_local(iid), LEARN_DAD, 0, 2);
+    send_lookup(0, sub_a, wan_address(0, iid), 1, REASON_BINDING, 0);
+    drain_lanes();
+
+    note("duplicate: two refusals in a row, then a new address of the same bucket");
+    iid = fresh_iid(0, 3);
+    iid_other = iid_in_bucket(crc8(iid));
+    send_learned(0, sub_a, link_local(iid), LEARN_DAD);
+    send_refused(0, sub_b, link_local(iid), LEARN_NA, 0, 1);
+    send_refused(0, sub_c, link_local(iid), LEARN_SOURCE, 0, 2);
+    send_learned(0, sub_b, link_local(iid_other), LEARN_SOURCE, 0, 1);
+    send_lookup(0, sub_b, link_local(iid_other), 1, REASON_BINDING, 0);
+    send_lookup(0, sub_c, link_local(iid), 0, REASON_NO_BINDING, 0);
+    drain_lanes();
+    check_bucket(0, iid);
+
+    // Refusals between learns at full rate, which run the buffer out of entries
+    note("duplicate: refusals while the pending-write buffer is busy");
+    foreach (owned[i]) begin
+      owned[i] = fresh_iid(0, 2);
+      send_learned(0, sub_a, link_local(owned[i]), LEARN_SOURCE, 4);
+    end
+    drain_lanes();
+
+    // Bursts that leave two entries free at every learn, so a refusal that took an entry drops the next learn
+    note("duplicate: learn bursts with refusals, every learn placed");
+    foreach (patterns[p]) begin
+      wait_cycles(30);
+      foreach (patterns[p][i]) begin
+        if (patterns[p][i] == "L") send_learned(0, sub_a, link_local(fresh_iid(0, 2)), LEARN_SOURCE);
+        else send_refused(0, sub_b, link_local(owned[i % 4]), i % 3);
+      end
+      drain_lanes();
+    end
+
+    note("duplicate: refusals between learns at full rate");
+    dropped_before = model.lanes[0].count_total[COUNT_LEARN_DROPPED];
+    preceding.delete();
+    for (int burst = 0; burst < 3; burst++) begin
+      wait_cycles(30);
+      burst_buckets.delete();
+      foreach (owned[i]) burst_buckets.push_back(crc8(owned[i]));
+      for (int i = 0; i < 16; i++) begin
+        if (i >= 6 && i % 3 == 0) begin
+          send_refused(0, sub_b, link_local(owned[(i + burst) % 4]), (i / 3 + burst) % 3);
+          preceding.push_back(previous);
+          continue;
+        end
+        do begin
+          iid = fresh_iid(0, 2);
+          taken = 0;
+          foreach (burst_buckets[j]) if (burst_buckets[j] == crc8(iid)) taken = 1;
+        end while (taken);
+        burst_buckets.push_back(crc8(iid));
+        send(0, learn_of(0, sub_a, link_local(iid), LEARN_SOURCE));
+        previous = iid;
+      end
+      drain_lanes();
+    end
+    busy_refusals = 0;
+    foreach (preceding[i])
+      if (model.lanes[0].find_way(model.lanes[0].buckets[crc8(preceding[i])], sub_a[8:0], 0, preceding[i]) < 0)
+        busy_refusals++;
+    drain_events();
+    lane_check(0, ADDR_COUNT_BASE + 12'(COUNT_LEARN_DROPPED));
+    note($sformatf("duplicate: %0d learns dropped in the bursts, %0d of %0d refusals right after a dropped learn",
+                   model.lanes[0].count_total[COUNT_LEARN_DROPPED] - dropped_before, busy_refusals,
+                   preceding.size()));
+    if (busy_refusals == 0) fail("no refusal came right after a dropped learn, so none met a full buffer");
+    check_refused(0);
+
+    note("duplicate: COUNT_REFUSED cleared by a write");
+    lane_write(0, ADDR_COUNT_BASE + 12'(COUNT_REFUSED), 32'hffff_ffff);
+    refusals_base[0] = refusals_sent[0];
+    check_refused(0);
+    send_refused(0, sub_b, link_local(iid_local), LEARN_SOURCE, 4);
+    drain_lanes();
+    check_refused(0);
+    drain_events();
+    note($sformatf("duplicate: lane 0 gave %0d refusal events for %0d refusals", refusals_seen[0], refusals_sent[0]));
+    if (refusals_seen[0] != refusals_sent[0])
+      fail($sformatf("lane 0 gave %0d refusal events for %0d refusals", refusals_seen[0], refusals_sent[0]));
+    check_counters(0);
+
+    note("duplicate: random learns of shared addresses in lanes 0 and 1, aging running");
+    for (int l = 0; l < 2; l++) lane_write(l, ADDR_AGE_LIMIT, 31);
+    first_bucket = model.age_next();
+    model.busy_begin();
+    sweeper_settled = 0;
+    reg_write(16'h0000, 40);
+    for (int l = 0; l < 2; l++) begin
+      refused_before[l] = model.lanes[l].count_total[COUNT_REFUSED];
+      profile[l] = PROFILE_DUPLICATE;
+      auto_traffic[l] = 1;
+    end
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(250);
+      lane_check(i % 2, ADDR_COUNT_BASE + 12'(COUNT_REFUSED));
+    end
+    stop_traffic();
+
+    // Stop the sweeper and settle the ages
+    reg_write(16'h0000, 0);
+    wait_cycles(200);
+    reg_read(16'h0001, data, 0);
+    steps = (data[7:0] - first_bucket) & 8'hff;
+    model.busy_end(steps);
+    sweeper_settled = 1;
+    reg_read(16'h0001, data);
+    drain_events();
+    for (int l = 0; l < 2; l++) begin
+      check_counters(l);
+      note($sformatf("duplicate: lane %0d refused %0d learns in random traffic, %0d bindings", l,
+                     model.lanes[l].count_total[COUNT_REFUSED] - refused_before[l], model.lanes[l].valid_bindings()));
+      if (model.lanes[l].count_total[COUNT_REFUSED] == refused_before[l])
+        fail($sformatf("lane %0d refused no learn in random traffic", l));
+    end
+
+    duplicate_insert_race(sub_a, sub_b, sub_c);
+    duplicate_aging_race();
+  endtask
+
+  // Learns of an interface ID that a host insert for another subscriber is taking to the SRAMs
+  task automatic duplicate_insert_race(bit [11:0] sub_a, bit [11:0] sub_b, bit [11:0] sub_c);
+    bit [63:0] iid;
+    bit [63:0] meta;
+    bit [2:0] result;
+    int command_first;
+    int learn_first;
+    int commands_before;
+
+    note("duplicate: learns racing host inserts of their interface ID for another subscriber");
+    command_first = 0;
+    learn_first = 0;
+    lane_write(0, ADDR_BIND_KEY, {20'h0, 3'h0, sub_a[8:0]});
+    for (int delay = INSERT_RACE_FIRST; delay <= INSERT_RACE_LAST; delay++) begin
+      iid = fresh_iid(0, 3);
+      commands_before = model.lanes[0].races_command_first;
+
+      // Every third learn also meets a binding of a third subscriber, so it is refused in either order
+      if (delay % 3 == 1) begin
+        send_learned(0, sub_c, link_local(iid), LEARN_DAD, 4);
+        drain_lanes();
+      end
+      lane_write(0, ADDR_BIND_IID_LO, iid[31:0]);
+      lane_write(0, ADDR_BIND_IID_HI, iid[63:32]);
+      fork
+        command_write(0, 1, result);
+        begin
+          while (reg_req !== 1'b1) @(negedge core_clk);
+          wait_cycles(delay);
+          send(0, learn_of(0, sub_b, link_local(iid), delay % 3));
+        end
+      join
+      drain_lanes();
+      if (result != RESULT_INSERTED)
+        fail($sformatf("lane 0 insert of %016h racing a learn gave result %0d", iid, result));
+      if (model.lanes[0].bucket_uncertain[crc8(iid)]) read_bucket(0, crc8(iid), meta);
+      if (delay % 3 != 1) begin
+        if (model.lanes[0].races_command_first > commands_before) command_first++;
+        else learn_first++;
+      end
+    end
+    note($sformatf("duplicate: %0d inserts reached the SRAM read cycle ahead of their learn, %0d after it",
+                   command_first, learn_first));
+    if (command_first == 0 || learn_first == 0) fail("the inserts did not race their learns in both orders");
+    drain_events();
+    check_counters(0);
+  endtask
+
+  // Learns at full rate of an interface ID whose binding an aging step expires among them
+  task automatic duplicate_aging_race();
+    bit [11:0] sub_a;
+    bit [11:0] sub_b;
+    bit [31:0] data;
+    bit [63:0] iid;
+    bit [7:0] bucket;
+    longint refused_before;
+    longint learned_before;
+
+    note("duplicate: learns at full rate while an aging step expires the binding that they duplicate");
+    configure_lane(2, 3, 0);
+    sub_a = lane_subs[2][0];
+    sub_b = lane_subs[2][1];
+    for (int l = 0; l < 2; l++) lane_write(l, ADDR_AGE_LIMIT, 0);
+    lane_write(2, ADDR_AGE_LIMIT, 1);
+
+    // Bind an interface ID of the bucket that the sweeper visits next
+    reg_read(16'h0001, data, 0);
+    bucket = data[7:0];
+    iid = iid_in_bucket(bucket);
+    send_learned(2, sub_a, link_local(iid), LEARN_SOURCE, 4);
+    drain_lanes();
+
+    // Start the sweeper in the middle of the learns, and let the verdicts place its step among them
+    refused_before = model.lanes[2].count_total[COUNT_REFUSED];
+    learned_before = model.lanes[2].count_total[COUNT_LEARNED];
+    model.lanes[2].race_bucket = bucket;
+    model.lanes[2].race_applied = 0;
+    for (int i = 0; i < 60; i++) send(2, learn_of(2, sub_b, link_local(iid), i % 3));
+    wait_cycles(30);
+    sweeper_settled = 0;
+    reg_write(16'h0000, 1);
+    reg_write(16'h0000, 0);
+    drain_lanes();
+    wait_cycles(100);
+    reg_read(16'h0001, data, 0);
+    model.steps_done = data[7:0];
+    sweeper_settled = 1;
+    model.lanes[2].race_bucket = -1;
+    drain_events();
+
+    note($sformatf("duplicate: %0d learns refused before the expiry, %0d learned after it",
+                   model.lanes[2].count_total[COUNT_REFUSED] - refused_before,
+                   model.lanes[2].count_total[COUNT_LEARNED] - learned_before));
+    if (!model.lanes[2].race_applied) fail($sformatf("the aging step of bucket %0d fell outside the learns", bucket));
+    if (model.lanes[2].count_total[COUNT_REFUSED] == refused_before) fail("no learn was refused before the expiry");
+    check_bucket(2, iid);
+    check_counters(2);
+  endtask
+
 
   // Run control
 
@@ -2639,6 +3124,9 @@
       measure_count[l] = 0;
       events_seen[l] = 0;
       events_loss_flags[l] = 0;
+      refusals_seen[l] = 0;
+      refusals_sent[l] = 0;
+      refusals_base[l] = 0;
       lane_wan[l] = 0;
       dead_sub[l] = 12'(400 + l);
     end
@@ -2682,6 +3170,7 @@
       "full": test_full();
       "aging": test_aging();
       "registers": test_registers();
+      "duplicate": test_duplicate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
