// Lane partition

module sav_lane
  import sav_lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   desc_valid,
  input  logic [DESC_WIDTH-1:0]  desc_data,
  output logic                   desc_ready,

  output logic                   vrd_valid,
  output logic [23:0]            vrd_data,

  input  logic                   rbus_valid,
  input  logic                   rbus_wr,
  input  logic [11:0]            rbus_addr,
  input  logic [31:0]            rbus_wdata,
  output logic                   rbus_ack,
  output logic [31:0]            rbus_rdata,

  input  logic                   age_valid,
  input  logic [7:0]             age_bucket,
  output logic                   age_done,

  output logic                   evt_valid,
  output logic [EVENT_WIDTH-1:0] evt_data,
  input  logic                   evt_ready
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset once
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= ~core_rst_n;
  end

  // Slots, clear and maintenance grants
  logic       slot_lookup;
  logic       slot_maintenance;
  logic       clear_active;
  logic [7:0] clear_address;
  logic       writeback_request;
  logic       aging_request;
  logic       register_request;
  logic       writeback_grant;
  logic       aging_grant;
  logic       register_grant;

  sav_lane_schedule u_schedule (
    .clk              (core_clk),
    .reset            (reset),
    .desc_ready       (desc_ready),
    .slot_lookup      (slot_lookup),
    .slot_maintenance (slot_maintenance),
    .clear_active     (clear_active),
    .clear_address    (clear_address),
    .writeback_request(writeback_request),
    .aging_request    (aging_request),
    .register_request (register_request),
    .writeback_grant  (writeback_grant),
    .aging_grant      (aging_grant),
    .register_grant   (register_grant)
  );

  // Stage 1 input register

  logic               accept;
  logic               input_clk;
  logic               s1_valid;
  descriptor_fields_t s1_desc;

  assign accept = desc_valid & desc_ready;

  sav_clock_gate u_input_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    s1_desc <= desc_data;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  // Stage 2 classify, hash and address the macros

  logic [63:0]    wan_prefix;
  logic [4:0]     age_limit;
  action_t        action;
  address_class_t source_class;
  address_class_t lookup_class;
  logic           source_unspecified;
  logic           advert_mismatch;
  logic [63:0]    lookup_iid;
  logic [7:0]     source_bucket;
  logic [7:0]     target_bucket;
  logic [7:0]     lookup_bucket;

  logic                        rule_write;
  logic [RULE_INDEX_WIDTH-1:0] rule_index;
  logic [1:0]                  rule_field;
  logic [31:0]                 rule_wdata;
  logic [31:0]                 rule_rdata;

  sav_lane_classifier u_classifier (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .key       (s1_desc.key),
    .action    (action),
    .rule_write(rule_write),
    .rule_index(rule_index),
    .rule_field(rule_field),
    .rule_wdata(rule_wdata),
    .rule_rdata(rule_rdata)
  );

  sav_lane_address u_address (
    .source            (s1_desc.source),
    .target            (s1_desc.target),
    .icmp_type         (s1_desc.key[15:8]),
    .wan_prefix        (wan_prefix),
    .source_class      (source_class),
    .lookup_class      (lookup_class),
    .source_unspecified(source_unspecified),
    .advert_mismatch   (advert_mismatch),
    .lookup_iid        (lookup_iid),
    .source_bucket     (source_bucket),
    .target_bucket     (target_bucket),
    .lookup_bucket     (lookup_bucket)
  );

  // Maintenance requests
  operation_t  macro_operation;
  logic [7:0]  macro_bucket;
  logic [8:0]  macro_subscriber;
  logic        macro_high;
  logic        macro_read_meta;
  logic [1:0]  macro_read_way;
  logic [63:0] macro_prefix_word;
  logic [63:0] bind_iid;
  logic [8:0]  bind_subscriber;
  logic        bind_kind;

  logic        age_pending;
  logic        age_issued;
  logic [7:0]  age_bucket_q;

  logic        lookup_now;
  logic        clear_write;
  logic        register_prefix;
  logic        register_binding;
  logic [7:0]  s2_bucket;
  logic [7:0]  maintenance_bucket;
  operation_t  s2_operation;
  logic        learn_candidate;

  logic [7:0]            writeback_bucket;
  metadata_word_t        writeback_meta;
  logic [3:0][63:0]      writeback_iid;
  logic [3:0]            writeback_changed;

  // Hold one aging step until it has passed stage 3
  always_ff @(posedge core_clk) begin
    if (reset) begin
      age_pending <= 1'b0;
      age_issued <= 1'b0;
    end else begin
      if (age_valid) begin
        age_pending <= 1'b1;
      end else if (age_done) begin
        age_pending <= 1'b0;
      end
      if (aging_grant) begin
        age_issued <= 1'b1;
      end else if (age_done) begin
        age_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (age_valid) begin
      age_bucket_q <= age_bucket;
    end
  end

  assign aging_request = age_pending & ~age_issued;

  // Pick the requester of this macro cycle
  assign lookup_now = s1_valid & slot_lookup;
  assign clear_write = clear_active & ~reset;
  assign register_prefix = register_grant & ((macro_operation == OP_READ_PREFIX) | (macro_operation == OP_WRITE_PREFIX));
  assign register_binding = register_grant & ~register_prefix;

  always_comb begin
    if (aging_grant) begin
      maintenance_bucket = age_bucket_q;
    end else if (register_grant) begin
      maintenance_bucket = macro_bucket;
    end else begin
      maintenance_bucket = writeback_bucket;
    end
  end

  assign s2_bucket = lookup_now ? lookup_bucket : maintenance_bucket;

  always_comb begin
    s2_operation = OP_NONE;
    if (lookup_now) begin
      s2_operation = OP_LOOKUP;
    end
    if (aging_grant) begin
      s2_operation = OP_AGE;
    end
    if (register_grant) begin
      s2_operation = macro_operation;
    end
  end

  // A learn needs a bindable learn address and a session
  assign learn_candidate = (action == ACTION_LEARN) & ~advert_mismatch
                         & ((lookup_class == CLASS_LINK_LOCAL) | (lookup_class == CLASS_WAN_LINK))
                         & (s1_desc.subscriber[11:9] == 3'd0);

  // Macro ports
  logic [63:0]      prefix_rdata [2];
  metadata_word_t   meta_rdata;
  logic [3:0][63:0] iid_rdata;

  for (genvar p = 0; p < 2; p++) begin : g_prefix_macro
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce = clear_write
              | (lookup_now & (s1_desc.subscriber[11:8] == 4'(p)))
              | (register_prefix & (macro_subscriber[8] == 1'(p)));
    assign we = clear_write | (register_grant & (macro_operation == OP_WRITE_PREFIX));
    assign addr = clear_write ? clear_address : (lookup_now ? s1_desc.subscriber[7:0] : macro_subscriber[7:0]);

    sav_sram_256x64 u_sram (
      .clk  (core_clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(clear_write ? 64'd0 : macro_prefix_word),
      .rdata(prefix_rdata[p])
    );
  end

  logic binding_read;

  assign binding_read = lookup_now | aging_grant | register_binding;

  sav_sram_256x64 u_meta_sram (
    .clk  (core_clk),
    .ce   (clear_write | binding_read | writeback_grant),
    .we   (clear_write | writeback_grant),
    .addr (clear_write ? clear_address : s2_bucket),
    .wdata(clear_write ? 64'd0 : writeback_meta),
    .rdata(meta_rdata)
  );

  for (genvar w = 0; w < 4; w++) begin : g_iid_macro
    sav_sram_256x64 u_sram (
      .clk  (core_clk),
      .ce   (binding_read | (writeback_grant & writeback_changed[w])),
      .we   (writeback_grant),
      .addr (s2_bucket),
      .wdata(writeback_iid[w]),
      .rdata(iid_rdata[w])
    );
  end

  // Check that one requester uses the macros in each cycle
  // The checks start once the lane has taken a reset: before that its
  // registers hold whatever they powered up with, as in a gate-level run,
  // where the reset reaches the lane through registers of the top.
`ifndef SYNTHESIS
  bit checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset) checks_armed <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!reset && checks_armed) begin
      assert (3'(clear_write) + 3'(lookup_now) + 3'(aging_grant) + 3'(register_grant) + 3'(writeback_grant) <= 3'd1)
      else $error("sav_lane: more than one macro requester in one cycle");
      assert (!(s1_valid && !slot_lookup))
      else $error("sav_lane: a descriptor reached stage 2 outside an L slot");
      assert (!((aging_grant || register_grant || writeback_grant) && !slot_maintenance))
      else $error("sav_lane: a maintenance access outside the M slot");
    end
  end
`endif

  // Stage 3 registers
  operation_t    s3_operation;
  logic [7:0]    s3_bucket;
  logic [63:0]   s3_key_iid;
  logic [8:0]    s3_key_subscriber;
  logic          s3_key_kind;
  logic          s3_learn_candidate;
  logic          s3_prefix_select;
  logic          s3_high;
  logic          s3_read_meta;
  logic [1:0]    s3_read_way;
  logic [19:0]   s3_handle;
  logic [11:0]   s3_subscriber;
  action_t       s3_action;
  logic          s3_source_unspecified;
  logic          s3_source_bindable;
  logic [PREFIX_BITS-1:0] s3_source_prefix;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      s3_operation <= OP_NONE;
    end else begin
      s3_operation <= s2_operation;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_bucket <= s2_bucket;
    s3_key_iid <= lookup_now ? lookup_iid : bind_iid;
    s3_key_subscriber <= lookup_now ? s1_desc.subscriber[8:0] : bind_subscriber;
    s3_key_kind <= lookup_now ? (lookup_class == CLASS_WAN_LINK) : bind_kind;
    s3_learn_candidate <= learn_candidate;
    s3_prefix_select <= lookup_now ? s1_desc.subscriber[8] : macro_subscriber[8];
    s3_high <= macro_high;
    s3_read_meta <= macro_read_meta;
    s3_read_way <= macro_read_way;
    s3_handle <= s1_desc.handle;
    s3_subscriber <= s1_desc.subscriber;
    s3_action <= action;
    s3_source_unspecified <= source_unspecified;
    s3_source_bindable <= (source_class == CLASS_LINK_LOCAL) | (source_class == CLASS_WAN_LINK);
    s3_source_prefix <= s1_desc.source[127:128-PREFIX_BITS];
  end

  // Stage 3 read, bypass, compare and update

  prefix_word_t     prefix_word;
  logic             s3_lookup;
  logic             s3_age;
  logic             s3_insert;
  logic             s3_remove;
  logic             learn_take;
  logic             update_possible;

  logic             bypass_hit;
  metadata_word_t   bypass_meta;
  logic [3:0][63:0] bypass_iid;
  logic [3:0]       bypass_changed;
  logic             entry_available;

  metadata_word_t   meta;
  logic [3:0][63:0] iid;
  logic [3:0]       way_iid_match;
  logic [3:0]       way_sub_match;
  logic [3:0]       way_hit;
  logic [3:0]       way_expire;
  logic             any_hit;
  logic             any_free;
  logic             update_wanted;
  logic             update_enable;
  logic             aging_expired;
  metadata_word_t   update_meta;
  logic [3:0]       update_insert;

  assign s3_lookup = s3_operation == OP_LOOKUP;
  assign s3_age = s3_operation == OP_AGE;
  assign s3_insert = s3_operation == OP_INSERT;
  assign s3_remove = s3_operation == OP_REMOVE;

  assign prefix_word = s3_prefix_select ? prefix_rdata[1] : prefix_rdata[0];

  // Learn only for a subscriber whose valid prefix entry allows it
  assign learn_take = s3_lookup & s3_learn_candidate & prefix_word.valid & prefix_word.learn;
  assign update_possible = (s3_lookup & s3_learn_candidate) | s3_age | s3_insert | s3_remove;

  logic [2:0] candidate_select;

  assign candidate_select = {aging_grant | register_binding, lookup_now & source_unspecified, lookup_now & ~source_unspecified};

  sav_lane_pending u_pending (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .candidate_bucket ({maintenance_bucket, target_bucket, source_bucket}),
    .candidate_select (candidate_select),
    .update_bucket    (s3_bucket),
    .update_possible  (update_possible),
    .update_is_learn  (s3_lookup),
    .bypass_hit       (bypass_hit),
    .bypass_meta      (bypass_meta),
    .bypass_iid       (bypass_iid),
    .bypass_changed   (bypass_changed),
    .entry_available  (entry_available),
    .update_enable    (update_enable),
    .update_meta      (update_meta),
    .update_insert    (update_insert),
    .update_iid       (s3_key_iid),
    .writeback_request(writeback_request),
    .writeback_grant  (writeback_grant),
    .writeback_bucket (writeback_bucket),
    .writeback_meta   (writeback_meta),
    .writeback_iid    (writeback_iid),
    .writeback_changed(writeback_changed)
  );

  sav_lane_binding u_binding (
    .learn          (learn_take),
    .insert         (s3_insert),
    .remove         (s3_remove),
    .age            (s3_age),
    .macro_meta     (meta_rdata),
    .macro_iid      (iid_rdata),
    .bypass_hit     (bypass_hit),
    .bypass_meta    (bypass_meta),
    .bypass_iid     (bypass_iid),
    .bypass_changed (bypass_changed),
    .entry_available(entry_available),
    .key_iid        (s3_key_iid),
    .key_subscriber (s3_key_subscriber),
    .key_kind       (s3_key_kind),
    .key_field      ({5'd0, 1'b1, s3_key_kind, s3_key_subscriber}),
    .age_limit      (age_limit),
    .meta           (meta),
    .iid            (iid),
    .way_iid_match  (way_iid_match),
    .way_sub_match  (way_sub_match),
    .way_hit        (way_hit),
    .way_expire     (way_expire),
    .any_hit        (any_hit),
    .any_free       (any_free),
    .update_wanted  (update_wanted),
    .update_enable  (update_enable),
    .age_expire     (aging_expired),
    .update_meta    (update_meta),
    .update_insert  (update_insert)
  );

  // Encode the ways and outcomes
  function automatic logic [1:0] way_index(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (onehot[w]) begin
        index = index | 2'(w);
      end
    end
    return index;
  endfunction

  logic            learn_refreshed;
  logic            learn_learned;
  logic            learn_full;
  logic            aging_skipped;
  logic [1:0]      expire_way;
  logic [8:0]      expired_subscriber;
  logic [63:0]     expired_iid;
  event_kind_t     event_kind;
  logic [1:0]      event_way;
  command_result_t command_result;
  logic [63:0]     read_word;

  assign learn_refreshed = update_enable & any_hit;
  assign learn_learned = update_enable & ~any_hit;
  assign learn_full = ~any_hit & ~any_free;
  assign aging_skipped = update_wanted & ~entry_available;
  assign expire_way = way_index(way_expire);

  // Take the expired way with its one-hot select
  always_comb begin
    expired_subscriber = '0;
    expired_iid = '0;
    for (int w = 0; w < 4; w++) begin
      expired_subscriber = expired_subscriber | (meta[w].subscriber & {9{way_expire[w]}});
      expired_iid = expired_iid | (iid[w] & {64{way_expire[w]}});
    end
  end

  always_comb begin
    event_way = 2'd0;
    if (learn_refreshed) begin
      event_way = way_index(way_hit);
    end
    if (learn_learned) begin
      event_way = way_index(update_insert);
    end
    if (s3_age) begin
      event_way = aging_expired ? expire_way : 2'd0;
    end
  end

  always_comb begin
    if (s3_age && aging_expired) begin
      event_kind = EVENT_EXPIRED;
    end else if (s3_age) begin
      event_kind = EVENT_AGING_SKIPPED;
    end else if (learn_refreshed) begin
      event_kind = EVENT_REFRESHED;
    end else if (learn_learned) begin
      event_kind = EVENT_LEARNED;
    end else if (learn_full) begin
      event_kind = EVENT_TABLE_FULL;
    end else begin
      event_kind = EVENT_LEARN_DROPPED;
    end
  end

  always_comb begin
    if (update_wanted && !entry_available) begin
      command_result = RESULT_NOT_APPLIED;
    end else if (s3_remove && any_hit) begin
      command_result = RESULT_REMOVED;
    end else if (s3_remove) begin
      command_result = RESULT_NOT_FOUND;
    end else if (any_hit) begin
      command_result = RESULT_PRESENT;
    end else if (any_free) begin
      command_result = RESULT_INSERTED;
    end else begin
      command_result = RESULT_REFUSED;
    end
  end

  // Select the word of a host read
  always_comb begin
    if (s3_operation == OP_READ_PREFIX) begin
      read_word = prefix_word;
    end else if (s3_read_meta) begin
      read_word = meta;
    end else begin
      read_word = iid[s3_read_way];
    end
  end

  // Stage 4 registers
  operation_t             s4_operation;
  logic [19:0]            s4_handle;
  action_t                s4_action;
  logic                   s4_no_session;
  logic                   s4_source_unspecified;
  logic                   s4_source_bindable;
  logic                   s4_prefix_valid;
  logic [5:0]             s4_prefix_length;
  logic [PREFIX_BITS-1:0] s4_prefix_difference;
  logic                   s4_any_hit;
  logic                   s4_learn_take;
  logic                   s4_learn_present;
  logic                   s4_event_valid;
  event_kind_t            s4_event_kind;
  logic [1:0]             s4_event_way;
  logic [11:0]            s4_event_subscriber;
  logic [63:0]            s4_event_iid;
  logic [7:0]             s4_bucket;
  command_result_t        s4_command_result;
  logic [31:0]            s4_read_data;

  // Keep the per-way matches registered for the duplicate-address refusal
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0]  s4_way_iid_match;
  (* keep *) logic [3:0]  s4_way_sub_match;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    if (reset) begin
      s4_operation <= OP_NONE;
    end else begin
      s4_operation <= s3_operation;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_handle <= s3_handle;
    s4_action <= s3_action;
    s4_no_session <= s3_subscriber[11:9] != 3'd0;
    s4_source_unspecified <= s3_source_unspecified;
    s4_source_bindable <= s3_source_bindable;
    s4_prefix_valid <= prefix_word.valid;
    s4_prefix_length <= prefix_word.length;
    s4_prefix_difference <= prefix_word.prefix ^ s3_source_prefix;
    s4_any_hit <= any_hit;
    s4_learn_take <= learn_take;
    s4_learn_present <= learn_take & update_enable;
    s4_event_valid <= learn_take | (s3_age & (aging_expired | aging_skipped));
    s4_event_kind <= event_kind;
    s4_event_way <= event_way;
    s4_event_subscriber <= s3_age ? (aging_expired ? {3'd0, expired_subscriber} : 12'd0) : s3_subscriber;
    s4_event_iid <= s3_age ? (aging_expired ? expired_iid : 64'd0) : s3_key_iid;
    s4_bucket <= s3_bucket;
    s4_command_result <= command_result;
    s4_read_data <= s3_high ? read_word[63:32] : read_word[31:0];
    s4_way_iid_match <= way_iid_match;
    s4_way_sub_match <= way_sub_match;
  end

  // Stage 4 verdict, events and counters

  logic    s4_lookup;
  logic    s4_register;
  logic    verdict_pass;
  reason_t verdict_reason;

  assign s4_lookup = s4_operation == OP_LOOKUP;
  assign s4_register = (s4_operation == OP_INSERT) | (s4_operation == OP_REMOVE)
                     | (s4_operation == OP_READ_BINDING) | (s4_operation == OP_READ_PREFIX)
                     | (s4_operation == OP_WRITE_PREFIX);

  sav_lane_verdict u_verdict (
    .no_session        (s4_no_session),
    .prefix_valid      (s4_prefix_valid),
    .action            (s4_action),
    .learn_present     (s4_learn_present),
    .source_unspecified(s4_source_unspecified),
    .source_bindable   (s4_source_bindable),
    .binding_hit       (s4_any_hit),
    .prefix_difference (s4_prefix_difference),
    .prefix_length     (s4_prefix_length),
    .pass              (verdict_pass),
    .reason            (verdict_reason)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      vrd_valid <= 1'b0;
      vrd_data <= '0;
    end else begin
      vrd_valid <= s4_lookup;
      if (s4_lookup) begin
        vrd_data <= {verdict_reason, verdict_pass, s4_handle};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      age_done <= 1'b0;
    end else begin
      age_done <= s4_operation == OP_AGE;
    end
  end

  // Queue events
  logic   event_push;
  logic   event_lost;
  event_t new_event;

  assign event_push = (s4_lookup | (s4_operation == OP_AGE)) & s4_event_valid;

  always_comb begin
    new_event.loss = 1'b0;
    new_event.kind = s4_event_kind;
    new_event.reason = s4_lookup ? verdict_reason : REASON_PREFIX_MATCH;
    new_event.subscriber = s4_event_subscriber;
    new_event.bucket = s4_bucket;
    new_event.way = s4_event_way;
    new_event.interface_id = s4_event_iid;
  end

  sav_lane_events u_events (
    .clk       (core_clk),
    .reset     (reset),
    .push      (event_push),
    .push_event(new_event),
    .lost      (event_lost),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_ready (evt_ready)
  );

  // Count
  logic [COUNTERS-1:0] count;
  logic                counter_clear;
  logic [3:0]          counter_index;
  logic [31:0]         counter_rdata;
  logic                learn_event;

  assign learn_event = s4_lookup & s4_learn_take;

  always_comb begin
    count = '0;
    if (s4_lookup) begin
      count[COUNT_REASON_0 + int'(verdict_reason)] = 1'b1;
    end
    count[COUNT_LOOKUPS] = accept;
    count[COUNT_LEARNED] = learn_event & (s4_event_kind == EVENT_LEARNED);
    count[COUNT_REFRESHED] = learn_event & (s4_event_kind == EVENT_REFRESHED);
    count[COUNT_TABLE_FULL] = learn_event & (s4_event_kind == EVENT_TABLE_FULL);
    count[COUNT_LEARN_DROPPED] = learn_event & (s4_event_kind == EVENT_LEARN_DROPPED);
    count[COUNT_EXPIRED] = event_push & (s4_event_kind == EVENT_EXPIRED);
    count[COUNT_AGING_SKIPPED] = event_push & (s4_event_kind == EVENT_AGING_SKIPPED);
    count[COUNT_EVENTS_LOST] = event_lost;
    count[COUNT_REFUSED] = 1'b0;
  end

  sav_lane_counters u_counters (
    .clk  (core_clk),
    .reset(reset),
    .count(count),
    .clear(counter_clear),
    .index(counter_index),
    .rdata(counter_rdata)
  );

  // Registers
  sav_lane_regs u_regs (
    .clk              (core_clk),
    .reset            (reset),
    .clear_active     (clear_active),
    .rbus_valid       (rbus_valid),
    .rbus_wr          (rbus_wr),
    .rbus_addr        (rbus_addr),
    .rbus_wdata       (rbus_wdata),
    .rbus_ack         (rbus_ack),
    .rbus_rdata       (rbus_rdata),
    .wan_prefix       (wan_prefix),
    .age_limit        (age_limit),
    .rule_write       (rule_write),
    .rule_index       (rule_index),
    .rule_field       (rule_field),
    .rule_wdata       (rule_wdata),
    .rule_rdata       (rule_rdata),
    .counter_clear    (counter_clear),
    .counter_index    (counter_index),
    .counter_rdata    (counter_rdata),
    .macro_request    (register_request),
    .macro_grant      (register_grant),
    .macro_operation  (macro_operation),
    .macro_bucket     (macro_bucket),
    .macro_subscriber (macro_subscriber),
    .macro_high       (macro_high),
    .macro_read_meta  (macro_read_meta),
    .macro_read_way   (macro_read_way),
    .macro_prefix_word(macro_prefix_word),
    .bind_iid         (bind_iid),
    .bind_subscriber  (bind_subscriber),
    .bind_kind        (bind_kind),
    .macro_done       (s4_register),
    .macro_rdata      (s4_read_data),
    .command_result   (s4_command_result)
  );

endmodule
