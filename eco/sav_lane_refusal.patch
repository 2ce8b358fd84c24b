Duplicate-address refusal in the lane

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -178,8 +178,8 @@
      - No binding
      - drop
    * - 7
-     - Spare, never produced by this version
-     -
+     - Duplicate address
+     - drop
 
 Each lane returns its verdicts in the order in which it accepted the
 descriptors, exactly 8 cycles after acceptance: a descriptor accepted at the
@@ -237,11 +237,15 @@
      - Aging skipped
      - An aging step found no free pending-write entry and was not applied.
        Subscriber, way and interface ID are 0.
-   * - 6, 7
+   * - 6
+     - Duplicate refused
+     - A learn found its interface ID bound to another subscriber in its
+       bucket and was refused
+   * - 7
      - Spare
      -
 
-For kinds 2 and 3 the way field is 0. For kind 5 the subscriber, way and
+For kinds 2, 3 and 6 the way field is 0. For kind 5 the subscriber, way and
 interface ID fields are 0.
 
 Each lane keeps a queue of 4 events. A lane whose queue is full drops the new
@@ -378,6 +382,8 @@
    * - A learn took place and the binding is present after it (learned or
        refreshed)
      - pass, 1
+   * - A learn was refused as a duplicate
+     - drop, 7
    * - Source unspecified and the action is learn
      - pass, 2
    * - Source inside the delegated prefix
@@ -409,6 +415,10 @@
    * - A valid way holds the binding
      - Its age is set to 0
      - Refreshed
+   * - No valid way holds the binding, and a valid way holds its interface
+       ID with another subscriber, of either kind
+     - Refused as a duplicate. Nothing is written.
+     - Duplicate refused
    * - No valid way holds it, and a way is invalid
      - The binding is written into the lowest-numbered invalid way with age 0
      - Learned
@@ -419,6 +429,14 @@
      - Dropped
      - Learn dropped
 
+A duplicate is refused ahead of the rows below it, so it is never learned,
+refused as table full or dropped. It writes nothing and takes no
+pending-write entry. The subscriber comparison covers the 9-bit subscriber
+field. A valid way that holds the same interface ID and subscriber with the
+other kind is not a duplicate, and the learn goes on as the other rows say.
+Host commands are not learns, so a ``BIND_CMD`` insert is never refused as a
+duplicate.
+
 With a uniform hash and no aging, a lane places about 240 bindings of
 distinct interface IDs before the first table-full refusal (one of 256
 buckets is then asked for a fifth way), and about 824 of its 1,024 ways are
@@ -612,9 +630,10 @@
      - Verdicts given with reason 0 to 6
    * - 0x047
      - ``COUNT_REFUSED``
-     - read
+     - read, write clears
      - 0
-     - Reserved for duplicate-address refusals; reads 0 in this version
+     - Learns refused as duplicates, which are the verdicts given with
+       reason 7
    * - 0x048
      - ``COUNT_LOOKUPS``
      - read, write clears
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -527,13 +527,46 @@
 Late change
 -----------
 
-Duplicate-address refusal will be added as an ECO on the routed lane: a learn
-whose interface ID is already bound to another subscriber in the same bucket
-is refused and reported with reason code 7. The frozen RTL prepares for it:
-the per-way interface-ID match and subscriber match are separate nets in
-stage 3 with registered copies for stage 4, reason code 7 is never produced,
-and the counter address 0x047 is reserved for refusals. The ECO keeps the
-outline, pins and macro placement and moves at most 5% of the standard cells.
+The lane refuses a learn whose interface ID is already bound to another
+subscriber in the same bucket, and reports it with reason code 7 and event
+kind 6. The change came after the lane was routed, so it is made as an ECO on
+the routed lane. It keeps the outline, pins and macro placement, moves at most
+5% of the standard cells, and adds only logic that can be placed as cells
+beside the routed netlist, with no new pipeline stage. The RTL change is a
+patch in ``eco/`` that ``make -f eco/eco.mk eco-src`` applies to a copy of the
+sources, so the frozen sources still rebuild the frozen database.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Stage
+     - Change
+   * - 3
+     - A way is a duplicate when it is valid, its interface ID matches and its
+       subscriber does not. The duplicate term of a learn is formed from the
+       per-way matches in parallel with the hit, and a refusal is a duplicate
+       without a hit.
+   * - 3
+     - The buffer-write enable takes the refusal as one more input, and the
+       insert term takes the duplicate term, so a refused learn writes
+       nothing and takes no pending-write entry. The insert term feeds the
+       clock-gate enables of the buffer's interface-ID registers, which end
+       the lane's slowest path, so the duplicate term meets it in its last
+       gate.
+   * - 3
+     - The event kind becomes 6 where it enters its stage-4 register.
+   * - 4
+     - A stage-4 kind of 6 turns the verdict into drop with reason 7. A
+       refused learn has a session, a valid prefix entry and the action
+       learn, so no earlier row of the verdict rules applies to it.
+   * - 4
+     - ``COUNT_REFUSED`` is an ordinary counter, and its strobe is the
+       reason-7 decode of the verdict.
+
+The registered copies of the per-way matches that the frozen RTL kept for the
+change are not used and are removed. In the pending-write buffer a refused
+learn ends like a table-full refusal, which forms no update either. The
+pipeline model has neither, so both are left to the testbench.
 
 Slack reserved for the refusal
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
--- a/rtl/lane/sav_lane.sv
+++ b/rtl/lane/sav_lane.sv
@@ -366,14 +366,13 @@
 
   metadata_word_t   meta;
   logic [3:0][63:0] iid;
-  logic [3:0]       way_iid_match;
-  logic [3:0]       way_sub_match;
   logic [3:0]       way_hit;
   logic [3:0]       way_expire;
   logic             any_hit;
   logic             any_free;
   logic             update_wanted;
   logic             update_enable;
+  logic             learn_refused;
   logic             aging_expired;
   metadata_word_t   update_meta;
   logic [3:0]       update_insert;
@@ -438,14 +437,13 @@
     .age_limit      (age_limit),
     .meta           (meta),
     .iid            (iid),
-    .way_iid_match  (way_iid_match),
-    .way_sub_match  (way_sub_match),
     .way_hit        (way_hit),
     .way_expire     (way_expire),
     .any_hit        (any_hit),
     .any_free       (any_free),
     .update_wanted  (update_wanted),
     .update_enable  (update_enable),
+    .learn_refused  (learn_refused),
     .age_expire     (aging_expired),
     .update_meta    (update_meta),
     .update_insert  (update_insert)
@@ -569,12 +567,6 @@
   command_result_t        s4_command_result;
   logic [31:0]            s4_read_data;
 
-  // Keep the per-way matches registered for the duplicate-address refusal
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic [3:0]  s4_way_iid_match;
-  (* keep *) logic [3:0]  s4_way_sub_match;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   always_ff @(posedge core_clk) begin
     if (reset) begin
       s4_operation <= OP_NONE;
@@ -596,21 +588,22 @@
     s4_learn_take <= learn_take;
     s4_learn_present <= learn_take & update_enable;
     s4_event_valid <= learn_take | (s3_age & (aging_expired | aging_skipped));
-    s4_event_kind <= event_kind;
+    s4_event_kind <= learn_refused ? EVENT_DUPLICATE : event_kind;
     s4_event_way <= event_way;
     s4_event_subscriber <= s3_age ? (aging_expired ? {3'd0, expired_subscriber} : 12'd0) : s3_subscriber;
     s4_event_iid <= s3_age ? (aging_expired ? expired_iid : 64'd0) : s3_key_iid;
     s4_bucket <= s3_bucket;
     s4_command_result <= command_result;
     s4_read_data <= s3_high ? read_word[63:32] : read_word[31:0];
-    s4_way_iid_match <= way_iid_match;
-    s4_way_sub_match <= way_sub_match;
   end
 
   // Stage 4 verdict, events and counters
 
   logic    s4_lookup;
   logic    s4_register;
+  logic    s4_refused;
+  logic    rules_pass;
+  reason_t rules_reason;
   logic    verdict_pass;
   reason_t verdict_reason;
 
@@ -629,10 +622,17 @@
     .binding_hit       (s4_any_hit),
     .prefix_difference (s4_prefix_difference),
     .prefix_length     (s4_prefix_length),
-    .pass              (verdict_pass),
-    .reason            (verdict_reason)
+    .pass              (rules_pass),
+    .reason            (rules_reason)
   );
 
+  // Drop a refused learn with the duplicate reason. Such a learn has a
+  // session, a valid prefix entry and the action learn, so no row of the
+  // rules above the refusal can apply to it.
+  assign s4_refused = s4_event_kind == EVENT_DUPLICATE;
+  assign verdict_pass = rules_pass & ~s4_refused;
+  assign verdict_reason = s4_refused ? REASON_DUPLICATE : rules_reason;
+
   always_ff @(posedge core_clk) begin
     if (reset) begin
       vrd_valid <= 1'b0;
@@ -703,7 +703,6 @@
     count[COUNT_EXPIRED] = event_push & (s4_event_kind == EVENT_EXPIRED);
     count[COUNT_AGING_SKIPPED] = event_push & (s4_event_kind == EVENT_AGING_SKIPPED);
     count[COUNT_EVENTS_LOST] = event_lost;
-    count[COUNT_REFUSED] = 1'b0;
   end
 
   sav_lane_counters u_counters (
--- a/rtl/lane/sav_lane_binding.sv
+++ b/rtl/lane/sav_lane_binding.sv
@@ -24,23 +24,26 @@
 
   output metadata_word_t        meta,
   output logic [3:0][63:0]      iid,
-  output logic [3:0]            way_iid_match,
-  output logic [3:0]            way_sub_match,
   output logic [3:0]            way_hit,
   output logic [3:0]            way_expire,
   output logic                  any_hit,
   output logic                  any_free,
   output logic                  update_wanted,
   output logic                  update_enable,
+  output logic                  learn_refused,
   output logic                  age_expire,
   output metadata_word_t        update_meta,
   output logic [3:0]            update_insert
 );
 
   logic [3:0] way_valid;
+  logic [3:0] way_iid_match;
+  logic [3:0] way_sub_match;
   logic [3:0] way_free;
   logic [3:0] way_kind_match;
   logic [3:0] way_match;
+  logic [3:0] way_duplicate;
+  logic       learn_duplicate;
   logic [3:0] way_below_limit;
   logic [3:0] way_at_limit;
   logic [3:0] refresh;
@@ -64,6 +67,7 @@
     assign way_sub_match[w] = meta[w].subscriber == key_subscriber;
     assign way_kind_match[w] = meta[w].kind == key_kind;
     assign way_match[w] = way_iid_match[w] & way_sub_match[w] & way_kind_match[w] & way_valid[w];
+    assign way_duplicate[w] = way_iid_match[w] & ~way_sub_match[w] & way_valid[w];
   end
 
   // Pick the lowest hit and the lowest free way
@@ -108,15 +112,20 @@
     end
   end
 
-  assign update_enable = update_wanted & entry_available;
+  // Refuse a learn whose interface ID another subscriber holds in this
+  // bucket. A hit still refreshes, so a refusal needs no hit.
+  assign learn_duplicate = learn & |way_duplicate;
+  assign learn_refused = learn_duplicate & ~any_hit;
+
+  assign update_enable = update_wanted & entry_available & ~learn_refused;
 
   // Gate each change with its own terms rather than with the enable, so that
-  // the late way compare meets them in the last gate. A hit or free way
-  // implies the update is wanted, so the result is the same.
+  // the late way compare meets them in the last gate. Each term implies the
+  // enable, so the result is the same.
   assign age_update = age & aging_enabled & any_valid & entry_available;
   assign age_expire = age_update & |way_expire;
   assign refresh = way_hit & {4{(learn | insert) & entry_available}};
-  assign update_insert = way_free & {4{(learn | insert) & entry_available & ~any_hit}};
+  assign update_insert = way_free & {4{(learn | insert) & entry_available & ~any_hit & ~learn_duplicate}};
   assign invalidate = (way_hit & {4{remove & entry_available}})
                     | (way_expire & {4{age_update}});
 
--- a/rtl/lane/sav_lane_counters.sv
+++ b/rtl/lane/sav_lane_counters.sv
@@ -14,16 +14,10 @@
 
   logic [COUNTERS-1:0][31:0]  value;
 
-  // Count and clear, the clear wins
+  // Count and clear, the clear wins. The inner block only keeps the
+  // register names (g_counter[i].g_count) of the routed lane.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
-    if (i == COUNT_REFUSED) begin : g_reserved
-      // The refusal counter reads 0 until the refusal is added, so its strobe is not read
-      /* verilator lint_off UNUSEDSIGNAL */
-      logic unused_strobe;
-      assign unused_strobe = count[i];
-      /* verilator lint_on UNUSEDSIGNAL */
-      assign value[i] = '0;
-    end else begin : g_count
+    if (1) begin : g_count
       logic        count_q;
       logic [31:0] total;
 
--- a/rtl/lane/sav_lane_pkg.sv
+++ b/rtl/lane/sav_lane_pkg.sv
@@ -24,7 +24,7 @@
     REASON_NO_SESSION     = 3'd4,
     REASON_OUTSIDE_PREFIX = 3'd5,
     REASON_NO_BINDING     = 3'd6,
-    REASON_SPARE          = 3'd7
+    REASON_DUPLICATE      = 3'd7
   } reason_t;
 
   // Event kinds
@@ -34,7 +34,8 @@
     EVENT_TABLE_FULL    = 3'd2,
     EVENT_LEARN_DROPPED = 3'd3,
     EVENT_EXPIRED       = 3'd4,
-    EVENT_AGING_SKIPPED = 3'd5
+    EVENT_AGING_SKIPPED = 3'd5,
+    EVENT_DUPLICATE     = 3'd6
   } event_kind_t;
 
   // Address classes
@@ -137,7 +138,6 @@
   // Counter indices, at 0x040 + index
   localparam int COUNTERS = 16;
   localparam int COUNT_REASON_0 = 0;
-  localparam int COUNT_REFUSED = 7;
   localparam int COUNT_LOOKUPS = 8;
   localparam int COUNT_LEARNED = 9;
   localparam int COUNT_REFRESHED = 10;
