// Penang-SAV reference model

package sav_ref_model;

  localparam int LANES = 8;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int SUBSCRIBERS = 512;
  localparam int MAX_RULES = 32;
  localparam int COUNTERS = 16;
  localparam int AGE_UNKNOWN = 31;

  // Verdict reasons
  localparam bit [2:0] REASON_PREFIX = 3'd0;
  localparam bit [2:0] REASON_BINDING = 3'd1;
  localparam bit [2:0] REASON_RULE_PASS = 3'd2;
  localparam bit [2:0] REASON_RULE_DROP = 3'd3;
  localparam bit [2:0] REASON_NO_SESSION = 3'd4;
  localparam bit [2:0] REASON_OUTSIDE = 3'd5;
  localparam bit [2:0] REASON_NO_BINDING = 3'd6;

  // Event kinds
  localparam int KIND_LEARNED = 0;
  localparam int KIND_REFRESHED = 1;
  localparam int KIND_TABLE_FULL = 2;
  localparam int KIND_LEARN_DROPPED = 3;
  localparam int KIND_EXPIRED = 4;
  localparam int KIND_AGING_SKIPPED = 5;

  // Rule actions
  localparam bit [1:0] ACTION_CHECK = 2'd0;
  localparam bit [1:0] ACTION_LEARN = 2'd1;
  localparam bit [1:0] ACTION_PASS = 2'd2;
  localparam bit [1:0] ACTION_DROP = 2'd3;

  // Address classes
  localparam int CLASS_UNSPECIFIED = 0;
  localparam int CLASS_LINK_LOCAL = 1;
  localparam int CLASS_WAN = 2;
  localparam int CLASS_OTHER = 3;

  // Counter index, from address 0x040
  localparam int COUNT_REFUSED = 7;
  localparam int COUNT_LOOKUPS = 8;
  localparam int COUNT_LEARNED = 9;
  localparam int COUNT_REFRESHED = 10;
  localparam int COUNT_TABLE_FULL = 11;
  localparam int COUNT_LEARN_DROPPED = 12;
  localparam int COUNT_EXPIRED = 13;
  localparam int COUNT_AGING_SKIPPED = 14;
  localparam int COUNT_EVENTS_LOST = 15;

  // Register addresses within a unit
  localparam bit [11:0] ADDR_AGE_INTERVAL = 12'h000;
  localparam bit [11:0] ADDR_AGE_NEXT = 12'h001;
  localparam bit [11:0] ADDR_WAN_PREFIX_LO = 12'h002;
  localparam bit [11:0] ADDR_WAN_PREFIX_HI = 12'h003;
  localparam bit [11:0] ADDR_AGE_LIMIT = 12'h004;
  localparam bit [11:0] ADDR_BIND_IID_LO = 12'h010;
  localparam bit [11:0] ADDR_BIND_IID_HI = 12'h011;
  localparam bit [11:0] ADDR_BIND_KEY = 12'h012;
  localparam bit [11:0] ADDR_BIND_CMD = 12'h013;
  localparam bit [11:0] ADDR_PREFIX_STAGE = 12'h018;
  localparam bit [11:0] ADDR_COUNT_BASE = 12'h040;
  localparam bit [11:0] ADDR_RULE_BASE = 12'h100;
  localparam bit [11:0] ADDR_BIND_META_BASE = 12'h200;
  localparam bit [11:0] ADDR_PREFIX_BASE = 12'h400;
  localparam bit [11:0] ADDR_BIND_IID_BASE = 12'h800;

  // BIND_CMD results
  localparam bit [2:0] RESULT_NONE = 3'd0;
  localparam bit [2:0] RESULT_INSERTED = 3'd1;
  localparam bit [2:0] RESULT_PRESENT = 3'd2;
  localparam bit [2:0] RESULT_REFUSED = 3'd3;
  localparam bit [2:0] RESULT_REMOVED = 3'd4;
  localparam bit [2:0] RESULT_ABSENT = 3'd5;
  localparam bit [2:0] RESULT_NOT_APPLIED = 3'd6;

  localparam bit [63:0] LINK_LOCAL_PREFIX = 64'hfe80_0000_0000_0000;

  function automatic bit [7:0] crc8(bit [63:0] iid);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[7] ^ iid[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [31:0] make_key(bit [7:0] next_header, bit [7:0] icmp_type, bit [7:0] icmp_code,
                                         bit [7:0] hop_limit);
    return {hop_limit, icmp_code, icmp_type, next_header};
  endfunction

  function automatic bit [319:0] make_desc(bit [19:0] handle, bit [11:0] subscriber, bit [31:0] key,
                                           bit [127:0] source, bit [127:0] target);
    return {target, source, key, subscriber, handle};
  endfunction

  function automatic bit [63:0] make_prefix_word(bit [55:0] prefix, bit [5:0] length, bit valid, bit learn);
    return {learn, valid, length, prefix};
  endfunction

  function automatic bit [94:0] make_event(int lane, int kind, bit [2:0] reason, bit [11:0] subscriber,
                                           bit [7:0] bucket, bit [1:0] way, bit [63:0] iid);
    bit [94:0] bits;
    bits[63:0] = iid;
    bits[65:64] = way;
    bits[73:66] = bucket;
    bits[85:74] = subscriber;
    bits[88:86] = reason;
    bits[91:89] = kind[2:0];
    bits[94:92] = lane[2:0];
    return bits;
  endfunction

  function automatic string event_text(bit [95:0] bits);
    return $sformatf("kind %0d reason %0d sub %0d bucket %0d way %0d iid %016h loss %0d",
                     bits[91:89], bits[88:86], bits[85:74], bits[73:66], bits[65:64], bits[63:0], bits[95]);
  endfunction

  // xorshift64* generator, so that a run repeats exactly for one seed
  class sav_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  typedef struct {
    bit        valid [WAYS];
    bit [8:0]  sub [WAYS];
    bit        kind [WAYS];
    bit [63:0] iid [WAYS];
    int        age_lo [WAYS];
    int        age_hi [WAYS];
    bit        touched [WAYS];
  } bucket_t;

  typedef struct {
    bit        pass;
    bit [2:0]  reason;
    int        event_kind;
    int        event_way;
    bit        update;
    bit [7:0]  bucket;
    bit [63:0] learn_iid;
    bucket_t   after;
  } outcome_t;

  // One expected event; an alternative covers a refresh that the lane may have dropped
  class sav_expected_event;
    bit [94:0] bits;
    bit [94:0] care;
    bit        has_alternative;
    bit [94:0] alternative;
    int        primary_counter;
    int        alternative_counter;

    function new();
      bits = '0;
      care = '1;
      has_alternative = 0;
      alternative = '0;
      primary_counter = 0;
      alternative_counter = 0;
    endfunction

    function int compare(bit [94:0] seen);
      if (((seen ^ bits) & care) == 0) return 1;
      if (has_alternative && (((seen ^ alternative) & care) == 0)) return 2;
      return 0;
    endfunction
  endclass

  class sav_lane_model;
    int index;
    int rules;

    bit [31:0] rule_value [MAX_RULES];
    bit [31:0] rule_mask [MAX_RULES];
    bit [1:0]  rule_action [MAX_RULES];
    bit [63:0] wan_prefix;
    bit [4:0]  age_limit;
    bit [31:0] bind_iid_lo;
    bit [31:0] bind_iid_hi;
    bit [31:0] bind_key;
    bit [2:0]  bind_result;
    bit [31:0] prefix_stage;

    bit [63:0] prefix_word [SUBSCRIBERS];
    bit [63:0] prefix_known [SUBSCRIBERS];
    bucket_t   buckets [BUCKETS];
    bit        bucket_uncertain [BUCKETS];

    // Counter totals in processing order; a clear moves the base
    longint count_total [COUNTERS];
    longint count_base_lo [COUNTERS];
    longint count_base_hi [COUNTERS];
    longint snap_lo [COUNTERS];
    longint snap_hi [COUNTERS];
    int     unresolved_low [COUNTERS];
    int     unresolved_high [COUNTERS];

    sav_expected_event expected [$];

    // Upper bound of pending-write entries held by learns
    int  occupancy;
    int  occupancy_time;
    int  pressure;
    int  drops_allowed;

    // Host command in flight
    bit        command_open;
    bit        command_applied;
    bit [2:0]  command_code;
    bit [2:0]  command_result;
    bit [7:0]  command_bucket;
    bit [63:0] command_iid;
    bit [8:0]  command_sub;
    bit        command_kind;
    bit        command_raced;
    int        races_command_first;
    int        races_learn_first;

    // Host read of one bucket in flight
    int      watch_bucket;
    bucket_t watch_states [$];
    int      watch_match;

    bit busy_aging;

    function new(int lane_index);
      index = lane_index;
      rules = 8;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < MAX_RULES; i++) begin
        rule_value[i] = 0;
        rule_mask[i] = 0;
        rule_action[i] = ACTION_CHECK;
      end
      wan_prefix = 0;
      age_limit = 0;
      bind_iid_lo = 0;
      bind_iid_hi = 0;
      bind_key = 0;
      bind_result = RESULT_NONE;
      prefix_stage = 0;
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        prefix_word[s] = 0;
        prefix_known[s] = 64'h4000_0000_0000_0000;
      end
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          buckets[b].valid[w] = 0;
          buckets[b].sub[w] = 0;
          buckets[b].kind[w] = 0;
          buckets[b].iid[w] = 0;
          buckets[b].age_lo[w] = 0;
          buckets[b].age_hi[w] = 0;
          buckets[b].touched[w] = 0;
        end
        bucket_uncertain[b] = 0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        count_total[c] = 0;
        count_base_lo[c] = 0;
        count_base_hi[c] = 0;
        snap_lo[c] = 0;
        snap_hi[c] = 0;
        unresolved_low[c] = 0;
        unresolved_high[c] = 0;
      end
      expected.delete();
      occupancy = 0;
      occupancy_time = 0;
      pressure = 0;
      drops_allowed = 1;
      command_open = 0;
      command_applied = 0;
      command_raced = 0;
      races_command_first = 0;
      races_learn_first = 0;
      watch_bucket = -1;
      watch_states.delete();
      busy_aging = 0;
    endfunction

    // Classification

    function bit [1:0] classify(bit [31:0] key);
      for (int i = 0; i < rules; i++) begin
        if (((key ^ rule_value[i]) & rule_mask[i]) == 0) return rule_action[i];
      end
      return ACTION_CHECK;
    endfunction

    function int address_class(bit [127:0] address);
      if (address == 0) return CLASS_UNSPECIFIED;
      if (address[127:64] == LINK_LOCAL_PREFIX) return CLASS_LINK_LOCAL;
      if (address[127:64] == wan_prefix) return CLASS_WAN;
      return CLASS_OTHER;
    endfunction

    function bit inside_prefix(bit [11:0] sub, bit [127:0] source);
      bit [63:0] word;
      int length;
      bit [55:0] mask;
      if (sub >= SUBSCRIBERS) return 0;
      word = prefix_word[sub[8:0]];
      if (!word[62]) return 0;
      length = word[61:56];
      if (length > 56) length = 56;
      mask = (length == 0) ? 56'h0 : ~(56'h0) << (56 - length);
      return ((source[127:72] ^ word[55:0]) & mask) == 0;
    endfunction

    function int find_way(bucket_t bucket, bit [8:0] sub, bit kind, bit [63:0] iid);
      for (int w = 0; w < WAYS; w++) begin
        if (bucket.valid[w] && bucket.sub[w] == sub && bucket.kind[w] == kind && bucket.iid[w] == iid) return w;
      end
      return -1;
    endfunction

    function int free_way(bucket_t bucket);
      for (int w = 0; w < WAYS; w++) begin
        if (!bucket.valid[w]) return w;
      end
      return -1;
    endfunction

    // Bucket that the lane reads for a descriptor
    function bit [7:0] looked_up_bucket(bit [319:0] desc);
      bit [31:0] key;
      bit [127:0] source;
      bit [127:0] target;
      key = desc[63:32];
      source = desc[191:64];
      target = desc[319:192];
      if (classify(key) == ACTION_LEARN) begin
        if (source == 0) return crc8(target[63:0]);
        if (key[15:8] == 8'd136 && source == target) return crc8(target[63:0]);
      end
      return crc8(source[63:0]);
    endfunction

    // Verdict, learn outcome and bucket state after one descriptor
    function outcome_t evaluate(bit [319:0] desc, bucket_t current, bit force_drop);
      outcome_t result;
      bit [11:0] sub;
      bit [31:0] key;
      bit [127:0] source;
      bit [127:0] target;
      bit [127:0] learn_address;
      bit [1:0] action;
      int source_class;
      int learn_class;
      bit session;
      bit has_learn_address;
      bit learned;
      bit kind;
      int way;

      sub = desc[31:20];
      key = desc[63:32];
      source = desc[191:64];
      target = desc[319:192];
      action = classify(key);
      source_class = address_class(source);
      session = (sub < SUBSCRIBERS) && prefix_word[sub[8:0]][62];

      result.after = current;
      result.event_kind = -1;
      result.event_way = 0;
      result.update = 0;
      result.bucket = looked_up_bucket(desc);
      result.learn_iid = 0;
      learned = 0;

      // Choose the learn address
      has_learn_address = 0;
      learn_address = 0;
      if (action == ACTION_LEARN) begin
        if (source_class == CLASS_UNSPECIFIED) begin
          learn_address = target;
          has_learn_address = 1;
        end else if (key[15:8] == 8'd136) begin
          if (source == target) begin
            learn_address = target;
            has_learn_address = 1;
          end
        end else begin
          learn_address = source;
          has_learn_address = 1;
        end
      end

      // Apply the learn to the bucket
      learn_class = address_class(learn_address);
      if (has_learn_address && (learn_class == CLASS_LINK_LOCAL || learn_class == CLASS_WAN) && session
          && prefix_word[sub[8:0]][63]) begin
        kind = (learn_class == CLASS_WAN);
        result.learn_iid = learn_address[63:0];
        way = find_way(current, sub[8:0], kind, learn_address[63:0]);
        if (way >= 0) begin
          result.event_kind = KIND_REFRESHED;
          result.event_way = way;
          result.update = 1;
          result.after.age_lo[way] = 0;
          result.after.age_hi[way] = busy_aging ? AGE_UNKNOWN : 0;
          result.after.touched[way] = 1;
        end else begin
          way = free_way(current);
          if (way >= 0) begin
            result.event_kind = KIND_LEARNED;
            result.event_way = way;
            result.update = 1;
            result.after.valid[way] = 1;
            result.after.sub[way] = sub[8:0];
            result.after.kind[way] = kind;
            result.after.iid[way] = learn_address[63:0];
            result.after.age_lo[way] = 0;
            result.after.age_hi[way] = busy_aging ? AGE_UNKNOWN : 0;
            result.after.touched[way] = 1;
          end else begin
            result.event_kind = KIND_TABLE_FULL;
          end
        end
        if (result.update && force_drop) begin
          result.update = 0;
          result.event_kind = KIND_LEARN_DROPPED;
          result.event_way = 0;
          result.after = current;
        end
        learned = result.update;
      end

      // Verdict rows in order
      if (!session) begin
        result.pass = 0;
        result.reason = REASON_NO_SESSION;
      end else if (action == ACTION_DROP) begin
        result.pass = 0;
        result.reason = REASON_RULE_DROP;
      end else if (action == ACTION_PASS) begin
        result.pass = 1;
        result.reason = REASON_RULE_PASS;
      end else if (learned) begin
        result.pass = 1;
        result.reason = REASON_BINDING;
      end else if (source_class == CLASS_UNSPECIFIED && action == ACTION_LEARN) begin
        result.pass = 1;
        result.reason = REASON_RULE_PASS;
      end else if (inside_prefix(sub, source)) begin
        result.pass = 1;
        result.reason = REASON_PREFIX;
      end else if (source_class == CLASS_LINK_LOCAL || source_class == CLASS_WAN) begin
        if (find_way(current, sub[8:0], source_class == CLASS_WAN, source[63:0]) >= 0) begin
          result.pass = 1;
          result.reason = REASON_BINDING;
        end else begin
          result.pass = 0;
          result.reason = REASON_NO_BINDING;
        end
      end else begin
        result.pass = 0;
        result.reason = REASON_OUTSIDE;
      end
      if (result.event_kind == KIND_TABLE_FULL || result.event_kind == KIND_LEARN_DROPPED)
        result.event_way = 0;
      return result;
    endfunction

    // Pending-write pressure

    function bit drop_plausible(int time_accepted);
      while (occupancy > 0 && occupancy_time + 3 <= time_accepted) begin
        occupancy--;
        occupancy_time += 3;
      end
      if (occupancy == 0) occupancy_time = time_accepted;
      if (!drops_allowed) return 0;
      if (busy_aging) return 1;
      return occupancy + 1 + pressure >= 3;
    endfunction

    function void note_update(int time_accepted);
      if (occupancy == 0) occupancy_time = time_accepted;
      occupancy++;
    endfunction

    // Host command helpers

    function bit [2:0] command_apply(ref bucket_t bucket, input bit [2:0] code, input bit [63:0] iid,
                                     input bit [8:0] sub, input bit kind);
      int way;
      way = find_way(bucket, sub, kind, iid);
      if (code == 3'd1) begin
        if (way >= 0) begin
          bucket.age_lo[way] = 0;
          bucket.age_hi[way] = busy_aging ? AGE_UNKNOWN : 0;
          bucket.touched[way] = 1;
          return RESULT_PRESENT;
        end
        way = free_way(bucket);
        if (way < 0) return RESULT_REFUSED;
        bucket.valid[way] = 1;
        bucket.sub[way] = sub;
        bucket.kind[way] = kind;
        bucket.iid[way] = iid;
        bucket.age_lo[way] = 0;
        bucket.age_hi[way] = busy_aging ? AGE_UNKNOWN : 0;
        bucket.touched[way] = 1;
        return RESULT_INSERTED;
      end
      if (way < 0) return RESULT_ABSENT;
      bucket.valid[way] = 0;
      return RESULT_REMOVED;
    endfunction

    function void command_begin(bit [31:0] code);
      if (code != 1 && code != 2) return;
      command_open = 1;
      command_applied = 0;
      command_raced = 0;
      command_code = code[2:0];
      command_iid = {bind_iid_hi, bind_iid_lo};
      command_sub = bind_key[8:0];
      command_kind = bind_key[12];
      command_bucket = crc8(command_iid);
    endfunction

    function void set_bucket(int bucket, bucket_t state);
      buckets[bucket] = state;
      if (watch_bucket == bucket) watch_states.push_back(state);
    endfunction

    function string command_end(bit [2:0] seen_result, bit is_command);
      bucket_t state;
      bit [2:0] result;
      string message;
      message = "";
      if (!is_command) return message;
      if (!command_open) return message;
      command_open = 0;
      if (command_applied) races_command_first++;
      else if (command_raced) races_learn_first++;
      if (command_applied) begin
        if (seen_result != command_result)
          message = $sformatf("lane %0d BIND_CMD result %0d, expected %0d", index, seen_result, command_result);
        bind_result = seen_result;
        return message;
      end
      if (seen_result == RESULT_NOT_APPLIED && occupancy + 1 + pressure >= 4) begin
        bind_result = seen_result;
        return message;
      end
      state = buckets[command_bucket];
      result = command_apply(state, command_code, command_iid, command_sub, command_kind);
      set_bucket(command_bucket, state);
      bind_result = result;
      if (seen_result != result)
        message = $sformatf("lane %0d BIND_CMD %0d bucket %0d result %0d, expected %0d", index, command_code,
                            command_bucket, seen_result, result);
      return message;
    endfunction

    // Counters

    function void count(int counter);
      count_total[counter]++;
    endfunction

    function void snapshot(bit high);
      for (int c = 0; c < COUNTERS; c++) begin
        if (high) snap_hi[c] = count_total[c];
        else snap_lo[c] = count_total[c];
      end
      if (high) snap_hi[COUNT_EVENTS_LOST] += expected.size();
    endfunction

    function void counter_clear(int counter);
      count_base_lo[counter] = snap_lo[counter];
      count_base_hi[counter] = snap_hi[counter];
    endfunction

    function void counter_range(int counter, output longint low, output longint high);
      low = snap_lo[counter] - count_base_hi[counter];
      high = snap_hi[counter] - count_base_lo[counter];
      low -= unresolved_low[counter];
      high += unresolved_high[counter];
      if (low < 0) low = 0;
    endfunction

    // Descriptor processing at its verdict cycle

    function string process(bit [319:0] desc, int time_accepted, bit seen_valid, bit [23:0] seen, bit check);
      outcome_t primary;
      outcome_t dropped;
      outcome_t with_command;
      outcome_t chosen;
      bucket_t commanded;
      bit [2:0] commanded_result;
      bit drop_possible;
      bit command_possible;
      bit match_primary;
      bit match_dropped;
      bit match_command;
      bit ambiguous_drop;
      bit ways_uncertain;
      bit [7:0] bucket;
      string message;
      sav_expected_event expect_event;

      message = "";
      count(COUNT_LOOKUPS);
      bucket = looked_up_bucket(desc);
      primary = evaluate(desc, buckets[bucket], 0);

      drop_possible = primary.update && drop_plausible(time_accepted);
      if (drop_possible) dropped = evaluate(desc, buckets[bucket], 1);

      command_possible = command_open && !command_applied && command_bucket == bucket;
      if (command_possible) begin
        command_raced = 1;
        commanded = buckets[bucket];
        commanded_result = command_apply(commanded, command_code, command_iid, command_sub, command_kind);
        with_command = evaluate(desc, commanded, 0);
      end

      match_primary = seen_valid && {primary.reason, primary.pass} == seen[23:20];
      match_dropped = drop_possible && seen_valid && {dropped.reason, dropped.pass} == seen[23:20];
      match_command = command_possible && seen_valid && {with_command.reason, with_command.pass} == seen[23:20];
      if (check && seen_valid && seen[19:0] != desc[19:0])
        message = $sformatf("lane %0d verdict handle %05h, expected %05h", index, seen[19:0], desc[19:0]);

      // When a drop and another reading give the same verdict, the event settles it later
      chosen = primary;
      ambiguous_drop = 0;
      ways_uncertain = 0;
      if (!check || !seen_valid) begin
        chosen = primary;
      end else if (match_primary) begin
        chosen = primary;
        if (match_dropped) ambiguous_drop = 1;
        if (match_command) ways_uncertain = 1;
      end else if (match_command) begin
        command_applied = 1;
        command_result = commanded_result;
        set_bucket(bucket, commanded);
        chosen = with_command;
        if (match_dropped) ambiguous_drop = 1;
      end else if (match_dropped) begin
        chosen = dropped;
      end else begin
        message = $sformatf("lane %0d handle %05h verdict pass %0d reason %0d, expected pass %0d reason %0d",
                            index, desc[19:0], seen[20], seen[23:21], primary.pass, primary.reason);
      end

      if (ambiguous_drop && chosen.event_kind == KIND_REFRESHED)
        chosen.after.age_hi[chosen.event_way] = buckets[bucket].age_hi[chosen.event_way];
      if (ways_uncertain) bucket_uncertain[bucket] = 1;

      // Commit state, counters and the event
      set_bucket(bucket, chosen.after);
      if (chosen.update) note_update(time_accepted);
      count(int'(chosen.reason));
      if (chosen.event_kind >= 0) begin
        count(COUNT_LEARNED + chosen.event_kind);
        expect_event = new();
        expect_event.bits = make_event(index, chosen.event_kind, chosen.reason, desc[31:20], chosen.bucket,
                                       chosen.event_way[1:0], chosen.learn_iid);
        if (ambiguous_drop) begin
          expect_event.has_alternative = 1;
          expect_event.primary_counter = COUNT_LEARNED + chosen.event_kind;
          expect_event.alternative_counter = COUNT_LEARN_DROPPED;
          expect_event.alternative = make_event(index, KIND_LEARN_DROPPED, chosen.reason, desc[31:20], chosen.bucket,
                                                2'd0, chosen.learn_iid);
          unresolved_low[expect_event.primary_counter]++;
          unresolved_high[COUNT_LEARN_DROPPED]++;
        end
        if (ways_uncertain || bucket_uncertain[bucket]) expect_event.care[65:64] = 2'b00;
        expected.push_back(expect_event);
      end
      return message;
    endfunction

    // Called when an event settles which of its two readings took place
    function void resolve(sav_expected_event settled, bit alternative_seen);
      if (!settled.has_alternative) return;
      unresolved_low[settled.primary_counter]--;
      unresolved_high[settled.alternative_counter]--;
      if (alternative_seen) begin
        count_total[settled.primary_counter]--;
        count_total[settled.alternative_counter]++;
      end
    endfunction

    // Aging step of one bucket, applied in order
    function void aging_step(int bucket);
      bucket_t state;
      sav_expected_event expect_event;
      if (age_limit == 0) return;
      state = buckets[bucket];
      for (int w = 0; w < WAYS; w++) begin
        if (state.valid[w] && state.age_lo[w] < age_limit) state.age_lo[w]++;
        if (state.valid[w] && state.age_hi[w] < age_limit) state.age_hi[w]++;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (state.valid[w] && state.age_lo[w] >= age_limit) begin
          state.valid[w] = 0;
          count(COUNT_EXPIRED);
          expect_event = new();
          expect_event.bits = make_event(index, KIND_EXPIRED, 3'd0, {3'b000, state.sub[w]}, bucket[7:0], w[1:0],
                                         state.iid[w]);
          expected.push_back(expect_event);
          break;
        end
      end
      set_bucket(bucket, state);
    endfunction

    // Register reads

    function string check_meta(bucket_t state, bit half, bit [31:0] data);
      bit [63:0] word;
      bit [15:0] field;
      word = half ? {data, 32'h0} : {32'h0, data};
      for (int w = 0; w < WAYS; w++) begin
        if ((w / 2) != int'(half)) continue;
        field = word[16 * w +: 16];
        if (field[10] != state.valid[w]) return $sformatf("way %0d valid %0d", w, field[10]);
        if (!state.valid[w]) continue;
        if (field[8:0] != state.sub[w]) return $sformatf("way %0d subscriber %0d", w, field[8:0]);
        if (field[9] != state.kind[w]) return $sformatf("way %0d kind %0d", w, field[9]);
        if (field[15:11] < state.age_lo[w] || field[15:11] > state.age_hi[w])
          return $sformatf("way %0d age %0d outside %0d..%0d", w, field[15:11], state.age_lo[w], state.age_hi[w]);
      end
      return "";
    endfunction

    function string check_iid(bucket_t state, int way, bit half, bit [31:0] data);
      if (!state.valid[way]) return "";
      if (data != (half ? state.iid[way][63:32] : state.iid[way][31:0]))
        return $sformatf("way %0d interface ID half %0d %08h, expected %08h", way, half, data,
                         half ? state.iid[way][63:32] : state.iid[way][31:0]);
      return "";
    endfunction

    function void watch_begin(bit [11:0] address);
      watch_bucket = -1;
      watch_states.delete();
      if (address >= ADDR_BIND_META_BASE && address < ADDR_PREFIX_BASE) watch_bucket = (address - ADDR_BIND_META_BASE) / 2;
      if (address >= ADDR_BIND_IID_BASE) watch_bucket = (address - ADDR_BIND_IID_BASE) / 8;
      if (watch_bucket >= 0) watch_states.push_back(buckets[watch_bucket]);
    endfunction

    function string check_read(bit [11:0] address, bit [31:0] data);
      bit [31:0] expect_value;
      longint low;
      longint high;
      int rule;
      int item;
      bit [63:0] word;
      bit [63:0] known;
      string reason;
      expect_value = 0;

      // Binding words: any state seen while the read was in flight
      if (address >= ADDR_BIND_META_BASE && address < ADDR_PREFIX_BASE) begin
        if (bucket_uncertain[watch_bucket]) return "";
        reason = "";
        foreach (watch_states[i]) begin
          reason = check_meta(watch_states[i], address[0], data);
          watch_match = i;
          if (reason == "") break;
        end
        watch_bucket = -1;
        if (reason != "")
          return $sformatf("lane %0d BIND_META[%0d] half %0d = %08h: %s", index, (address - ADDR_BIND_META_BASE) / 2,
                           address[0], data, reason);
        return "";
      end
      if (address >= ADDR_BIND_IID_BASE) begin
        item = address - ADDR_BIND_IID_BASE;
        if (bucket_uncertain[item / 8]) return "";
        reason = "";
        foreach (watch_states[i]) begin
          reason = check_iid(watch_states[i], (item % 8) / 2, address[0], data);
          if (reason == "") break;
        end
        watch_bucket = -1;
        if (reason != "") return $sformatf("lane %0d BIND_IID[%0d][%0d]: %s", index, item / 8, (item % 8) / 2, reason);
        return "";
      end

      // Prefix words, only their known bits
      if (address >= ADDR_PREFIX_BASE) begin
        item = (address - ADDR_PREFIX_BASE) / 2;
        word = prefix_word[item];
        known = prefix_known[item];
        if (address[0]) begin
          if (((data ^ word[63:32]) & known[63:32]) != 0)
            return $sformatf("lane %0d PREFIX[%0d] high %08h, expected %08h", index, item, data, word[63:32]);
        end else begin
          if (((data ^ word[31:0]) & known[31:0]) != 0)
            return $sformatf("lane %0d PREFIX[%0d] low %08h, expected %08h", index, item, data, word[31:0]);
        end
        return "";
      end

      // Counters as a range
      if (address >= ADDR_COUNT_BASE && address < ADDR_COUNT_BASE + COUNTERS) begin
        item = address - ADDR_COUNT_BASE;
        if (item == COUNT_REFUSED) begin
          if (data != 0) return $sformatf("lane %0d COUNT_REFUSED %0d", index, data);
          return "";
        end
        counter_range(item, low, high);
        if (longint'(data) < low || longint'(data) > high)
          return $sformatf("lane %0d counter 0x%03h = %0d, expected %0d..%0d", index, address, data, low, high);
        return "";
      end

      // Rules
      if (address >= ADDR_RULE_BASE && address < ADDR_RULE_BASE + 4 * MAX_RULES) begin
        rule = (address - ADDR_RULE_BASE) / 4;
        if (rule < rules) begin
          case (address[1:0])
            2'd0: expect_value = rule_value[rule];
            2'd1: expect_value = rule_mask[rule];
            2'd2: expect_value = {30'h0, rule_action[rule]};
            default: expect_value = 0;
          endcase
        end
      end else begin
        case (address)
          ADDR_WAN_PREFIX_LO: expect_value = wan_prefix[31:0];
          ADDR_WAN_PREFIX_HI: expect_value = wan_prefix[63:32];
          ADDR_AGE_LIMIT: expect_value = {27'h0, age_limit};
          ADDR_BIND_IID_LO: expect_value = bind_iid_lo;
          ADDR_BIND_IID_HI: expect_value = bind_iid_hi;
          ADDR_BIND_KEY: expect_value = bind_key;
          ADDR_BIND_CMD: expect_value = {29'h0, bind_result};
          ADDR_PREFIX_STAGE: expect_value = prefix_stage;
          default: expect_value = 0;
        endcase
      end
      if (data != expect_value)
        return $sformatf("lane %0d register 0x%03h = %08h, expected %08h", index, address, data, expect_value);
      return "";
    endfunction

    // Register writes, applied when acknowledged

    function void apply_write(bit [11:0] address, bit [31:0] data);
      int rule;
      int item;
      if (address >= ADDR_BIND_META_BASE && address < ADDR_PREFIX_BASE) return;
      if (address >= ADDR_BIND_IID_BASE) return;
      if (address >= ADDR_PREFIX_BASE) begin
        item = (address - ADDR_PREFIX_BASE) / 2;
        if (!address[0]) begin
          prefix_stage = data;
        end else begin
          prefix_word[item] = {data, prefix_stage};
          prefix_known[item] = '1;
        end
        return;
      end
      if (address >= ADDR_RULE_BASE && address < ADDR_RULE_BASE + 4 * MAX_RULES) begin
        rule = (address - ADDR_RULE_BASE) / 4;
        if (rule >= rules) return;
        case (address[1:0])
          2'd0: rule_value[rule] = data;
          2'd1: rule_mask[rule] = data;
          2'd2: rule_action[rule] = data[1:0];
          default: ;
        endcase
        return;
      end
      if (address >= ADDR_COUNT_BASE && address < ADDR_COUNT_BASE + COUNTERS) begin
        if (address - ADDR_COUNT_BASE != COUNT_REFUSED) counter_clear(address - ADDR_COUNT_BASE);
        return;
      end
      case (address)
        ADDR_WAN_PREFIX_LO: wan_prefix[31:0] = data;
        ADDR_WAN_PREFIX_HI: wan_prefix[63:32] = data;
        ADDR_AGE_LIMIT: age_limit = data[4:0];
        ADDR_BIND_IID_LO: bind_iid_lo = data;
        ADDR_BIND_IID_HI: bind_iid_hi = data;
        ADDR_BIND_KEY: bind_key = data & 32'h0000_11FF;
        ADDR_PREFIX_STAGE: prefix_stage = data;
        default: ;
      endcase
    endfunction

    // Take the way order read back after a race that left it open
    function string resync_bucket(int bucket, bit [63:0] meta, bit [63:0] iids [WAYS]);
      bucket_t state;
      bucket_t seen;
      int way;
      int seen_count;
      int model_count;
      if (!bucket_uncertain[bucket]) return "";
      state = buckets[bucket];
      seen = state;
      seen_count = 0;
      model_count = 0;
      for (int w = 0; w < WAYS; w++) begin
        seen.valid[w] = meta[16 * w + 10];
        seen.sub[w] = meta[16 * w +: 9];
        seen.kind[w] = meta[16 * w + 9];
        seen.iid[w] = iids[w];
        seen.age_lo[w] = meta[16 * w + 11 +: 5];
        seen.age_hi[w] = meta[16 * w + 11 +: 5];
        seen.touched[w] = 1;
        if (seen.valid[w]) seen_count++;
        if (state.valid[w]) model_count++;
      end
      if (seen_count != model_count)
        return $sformatf("lane %0d bucket %0d holds %0d bindings, expected %0d", index, bucket, seen_count, model_count);
      for (int w = 0; w < WAYS; w++) begin
        if (!state.valid[w]) continue;
        way = find_way(seen, state.sub[w], state.kind[w], state.iid[w]);
        if (way < 0)
          return $sformatf("lane %0d bucket %0d lost binding %016h subscriber %0d", index, bucket, state.iid[w],
                           state.sub[w]);
      end
      bucket_uncertain[bucket] = 0;
      set_bucket(bucket, seen);
      return "";
    endfunction

    function int valid_bindings();
      int total;
      total = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (buckets[b].valid[w]) total++;
      return total;
    endfunction
  endclass

  class sav_model;
    sav_lane_model lanes [LANES];
    bit [31:0] age_interval;
    longint    steps_done;
    longint    busy_start;
    bit        quiet_aging;

    function new();
      for (int l = 0; l < LANES; l++) lanes[l] = new(l);
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < LANES; l++) lanes[l].reset();
      age_interval = 0;
      steps_done = 0;
      busy_start = 0;
      quiet_aging = 0;
    endfunction

    function bit [7:0] age_next();
      return steps_done[7:0];
    endfunction

    function void aging_advance();
      for (int l = 0; l < LANES; l++) lanes[l].aging_step(int'(steps_done[7:0]));
      steps_done++;
    endfunction

    // Traffic and aging together: ages become ranges until the sweep count is known
    function void busy_begin();
      busy_start = steps_done;
      for (int l = 0; l < LANES; l++) begin
        lanes[l].busy_aging = 1;
        for (int b = 0; b < BUCKETS; b++)
          for (int w = 0; w < WAYS; w++) begin
            lanes[l].buckets[b].touched[w] = 0;
            lanes[l].buckets[b].age_hi[w] = AGE_UNKNOWN;
          end
      end
    endfunction

    function int steps_of_bucket(longint first, longint steps, int bucket);
      longint offset;
      offset = (longint'(bucket) - first) & 255;
      if (steps <= offset) return 0;
      return int'((steps - offset + 255) / 256);
    endfunction

    // A negative count leaves every age as a range up to the limit
    function void busy_end(longint steps);
      int n;
      for (int l = 0; l < LANES; l++) begin
        lanes[l].busy_aging = 0;
        for (int b = 0; b < BUCKETS; b++) begin
          n = (lanes[l].age_limit == 0) ? 0 : steps_of_bucket(busy_start, steps, b);
          for (int w = 0; w < WAYS; w++) begin
            if (!lanes[l].buckets[b].valid[w]) continue;
            if (steps < 0) begin
              if (lanes[l].buckets[b].touched[w]) lanes[l].buckets[b].age_lo[w] = 0;
              lanes[l].buckets[b].age_hi[w] = AGE_UNKNOWN;
            end else if (lanes[l].buckets[b].touched[w]) begin
              lanes[l].buckets[b].age_lo[w] = 0;
              lanes[l].buckets[b].age_hi[w] = n;
            end else begin
              lanes[l].buckets[b].age_lo[w] += n;
              lanes[l].buckets[b].age_hi[w] = lanes[l].buckets[b].age_lo[w];
            end
            lanes[l].buckets[b].touched[w] = 0;
          end
        end
      end
      if (steps >= 0) steps_done = busy_start + steps;
    endfunction

    function string check_top_read(bit [11:0] address, bit [31:0] data, bit sweeper_settled);
      if (address == ADDR_AGE_INTERVAL) begin
        if (data != age_interval) return $sformatf("AGE_INTERVAL = %0d, expected %0d", data, age_interval);
      end else if (address == ADDR_AGE_NEXT) begin
        if (data[31:8] != 0) return $sformatf("AGE_NEXT = %08h, upper bits set", data);
        if (sweeper_settled && data[7:0] != age_next())
          return $sformatf("AGE_NEXT = %0d, expected %0d", data, age_next());
      end else if (data != 0) begin
        return $sformatf("top register 0x%03h = %08h, expected 0", address, data);
      end
      return "";
    endfunction
  endclass

endpackage
